// Fine delay of the two tiles of one tile column
//
// Each element keeps its last three reads (w1 to w3) beside the word in the
// bank's read-data register (w0). When read_ready marks one of the two tiles,
// one shared interpolator blends two neighbouring window entries in quarter
// samples, the tile register takes the result and the tile's window shifts.
module mbf_fine_delay
  import mbf_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic [TILE_W-1:0]                              read_data,
  input  logic [TILE_ROWS-1:0]                           read_ready,
  input  logic [TILE_ROWS-1:0][TILE_ELEMS-1:0][FINE_W-1:0] fine,
  output logic [TILE_ROWS-1:0][TILE_W-1:0]               sample
);

  localparam int HISTORY = 3;

  logic [TILE_ROWS-1:0][HISTORY-1:0][TILE_W-1:0] window;
  logic                                          row;
  logic [TILE_W-1:0]                             result;

  // Interpolation
  // out = near + floor((fraction * (far - near) + 2) / 4), which equals the
  // weighted sum of the two entries rounded half up.
  always_comb begin
    logic [HISTORY:0][SAMPLE_W-1:0] entry;
    logic [FINE_W-1:0]              step;
    logic [1:0]                     index;
    logic [1:0]                     fraction;
    logic signed [SAMPLE_W-1:0]     near;
    logic signed [SAMPLE_W-1:0]     far;
    logic signed [SAMPLE_W:0]       difference;
    logic signed [SAMPLE_W+2:0]     weighted;
    logic signed [SAMPLE_W:0]       offset;

    row = read_ready[1];
    result = '0;
    for (int element = 0; element < TILE_ELEMS; element++) begin
      entry[0] = read_data[element*SAMPLE_W +: SAMPLE_W];
      for (int age = 1; age <= HISTORY; age++) begin
        entry[age] = window[row][age-1][element*SAMPLE_W +: SAMPLE_W];
      end

      // codes 13 to 15 reach past w3 and are taken as 12
      step = (fine[row][element] > FINE_W'(FINE_MAX)) ? FINE_W'(FINE_MAX) : fine[row][element];
      index = step[3:2];
      fraction = step[1:0];
      near = entry[index];
      far = (index == 2'd3) ? entry[HISTORY] : entry[index + 2'd1];

      difference = far - near;
      weighted = $signed({1'b0, fraction}) * difference;
      offset = (SAMPLE_W+1)'((weighted + 13'sd2) >>> 2);
      result[element*SAMPLE_W +: SAMPLE_W] = SAMPLE_W'(near + offset);
    end
  end

  // window and tile register, one clock gate per tile
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_tile
    logic                              tile_clk;
    logic [HISTORY-1:0][TILE_W-1:0]    history;
    logic [TILE_W-1:0]                 interpolated;

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_ready[r]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk or negedge rst_n) begin
      if (!rst_n) begin
        history <= '0;
        interpolated <= '0;
      end else begin
        history <= {history[HISTORY-2:0], read_data};
        interpolated <= result;
      end
    end

    assign window[r] = history;
    assign sample[r] = interpolated;
  end

endmodule
