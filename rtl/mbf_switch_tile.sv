// Switch cells of one tile
//
// The tile has a 14-bit stage for each of its three element rows on the row
// buses and for each of its two element columns on the column buses. A
// stage takes the incoming partial sum, dropped when its break bit is set, plus
// the tile's samples routed onto that bus, in the one cycle of each period in
// which the specification uses it: the row stages through one clock gate, in
// cycle X + c, and the column stages through another, in cycle X + r. Between
// their loads the stages hold.
module mbf_switch_tile
  import mbf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     row_load,
  input  logic                                     column_load,
  input  logic [TILE_W-1:0]                        sample,
  input  logic [TILE_ELEMS-1:0][ROUTE_W-1:0]       route,
  input  logic [ROWS/TILE_ROWS-1:0]                row_break,
  input  logic [COLS/TILE_COLS-1:0]                column_break,
  input  logic [ROWS/TILE_ROWS-1:0][SUM_W-1:0]     row_in,
  input  logic [COLS/TILE_COLS-1:0][SUM_W-1:0]     column_in,
  output logic [ROWS/TILE_ROWS-1:0][SUM_W-1:0]     row_out,
  output logic [COLS/TILE_COLS-1:0][SUM_W-1:0]     column_out
);

  localparam int ELEMENT_ROWS = ROWS / TILE_ROWS;
  localparam int ELEMENT_COLUMNS = COLS / TILE_COLS;

  logic [TILE_ELEMS-1:0][SUM_W-1:0]      row_term;
  logic [TILE_ELEMS-1:0][SUM_W-1:0]      column_term;
  logic [ELEMENT_ROWS-1:0][SUM_W-1:0]    row_next;
  logic [ELEMENT_COLUMNS-1:0][SUM_W-1:0] column_next;

  // samples routed to each bus, widened to the sum width
  always_comb begin
    for (int element = 0; element < TILE_ELEMS; element++) begin
      row_term[element] = '0;
      column_term[element] = '0;
      if (route[element] == ROUTE_ROW) begin
        row_term[element] = SUM_W'($signed(sample[element*SAMPLE_W +: SAMPLE_W]));
      end
      if (route[element] == ROUTE_COL) begin
        column_term[element] = SUM_W'($signed(sample[element*SAMPLE_W +: SAMPLE_W]));
      end
    end
  end

  // row buses
  always_comb begin
    for (int y = 0; y < ELEMENT_ROWS; y++) begin
      row_next[y] = (row_break[y] ? '0 : row_in[y])
                  + row_term[ELEMENT_COLUMNS*y]
                  + row_term[ELEMENT_COLUMNS*y + 1];
    end
  end

  // column buses
  always_comb begin
    for (int x = 0; x < ELEMENT_COLUMNS; x++) begin
      column_next[x] = (column_break[x] ? '0 : column_in[x])
                     + column_term[x]
                     + column_term[ELEMENT_COLUMNS + x]
                     + column_term[2*ELEMENT_COLUMNS + x];
    end
  end

  logic row_clk;
  logic column_clk;

  mbf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  mbf_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_load),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_out <= '0;
    end else begin
      row_out <= row_next;
    end
  end

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_out <= '0;
    end else begin
      column_out <= column_next;
    end
  end

endmodule
