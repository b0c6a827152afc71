// Scan shift through the partition's chain, on its placed netlist
`timescale 1ns/1ps
module mbf_partition_shift_tb;

  logic clk = 1'b0;
  logic scan_in;
  wire scan_out;
  wire done;

  // shift clock, 40 ns
  always #20 clk = ~clk;

  mbf_partition dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .sync        (1'b0),
    .cfg_valid   (1'b0),
    .cfg_addr    ('0),
    .cfg_data    ('0),
    .cfg_swap    (1'b0),
    .fe_data     ('0),
    .row_in      ('0),
    .col_fwd_in  ('0),
    .col_part_in ('0)
  );

  scan_chain_check #(.NAME("scan_in")) u_chain (
    .clk      (clk),
    .scan_out (scan_out),
    .scan_in  (scan_in),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
