// Self-test registers: control, status, result, first failure and count
//
// A write of START while no test runs sends one start pulse to the five
// controllers (four partitions and the event map) and clears the results.
// The controllers run in lockstep and report every failing read as it is
// compared, so the registers collect the fail bits of all 20 memories, keep
// the first failure and count the failing reads of its memory. The event
// map's controller gives the element and address of each compared read.
// DONE rises once every controller has finished.
module mbf_mbist_registers (
  input  logic              clk,
  input  logic              rst_n,

  // AHB-Lite data phase, decoded by the slave
  input  logic              register_write,
  input  logic [2:0]        register_index,
  input  logic [3:0]        register_lanes,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       register_data,

  // controllers 0 to 3 in the partitions NW, NE, SW and SE, 4 at the event map
  output logic              test_start,
  output logic              test_begin,
  output logic [4:0]        test_inject,
  output logic              test_inject_all,
  output logic [1:0]        test_inject_bank,
  output logic [5:0]        test_inject_bit,
  input  logic [4:0]        test_done,
  input  logic [4:0][3:0]   test_miss,
  input  logic [4:0][5:0]   test_miss_bit,
  input  logic [3:0]        test_element,
  input  logic [7:0]        test_address
);

  localparam int CONTROLLERS = 5;

  localparam logic [2:0] CONTROL = 3'd0;
  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] RESULT = 3'd2;
  localparam logic [2:0] FAILURE = 3'd3;
  localparam logic [2:0] COUNT = 3'd4;

  // INJECT_MACRO that names every memory
  localparam logic [4:0] ALL_MACROS = 5'd31;

  // MBIST_CONTROL
  logic       inject_q;
  logic [4:0] inject_macro_q;
  logic [5:0] inject_bit_q;
  logic       inject_next;
  logic [4:0] inject_macro_next;
  logic [5:0] inject_bit_next;
  logic       control_write;
  logic       take_start;

  // test state
  logic                   start_q;
  logic                   start_delay_q;
  logic                   busy_q;
  logic                   done_q;
  logic                   map_lost_q;
  logic                   collect;
  logic [CONTROLLERS-1:0] target_q;
  logic                   target_all_q;
  logic [1:0]             target_bank_q;
  logic [5:0]             target_bit_q;

  // results
  logic [19:0]            miss;
  logic [19:0]            miss_q;
  logic [19:0]            result_q;
  logic                   recorded_q;
  logic                   failure_valid_q;
  logic [4:0]             failure_macro_q;
  logic [3:0]             failure_element_q;
  logic [7:0]             failure_address_q;
  logic [5:0]             failure_bit_q;
  logic [11:0]            count_q;
  logic [CONTROLLERS-1:0] failing;
  logic [4:0]             first_macro;
  logic [5:0]             first_bit;
  logic                   recorded_miss;

  // MBIST_CONTROL, written by byte lane
  assign control_write = register_write & (register_index == CONTROL);
  assign take_start = control_write & register_lanes[0] & write_data[0] & ~busy_q;

  always_comb begin
    inject_next = inject_q;
    inject_macro_next = inject_macro_q;
    inject_bit_next = inject_bit_q;
    if (control_write & register_lanes[1]) begin
      inject_next = write_data[8];
    end
    if (control_write & register_lanes[2]) begin
      inject_macro_next = write_data[20:16];
    end
    if (control_write & register_lanes[3]) begin
      inject_bit_next = write_data[29:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_q <= 1'b0;
      inject_macro_q <= '0;
      inject_bit_q <= '0;
    end else begin
      inject_q <= inject_next;
      inject_macro_q <= inject_macro_next;
      inject_bit_q <= inject_bit_next;
    end
  end

  // Start and test state
  // The controllers clear their done flags one cycle after they see the
  // start, so collection begins two cycles after the start pulse.
  assign collect = busy_q & ~start_q & ~start_delay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      start_delay_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      map_lost_q <= 1'b1;
      target_q <= '0;
      target_all_q <= 1'b0;
      target_bank_q <= '0;
      target_bit_q <= '0;
    end else begin
      start_q <= take_start;
      start_delay_q <= start_q;
      if (take_start) begin
        busy_q <= 1'b1;
        done_q <= 1'b0;
      end else if (collect & (&test_done)) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
      if (take_start) begin
        map_lost_q <= 1'b1;
      end else if (register_write & (register_index == STATUS) & register_lanes[0]
                   & write_data[3] & ~busy_q) begin
        map_lost_q <= 1'b0;
      end
      if (take_start) begin
        for (int c = 0; c < CONTROLLERS; c++) begin
          target_q[c] <= inject_next & (inject_macro_next[4:2] == 3'(c));
        end
        target_all_q <= inject_next & (inject_macro_next == ALL_MACROS);
        target_bank_q <= inject_macro_next[1:0];
        target_bit_q <= inject_bit_next;
      end
    end
  end

  assign test_start = start_q;
  assign test_begin = start_delay_q;
  assign test_inject = target_q;
  assign test_inject_all = target_all_q;
  assign test_inject_bank = target_bank_q;
  assign test_inject_bit = target_bit_q;

  // Results
  // Misses that arrive together come from the same read, so the first cycle
  // with any miss holds the earliest failure, and the lowest macro index wins
  // in it. Its bit comes from the controller of that macro. The failure is
  // taken and its count started as the misses arrive, three cycles after the
  // read at the bank pins (R), and VALID follows one cycle later with the
  // fail bits. Reads of FAILURE and COUNT wait for VALID, so all three
  // registers show the read from R + 5, and each later failing read of the
  // recorded memory raises the count from R + 4. A memory has 3,584 reads in
  // a test, so the count never wraps.
  assign miss = test_miss;

  always_comb begin
    first_macro = '0;
    first_bit = '0;
    for (int c = CONTROLLERS - 1; c >= 0; c--) begin
      failing[c] = |test_miss[c];
      if (failing[c]) begin
        first_bit = test_miss_bit[c];
        first_macro[4:2] = 3'(c);
        for (int b = 3; b >= 0; b--) begin
          if (test_miss[c][b]) begin
            first_macro[1:0] = 2'(b);
          end
        end
      end
    end
  end

  always_comb begin
    recorded_miss = 1'b0;
    for (int m = 0; m < 20; m++) begin
      if (failure_macro_q == 5'(m)) begin
        recorded_miss = miss[m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_q <= '0;
      result_q <= '0;
      recorded_q <= 1'b0;
      failure_valid_q <= 1'b0;
      failure_macro_q <= '0;
      failure_element_q <= '0;
      failure_address_q <= '0;
      failure_bit_q <= '0;
      count_q <= '0;
    end else if (take_start) begin
      miss_q <= '0;
      result_q <= '0;
      recorded_q <= 1'b0;
      failure_valid_q <= 1'b0;
      failure_macro_q <= '0;
      failure_element_q <= '0;
      failure_address_q <= '0;
      failure_bit_q <= '0;
      count_q <= '0;
    end else if (collect) begin
      miss_q <= miss;
      result_q <= result_q | miss_q;
      failure_valid_q <= recorded_q;
      if (~recorded_q & (|failing)) begin
        recorded_q <= 1'b1;
        failure_macro_q <= first_macro;
        failure_element_q <= test_element;
        failure_address_q <= test_address;
        failure_bit_q <= first_bit;
        count_q <= 12'd1;
      end else if (recorded_q & recorded_miss) begin
        count_q <= count_q + 12'd1;
      end
    end
  end

  // read data
  always_comb begin
    register_data = '0;
    case (register_index)
      CONTROL: begin
        register_data[8] = inject_q;
        register_data[20:16] = inject_macro_q;
        register_data[29:24] = inject_bit_q;
      end
      STATUS: begin
        register_data[0] = busy_q;
        register_data[1] = done_q;
        register_data[2] = done_q & ~|result_q;
        register_data[3] = map_lost_q;
      end
      RESULT: begin
        register_data[19:0] = result_q;
      end
      FAILURE: begin
        if (failure_valid_q) begin
          register_data[31] = 1'b1;
          register_data[29:24] = failure_bit_q;
          register_data[21:14] = failure_address_q;
          register_data[11:8] = failure_element_q;
          register_data[4:0] = failure_macro_q;
        end
      end
      COUNT: begin
        if (failure_valid_q) begin
          register_data[11:0] = count_q;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
