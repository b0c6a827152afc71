// Fault bench of the memory test: one fault in one macro's model, one test over AHB-Lite
`timescale 1ns / 1ps

module mbf_fault_tb;

  // Clocks
  real period_ns;
  logic clk;
  logic clk_evt;
  logic rst_n;
  logic rst_evt_n;
  int cycle;

  initial begin
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    clk_evt = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #25.0 clk_evt = ~clk_evt;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Device under test
  logic        ahb_hsel;
  logic [13:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [55:0] ch_data;
  logic        ch_frame;
  logic [3:0][3:0] fe_gain;
  logic [3:0]  fe_frame;
  logic        evt_ready;
  logic [5:0]  scan_out;

  mbf_top dut (
    .clk           (clk),
    .clk_evt       (clk_evt),
    .rst_n         (rst_n),
    .rst_evt_n     (rst_evt_n),
    .fe_nw_data    (60'd0),
    .fe_nw_gain    (fe_gain[0]),
    .fe_nw_frame   (fe_frame[0]),
    .fe_ne_data    (60'd0),
    .fe_ne_gain    (fe_gain[1]),
    .fe_ne_frame   (fe_frame[1]),
    .fe_sw_data    (60'd0),
    .fe_sw_gain    (fe_gain[2]),
    .fe_sw_frame   (fe_frame[2]),
    .fe_se_data    (60'd0),
    .fe_se_gain    (fe_gain[3]),
    .fe_se_frame   (fe_frame[3]),
    .ch_data       (ch_data),
    .ch_frame      (ch_frame),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .evt_trigger   (1'b0),
    .evt_index     (5'd0),
    .evt_ready     (evt_ready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  // AHB-Lite master, one transfer at a time, driven and sampled at the falling edge
  localparam logic [13:0] MBIST_CONTROL = 14'h2004;
  localparam logic [13:0] MBIST_STATUS = 14'h2008;
  localparam logic [13:0] MBIST_RESULT = 14'h200C;
  localparam logic [13:0] MBIST_FAILURE = 14'h2010;

  int data_phase_cycle;

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_haddr = '0;
  endtask

  task automatic ahb_transfer(bit write, logic [13:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge clk);
    ahb_idle();
    if (write)
      ahb_hwdata = wdata;
    data_phase_cycle = cycle;
    while (ahb_hreadyout !== 1'b1)
      @(negedge clk);
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [13:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, address, data, unused);
  endtask

  task automatic ahb_read(logic [13:0] address, output logic [31:0] data);
    ahb_transfer(0, address, 32'd0, data);
  endtask

  // Fault selection
  typedef enum {
    NONE, STUCK0, STUCK1, RISE, FALL, ALIAS, BIT_COUPLING, WORD_COUPLING, MASK, PARITY_COUPLING
  } fault_t;

  fault_t     fault;
  string      fault_name;
  int         fault_macro;
  logic [7:0] victim_address;
  int         victim_bit;
  logic [7:0] aggressor_address;
  int         aggressor_bit;
  bit         trigger_rise;
  string      effect;
  int         activations;
  int         errors;

  // macro pins as the model's BIST multiplexer sees them
  logic [19:0]       pin_enable;
  logic [19:0]       pin_write;
  logic [19:0]       pin_read;
  logic [19:0][7:0]  pin_address;
  logic [19:0][63:0] pin_data;
  logic [19:0][63:0] pin_mask;

  // operation at the last rising edge, for the faulty macro only
  bit          op_write;
  bit          op_read;
  logic [7:0]  op_address;
  logic [63:0] op_data;
  logic [63:0] op_mask;
  logic [7:0]  target_address;
  logic [63:0] aggressor_before;
  logic [63:0] aggressor_after;
  logic [63:0] victim_before;
  logic [63:0] victim_word;

  // Every macro's pins are sampled at the rising edge, and the faulty
  // macro's array is corrected at the falling edge that follows. The model's
  // own write lands between the two, and no access samples its array before
  // the next rising edge, so every read sees the faulty contents. Only a
  // write with read enable also set loads dr_r from the write, so dr_r is
  // corrected after such a write alone.
  `define FAULT_SITE(INDEX, MACRO) \
    assign pin_enable[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_MEN : MACRO.A_MEN; \
    assign pin_write[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_WEN : MACRO.A_WEN; \
    assign pin_read[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_REN : MACRO.A_REN; \
    assign pin_address[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_ADDR : MACRO.A_ADDR; \
    assign pin_data[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_DIN : MACRO.A_DIN; \
    assign pin_mask[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_BM : MACRO.A_BM; \
    always @(posedge clk) \
      if (fault != NONE && fault_macro == INDEX) begin \
        sample_op(INDEX); \
        aggressor_before = MACRO.i_SRAM_1P_behavioral_bm_bist.memory[aggressor_address]; \
        victim_before = MACRO.i_SRAM_1P_behavioral_bm_bist.memory[target_address]; \
      end \
    always @(negedge clk) \
      if (fault != NONE && fault_macro == INDEX) begin \
        aggressor_after = MACRO.i_SRAM_1P_behavioral_bm_bist.memory[aggressor_address]; \
        victim_word = MACRO.i_SRAM_1P_behavioral_bm_bist.memory[target_address]; \
        apply_fault(); \
        MACRO.i_SRAM_1P_behavioral_bm_bist.memory[target_address] = victim_word; \
        if (op_write && op_read && op_address == target_address) \
          MACRO.i_SRAM_1P_behavioral_bm_bist.dr_r = victim_word; \
      end

  `FAULT_SITE(0, dut.u_part_nw.u_delay_line.u_bank_0.u_macro)
  `FAULT_SITE(1, dut.u_part_nw.u_delay_line.u_bank_1.u_macro)
  `FAULT_SITE(2, dut.u_part_nw.u_delay_line.u_bank_2.u_macro)
  `FAULT_SITE(3, dut.u_part_nw.u_delay_line.u_bank_3.u_macro)
  `FAULT_SITE(4, dut.u_part_ne.u_delay_line.u_bank_0.u_macro)
  `FAULT_SITE(5, dut.u_part_ne.u_delay_line.u_bank_1.u_macro)
  `FAULT_SITE(6, dut.u_part_ne.u_delay_line.u_bank_2.u_macro)
  `FAULT_SITE(7, dut.u_part_ne.u_delay_line.u_bank_3.u_macro)
  `FAULT_SITE(8, dut.u_part_sw.u_delay_line.u_bank_0.u_macro)
  `FAULT_SITE(9, dut.u_part_sw.u_delay_line.u_bank_1.u_macro)
  `FAULT_SITE(10, dut.u_part_sw.u_delay_line.u_bank_2.u_macro)
  `FAULT_SITE(11, dut.u_part_sw.u_delay_line.u_bank_3.u_macro)
  `FAULT_SITE(12, dut.u_part_se.u_delay_line.u_bank_0.u_macro)
  `FAULT_SITE(13, dut.u_part_se.u_delay_line.u_bank_1.u_macro)
  `FAULT_SITE(14, dut.u_part_se.u_delay_line.u_bank_2.u_macro)
  `FAULT_SITE(15, dut.u_part_se.u_delay_line.u_bank_3.u_macro)
  `FAULT_SITE(16, dut.u_event_map.u_bank_0.u_macro)
  `FAULT_SITE(17, dut.u_event_map.u_bank_1.u_macro)
  `FAULT_SITE(18, dut.u_event_map.u_bank_2.u_macro)
  `FAULT_SITE(19, dut.u_event_map.u_bank_3.u_macro)

  `undef FAULT_SITE

  function automatic void sample_op(int index);
    op_write = pin_enable[index] && pin_write[index];
    op_read = pin_enable[index] && pin_read[index];
    op_address = pin_address[index];
    op_data = pin_data[index];
    op_mask = pin_mask[index];
    target_address = (fault == MASK) ? op_address : victim_address;
  endfunction

  // aggressor cell written with the transition that sensitizes the fault
  function automatic bit aggressor_triggered();
    bit old_value;
    bit new_value;
    old_value = aggressor_before[aggressor_bit];
    new_value = aggressor_after[aggressor_bit];
    return op_write && op_address == aggressor_address && old_value != new_value
           && new_value == trigger_rise;
  endfunction

  function automatic void apply_fault();
    logic [63:0] good;
    bit written;
    good = victim_word;
    written = op_write && op_address == target_address;
    case (fault)
      STUCK0: victim_word[victim_bit] = 1'b0;
      STUCK1: victim_word[victim_bit] = 1'b1;
      RISE:
        if (written && !victim_before[victim_bit] && victim_word[victim_bit])
          victim_word[victim_bit] = 1'b0;
      FALL:
        if (written && victim_before[victim_bit] && !victim_word[victim_bit])
          victim_word[victim_bit] = 1'b1;
      ALIAS:
        if (op_write && op_address == aggressor_address)
          victim_word = (victim_word & ~op_mask) | (op_data & op_mask);
      BIT_COUPLING, PARITY_COUPLING, WORD_COUPLING:
        if (aggressor_triggered()) begin
          case (effect)
            "invert": victim_word[victim_bit] = ~victim_word[victim_bit];
            "0": victim_word[victim_bit] = 1'b0;
            default: victim_word[victim_bit] = 1'b1;
          endcase
        end
      MASK:
        if (op_write)
          victim_word[victim_bit] = op_data[victim_bit];
      default: ;
    endcase
    if (victim_word != good)
      activations++;
  endfunction

  // plusargs, checked so that a run never injects something other than asked
  function automatic void bad_argument(string message);
    errors++;
    $error("fault %s: %s", fault_name, message);
  endfunction

  function automatic void read_fault();
    int value;
    fault_name = "none";
    void'($value$plusargs("fault=%s", fault_name));
    case (fault_name)
      "none": fault = NONE;
      "stuck0": fault = STUCK0;
      "stuck1": fault = STUCK1;
      "rise": fault = RISE;
      "fall": fault = FALL;
      "alias": fault = ALIAS;
      "bit_coupling": fault = BIT_COUPLING;
      "word_coupling": fault = WORD_COUPLING;
      "mask": fault = MASK;
      "parity_coupling": fault = PARITY_COUPLING;
      default: begin
        fault = NONE;
        bad_argument("unknown class");
      end
    endcase
    fault_macro = 0;
    void'($value$plusargs("macro=%d", fault_macro));
    value = 0;
    void'($value$plusargs("address=%d", value));
    victim_address = 8'(value);
    if (value < 0 || value > 255)
      bad_argument("address out of range");
    victim_bit = 0;
    void'($value$plusargs("bit=%d", victim_bit));
    void'($value$plusargs("aggressor_address=%d", value));
    aggressor_address = 8'(value);
    if (value < 0 || value > 255)
      bad_argument("aggressor address out of range");
    aggressor_bit = victim_bit;
    void'($value$plusargs("aggressor_bit=%d", aggressor_bit));
    trigger_rise = !$test$plusargs("trigger=fall");
    effect = "1";
    void'($value$plusargs("effect=%s", effect));

    if (fault_macro < 0 || fault_macro > 19)
      bad_argument("macro out of range");
    if (victim_bit < 0 || victim_bit > 63 || aggressor_bit < 0 || aggressor_bit > 63)
      bad_argument("bit out of range");
    if (effect != "0" && effect != "1" && effect != "invert")
      bad_argument("effect must be 0, 1 or invert");
    case (fault)
      ALIAS:
        if (aggressor_address == victim_address)
          bad_argument("the aliased addresses must differ");
      WORD_COUPLING:
        if (aggressor_address == victim_address || aggressor_bit != victim_bit)
          bad_argument("aggressor and victim must be the same bit of two words");
      BIT_COUPLING:
        if (aggressor_address != victim_address || (aggressor_bit - victim_bit) ** 2 != 1
            || effect == "invert")
          bad_argument("aggressor and victim must be neighbouring bits of one word, forced");
      PARITY_COUPLING:
        if (aggressor_address != victim_address || (aggressor_bit - victim_bit) ** 2 != 4
            || effect == "invert")
          bad_argument("aggressor and victim must be bits i and i + 2 of one word, forced");
      default: ;
    endcase
    if (fault == MASK)
      victim_address = 8'd0;
  endfunction

  // Test
  localparam int DONE_LIMIT = 7688 + 200;

  logic [31:0] status;
  logic [31:0] result;
  logic [31:0] failure;
  string outcome;

  task automatic power_up();
    rst_n = 1;
    rst_evt_n = 1;
    ahb_idle();
    ahb_hwdata = '0;
    #200.0;
    rst_n = 0;
    rst_evt_n = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    rst_evt_n = 1;
    repeat (20) @(negedge clk);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  initial begin
    int start;
    int done_cycles;
    bit expect_caught;
    logic [31:0] expected_failure;

    errors = 0;
    activations = 0;
    read_fault();
    $display("- fault %s macro %0d address %0d bit %0d aggressor %0d/%0d trigger %s effect %s",
             fault_name, fault_macro, victim_address, victim_bit, aggressor_address, aggressor_bit,
             trigger_rise ? "rise" : "fall", effect);
    power_up();

    ahb_read(MBIST_STATUS, status);
    check(status[1:0] == 2'b00, $sformatf("MBIST_STATUS 0x%08x before the test, BUSY and DONE must be 0", status));

    ahb_write(MBIST_CONTROL, 32'h1);
    start = data_phase_cycle;
    done_cycles = -1;
    while (cycle - start < DONE_LIMIT) begin
      ahb_read(MBIST_STATUS, status);
      if (status[1]) begin
        done_cycles = data_phase_cycle - start;
        break;
      end
    end
    ahb_read(MBIST_RESULT, result);
    ahb_read(MBIST_FAILURE, failure);
    $display("- DONE read %0d cycles after the START data phase", done_cycles);
    $display("- MBIST_STATUS 0x%08x MBIST_RESULT 0x%05x MBIST_FAILURE 0x%08x", status, result, failure);
    $display("- first failure: macro %0d element %0d address %0d bit %0d valid %0d",
             failure[4:0], failure[11:8], failure[21:14], failure[29:24], failure[31]);
    $display("- fault activations %0d", activations);

    // Each fault corrupts exactly one cell, which is then the first failure.
    // A faulty mask bit fails first at address 0, in the bit-mask element.
    expected_failure = (32'd1 << 31) | (32'(victim_bit) << 24) | (32'(victim_address) << 14) | 32'(fault_macro);
    outcome = "wrong";
    if (done_cycles < 0) begin
      errors++;
      $error("DONE not read within %0d cycles of START", DONE_LIMIT);
    end else if (result == 32'd0) begin
      outcome = fault == NONE ? "clean" : "missed";
      check(status[2] == 1'b1, "PASS must be set when no macro fails");
      check(failure == 32'd0, "MBIST_FAILURE must be 0 when no macro fails");
    end else if (result == (32'd1 << fault_macro) && fault != NONE) begin
      if ((failure & 32'hFFFF_F0FF) == expected_failure && failure[11:8] <= 4'd12) begin
        outcome = "caught";
      end else begin
        $error("MBIST_FAILURE 0x%08x does not name macro %0d, address %0d, bit %0d with VALID",
               failure, fault_macro, victim_address, victim_bit);
      end
      check(status[2] == 1'b0, "PASS must be clear when a macro fails");
    end else begin
      $error("MBIST_RESULT 0x%05x, expected %s", result,
             fault == NONE ? "0" : $sformatf("0x%05x", 32'd1 << fault_macro));
    end
    $display("OUTCOME %s", outcome);

    // The same-parity coupling is written alike by every element, so the
    // test cannot see it. Its run passes on either outcome that names no
    // other macro, and the script lists the result.
    expect_caught = fault != NONE && fault != PARITY_COUPLING;
    if (outcome == "wrong" || (expect_caught && outcome != "caught"))
      errors++;
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
