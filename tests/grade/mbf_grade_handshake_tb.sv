// Second trigger one clk_evt edge before, at and after the return of evt_ready, at any clk period
`timescale 1ns / 1ps

module mbf_grade_handshake_tb;
  import mbf_model_pkg::*;

  // Clocks
  real period_ns;
  real evt_period_ns;
  real evt_stretch_ns;
  logic clk;
  logic clk_evt;
  logic rst_n;
  logic rst_evt_n;

  initial begin
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    evt_period_ns = 50.0;
    void'($value$plusargs("evt_period_ns=%f", evt_period_ns));
    evt_stretch_ns = 0.0;
    clk = 0;
    clk_evt = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever begin
          clk_evt = 1;
          #(evt_period_ns / 2.0);
          clk_evt = 0;
          #(evt_period_ns / 2.0);
          if (evt_stretch_ns > 0.0) begin
            #(evt_stretch_ns);
            evt_stretch_ns = 0.0;
          end
        end
      end
    join_none
  end

  // Device under test
  logic [3:0][59:0] fe_data;
  logic [3:0][3:0]  fe_gain;
  logic [3:0]       fe_frame;
  logic [55:0]      ch_data;
  logic             ch_frame;
  logic             ahb_hsel;
  logic [13:0]      ahb_haddr;
  logic [1:0]       ahb_htrans;
  logic             ahb_hwrite;
  logic [2:0]       ahb_hsize;
  logic [31:0]      ahb_hwdata;
  logic             ahb_hready;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic [31:0]      ahb_hrdata;
  logic             evt_trigger;
  logic [4:0]       evt_index;
  logic             evt_ready;
  logic [5:0]       scan_out;

  assign ahb_hready = ahb_hreadyout;

  mbf_top dut (
    .clk           (clk),
    .clk_evt       (clk_evt),
    .rst_n         (rst_n),
    .rst_evt_n     (rst_evt_n),
    .fe_nw_data    (fe_data[0]),
    .fe_nw_gain    (fe_gain[0]),
    .fe_nw_frame   (fe_frame[0]),
    .fe_ne_data    (fe_data[1]),
    .fe_ne_gain    (fe_gain[1]),
    .fe_ne_frame   (fe_frame[1]),
    .fe_sw_data    (fe_data[2]),
    .fe_sw_gain    (fe_gain[2]),
    .fe_sw_frame   (fe_frame[2]),
    .fe_se_data    (fe_data[3]),
    .fe_se_gain    (fe_gain[3]),
    .fe_se_frame   (fe_frame[3]),
    .ch_data       (ch_data),
    .ch_frame      (ch_frame),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .evt_trigger   (evt_trigger),
    .evt_index     (evt_index),
    .evt_ready     (evt_ready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  // Reference model
  logic [55:0]      exp_ch_data;
  logic [3:0]       exp_ch_known;
  logic [55:0]      exp_ch_alt;
  logic [3:0]       exp_ch_alt_valid;
  logic             exp_ch_frame;
  logic [3:0][3:0]  exp_fe_gain;
  logic [3:0]       exp_fe_frame;
  logic             exp_hreadyout;
  logic [31:0]      exp_hrdata;
  logic [31:0]      exp_hrdata_known;

  mbf_model model (
    .clk              (clk),
    .clk_evt          (clk_evt),
    .rst_n            (rst_n),
    .rst_evt_n        (rst_evt_n),
    .fe_data          (fe_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .evt_trigger      (evt_trigger),
    .evt_index        (evt_index),
    .evt_ready        (evt_ready),
    .exp_ch_data      (exp_ch_data),
    .exp_ch_known     (exp_ch_known),
    .exp_ch_alt       (exp_ch_alt),
    .exp_ch_alt_valid (exp_ch_alt_valid),
    .exp_ch_frame     (exp_ch_frame),
    .exp_fe_gain      (exp_fe_gain),
    .exp_fe_frame     (exp_fe_frame),
    .exp_hreadyout    (exp_hreadyout),
    .exp_hrdata       (exp_hrdata),
    .exp_hrdata_known (exp_hrdata_known)
  );

  mbf_handshake_observer #(.VERBOSE(0)) observer (
    .clk         (clk),
    .clk_evt     (clk_evt),
    .rst_n       (rst_n),
    .rst_evt_n   (rst_evt_n),
    .evt_trigger (evt_trigger)
  );

  // Port checks against the model
  int errors;
  int checked_sums;
  bit judge;

  task automatic mismatch(string port, logic [63:0] expected, logic [63:0] got);
    errors++;
    if (errors <= 40)
      $error("cycle %0d (%0t) %s: expected %h, got %h", model.cycle, $realtime, port, expected, got);
  endtask

  always @(negedge clk) begin
    if (judge) begin
      /* verilator unroll_disable */ for (int i = 0; i < 4; i++) begin
        if (exp_ch_known[i]) begin
          checked_sums++;
          if (ch_data[14 * i +: 14] !== exp_ch_data[14 * i +: 14]
              && !(exp_ch_alt_valid[i] && ch_data[14 * i +: 14] === exp_ch_alt[14 * i +: 14]))
            mismatch($sformatf("ch_data lane %0d", i), exp_ch_data[14 * i +: 14], ch_data[14 * i +: 14]);
        end
      end
      if (ch_frame !== exp_ch_frame)
        mismatch("ch_frame", exp_ch_frame, ch_frame);
      /* verilator unroll_disable */ for (int p = 0; p < 4; p++) begin
        if (fe_gain[p] !== exp_fe_gain[p])
          mismatch($sformatf("fe_gain partition %0d", p), exp_fe_gain[p], fe_gain[p]);
        if (fe_frame[p] !== exp_fe_frame[p])
          mismatch($sformatf("fe_frame partition %0d", p), exp_fe_frame[p], fe_frame[p]);
      end
      if (ahb_hreadyout !== exp_hreadyout)
        mismatch("ahb_hreadyout", exp_hreadyout, ahb_hreadyout);
      if (((ahb_hrdata ^ exp_hrdata) & exp_hrdata_known) !== 32'h0)
        mismatch("ahb_hrdata", exp_hrdata, ahb_hrdata);
      if (ahb_hresp !== 1'b0)
        mismatch("ahb_hresp", 0, ahb_hresp);
    end
  end

  // Front end: a new random tile on every edge, which the model takes as it comes
  always @(negedge clk)
    fe_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(bit write, logic [13:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    @(negedge clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    if (write)
      ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1)
      @(negedge clk);
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [13:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, addr, data, unused);
  endtask

  task automatic ahb_read(logic [13:0] addr, output logic [31:0] data);
    ahb_transfer(0, addr, 0, data);
  endtask

  // Event records with short delays, so that most sums are known
  task automatic write_event(int ev);
    logic [63:0] word;
    /* verilator unroll_disable */ for (int w = 0; w < 32; w++) begin
      word = {$urandom, $urandom};
      word[6:0] = 7'($urandom_range(0, 5));
      ahb_write(14'(ev * 256 + w * 8), word[31:0]);
      ahb_write(14'(ev * 256 + w * 8 + 4), word[63:32]);
    end
  endtask

  // clk_evt edges, counted from the start, with the time, the fabric cycle
  // and evt_ready as each edge left it
  int      evt_edges;
  realtime edge_ns [int];
  int      edge_cycle [int];
  logic    ready_after [int];

  initial
    evt_edges = 0;

  always @(posedge clk_evt) begin
    evt_edges++;
    edge_ns[evt_edges] = $realtime;
    edge_cycle[evt_edges] = model.cycle;
  end

  always @(negedge clk_evt)
    ready_after[evt_edges] = evt_ready;

  // time from a clk_evt edge to the next rising clk edge
  function automatic real clk_lead(int edge_number);
    real t;
    t = edge_ns[edge_number];
    return period_ns * ($floor(t / period_ns - 0.5) + 1.5) - t;
  endfunction

  // a trigger taken by clk_evt edge edge_number, which lies ahead
  task automatic take_at(int edge_number, int index);
    do
      @(negedge clk_evt);
    while (evt_edges < edge_number - 1);
    evt_trigger = 1;
    evt_index = 5'(index);
    @(negedge clk_evt);
    evt_trigger = 0;
    evt_index = 5'($urandom);
  endtask

  task automatic wait_ready();
    int limit;
    limit = evt_edges + 400;
    @(negedge clk_evt);
    while (evt_ready !== 1'b1 && evt_edges < limit)
      @(negedge clk_evt);
    if (evt_ready !== 1'b1) begin
      errors++;
      $error("evt_ready did not rise within 400 clk_evt edges");
    end
  endtask

  task automatic wait_periods(int periods);
    repeat (8 * periods) @(negedge clk);
  endtask

  task automatic power_up();
    rst_n = 1;
    rst_evt_n = 1;
    evt_trigger = 0;
    evt_index = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    #(2.0 * evt_period_ns);
    rst_n = 0;
    rst_evt_n = 0;
    repeat (4) @(posedge clk);
    judge = 1;
    @(negedge clk);
    rst_n = 1;
    @(negedge clk_evt);
    rst_evt_n = 1;
    repeat (4) @(negedge clk_evt);
  endtask

  // Repeat of the clocks
  // The first clk_evt edge count that is also a whole number of sample periods
  // (8 clk periods) brings back the same clk phase and the same cycle of the
  // sample period, so a trigger taken there meets the fabric as the measured one.
  int repeat_edges;

  task automatic find_repeat();
    real span;
    real periods;
    repeat_edges = 0;
    /* verilator unroll_disable */ for (int k = 1; k <= 1000 && repeat_edges == 0; k++) begin
      span = k * evt_period_ns;
      periods = span / (8.0 * period_ns);
      if ((periods - $floor(periods + 0.5)) * 8.0 * period_ns < 0.0005
          && (periods - $floor(periods + 0.5)) * 8.0 * period_ns > -0.0005)
        repeat_edges = k;
    end
    void'($value$plusargs("repeat_edges=%d", repeat_edges));
    if (repeat_edges == 0) begin
      errors++;
      $error("no count of up to 1000 clk_evt periods of %0.3f ns is a whole number of sample periods at clk %0.3f ns",
             evt_period_ns, period_ns);
    end else
      $display("repeat: %0d clk_evt periods, %0.1f ns, %0d clk periods", repeat_edges,
               repeat_edges * evt_period_ns, int'(repeat_edges * evt_period_ns / period_ns));
  endtask

  // Event bookkeeping
  int active_event;
  int shadow_event;
  bit active_valid;

  function automatic logic [31:0] status_word(bit ignored);
    return {11'd0, 5'(shadow_event), 3'd0, 5'(active_event), 3'd0, 1'b1, ignored, active_valid, 2'b01};
  endfunction

  // One swap trigger at edge first and, unless offset is off, a second one
  // offset edges from the return measured for this phase.
  localparam int NO_SECOND = -100;
  int return_edges;
  int first_reference;

  task automatic placed_pair(int step, int after, int offset);
    int first;
    int next_index;
    int second_index;
    int second;
    int place;
    logic [31:0] status;
    string outcome;

    // clear TRIG_IGNORED and SWAPPED while the fabric rests
    wait_ready();
    ahb_write(14'h2000, 32'h18);
    ahb_read(14'h2000, status);
    if (status !== (status_word(0) & ~32'h10)) begin
      errors++;
      $error("STATUS %h before a swap trigger, expected %h", status, status_word(0) & ~32'h10);
    end
    next_index = 1 + shadow_event % 3;
    second_index = 1 + next_index % 3;

    // The first edge two or more ahead, in whole repeats after the measured
    // one. Nothing but the trigger waits in between, so the edge is never
    // passed.
    first = after;
    if (offset != NO_SECOND)
      while (first < evt_edges + 2)
        first += repeat_edges;
    take_at(first, next_index);

    if (offset == NO_SECOND) begin
      // measure the return
      first_reference = first;
      while (evt_ready !== 1'b1 && evt_edges < first + 400)
        @(negedge clk_evt);
      return_edges = evt_edges - first;
      $display("step %0d: swap taken at %0.1f ns (cycle %0d, phase %0d, next clk edge %0.2f ns on), evt_ready back at edge +%0d (%0.1f ns)",
               step, edge_ns[first], edge_cycle[first], edge_cycle[first] % 8, clk_lead(first), return_edges,
               edge_ns[evt_edges]);
      active_event = shadow_event;
      shadow_event = next_index;
      active_valid = 1;
      wait_periods(4);
      return;
    end

    // The edge must meet the clocks as the measured one did, or the return
    // is not where the measurement put it, and keep off the clk edges, where
    // the order of events would decide.
    if ((edge_cycle[first] - edge_cycle[first_reference]) % 8 != 0
        || clk_lead(first) - clk_lead(first_reference) > 0.001
        || clk_lead(first) - clk_lead(first_reference) < -0.001
        || clk_lead(first) < 0.05 || clk_lead(first) > period_ns - 0.05) begin
      errors++;
      $error("clk_evt edge %0d meets the clocks at phase %0d and %0.3f ns, the measured edge %0d at phase %0d and %0.3f ns",
             first, edge_cycle[first] % 8, clk_lead(first), first_reference, edge_cycle[first_reference] % 8,
             clk_lead(first_reference));
    end

    second = first + return_edges + offset;
    take_at(second, second_index);
    place = observer.last_place;

    // evt_ready at the ports: low up to the return, back at the return only
    // when nothing was taken there or before
    /* verilator unroll_disable */ for (int edge_number = first; edge_number < first + return_edges; edge_number++)
      if (edge_number < second && ready_after[edge_number] !== 1'b0) begin
        errors++;
        $error("evt_ready high after clk_evt edge %0d, %0d edges after a swap whose return was measured at %0d",
               edge_number, edge_number - first, return_edges);
      end
    if (ready_after[first + return_edges] !== (offset > 0)) begin
      errors++;
      $error("evt_ready %b after the return edge with a second trigger %0d edges from it", ready_after[first + return_edges],
             offset);
    end
    if (place != offset) begin
      errors++;
      $error("the second trigger was taken %0d clk_evt edges from the return, not %0d", place, offset);
    end

    wait_ready();
    wait_periods(6);

    // the trigger at or before the return carries a ready flag of 0 and is ignored
    active_event = shadow_event;
    shadow_event = next_index;
    if (offset > 0) begin
      active_event = shadow_event;
      shadow_event = second_index;
    end
    ahb_read(14'h2000, status);
    outcome = status[3] ? "ignored" : "swapped";
    if (status !== status_word(offset <= 0)) begin
      errors++;
      $error("STATUS %h after a second trigger %0d clk_evt edges from the return (%0s), expected %h (%0s)",
             status, offset, outcome, status_word(offset <= 0), offset > 0 ? "swapped" : "ignored");
    end
    $display("step %0d offset %2d: swap at %0.1f ns, return edge at %0.1f ns, second trigger at %0.1f ns (%0.1f ns, %0.2f clk periods from the return), evt_ready %b before it, %0s",
             step, offset, edge_ns[first], edge_ns[first + return_edges], edge_ns[second],
             edge_ns[second] - edge_ns[first + return_edges],
             (edge_ns[second] - edge_ns[first + return_edges]) / period_ns, ready_after[second - 1], outcome);
  endtask

  // Main
  int steps;

  initial begin
    errors = 0;
    checked_sums = 0;
    judge = 0;
    steps = 4;
    void'($value$plusargs("phases=%d", steps));
    #1;
    power_up();
    write_event(1);
    write_event(2);
    write_event(3);
    take_at(evt_edges + 2, 1);
    active_event = 0;
    shadow_event = 1;
    active_valid = 0;
    wait_periods(4);
    find_repeat();

    /* verilator unroll_disable */ for (int step = 0; step < steps && repeat_edges > 0; step++) begin
      // walk the clk_evt edges across the clk period
      evt_stretch_ns = period_ns * (step + 0.3) / steps;
      repeat (2) @(negedge clk_evt);
      wait_ready();

      // two edges more a step move the swap across the sample period
      placed_pair(step, evt_edges + 4 + 2 * step, NO_SECOND);
      /* verilator unroll_disable */ for (int offset = -1; offset <= 1; offset++)
        placed_pair(step, first_reference, offset);
    end
    finish_run();
  end

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    errors++;
    $error("watchdog: still running after %0d us", limit_us);
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + model.errors;
    $display("grade handshake at clk %0.2f ns: %0d sums checked, %0d swaps, %0d triggers taken, %0d ignored, %0d errors",
             period_ns, checked_sums, model.swap_count, model.triggers_taken, model.ignored_count, total);
    if (checked_sums == 0)
      total++;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
