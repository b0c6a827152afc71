// Reset synchronizer: asserts at once, releases after two edges
module mbf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // scan mode takes the reset straight from the port
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
