// Memory self-test of four 256 x 64 banks
//
// A start pulse takes the four banks from the mission logic for 7,688 cycles
// and runs one fixed sequence on all of them through their BIST ports: March
// C- on a checkerboard, a bit-mask element and March C- on a solid background,
// one operation a cycle, which leaves every word zero. The banks share one set
// of pin registers. Each read is compared with its expected word from the
// registered bank output, and the controller reports the failing banks of the
// read with the lowest failing bit of the lowest of them. The self-test
// registers at the top keep the results.
module mbf_mbist
  import mbf_pkg::*;
#(
  // low bits of read_word that arrive already registered, the rest come
  // straight from the banks
  parameter int HELD_BITS = 0,
  // element and address of each compared read, for the registers
  parameter bit REPORT_POSITION = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // start pulse, with the inject fields taken in its cycle
  input  logic                 start,
  input  logic                 inject,
  input  logic                 inject_all,
  input  logic [1:0]           inject_bank,
  input  logic [5:0]           inject_bit,

  // pins of the four banks
  output logic                 owned,
  output logic                 bist_en,
  output logic                 bist_enable,
  output logic                 bist_write,
  output logic                 bist_read,
  output logic [7:0]           bist_addr,
  output logic [63:0]          bist_wdata,
  output logic [63:0]          bist_wmask,
  input  logic [3:0][63:0]     read_word,

  // results of each compared read
  output logic                 done,
  output logic [3:0]           miss,
  output logic [5:0]           miss_bit,
  output logic [3:0]           miss_element,
  output logic [7:0]           miss_address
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
  logic       pin_enable_q;
  logic       pin_write_q;
  logic       pin_read;
  logic [7:0] pin_address_q;
  logic [1:0] pin_data_q;
  logic [1:0] pin_mask_q;
  logic       bist_en_q;
  logic       bist_en_delay_q;
  logic       owned_q;

  // read checks, from the pins to the compare
  logic [1:0]      check_q;
  logic [1:0][1:0] expect_q;

  // compare
  logic [BANK_COUNT-1:0]           inject_q;
  logic [63:0]                     inject_mask_q;
  logic [BANK_COUNT-1:0][63:0]     word;
  logic [BANK_COUNT-1:0][63:0]     mismatch;
  logic [BANK_COUNT-1:0][7:0]      byte_miss;
  logic [BANK_COUNT-1:0][7:0][2:0] byte_bit;
  logic [BANK_COUNT-1:0][2:0]      first_byte;
  logic [BANK_COUNT-1:0][5:0]      first_bit;
  logic [BANK_COUNT-1:0]           failing;
  logic [1:0]                      lowest_bank;
  logic [5:0]                      lowest_bit;
  logic [BANK_COUNT-1:0]           miss_q;
  logic [5:0]                      miss_bit_q;
  logic                            done_q;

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

  // Start pin
  // A start while a test runs is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start & ~busy_q;
    end
  end

  assign take_start = start_q;

  // The controller's clock runs only from the start pulse to the end of a test.
  mbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | start_q | busy_q),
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
    bist_en_q <= enable_next;
    bist_en_delay_q <= bist_en_q;
    owned_q <= window_next | enable_next | bist_en_q | bist_en_delay_q;
  end

  // Operation pins
  // One set of pin registers drives all four banks. The 8 ns cycle leaves
  // room for the fanout, which the layout buffers.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable_q <= 1'b0;
      pin_write_q <= 1'b0;
    end else begin
      pin_enable_q <= issue;
      pin_write_q <= issue & op_write;
    end
  end

  assign pin_read = pin_enable_q & ~pin_write_q;

  always_ff @(posedge test_clk) begin
    pin_address_q <= word_q;
    pin_data_q <= op_pattern;
    pin_mask_q <= op_mask;
  end

  assign owned = owned_q;
  assign bist_en = bist_en_q;
  assign bist_enable = pin_enable_q;
  assign bist_write = pin_write_q;
  assign bist_read = pin_read;
  assign bist_addr = pin_address_q;
  assign bist_wdata = {32{pin_data_q}};
  assign bist_wmask = {32{pin_mask_q}};

  // Read checks
  // A read at the pins in cycle n has its word in the bank output in n + 1 and
  // in a register in n + 2, where it is compared. The pin registers are the
  // first stage of the check and of the expected pattern.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= '0;
    end else begin
      check_q <= {check_q[0], pin_read};
    end
  end

  always_ff @(posedge test_clk) begin
    expect_q <= {expect_q[0], pin_data_q};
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

  // inject fields, taken with the start pulse
  // The inverted bit is held decoded, since a decode of inject_bit in the
  // compare cycle left the miss bits 0.055 ns short of a 7.0 ns clock.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_q <= '0;
      inject_mask_q <= 64'd1;
    end else if (start & ~busy_q) begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        inject_q[bank] <= inject_all | (inject & (inject_bank == 2'(bank)));
      end
      inject_mask_q <= 64'd1 << inject_bit;
    end
  end

  // Compare, with the fail-path bit inverted in the expected word
  // The lowest failing bit is found byte by byte in every bank at once, to
  // keep the encoder shallow, and the lowest failing bank's bit is reported.
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      for (int i = 0; i < WORD_W; i++) begin
        mismatch[bank][i] = word[bank][i] ^ expect_q[1][i % 2]
                            ^ (inject_q[bank] & inject_mask_q[i]);
      end
      for (int k = 0; k < 8; k++) begin
        byte_miss[bank][k] = |mismatch[bank][8*k +: 8];
        byte_bit[bank][k] = lowest_of_eight(mismatch[bank][8*k +: 8]);
      end
      first_byte[bank] = lowest_of_eight(byte_miss[bank]);
      first_bit[bank] = {first_byte[bank], byte_bit[bank][first_byte[bank]]};
      failing[bank] = |byte_miss[bank];
    end

    lowest_bank = '0;
    for (int bank = BANK_COUNT - 1; bank >= 0; bank--) begin
      if (failing[bank]) begin
        lowest_bank = 2'(bank);
      end
    end
    lowest_bit = first_bit[lowest_bank];
  end

  // The miss bits pulse once for each failing read, in the cycle after its
  // compare.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_q <= '0;
      miss_bit_q <= '0;
    end else begin
      miss_q <= {BANK_COUNT{check_q[1]}} & failing;
      miss_bit_q <= lowest_bit;
    end
  end

  // done flag
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (take_start) begin
      done_q <= 1'b0;
    end else if (finish) begin
      done_q <= 1'b1;
    end
  end

  assign done = done_q;
  assign miss = miss_q;
  assign miss_bit = miss_bit_q;

  // Position of the compared read
  // The address stage of the pin registers is the first stage here too.
  if (REPORT_POSITION) begin : g_position
    logic [2:0][3:0] check_element_q;
    logic [1:0][7:0] check_address_q;
    logic [3:0]      miss_element_q;
    logic [7:0]      miss_address_q;

    always_ff @(posedge test_clk) begin
      check_element_q <= {check_element_q[1:0], element_q};
      check_address_q <= {check_address_q[0], pin_address_q};
      miss_element_q <= check_element_q[2];
      miss_address_q <= check_address_q[1];
    end

    assign miss_element = miss_element_q;
    assign miss_address = miss_address_q;
  end else begin : g_no_position
    assign miss_element = '0;
    assign miss_address = '0;
  end

endmodule
