// Tapaculo-MBF top level: four partitions, event map, sequencer, crossbar, output stage and self-test
module mbf_top
  import mbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_evt,
  // rst_n also qualifies the event map's write capture, which has no reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                         rst_evt_n,

  // front end
  input  logic [TILE_W-1:0]            fe_nw_data,
  output logic [GAIN_W-1:0]            fe_nw_gain,
  output logic                         fe_nw_frame,
  input  logic [TILE_W-1:0]            fe_ne_data,
  output logic [GAIN_W-1:0]            fe_ne_gain,
  output logic                         fe_ne_frame,
  input  logic [TILE_W-1:0]            fe_sw_data,
  output logic [GAIN_W-1:0]            fe_sw_gain,
  output logic                         fe_sw_frame,
  input  logic [TILE_W-1:0]            fe_se_data,
  output logic [GAIN_W-1:0]            fe_se_gain,
  output logic                         fe_se_frame,

  // channels
  output logic [CH_PER_SLOT*SUM_W-1:0] ch_data,
  output logic                         ch_frame,

  // AHB-Lite
  input  logic                         ahb_hsel,
  input  logic [13:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [31:0]                  ahb_hrdata,

  // events
  input  logic                         evt_trigger,
  input  logic [EVENT_W-1:0]           evt_index,
  output logic                         evt_ready,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int ROW_BUS_W = ROWS * SUM_W;
  localparam int COL_BUS_W = COLS * SUM_W;
  localparam int PART_ENDS_W = ENDS_PER_PART * SUM_W;

  // fabric reset of the partitions and the east strip
  // These registers spread over the whole die, so rst_n passes one retiming
  // register first and they leave reset one edge after cycle 0, with a full
  // cycle for the reset tree. Nothing they drive at the ports changes in that
  // cycle.
  logic rst_fabric_n;

  mbf_reset_retime u_reset_retime (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_fabric_n)
  );

  // partition buses
  logic [ROW_BUS_W-1:0] nw_row_out;
  logic [COL_BUS_W-1:0] nw_col_end;
  logic [COL_BUS_W-1:0] nw_col_part;
  logic [ROW_BUS_W-1:0] ne_row_out;
  logic [ROW_BUS_W-1:0] ne_row_fwd;
  logic [COL_BUS_W-1:0] ne_col_end;
  logic [COL_BUS_W-1:0] ne_col_fwd;
  logic [COL_BUS_W-1:0] ne_col_part;
  logic [ROW_BUS_W-1:0] sw_row_out;
  logic [COL_BUS_W-1:0] sw_col_end;
  logic [COL_BUS_W-1:0] sw_col_part;
  logic [ROW_BUS_W-1:0] se_row_out;
  logic [ROW_BUS_W-1:0] se_row_fwd;
  logic [COL_BUS_W-1:0] se_col_end;
  logic [COL_BUS_W-1:0] se_col_fwd;
  logic [COL_BUS_W-1:0] se_col_part;
  logic [BUS_ENDS*SUM_W-1:0] bus_ends;

  // configuration bus
  logic                  sync_west;
  logic                  sync_east;
  logic                  cfg_swap_west;
  logic                  cfg_swap_east;
  logic [PARTS-1:0]      cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [WORD_W-1:0]     cfg_data;

  // AHB-Lite to event map
  logic        access_read;
  logic        access_write;
  logic [1:0]  access_bank;
  logic [7:0]  access_address;
  logic        access_half;
  logic [3:0]  access_lanes;
  logic        map_read_valid;
  logic [31:0] map_read_data;
  logic [31:0] status;
  logic        status_clear;
  logic        swapped_clear;

  // self-test registers
  logic        register_write;
  logic [2:0]  register_index;
  logic [3:0]  register_lanes;
  logic [31:0] register_data;

  // self-test controllers, 0 to 3 in the partitions and 4 at the event map
  logic                  test_start;
  logic                  test_begin;
  logic [PARTS:0]        test_inject;
  logic                  test_inject_all;
  logic [1:0]            test_inject_bank;
  logic [5:0]            test_inject_bit;
  logic [PARTS:0]        test_done;
  logic [PARTS:0][3:0]   test_miss;
  logic [PARTS:0][5:0]   test_miss_bit;
  logic [3:0]            test_element;
  logic [7:0]            test_address;

  // event map banks under test, with shared pins
  logic                   map_owned;
  logic                   map_bist_en;
  logic                   map_bist_enable;
  logic                   map_bist_write;
  logic                   map_bist_read;
  logic [7:0]             map_bist_addr;
  logic [WORD_W-1:0]      map_bist_wdata;
  logic [WORD_W-1:0]      map_bist_wmask;
  logic [3:0][WORD_W-1:0] map_bank_data;

  // preload
  logic              preload_next_valid;
  logic [1:0]        preload_next_bank;
  logic [7:0]        preload_next_address;
  logic              preload_grant;
  logic [WORD_W-1:0] preload_data;

  // triggers
  logic               shadow_full;
  logic               trigger_valid;
  logic [EVENT_W-1:0] trigger_index;
  logic               trigger_ready;

  // crossbar and output
  logic [2:0]                phase;
  logic                      select_shift;
  logic [SELECT_W-1:0]       select_data;
  logic                      select_load;
  logic [CH_PER_SLOT*SUM_W-1:0] slot_channels;

  // partitions; the west forward outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */
  mbf_partition u_part_nw (
    .clk          (clk),
    .rst_n        (rst_fabric_n),
    .fe_data      (fe_nw_data),
    .fe_gain      (fe_nw_gain),
    .fe_frame     (fe_nw_frame),
    .row_in       ('0),
    .col_fwd_in   ('0),
    .row_out      (nw_row_out),
    .row_fwd_out  (),
    .col_end      (nw_col_end),
    .col_fwd_out  (),
    .col_part_out (nw_col_part),
    .col_part_in  (sw_col_part),
    .sync         (sync_west),
    .cfg_valid    (cfg_valid[0]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_swap     (cfg_swap_west),
    .bist_start          (test_start),
    .bist_inject         (test_inject[0]),
    .bist_inject_all     (test_inject_all),
    .bist_inject_bank    (test_inject_bank),
    .bist_inject_bit     (test_inject_bit),
    .bist_done           (test_done[0]),
    .bist_miss           (test_miss[0]),
    .bist_miss_bit       (test_miss_bit[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0])
  );

  mbf_partition u_part_ne (
    .clk          (clk),
    .rst_n        (rst_fabric_n),
    .fe_data      (fe_ne_data),
    .fe_gain      (fe_ne_gain),
    .fe_frame     (fe_ne_frame),
    .row_in       (nw_row_out),
    .col_fwd_in   (nw_col_end),
    .row_out      (ne_row_out),
    .row_fwd_out  (ne_row_fwd),
    .col_end      (ne_col_end),
    .col_fwd_out  (ne_col_fwd),
    .col_part_out (ne_col_part),
    .col_part_in  (se_col_part),
    .sync         (sync_east),
    .cfg_valid    (cfg_valid[1]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_swap     (cfg_swap_east),
    .bist_start          (test_start),
    .bist_inject         (test_inject[1]),
    .bist_inject_all     (test_inject_all),
    .bist_inject_bank    (test_inject_bank),
    .bist_inject_bit     (test_inject_bit),
    .bist_done           (test_done[1]),
    .bist_miss           (test_miss[1]),
    .bist_miss_bit       (test_miss_bit[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (scan_out[1])
  );

  mbf_partition u_part_sw (
    .clk          (clk),
    .rst_n        (rst_fabric_n),
    .fe_data      (fe_sw_data),
    .fe_gain      (fe_sw_gain),
    .fe_frame     (fe_sw_frame),
    .row_in       ('0),
    .col_fwd_in   ('0),
    .row_out      (sw_row_out),
    .row_fwd_out  (),
    .col_end      (sw_col_end),
    .col_fwd_out  (),
    .col_part_out (sw_col_part),
    .col_part_in  (nw_col_part),
    .sync         (sync_west),
    .cfg_valid    (cfg_valid[2]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_swap     (cfg_swap_west),
    .bist_start          (test_start),
    .bist_inject         (test_inject[2]),
    .bist_inject_all     (test_inject_all),
    .bist_inject_bank    (test_inject_bank),
    .bist_inject_bit     (test_inject_bit),
    .bist_done           (test_done[2]),
    .bist_miss           (test_miss[2]),
    .bist_miss_bit       (test_miss_bit[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (scan_out[2])
  );

  mbf_partition u_part_se (
    .clk          (clk),
    .rst_n        (rst_fabric_n),
    .fe_data      (fe_se_data),
    .fe_gain      (fe_se_gain),
    .fe_frame     (fe_se_frame),
    .row_in       (sw_row_out),
    .col_fwd_in   (sw_col_end),
    .row_out      (se_row_out),
    .row_fwd_out  (se_row_fwd),
    .col_end      (se_col_end),
    .col_fwd_out  (se_col_fwd),
    .col_part_out (se_col_part),
    .col_part_in  (ne_col_part),
    .sync         (sync_east),
    .cfg_valid    (cfg_valid[3]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_swap     (cfg_swap_east),
    .bist_start          (test_start),
    .bist_inject         (test_inject[3]),
    .bist_inject_all     (test_inject_all),
    .bist_inject_bank    (test_inject_bank),
    .bist_inject_bit     (test_inject_bit),
    .bist_done           (test_done[3]),
    .bist_miss           (test_miss[3]),
    .bist_miss_bit       (test_miss_bit[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // The top's own chains are stitched after placement.
  assign scan_out[5:4] = '0;

  // bus ends; the west partitions' ends arrive through the east forward registers
  assign bus_ends[0*PART_ENDS_W +: PART_ENDS_W] = {ne_col_fwd, ne_row_fwd};
  assign bus_ends[1*PART_ENDS_W +: PART_ENDS_W] = {ne_col_end, ne_row_out};
  assign bus_ends[2*PART_ENDS_W +: PART_ENDS_W] = {se_col_fwd, se_row_fwd};
  assign bus_ends[3*PART_ENDS_W +: PART_ENDS_W] = {se_col_end, se_row_out};

  // AHB-Lite and event map
  mbf_ahb_slave u_ahb_slave (
    .clk            (clk),
    .rst_n          (rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .access_read    (access_read),
    .access_write   (access_write),
    .access_bank    (access_bank),
    .access_address (access_address),
    .access_half    (access_half),
    .access_lanes   (access_lanes),
    .map_read_valid (map_read_valid),
    .map_read_data  (map_read_data),
    .status         (status),
    .status_clear   (status_clear),
    .swapped_clear  (swapped_clear),
    .register_write (register_write),
    .register_index (register_index),
    .register_lanes (register_lanes),
    .register_data  (register_data)
  );

  mbf_event_map u_event_map (
    .clk                  (clk),
    .rst_n                (rst_n),
    .access_read          (access_read),
    .access_write         (access_write),
    .access_bank          (access_bank),
    .access_address       (access_address),
    .access_half          (access_half),
    .access_lanes         (access_lanes),
    .write_data           (ahb_hwdata),
    .read_valid           (map_read_valid),
    .read_data            (map_read_data),
    .preload_next_valid   (preload_next_valid),
    .preload_next_bank    (preload_next_bank),
    .preload_next_address (preload_next_address),
    .preload_grant        (preload_grant),
    .preload_data         (preload_data),
    .scan_en              (scan_en),
    .owned                ({4{map_owned}}),
    .bist_en              ({4{map_bist_en}}),
    .bist_enable          ({4{map_bist_enable}}),
    .bist_write           ({4{map_bist_write}}),
    .bist_read            ({4{map_bist_read}}),
    .bist_addr            ({4{map_bist_addr}}),
    .bist_wdata           ({4{map_bist_wdata}}),
    .bist_wmask           ({4{map_bist_wmask}}),
    .bank_data            (map_bank_data)
  );

  // Memory self-test
  // The event map's banks have no read-data register, so their controller
  // registers all 64 bits before the compare. It takes the start pulse and
  // the fabric reset as the partitions do, so all five run in lockstep, and
  // it gives the registers the element and address of every compared read.
  mbf_mbist_registers u_mbist_registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_lanes      (register_lanes),
    .write_data          (ahb_hwdata),
    .register_data       (register_data),
    .test_start          (test_start),
    .test_begin          (test_begin),
    .test_inject         (test_inject),
    .test_inject_all     (test_inject_all),
    .test_inject_bank    (test_inject_bank),
    .test_inject_bit     (test_inject_bit),
    .test_done           (test_done),
    .test_miss           (test_miss),
    .test_miss_bit       (test_miss_bit),
    .test_element        (test_element),
    .test_address        (test_address)
  );

  mbf_mbist #(
    .HELD_BITS       (0),
    .REPORT_POSITION (1'b1)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (rst_fabric_n),
    .scan_en        (scan_en),
    .start          (test_start),
    .inject         (test_inject[PARTS]),
    .inject_all     (test_inject_all),
    .inject_bank    (test_inject_bank),
    .inject_bit     (test_inject_bit),
    .owned          (map_owned),
    .bist_en        (map_bist_en),
    .bist_enable    (map_bist_enable),
    .bist_write     (map_bist_write),
    .bist_read      (map_bist_read),
    .bist_addr      (map_bist_addr),
    .bist_wdata     (map_bist_wdata),
    .bist_wmask     (map_bist_wmask),
    .read_word      (map_bank_data),
    .done           (test_done[PARTS]),
    .miss           (test_miss[PARTS]),
    .miss_bit       (test_miss_bit[PARTS]),
    .miss_element   (test_element),
    .miss_address   (test_address)
  );

  // events and sequencer
  mbf_event_interface u_event_interface (
    .clk_evt       (clk_evt),
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_evt_n     (rst_evt_n),
    .scan_mode     (scan_mode),
    .evt_trigger   (evt_trigger),
    .evt_index     (evt_index),
    .evt_ready     (evt_ready),
    .shadow_full   (shadow_full),
    .trigger_valid (trigger_valid),
    .trigger_index (trigger_index),
    .trigger_ready (trigger_ready)
  );

  mbf_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .trigger_valid        (trigger_valid),
    .trigger_index        (trigger_index),
    .trigger_ready        (trigger_ready),
    .shadow_full          (shadow_full),
    .test_begin           (test_begin),
    .phase                (phase),
    .sync_west            (sync_west),
    .sync_east            (sync_east),
    .cfg_swap_west        (cfg_swap_west),
    .cfg_swap_east        (cfg_swap_east),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .preload_next_valid   (preload_next_valid),
    .preload_next_bank    (preload_next_bank),
    .preload_next_address (preload_next_address),
    .preload_grant        (preload_grant),
    .preload_data         (preload_data),
    .select_shift         (select_shift),
    .select_data          (select_data),
    .select_load          (select_load),
    .status_clear         (status_clear),
    .swapped_clear        (swapped_clear),
    .status               (status)
  );

  // crossbar and output
  mbf_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_fabric_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .bus_ends      (bus_ends),
    .select_shift  (select_shift),
    .select_data   (select_data),
    .select_load   (select_load),
    .slot_channels (slot_channels)
  );

  mbf_output u_output (
    .clk           (clk),
    .rst_n         (rst_fabric_n),
    .phase         (phase),
    .slot_channels (slot_channels),
    .ch_data       (ch_data),
    .ch_frame      (ch_frame)
  );

endmodule
