// Column join at the centre edge
//
// The join registers load through a clock gate in cycle X + 2 alone, when the
// column partial sums of both mirrored partitions are valid, and hold between
// loads.
module mbf_column_join
  import mbf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       load,
  input  logic [COLS-1:0][SUM_W-1:0] column_part,
  input  logic [COLS-1:0][SUM_W-1:0] column_part_in,
  input  logic [COLS-1:0]            join_enable,
  output logic [COLS-1:0][SUM_W-1:0] column_end
);

  logic join_clk;

  mbf_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (join_clk)
  );

  // the neighbour's partial sum goes straight into the adder
  always_ff @(posedge join_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_end <= '0;
    end else begin
      for (int x = 0; x < COLS; x++) begin
        column_end[x] <= column_part[x] + (join_enable[x] ? column_part_in[x] : '0);
      end
    end
  end

endmodule
