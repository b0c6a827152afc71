// Four-state reset check of the top RTL: no control output is X or Z once
// the resets have been asserted
`timescale 1ns/1ps
module mbf_top_xprop_tb;

  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic clk_evt = 1'b0;
  logic run_clocks = 1'b0;
  logic rst_n = 1'b1;
  logic rst_evt_n = 1'b1;

  wire [3:0]  fe_nw_gain, fe_ne_gain, fe_sw_gain, fe_se_gain;
  wire        fe_nw_frame, fe_ne_frame, fe_sw_frame, fe_se_frame;
  wire [55:0] ch_data;
  wire        ch_frame;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        evt_ready;
  wire [5:0]  scan_out;

  always #4 if (run_clocks) clk = ~clk;
  always #25 if (run_clocks) clk_evt = ~clk_evt;

  // Every input is held at a defined value.
  mbf_top dut (
    .clk           (clk),
    .clk_evt       (clk_evt),
    .rst_n         (rst_n),
    .rst_evt_n     (rst_evt_n),
    .fe_nw_data    ('0),
    .fe_nw_gain    (fe_nw_gain),
    .fe_nw_frame   (fe_nw_frame),
    .fe_ne_data    ('0),
    .fe_ne_gain    (fe_ne_gain),
    .fe_ne_frame   (fe_ne_frame),
    .fe_sw_data    ('0),
    .fe_sw_gain    (fe_sw_gain),
    .fe_sw_frame   (fe_sw_frame),
    .fe_se_data    ('0),
    .fe_se_gain    (fe_se_gain),
    .fe_se_frame   (fe_se_frame),
    .ch_data       (ch_data),
    .ch_frame      (ch_frame),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .evt_trigger   (1'b0),
    .evt_index     ('0),
    .evt_ready     (evt_ready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int samples;
  int unknown;
  string first;

  task automatic sample(string when);
    string bad;
    bad = "";
    if ($isunknown(ch_frame)) bad = {bad, " ch_frame"};
    if ($isunknown(ch_data)) bad = {bad, " ch_data"};
    if ($isunknown({fe_nw_frame, fe_ne_frame, fe_sw_frame, fe_se_frame})) bad = {bad, " fe_*_frame"};
    if ($isunknown({fe_nw_gain, fe_ne_gain, fe_sw_gain, fe_se_gain})) bad = {bad, " fe_*_gain"};
    if ($isunknown(evt_ready)) bad = {bad, " evt_ready"};
    if ($isunknown(ahb_hreadyout)) bad = {bad, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) bad = {bad, " ahb_hresp"};
    if ($isunknown(ahb_hrdata)) bad = {bad, " ahb_hrdata"};
    samples++;
    if (bad != "") begin
      unknown++;
      if (unknown <= 5) begin
        $display("%s (%0t ps): unknown%s", when, $time, bad);
      end
      if (first == "") begin
        first = {when, ":", bad};
      end
    end
  endtask

  initial begin
    samples = 0;
    unknown = 0;
    first = "";

    // Both resets are asserted with the clocks stopped, so whatever is
    // defined here was set by the resets alone.
    #1;
    rst_n = 1'b0;
    rst_evt_n = 1'b0;
    #1;
    sample("reset asserted, clocks stopped");

    // clocks run in reset
    run_clocks = 1'b1;
    repeat (10) begin
      @(negedge clk);
      sample("in reset");
    end

    // rst_n leaves reset just after an edge of clk, rst_evt_n later
    @(posedge clk);
    #1 rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == 20) begin
        rst_evt_n = 1'b1;
      end
      sample("after release");
    end

    if (unknown == 0) begin
      $display("PASS xprop: %0d samples of the control outputs, none X or Z", samples);
    end else begin
      $error("FAIL xprop: %0d of %0d samples with an X or Z, first %s", unknown, samples, first);
    end
    $finish;
  end

endmodule
