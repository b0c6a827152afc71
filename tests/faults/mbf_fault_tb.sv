// Fault bench of the memory test: one fault in one macro's model, one test over AHB-Lite
`timescale 1ns / 1ps

module mbf_fault_tb;

  // Clocks
  real period_ns;
  logic clk;
  logic clk_evt;
  logic rst_n;
  logic rst_evt_n;
  int cycle = 0;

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

  typedef struct {
    bit          write;
    bit          read;
    logic [7:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } op_t;

  // operation at the last rising edge, for the faulty macro only
  op_t         op;
  logic [7:0]  target_address;
  logic [63:0] aggressor_before;
  logic [63:0] victim_before;
  logic [63:0] victim_word;
  logic [63:0] start_image [256];
  bit          bist_seen;
  bit          image_due;
  bit          image_taken;

  // Every macro's pins are sampled at the rising edge, and the faulty
  // macro's array is corrected at the falling edge that follows. The model's
  // own write lands between the two, and no access samples its array before
  // the next rising edge, so every read sees the faulty contents. Only a
  // write with read enable also set loads dr_r from the write, so dr_r is
  // corrected after such a write alone.
  // The array is also copied once, in the first cycle of A_BIST_EN, as the
  // start of the reference below.
  `define FAULT_SITE(INDEX, MACRO) \
    assign pin_enable[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_MEN : MACRO.A_MEN; \
    assign pin_write[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_WEN : MACRO.A_WEN; \
    assign pin_read[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_REN : MACRO.A_REN; \
    assign pin_address[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_ADDR : MACRO.A_ADDR; \
    assign pin_data[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_DIN : MACRO.A_DIN; \
    assign pin_mask[INDEX] = MACRO.A_BIST_EN ? MACRO.A_BIST_BM : MACRO.A_BM; \
    always @(posedge clk) \
      if (fault != NONE && fault_macro == INDEX) begin \
        op = sample_op(INDEX); \
        target_address = (fault == MASK) ? op.address : victim_address; \
        aggressor_before = MACRO.i_SRAM_1P_behavioral_bm_bist.memory[aggressor_address]; \
        victim_before = MACRO.i_SRAM_1P_behavioral_bm_bist.memory[target_address]; \
        if (MACRO.A_BIST_EN === 1'b1 && !bist_seen) begin \
          bist_seen = 1; \
          image_due = 1; \
        end \
      end \
    always @(negedge clk) \
      if (fault != NONE && fault_macro == INDEX) begin \
        victim_word = faulty_word(op, aggressor_before, \
                                  MACRO.i_SRAM_1P_behavioral_bm_bist.memory[aggressor_address], \
                                  victim_before, MACRO.i_SRAM_1P_behavioral_bm_bist.memory[target_address]); \
        if (victim_word != MACRO.i_SRAM_1P_behavioral_bm_bist.memory[target_address]) \
          activations++; \
        MACRO.i_SRAM_1P_behavioral_bm_bist.memory[target_address] = victim_word; \
        if (op.write && op.read && op.address == target_address) \
          MACRO.i_SRAM_1P_behavioral_bm_bist.dr_r = victim_word; \
        if (image_due) begin \
          for (int a = 0; a < 256; a++) \
            start_image[a] = MACRO.i_SRAM_1P_behavioral_bm_bist.memory[a]; \
          image_due = 0; \
          image_taken = 1; \
        end \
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

  function automatic op_t sample_op(int index);
    op_t sampled;
    sampled.write = pin_enable[index] && pin_write[index];
    sampled.read = pin_enable[index] && pin_read[index];
    sampled.address = pin_address[index];
    sampled.data = pin_data[index];
    sampled.mask = pin_mask[index];
    return sampled;
  endfunction

  // Fault models
  // The victim word after an operation, from the aggressor and victim words
  // before it and after the fault-free operation. Every fault corrupts one
  // word, the victim's, or with a faulty mask bit the word written.
  function automatic logic [63:0] faulty_word(op_t access, logic [63:0] aggressor_old,
                                             logic [63:0] aggressor_new, logic [63:0] victim_old,
                                             logic [63:0] victim_new);
    logic [63:0] word;
    bit written;
    bit triggered;
    word = victim_new;
    written = access.write && access.address == victim_address;
    triggered = access.write && access.address == aggressor_address
                && aggressor_old[aggressor_bit] != aggressor_new[aggressor_bit]
                && aggressor_new[aggressor_bit] == trigger_rise;
    case (fault)
      STUCK0: word[victim_bit] = 1'b0;
      STUCK1: word[victim_bit] = 1'b1;
      RISE:
        if (written && !victim_old[victim_bit] && victim_new[victim_bit])
          word[victim_bit] = 1'b0;
      FALL:
        if (written && victim_old[victim_bit] && !victim_new[victim_bit])
          word[victim_bit] = 1'b1;
      ALIAS:
        if (access.write && access.address == aggressor_address)
          word = (victim_new & ~access.mask) | (access.data & access.mask);
      BIT_COUPLING, PARITY_COUPLING, WORD_COUPLING:
        if (triggered) begin
          case (effect)
            "invert": word[victim_bit] = ~victim_new[victim_bit];
            "0": word[victim_bit] = 1'b0;
            default: word[victim_bit] = 1'b1;
          endcase
        end
      MASK:
        if (access.write)
          word[victim_bit] = access.data[victim_bit];
      default: ;
    endcase
    return word;
  endfunction

  // Reference of the test
  // The specified sequence runs on a copy of the faulty macro's array taken
  // when the test starts, with the same fault model. Its first failing read
  // is the failure record that the test must report.
  localparam logic [63:0] CHECKER = 64'h5555_5555_5555_5555;

  logic [63:0] reference [256];
  bit          reference_failed;
  int          reference_element;
  int          reference_address;
  int          reference_bit;

  function automatic void reference_access(int element, bit write, int address, logic [63:0] data,
                                           logic [63:0] mask = '1);
    op_t access;
    logic [7:0] target;
    logic [63:0] aggressor_old;
    logic [63:0] victim_old;
    access.write = write;
    access.read = !write;
    access.address = 8'(address);
    access.data = data;
    access.mask = mask;
    target = (fault == MASK) ? access.address : victim_address;
    aggressor_old = reference[aggressor_address];
    victim_old = reference[target];

    if (write) begin
      reference[address] = (reference[address] & ~mask) | (data & mask);
    end else if (reference[address] != data && !reference_failed) begin
      reference_failed = 1;
      reference_element = element;
      reference_address = address;
      for (int b = 63; b >= 0; b--)
        if (reference[address][b] != data[b])
          reference_bit = b;
    end
    reference[target] = faulty_word(access, aggressor_old, reference[aggressor_address], victim_old,
                                    reference[target]);
  endfunction

  // March C-: w0 up, (r0, w1) up, (r1, w0) up, (r0, w1) down, (r1, w0) down, r0 up
  function automatic void reference_march(int first, logic [63:0] background);
    for (int a = 0; a < 256; a++)
      reference_access(first, 1, a, background);
    for (int a = 0; a < 256; a++) begin
      reference_access(first + 1, 0, a, background);
      reference_access(first + 1, 1, a, ~background);
    end
    for (int a = 0; a < 256; a++) begin
      reference_access(first + 2, 0, a, ~background);
      reference_access(first + 2, 1, a, background);
    end
    for (int a = 255; a >= 0; a--) begin
      reference_access(first + 3, 0, a, background);
      reference_access(first + 3, 1, a, ~background);
    end
    for (int a = 255; a >= 0; a--) begin
      reference_access(first + 4, 0, a, ~background);
      reference_access(first + 4, 1, a, background);
    end
    for (int a = 0; a < 256; a++)
      reference_access(first + 5, 0, a, background);
  endfunction

  function automatic void run_reference();
    reference = start_image;
    reference_failed = 0;
    reference_march(0, CHECKER);
    for (int a = 0; a < 256; a++) begin
      reference_access(6, 1, a, '0);
      reference_access(6, 1, a, '1, CHECKER);
      reference_access(6, 0, a, CHECKER);
      reference_access(6, 1, a, '0, ~CHECKER);
      reference_access(6, 0, a, CHECKER);
      reference_access(6, 1, a, '0, CHECKER);
      reference_access(6, 1, a, '1, ~CHECKER);
      reference_access(6, 0, a, ~CHECKER);
      reference_access(6, 1, a, '0, CHECKER);
      reference_access(6, 0, a, ~CHECKER);
    end
    reference_march(7, '0);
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
    logic [31:0] expected_result;
    logic [31:0] expected_failure;

    errors = 0;
    activations = 0;
    read_fault();
    $display("- fault %s macro %0d address %0d bit %0d aggressor %0d/%0d trigger %s effect %s",
             fault_name, fault_macro, victim_address, victim_bit, aggressor_address, aggressor_bit,
             trigger_rise ? "rise" : "fall", effect);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end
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

    if (fault != NONE) begin
      check(image_taken, "A_BIST_EN never rose at the faulty macro");
      run_reference();
    end
    if (reference_failed)
      $display("- reference: first failure element %0d address %0d bit %0d", reference_element,
               reference_address, reference_bit);
    else
      $display("- reference: no failing read");
    expected_result = reference_failed ? 32'd1 << fault_macro : 32'd0;
    expected_failure = '0;
    if (reference_failed)
      expected_failure = (32'd1 << 31) | (32'(reference_bit) << 24) | (32'(reference_address) << 14)
                         | (32'(reference_element) << 8) | 32'(fault_macro);

    outcome = "wrong";
    if (done_cycles < 0) begin
      errors++;
      $error("DONE not read within %0d cycles of START", DONE_LIMIT);
    end else begin
      if (result == 32'd0 && failure == 32'd0)
        outcome = (fault == NONE) ? "clean" : "missed";
      else if (result == (32'd1 << fault_macro) && failure == expected_failure && fault != NONE)
        outcome = "caught";
      check(result == expected_result && failure == expected_failure,
            $sformatf("MBIST_RESULT 0x%05x and MBIST_FAILURE 0x%08x, the reference gives 0x%05x and 0x%08x",
                      result, failure, expected_result, expected_failure));
      check(status[2] == (result == 32'd0), "PASS must be set exactly when no macro fails");
    end
    $display("OUTCOME %s", outcome);

    // The same-parity coupling is written alike by every element, so the
    // test cannot see it, and its run passes on the reference alone.
    if (fault != NONE && fault != PARITY_COUPLING)
      check(reference_failed, "the specified sequence does not catch this fault, choose another site");
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
