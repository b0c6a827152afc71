// Column join at the centre edge
module mbf_column_join
  import mbf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [COLS-1:0][SUM_W-1:0] column_part,
  input  logic [COLS-1:0][SUM_W-1:0] column_part_in,
  input  logic [COLS-1:0]            join_enable,
  output logic [COLS-1:0][SUM_W-1:0] column_end
);

  // the neighbour's partial sum goes straight into the adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_end <= '0;
    end else begin
      for (int x = 0; x < COLS; x++) begin
        column_end[x] <= column_part[x] + (join_enable[x] ? column_part_in[x] : '0);
      end
    end
  end

endmodule
