// Retiming register for a synchronously released reset
module mbf_reset_retime (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // scan mode takes the reset straight from the port
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
