// Partition of 8 x 6 elements
//
// Samples flow from the capture registers through the delay banks and the fine
// delay into one tile register per tile, from which the switch cells add them
// onto row buses (west to east, one tile column a cycle) and column buses
// (front-end edge to centre edge, one tile row a cycle). Each stage and the
// column join load only in their own cycle of the period. The east partitions
// also forward the west neighbour's bus ends in registers loaded once a period.
module mbf_partition
  import mbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TILE_W-1:0]     fe_data,
  output logic [GAIN_W-1:0]     fe_gain,
  output logic                  fe_frame,
  input  logic [ROWS*SUM_W-1:0] row_in,
  input  logic [COLS*SUM_W-1:0] col_fwd_in,
  output logic [ROWS*SUM_W-1:0] row_out,
  output logic [ROWS*SUM_W-1:0] row_fwd_out,
  output logic [COLS*SUM_W-1:0] col_end,
  output logic [COLS*SUM_W-1:0] col_fwd_out,
  output logic [COLS*SUM_W-1:0] col_part_out,
  input  logic [COLS*SUM_W-1:0] col_part_in,
  input  logic                  sync,
  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [WORD_W-1:0]     cfg_data,
  input  logic                  cfg_swap,

  // memory self-test
  input  logic                  bist_start,
  input  logic                  bist_inject,
  input  logic                  bist_inject_all,
  input  logic [1:0]            bist_inject_bank,
  input  logic [5:0]            bist_inject_bit,
  output logic                  bist_done,
  output logic [BANKS-1:0]      bist_miss,
  output logic [5:0]            bist_miss_bit,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  scan_out
);

  localparam int ELEMENT_ROWS = ROWS / TILE_ROWS;
  localparam int ELEMENT_COLUMNS = COLS / TILE_COLS;

  // forward registers load at the end of X (rows) and X - 1 (columns)
  localparam int ROW_FORWARD_PHASE = 0;
  localparam int COLUMN_FORWARD_PHASE = PERIOD - 1;

  // the column join loads in cycle X + 2
  localparam int JOIN_PHASE = TILE_ROWS;

  logic [BANKS-1:0][TILE_W-1:0]               capture;
  logic [BANKS-1:0]                           capture_load;
  logic [PERIOD-1:0]                          phase;
  logic [TILES-1:0][GAIN_W-1:0]               gain;
  logic [TILES-1:0][DELAY_W-1:0]              delay;
  logic [TILES-1:0][TILE_ELEMS-1:0][FINE_W-1:0]  fine;
  logic [TILES-1:0][TILE_ELEMS-1:0][ROUTE_W-1:0] route;
  logic [TILES-1:0][ELEMENT_ROWS-1:0]         row_break;
  logic [TILES-1:0][ELEMENT_COLUMNS-1:0]      column_break;
  logic [COLS-1:0]                            join_enable;
  logic                                       forward_enable;
  logic [BANKS-1:0][TILE_W-1:0]               read_data;
  logic [TILES-1:0]                           read_ready;
  logic [TILES-1:0][TILE_W-1:0]               sample;
  logic [TILE_COLS-1:0][TILE_ROWS-1:0][ELEMENT_ROWS-1:0][SUM_W-1:0]    row_stage;
  logic [TILE_COLS-1:0][TILE_ROWS-1:0][ELEMENT_COLUMNS-1:0][SUM_W-1:0] column_stage;
  logic [COLS-1:0][SUM_W-1:0]                 column_part;
  logic [COLS-1:0][SUM_W-1:0]                 column_end;
  logic                                       row_forward_clk;
  logic                                       column_forward_clk;

  // self-test pins, shared by the delay banks
  logic                                       bank_owned;
  logic                                       bist_en;
  logic                                       bist_enable;
  logic                                       bist_write;
  logic                                       bist_read;
  logic [7:0]                                 bist_addr;
  logic [WORD_W-1:0]                          bist_wdata;
  logic [WORD_W-1:0]                          bist_wmask;
  logic [BANKS-1:0][WORD_W-TILE_W-1:0]        upper_data;
  logic [BANKS-1:0][WORD_W-1:0]               bist_word;

  // chains are stitched after placement
  assign scan_out = 1'b0;

  mbf_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fe_data      (fe_data),
    .sync         (sync),
    .gain         (gain),
    .capture_load (capture_load),
    .capture      (capture),
    .phase        (phase),
    .fe_gain      (fe_gain),
    .fe_frame     (fe_frame)
  );

  mbf_partition_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_swap       (cfg_swap),
    .gain           (gain),
    .delay          (delay),
    .fine           (fine),
    .route          (route),
    .row_break      (row_break),
    .column_break   (column_break),
    .join_enable    (join_enable),
    .forward_enable (forward_enable)
  );

  mbf_delay_line u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase       (phase),
    .frame       (fe_frame),
    .capture     (capture),
    .capture_load (capture_load),
    .delay       (delay),
    .read_data   (read_data),
    .read_ready  (read_ready),
    .scan_en     (scan_en),
    .owned       ({BANKS{bank_owned}}),
    .bist_en     ({BANKS{bist_en}}),
    .bist_enable ({BANKS{bist_enable}}),
    .bist_write  ({BANKS{bist_write}}),
    .bist_read   ({BANKS{bist_read}}),
    .bist_addr   ({BANKS{bist_addr}}),
    .bist_wdata  ({BANKS{bist_wdata}}),
    .bist_wmask  ({BANKS{bist_wmask}}),
    .upper_data  (upper_data)
  );

  // Memory self-test
  // The compare takes bits 59:0 from the read-data registers, which load in
  // every cycle of a test, and registers bits 63:60 itself. The partition
  // reports each failing read, and the registers at the top keep the results.
  for (genvar c = 0; c < BANKS; c++) begin : g_bist_word
    assign bist_word[c] = {upper_data[c], read_data[c]};
  end

  /* verilator lint_off PINCONNECTEMPTY */
  mbf_mbist #(
    .HELD_BITS (TILE_W)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (bist_start),
    .inject         (bist_inject),
    .inject_all     (bist_inject_all),
    .inject_bank    (bist_inject_bank),
    .inject_bit     (bist_inject_bit),
    .owned          (bank_owned),
    .bist_en        (bist_en),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_wmask     (bist_wmask),
    .read_word      (bist_word),
    .done           (bist_done),
    .miss           (bist_miss),
    .miss_bit       (bist_miss_bit),
    .miss_element   (),
    .miss_address   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // fine delay, one per bank
  for (genvar c = 0; c < TILE_COLS; c++) begin : g_fine
    mbf_fine_delay u_fine_delay (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read_data  (read_data[c]),
      .read_ready ({read_ready[TILE_COLS + c], read_ready[c]}),
      .fine       ({fine[TILE_COLS + c], fine[c]}),
      .sample     ({sample[TILE_COLS + c], sample[c]})
    );
  end

  // switch tiles
  for (genvar c = 0; c < TILE_COLS; c++) begin : g_column
    for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
      localparam int T = TILE_COLS * r + c;

      logic [ELEMENT_ROWS-1:0][SUM_W-1:0]    row_arrival;
      logic [ELEMENT_COLUMNS-1:0][SUM_W-1:0] column_arrival;

      if (c == 0) begin : g_west
        assign row_arrival = row_in[ELEMENT_ROWS*SUM_W*r +: ELEMENT_ROWS*SUM_W];
      end else begin : g_inner
        assign row_arrival = row_stage[c-1][r];
      end

      // nothing arrives at the front-end edge
      if (r == 0) begin : g_front
        assign column_arrival = '0;
      end else begin : g_back
        assign column_arrival = column_stage[c][r-1];
      end

      mbf_switch_tile u_tile (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .row_load     (phase[c]),
        .column_load  (phase[r]),
        .sample       (sample[T]),
        .route        (route[T]),
        .row_break    (row_break[T]),
        .column_break (column_break[T]),
        .row_in       (row_arrival),
        .column_in    (column_arrival),
        .row_out      (row_stage[c][r]),
        .column_out   (column_stage[c][r])
      );
    end
  end

  // bus ends
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row_end
    assign row_out[ELEMENT_ROWS*SUM_W*r +: ELEMENT_ROWS*SUM_W] = row_stage[TILE_COLS-1][r];
  end

  for (genvar c = 0; c < TILE_COLS; c++) begin : g_column_end
    assign column_part[ELEMENT_COLUMNS*c +: ELEMENT_COLUMNS] = column_stage[c][TILE_ROWS-1];
  end

  assign col_part_out = column_part;

  mbf_column_join u_column_join (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (phase[JOIN_PHASE]),
    .column_part    (column_part),
    .column_part_in (col_part_in),
    .join_enable    (join_enable),
    .column_end     (column_end)
  );

  assign col_end = column_end;

  // forward registers
  mbf_clock_gate u_row_forward_gate (
    .clk         (clk),
    .enable      (forward_enable && phase[ROW_FORWARD_PHASE]),
    .test_enable (scan_en),
    .gated_clk   (row_forward_clk)
  );

  always_ff @(posedge row_forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_fwd_out <= '0;
    end else begin
      row_fwd_out <= row_in;
    end
  end

  mbf_clock_gate u_column_forward_gate (
    .clk         (clk),
    .enable      (forward_enable && phase[COLUMN_FORWARD_PHASE]),
    .test_enable (scan_en),
    .gated_clk   (column_forward_clk)
  );

  always_ff @(posedge column_forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      col_fwd_out <= '0;
    end else begin
      col_fwd_out <= col_fwd_in;
    end
  end

endmodule
