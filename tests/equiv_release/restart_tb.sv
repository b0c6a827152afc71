// Partition of both releases side by side, bus outputs compared in their valid cycles
`timescale 1ns / 1ps

module restart_tb;
  import mbf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic [TILE_W-1:0]     fe_data = '0;
  logic                  sync = 1'b0;
  logic                  cfg_valid = 1'b0;
  logic [CFG_ADDR_W-1:0] cfg_addr = '0;
  logic [WORD_W-1:0]     cfg_data = '0;
  logic                  cfg_swap = 1'b0;

  logic [1:0][ROWS*SUM_W-1:0] row_out;
  logic [1:0][COLS*SUM_W-1:0] col_part_out;
  logic [1:0][COLS*SUM_W-1:0] col_end;

  // new release
  mbf_partition u_new (
    .clk (clk), .rst_n (rst_n), .fe_data (fe_data), .fe_gain (), .fe_frame (),
    .row_in ('0), .col_fwd_in ('0), .row_out (row_out[0]), .row_fwd_out (), .col_end (col_end[0]),
    .col_fwd_out (), .col_part_out (col_part_out[0]), .col_part_in ('0), .sync (sync),
    .cfg_valid (cfg_valid), .cfg_addr (cfg_addr), .cfg_data (cfg_data), .cfg_swap (cfg_swap),
    .bist_start (1'b0), .bist_inject (1'b0), .bist_inject_all (1'b0), .bist_inject_bank ('0),
    .bist_inject_bit ('0), .bist_done (), .bist_miss (), .bist_miss_bit (),
    .scan_en (1'b0), .scan_in (1'b0), .scan_out ()
  );

  // earlier release, its modules renamed
  base_mbf_partition u_base (
    .clk (clk), .rst_n (rst_n), .fe_data (fe_data), .fe_gain (), .fe_frame (),
    .row_in ('0), .col_fwd_in ('0), .row_out (row_out[1]), .row_fwd_out (), .col_end (col_end[1]),
    .col_fwd_out (), .col_part_out (col_part_out[1]), .col_part_in ('0), .sync (sync),
    .cfg_valid (cfg_valid), .cfg_addr (cfg_addr), .cfg_data (cfg_data), .cfg_swap (cfg_swap),
    .bist_start (1'b0), .bist_inject (1'b0), .bist_inject_all (1'b0), .bist_inject_bank ('0),
    .bist_inject_bit ('0), .bist_done (), .bist_miss (), .bist_miss_bit (),
    .scan_en (1'b0), .scan_in (1'b0), .scan_out ()
  );

  // valid-cycle compare
  int cycle = 0;
  int session = 0;
  int differences [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_new.u_capture.phase[4] && row_out[0] !== row_out[1]) begin
      differences[session]++;
      $display("session %0d cycle %0d: row_out %h (new) %h (base)", session, cycle, row_out[0], row_out[1]);
    end
    if (u_new.u_capture.phase[2] && col_part_out[0] !== col_part_out[1]) begin
      differences[session]++;
      $display("session %0d cycle %0d: col_part_out differs", session, cycle);
    end
    if (u_new.u_capture.phase[3] && col_end[0] !== col_end[1]) begin
      differences[session]++;
      $display("session %0d cycle %0d: col_end differs", session, cycle);
    end
  end

  // Every element goes onto its row bus with fine code 8, which takes the
  // window's third word, so a period's sum shows the read of two periods
  // before.
  task automatic configure();
    logic [WORD_W-1:0] word;
    for (int tile = 0; tile < TILES; tile++) begin
      word = '0;
      for (int element = 0; element < TILE_ELEMS; element++) begin
        word[16 + 6 * element +: 6] = {ROUTE_ROW, 4'd8};
      end
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_addr = CFG_ADDR_W'(tile);
      cfg_data = word;
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    @(negedge clk);
    cfg_swap = 1'b1;
    @(negedge clk);
    cfg_swap = 1'b0;
  endtask

  task automatic run(int periods);
    for (int n = 0; n < periods; n++) begin
      for (int k = 0; k < PERIOD; k++) begin
        @(negedge clk);
        sync = k == 0;
        fe_data = {$urandom, $urandom};
      end
    end
    @(negedge clk);
    sync = 1'b0;
  endtask

  // Session 0 starts from power-up, session 1 from a reset in the middle of
  // the mission, when each bank's output still holds its last read.
  initial begin
    for (session = 0; session < 2; session++) begin
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      configure();
      run(40);
      $display("session %0d: %0d valid-cycle differences", session, differences[session]);
    end
    $finish;
  end

endmodule
