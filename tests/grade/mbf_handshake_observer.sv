// Passive observer of the event interface: where each trigger and reset falls in the handshake
`timescale 1ns / 1ps

module mbf_handshake_observer #(
  parameter bit VERBOSE = 1
) (
  input logic clk,
  input logic clk_evt,
  input logic rst_n,
  input logic rst_evt_n,
  input logic evt_trigger
);

  // Placement of a taken trigger against the return of evt_ready:
  // -1 one clk_evt edge before it, 0 at it, 1 or more after it, and
  // NONE where the ready condition is more than one edge away.
  localparam int NONE = -100;

  int      triggers;
  int      last_place;
  realtime last_taken_ns;
  int      clk_edges;
  int      taken_clk_edge;
  int      ready_rise_edge;
  int      evt_edges;
  int      placed [3];

  initial begin
    triggers = 0;
    last_place = NONE;
    last_taken_ns = -1.0;
    clk_edges = 0;
    taken_clk_edge = 0;
    ready_rise_edge = -1;
    evt_edges = 0;
    placed = '{0, 0, 0};
  end

  always @(posedge clk)
    clk_edges++;

  // Values before the edge: the event side's registers change on this edge
  // only in the NBA region, after this block has read them.
  always @(posedge clk_evt) begin
    logic busy;
    logic slot;
    logic ready;
    logic take;
    logic acknowledge_seen;
    logic acknowledge_stage;
    logic full_seen;
    logic full_stage;
    logic ready_now;
    logic ready_next;
    busy = dut.u_event_interface.busy_q;
    slot = dut.u_event_interface.slot_q;
    ready = dut.u_event_interface.ready_q;
    take = dut.u_event_interface.take;
    acknowledge_seen = dut.u_event_interface.u_acknowledge_sync.q;
    acknowledge_stage = dut.u_event_interface.u_acknowledge_sync.stage;
    full_seen = dut.u_event_interface.u_full_sync.q;
    full_stage = dut.u_event_interface.u_full_sync.stage;
    evt_edges++;

    // the ready condition at this edge, and at the next if nothing is taken
    ready_now = full_seen & ~busy & ~acknowledge_seen & ~slot;
    ready_next = full_stage & ~(busy & ~acknowledge_seen) & ~acknowledge_stage & ~slot;

    if (take) begin
      triggers++;
      last_taken_ns = $realtime;
      taken_clk_edge = clk_edges;
      if (ready)
        last_place = evt_edges - ready_rise_edge;
      else if (ready_now)
        last_place = 0;
      else if (ready_next)
        last_place = -1;
      else
        last_place = NONE;
      if (last_place >= -1 && last_place <= 1)
        placed[last_place + 1]++;
      if (VERBOSE && last_place >= -1 && last_place <= 1)
        $display("OBSERVE trigger %0d at %0.1f ns: %0s the return of evt_ready", triggers, $realtime,
                 last_place < 0 ? "one clk_evt edge before" : last_place == 0 ? "at" : "one clk_evt edge after");
    end
    if (!ready && ready_now && !take && rst_evt_n && rst_n)
      ready_rise_edge = evt_edges;
  end

  // Handshake state when a reset is asserted, counted from the last trigger
  function automatic string handshake_state();
    return $sformatf("request %b, fabric stage %b, seen %b, acknowledge %b, acknowledge seen %b",
                     dut.u_event_interface.request_q,
                     dut.u_event_interface.u_request_sync.stage,
                     dut.u_event_interface.request_seen,
                     dut.u_event_interface.acknowledge_q,
                     dut.u_event_interface.u_acknowledge_sync.q);
  endfunction

  always @(negedge rst_evt_n)
    if (VERBOSE && last_taken_ns >= 0.0)
      $display("OBSERVE rst_evt_n falls %0.1f ns after trigger %0d, %0d clk edges: %s",
               $realtime - last_taken_ns, triggers, clk_edges - taken_clk_edge, handshake_state());

  always @(negedge rst_n)
    if (VERBOSE && last_taken_ns >= 0.0)
      $display("OBSERVE rst_n falls %0.1f ns after trigger %0d, %0d clk edges: %s",
               $realtime - last_taken_ns, triggers, clk_edges - taken_clk_edge, handshake_state());

endmodule
