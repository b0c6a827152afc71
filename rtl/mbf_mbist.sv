// Memory self-test of four 256 x 64 banks
//
// A start pulse takes the four banks from the mission logic for 7,688 cycles
// and runs one fixed sequence on all of them through their BIST ports: March
// C- on a checkerboard, a bit-mask element and March C- on a solid background,
// one operation a cycle, which leaves every word zero. Each read is compared
// with its expected word from the registered bank output, and the controller
// keeps a sticky fail bit per bank and the bank, element, address and lowest
// failing bit of its first failure.
module mbf_mbist
  import mbf_pkg::*;
#(
  // low bits of read_word that arrive already registered, the rest come
  // straight from the banks
  parameter int HELD_BITS = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // start pulse; the inject fields are held from the start to the end
  input  logic                 start,
  input  logic                 inject,
  input  logic [1:0]           inject_bank,
  input  logic [5:0]           inject_bit,

  // bank pins
  output logic [3:0]           owned,
  output logic [3:0]           bist_en,
  output logic [3:0]           bist_enable,
  output logic [3:0]           bist_write,
  output logic [3:0]           bist_read,
  output logic [3:0][7:0]      bist_addr,
  output logic [3:0][63:0]     bist_wdata,
  output logic [3:0][63:0]     bist_wmask,
  input  logic [3:0][63:0]     read_word,

  // results
  output logic                 done,
  output logic [3:0]           fail,
  output logic [1:0]           record_bank,
  output logic [3:0]           record_element,
  output logic [7:0]           record_address,
  output logic [5:0]           record_bit
);

  localparam int BANK_COUNT = 4;

  localparam logic [1:0] STAGE_LEAD = 2'd0;
  localparam logic [1:0] STAGE_RUN = 2'd1;
  localparam logic [1:0] STAGE_TRAIL = 2'd2;

  // Counted from t0, the cycle in which start_q is high: the banks are owned
  // to t0 + 7687, A_BIST_EN is high from t0 + 2 to t0 + 7684 and the
  // operations run from t0 + 4 to t0 + 7683.
  localparam logic [2:0] LEAD_LAST = 3'd1;
  localparam logic [2:0] TRAIL_LAST = 3'd4;

  localparam logic [3:0] LAST_ELEMENT = 4'd12;
  localparam logic [3:0] MASK_ELEMENT = 4'd6;

  // Patterns give the even bits in bit 0 and the odd bits in bit 1
  localparam logic [1:0] NONE = 2'b00;
  localparam logic [1:0] EVEN = 2'b01;
  localparam logic [1:0] ODD = 2'b10;
  localparam logic [1:0] ALL = 2'b11;

  logic test_clk;

  // sequencer
  logic       start_q;
  logic       take_start;
  logic       busy_q;
  logic [1:0] stage_q;
  logic [2:0] tick_q;
  logic [3:0] element_q;
  logic [7:0] word_q;
  logic [3:0] step_q;
  logic       issue;
  logic       window_next;
  logic       enable_next;
  logic       finish;

  // operation decode
  logic [1:0] background;
  logic       op_write;
  logic [1:0] op_pattern;
  logic [1:0] op_mask;
  logic [3:0] last_step;
  logic       descending;
  logic       next_descending;
  logic       word_last;
  logic       op_last;

  // bank pins
  logic [BANK_COUNT-1:0]      pin_enable_q;
  logic [BANK_COUNT-1:0]      pin_write_q;
  logic [BANK_COUNT-1:0]      pin_read_q;
  logic [BANK_COUNT-1:0][7:0] pin_address_q;
  logic [BANK_COUNT-1:0][1:0] pin_data_q;
  logic [BANK_COUNT-1:0][1:0] pin_mask_q;
  logic [BANK_COUNT-1:0]      bist_en_q;
  logic [BANK_COUNT-1:0]      bist_en_delay_q;
  logic [BANK_COUNT-1:0]      owned_q;

  // read checks, from the pins to the compare
  logic [2:0]                 check_q;
  logic [1:0][1:0]            expect_q;
  logic [BANK_COUNT-1:0][1:0] bank_expect_q;
  logic [2:0][3:0]            check_element_q;
  logic [2:0][7:0]            check_word_q;

  // compare
  logic [BANK_COUNT-1:0]            inject_q;
  logic [5:0]                       inject_bit_q;
  logic [BANK_COUNT-1:0][63:0]      word;
  logic [BANK_COUNT-1:0][63:0]      mismatch;
  logic [BANK_COUNT-1:0]            miss_next;
  logic [BANK_COUNT-1:0][7:0]       byte_miss;
  logic [BANK_COUNT-1:0][7:0][2:0]  byte_bit;
  logic [BANK_COUNT-1:0][2:0]       first_byte;
  logic [BANK_COUNT-1:0][5:0]       first_bit;
  logic [1:0]                       lowest_bank;
  logic [5:0]                       lowest_bit;
  logic [BANK_COUNT-1:0]            miss_q;
  logic [1:0]                       miss_bank_q;
  logic [5:0]                       miss_bit_q;
  logic [3:0]                       miss_element_q;
  logic [7:0]                       miss_word_q;

  // results
  logic                  done_q;
  logic [BANK_COUNT-1:0] fail_q;
  logic [1:0]            record_bank_q;
  logic [3:0]            record_element_q;
  logic [7:0]            record_address_q;
  logic [5:0]            record_bit_q;

  // Index of the lowest set bit of eight
  // Bit 7 is never looked at, since with bits 6 to 0 clear the index is 7
  // whether it is set or not.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] half;
    logic       even_bit;
    lowest_of_eight[2] = ~|bits[3:0];
    half = lowest_of_eight[2] ? bits[6:4] : bits[2:0];
    lowest_of_eight[1] = ~|half[1:0];
    even_bit = lowest_of_eight[1] ? half[2] : half[0];
    lowest_of_eight[0] = ~even_bit;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // start pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  assign take_start = start_q & ~busy_q;

  // The controller's clock runs only from the start to the end of a test.
  mbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start_q | busy_q),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // operation decode
  always_comb begin
    background = (element_q < MASK_ELEMENT) ? EVEN : NONE;
    op_write = 1'b0;
    op_pattern = background;
    op_mask = ALL;
    last_step = 4'd1;
    case (element_q)
      4'd0, 4'd7: begin
        op_write = 1'b1;
        last_step = 4'd0;
      end
      4'd1, 4'd3, 4'd8, 4'd10: begin
        op_write = step_q[0];
        op_pattern = step_q[0] ? ~background : background;
      end
      4'd2, 4'd4, 4'd9, 4'd11: begin
        op_write = step_q[0];
        op_pattern = step_q[0] ? background : ~background;
      end
      4'd6: begin
        last_step = 4'd9;
        case (step_q)
          4'd0: begin op_write = 1'b1; op_pattern = NONE; op_mask = ALL;  end
          4'd1: begin op_write = 1'b1; op_pattern = ALL;  op_mask = EVEN; end
          4'd2: begin op_write = 1'b0; op_pattern = EVEN;                 end
          4'd3: begin op_write = 1'b1; op_pattern = NONE; op_mask = ODD;  end
          4'd4: begin op_write = 1'b0; op_pattern = EVEN;                 end
          4'd5: begin op_write = 1'b1; op_pattern = NONE; op_mask = EVEN; end
          4'd6: begin op_write = 1'b1; op_pattern = ALL;  op_mask = ODD;  end
          4'd7: begin op_write = 1'b0; op_pattern = ODD;                  end
          4'd8: begin op_write = 1'b1; op_pattern = NONE; op_mask = EVEN; end
          default: begin op_write = 1'b0; op_pattern = ODD;               end
        endcase
      end
      default: begin
        last_step = 4'd0;
      end
    endcase
    case (element_q)
      4'd3, 4'd4, 4'd10, 4'd11: descending = 1'b1;
      default: descending = 1'b0;
    endcase
    case (element_q)
      4'd2, 4'd3, 4'd9, 4'd10: next_descending = 1'b1;
      default: next_descending = 1'b0;
    endcase
  end

  assign word_last = descending ? (word_q == 8'h00) : (word_q == 8'hff);
  assign op_last = (element_q == LAST_ELEMENT) & word_last & (step_q == last_step);

  // sequencer
  assign issue = busy_q & (stage_q == STAGE_RUN);
  assign finish = busy_q & (stage_q == STAGE_TRAIL) & (tick_q == TRAIL_LAST);

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      stage_q <= STAGE_LEAD;
      tick_q <= '0;
      element_q <= '0;
      word_q <= '0;
      step_q <= '0;
    end else if (take_start) begin
      busy_q <= 1'b1;
      stage_q <= STAGE_LEAD;
      tick_q <= '0;
      element_q <= '0;
      word_q <= '0;
      step_q <= '0;
    end else if (busy_q) begin
      case (stage_q)
        STAGE_LEAD: begin
          tick_q <= tick_q + 3'd1;
          if (tick_q == LEAD_LAST) begin
            stage_q <= STAGE_RUN;
          end
        end
        STAGE_RUN: begin
          if (step_q == last_step) begin
            step_q <= '0;
            if (word_last) begin
              element_q <= element_q + 4'd1;
              word_q <= next_descending ? 8'hff : 8'h00;
            end else if (descending) begin
              word_q <= word_q - 8'd1;
            end else begin
              word_q <= word_q + 8'd1;
            end
          end else begin
            step_q <= step_q + 4'd1;
          end
          if (op_last) begin
            stage_q <= STAGE_TRAIL;
            tick_q <= '0;
          end
        end
        default: begin
          tick_q <= tick_q + 3'd1;
          if (finish) begin
            busy_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // BIST window
  // Every change of A_BIST_EN has a cycle on either side in which the banks
  // are owned and the BIST port is idle.
  assign window_next = start | start_q | (busy_q & ~finish);
  assign enable_next = busy_q & ((stage_q != STAGE_TRAIL) | (tick_q == 3'd0));

  // A_BIST_EN and the mission gate have no reset, so that A_BIST_EN never
  // falls asynchronously. They follow the reset state at the next edges: the
  // enable falls at the first edge in reset and the gate stays closed two
  // edges more. At power-up they need three edges of clk in reset.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      bist_en_q[bank] <= enable_next;
      bist_en_delay_q[bank] <= bist_en_q[bank];
      owned_q[bank] <= window_next | enable_next | bist_en_q[bank] | bist_en_delay_q[bank];
    end
  end

  // Operation pins
  // Each bank has its own pin registers, placed at its pins.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable_q <= '0;
      pin_write_q <= '0;
      pin_read_q <= '0;
    end else begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        pin_enable_q[bank] <= issue;
        pin_write_q[bank] <= issue & op_write;
        pin_read_q[bank] <= issue & ~op_write;
      end
    end
  end

  always_ff @(posedge test_clk) begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      pin_address_q[bank] <= word_q;
      pin_data_q[bank] <= op_pattern;
      pin_mask_q[bank] <= op_mask;
    end
  end

  assign owned = owned_q;
  assign bist_en = bist_en_q;
  assign bist_enable = pin_enable_q;
  assign bist_write = pin_write_q;
  assign bist_read = pin_read_q;
  assign bist_addr = pin_address_q;

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_pins
    assign bist_wdata[bank] = {32{pin_data_q[bank]}};
    assign bist_wmask[bank] = {32{pin_mask_q[bank]}};
  end

  // Read checks
  // A read at the pins in cycle n has its word in the bank output in n + 1 and
  // in a register in n + 2, where it is compared.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= '0;
    end else begin
      check_q <= {check_q[1:0], issue & ~op_write};
    end
  end

  // The last stage of the expected pattern has a copy for each bank, since
  // each copy drives 32 compare gates.
  always_ff @(posedge test_clk) begin
    expect_q <= {expect_q[0], op_pattern};
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      bank_expect_q[bank] <= expect_q[1];
    end
    check_element_q <= {check_element_q[1:0], element_q};
    check_word_q <= {check_word_q[1:0], word_q};
  end

  // registered read words
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_word
    logic [WORD_W-1-HELD_BITS:0] raw_q;

    always_ff @(posedge test_clk) begin
      raw_q <= read_word[bank][WORD_W-1:HELD_BITS];
    end

    if (HELD_BITS == 0) begin : g_raw
      assign word[bank] = raw_q;
    end else begin : g_held
      assign word[bank] = {raw_q, read_word[bank][HELD_BITS-1:0]};
    end
  end

  // inject fields, taken at the start
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_q <= '0;
      inject_bit_q <= '0;
    end else if (take_start) begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        inject_q[bank] <= inject & (inject_bank == 2'(bank));
      end
      inject_bit_q <= inject_bit;
    end
  end

  // Compare, with the fail-path bit inverted in the expected word
  // The lowest failing bit is found byte by byte in every bank at once, to
  // keep the encoder shallow. Only the lowest failing bank of a read can make
  // the first failure.
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      for (int i = 0; i < WORD_W; i++) begin
        mismatch[bank][i] = word[bank][i] ^ bank_expect_q[bank][i % 2]
                            ^ (inject_q[bank] & (inject_bit_q == 6'(i)));
      end
      for (int k = 0; k < 8; k++) begin
        byte_miss[bank][k] = |mismatch[bank][8*k +: 8];
        byte_bit[bank][k] = lowest_of_eight(mismatch[bank][8*k +: 8]);
      end
      first_byte[bank] = lowest_of_eight(byte_miss[bank]);
      first_bit[bank] = {first_byte[bank], byte_bit[bank][first_byte[bank]]};
      miss_next[bank] = check_q[2] & (|byte_miss[bank]);
    end

    lowest_bank = '0;
    for (int bank = BANK_COUNT - 1; bank >= 0; bank--) begin
      if (|byte_miss[bank]) begin
        lowest_bank = 2'(bank);
      end
    end
    lowest_bit = first_bit[lowest_bank];
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_q <= '0;
    end else begin
      miss_q <= miss_next;
    end
  end

  always_ff @(posedge test_clk) begin
    miss_bank_q <= lowest_bank;
    miss_bit_q <= lowest_bit;
    miss_element_q <= check_element_q[2];
    miss_word_q <= check_word_q[2];
  end

  // Results
  // The first failure is the earliest failing read, and the lowest bank among
  // those that fail in the same read.

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= '0;
      record_bank_q <= '0;
      record_element_q <= '0;
      record_address_q <= '0;
      record_bit_q <= '0;
    end else if (take_start) begin
      done_q <= 1'b0;
      fail_q <= '0;
      record_bank_q <= '0;
      record_element_q <= '0;
      record_address_q <= '0;
      record_bit_q <= '0;
    end else begin
      if (finish) begin
        done_q <= 1'b1;
      end
      fail_q <= fail_q | miss_q;
      if (~|fail_q & |miss_q) begin
        record_bank_q <= miss_bank_q;
        record_element_q <= miss_element_q;
        record_address_q <= miss_word_q;
        record_bit_q <= miss_bit_q;
      end
    end
  end

  assign done = done_q;
  assign fail = fail_q;
  assign record_bank = record_bank_q;
  assign record_element = record_element_q;
  assign record_address = record_address_q;
  assign record_bit = record_bit_q;

endmodule
