// Self-test registers: control, status, result and first failure
//
// A write of START while no test runs sends one start pulse to the five
// controllers (four partitions and the event map) and clears the results. The
// registers then collect each controller's sticky fail bits and keep the
// first failure, taken from the earliest cycle in which any controller
// records one and from the lowest macro index in that cycle. DONE rises once
// every controller has finished.
module mbf_mbist_registers (
  input  logic              clk,
  input  logic              rst_n,

  // AHB-Lite data phase, decoded by the slave
  input  logic              register_write,
  input  logic [1:0]        register_index,
  input  logic [3:0]        register_lanes,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       register_data,

  // controllers 0 to 3 in the partitions NW, NE, SW and SE, 4 at the event map
  output logic              test_start,
  output logic [4:0]        test_inject,
  output logic [1:0]        test_inject_bank,
  output logic [5:0]        test_inject_bit,
  input  logic [4:0]        test_done,
  input  logic [4:0][3:0]   test_fail,
  input  logic [4:0][1:0]   test_record_bank,
  input  logic [4:0][3:0]   test_record_element,
  input  logic [4:0][7:0]   test_record_address,
  input  logic [4:0][5:0]   test_record_bit
);

  localparam int CONTROLLERS = 5;

  localparam logic [1:0] CONTROL = 2'd0;
  localparam logic [1:0] STATUS = 2'd1;
  localparam logic [1:0] RESULT = 2'd2;
  localparam logic [1:0] FAILURE = 2'd3;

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
  logic [1:0]             target_bank_q;
  logic [5:0]             target_bit_q;

  // results
  logic [19:0]            result_q;
  logic                   failure_valid_q;
  logic [4:0]             failure_macro_q;
  logic [3:0]             failure_element_q;
  logic [7:0]             failure_address_q;
  logic [5:0]             failure_bit_q;
  logic [CONTROLLERS-1:0] failing;
  logic [4:0]             first_macro;
  logic [3:0]             first_element;
  logic [7:0]             first_address;
  logic [5:0]             first_bit;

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
  // The controllers clear their results one cycle after they see the start, so
  // collection begins two cycles after the start pulse.
  assign collect = busy_q & ~start_q & ~start_delay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      start_delay_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      map_lost_q <= 1'b1;
      target_q <= '0;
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
        target_bank_q <= inject_macro_next[1:0];
        target_bit_q <= inject_bit_next;
      end
    end
  end

  assign test_start = start_q;
  assign test_inject = target_q;
  assign test_inject_bank = target_bank_q;
  assign test_inject_bit = target_bit_q;

  // Results
  // The controllers run in lockstep, so the first cycle in which any of them
  // shows a fail bit holds the earliest failure.
  always_comb begin
    first_macro = '0;
    first_element = '0;
    first_address = '0;
    first_bit = '0;
    for (int c = CONTROLLERS - 1; c >= 0; c--) begin
      failing[c] = |test_fail[c];
      if (failing[c]) begin
        first_macro = {3'(c), test_record_bank[c]};
        first_element = test_record_element[c];
        first_address = test_record_address[c];
        first_bit = test_record_bit[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
      failure_valid_q <= 1'b0;
      failure_macro_q <= '0;
      failure_element_q <= '0;
      failure_address_q <= '0;
      failure_bit_q <= '0;
    end else if (take_start) begin
      result_q <= '0;
      failure_valid_q <= 1'b0;
      failure_macro_q <= '0;
      failure_element_q <= '0;
      failure_address_q <= '0;
      failure_bit_q <= '0;
    end else if (collect) begin
      result_q <= result_q | test_fail;
      if (~failure_valid_q & (|failing)) begin
        failure_valid_q <= 1'b1;
        failure_macro_q <= first_macro;
        failure_element_q <= first_element;
        failure_address_q <= first_address;
        failure_bit_q <= first_bit;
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
        register_data[31] = failure_valid_q;
        register_data[29:24] = failure_bit_q;
        register_data[21:14] = failure_address_q;
        register_data[11:8] = failure_element_q;
        register_data[4:0] = failure_macro_q;
      end
    endcase
  end

endmodule
