// AHB-Lite slave for the event map, STATUS and the self-test registers
//
// The slave decodes each address phase and hands event map transfers to the
// banks. Writes complete without a wait state. Every read takes one wait state,
// or two when the event map has to hold it behind a write to the same bank, and
// its data comes from a register that is zero outside the read's last cycle.
module mbf_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // event map
  output logic        access_read,
  output logic        access_write,
  output logic [1:0]  access_bank,
  output logic [7:0]  access_address,
  output logic        access_half,
  output logic [3:0]  access_lanes,
  input  logic        map_read_valid,
  input  logic [31:0] map_read_data,

  // STATUS
  input  logic [31:0] status,
  output logic        status_clear,
  output logic        swapped_clear,

  // self-test registers, in the data phase
  output logic        register_write,
  output logic [2:0]  register_index,
  output logic [3:0]  register_lanes,
  input  logic [31:0] register_data
);

  localparam logic [11:0] STATUS_WORD = 12'h800;

  // MBIST_CONTROL, MBIST_STATUS, MBIST_RESULT, MBIST_FAILURE and MBIST_COUNT
  // follow STATUS
  localparam logic [11:0] REGISTER_FIRST = 12'h801;
  localparam logic [11:0] REGISTER_LAST = 12'h805;

  logic taken;
  logic in_map;
  logic at_status;
  logic read_taken;

  logic        hreadyout_q;
  logic [31:0] hrdata_q;
  logic        local_read_q;
  logic        status_read_q;
  logic        status_write_q;

  // self-test registers
  logic        phase_select_q;
  logic        phase_trans_q;
  logic        phase_ready_q;
  logic        phase_write_q;
  logic [11:0] phase_word_q;
  logic [3:0]  phase_lanes_q;
  logic        register_taken;
  logic        at_register;
  logic        register_read;

  // address phase
  assign taken = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign in_map = ~ahb_haddr[13];
  assign at_status = ahb_haddr[13:2] == STATUS_WORD;
  assign read_taken = taken & ~ahb_hwrite;

  assign access_read = read_taken & in_map;
  assign access_write = taken & ahb_hwrite & in_map;
  assign access_bank = ahb_haddr[12:11];
  assign access_address = ahb_haddr[10:3];
  assign access_half = ahb_haddr[2];

  // byte lanes; sizes above a word are taken as a word
  always_comb begin
    case (ahb_hsize)
      3'd0: access_lanes = 4'b0001 << ahb_haddr[1:0];
      3'd1: access_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: access_lanes = 4'b1111;
    endcase
  end

  // data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_read_q <= 1'b0;
      status_read_q <= 1'b0;
      status_write_q <= 1'b0;
    end else begin
      local_read_q <= read_taken & ~in_map;
      status_read_q <= read_taken & at_status;
      status_write_q <= taken & ahb_hwrite & at_status & access_lanes[0];
    end
  end

  assign status_clear = status_write_q & ahb_hwdata[3];
  assign swapped_clear = status_write_q & ahb_hwdata[4];

  // Self-test registers
  // Their address phase is registered from the ports as it stands and decoded
  // in the data phase, which keeps the decode off the paths from the address
  // phase into the event map's bank pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_select_q <= 1'b0;
      phase_trans_q <= 1'b0;
      phase_ready_q <= 1'b0;
    end else begin
      phase_select_q <= ahb_hsel;
      phase_trans_q <= ahb_htrans[1];
      phase_ready_q <= ahb_hready;
    end
  end

  always_ff @(posedge clk) begin
    phase_write_q <= ahb_hwrite;
    phase_word_q <= ahb_haddr[13:2];
    phase_lanes_q <= access_lanes;
  end

  assign register_taken = phase_select_q & phase_trans_q & phase_ready_q;
  assign at_register = (phase_word_q >= REGISTER_FIRST) & (phase_word_q <= REGISTER_LAST);
  assign register_read = register_taken & ~phase_write_q & at_register;
  assign register_write = register_taken & phase_write_q & at_register;
  assign register_index = 3'(phase_word_q[2:0] - 3'd1);
  assign register_lanes = phase_lanes_q;

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout_q <= 1'b1;
      hrdata_q <= '0;
    end else begin
      if (read_taken) begin
        hreadyout_q <= 1'b0;
      end else if (map_read_valid | local_read_q) begin
        hreadyout_q <= 1'b1;
      end
      if (hreadyout_q) begin
        hrdata_q <= '0;
      end else begin
        hrdata_q <= map_read_data | (status & {32{status_read_q}})
                    | (register_data & {32{register_read}});
      end
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hrdata = hrdata_q;
  assign ahb_hresp = 1'b0;

endmodule
