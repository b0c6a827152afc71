// Scan shift through the top's own chains 4 (clk) and 5 (clk_evt), with the
// partitions as black boxes
`timescale 1ns/1ps
module mbf_top_shift_tb;

  logic clk = 1'b0;
  wire [5:0] scan_in;
  wire [5:0] scan_out;
  wire [1:0] done;

  // Both clocks shift at 40 ns.
  always #20 clk = ~clk;

  mbf_top dut (
    .clk           (clk),
    .clk_evt       (clk),
    .rst_n         (1'b1),
    .rst_evt_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fe_nw_data    ('0),
    .fe_ne_data    ('0),
    .fe_sw_data    ('0),
    .fe_se_data    ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .evt_trigger   (1'b0),
    .evt_index     ('0)
  );

  assign scan_in[3:0] = '0;

  scan_chain_check #(.NAME("scan_in4")) u_chain_4 (
    .clk      (clk),
    .scan_out (scan_out[4]),
    .scan_in  (scan_in[4]),
    .done     (done[0])
  );

  scan_chain_check #(.NAME("scan_in5")) u_chain_5 (
    .clk      (clk),
    .scan_out (scan_out[5]),
    .scan_in  (scan_in[5]),
    .done     (done[1])
  );

  initial begin
    wait (&done);
    $finish;
  end

endmodule
