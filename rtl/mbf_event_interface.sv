// Event interface: triggers from clk_evt across to the fabric
//
// A trigger taken on clk_evt raises a request, with the index and the ready
// flag held beside it, and the fabric answers with an acknowledge that follows
// the synchronized request (four-phase). A trigger taken while the handshake is
// busy waits in a single slot. evt_ready follows the fabric's shadow set through
// a synchronizer and drops on every trigger.
module mbf_event_interface
  import mbf_pkg::*;
(
  input  logic               clk_evt,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_evt_n,
  input  logic               scan_mode,

  // event port
  input  logic               evt_trigger,
  input  logic [EVENT_W-1:0] evt_index,
  output logic               evt_ready,

  // fabric side
  input  logic               shadow_full,
  output logic               trigger_valid,
  output logic [EVENT_W-1:0] trigger_index,
  output logic               trigger_ready
);

  // clk_evt resets
  logic both_reset_in_n;
  logic event_reset_n;
  logic ready_reset_n;

  // request side
  logic               request_q;
  logic               held_q;
  logic               ready_q;
  logic [EVENT_W-1:0] request_index_q;
  logic               request_ready_q;
  logic [EVENT_W-1:0] held_index_q;
  logic               acknowledge_seen;
  logic               full_seen;
  logic               idle;
  logic               take;
  logic               start;

  // fabric side
  logic       request_seen;
  logic       acknowledge_q;
  logic       seen_low_q;
  logic [1:0] flushed_q;

  mbf_reset_sync u_event_reset (
    .clk       (clk_evt),
    .rst_in_n  (rst_evt_n),
    .scan_mode (scan_mode),
    .rst_out_n (event_reset_n)
  );

  // Triggers and evt_ready need both resets released, the handshake only its own.
  assign both_reset_in_n = rst_n & rst_evt_n;

  mbf_reset_sync u_ready_reset (
    .clk       (clk_evt),
    .rst_in_n  (both_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (ready_reset_n)
  );

  mbf_sync u_acknowledge_sync (
    .clk   (clk_evt),
    .rst_n (event_reset_n),
    .d     (acknowledge_q),
    .q     (acknowledge_seen)
  );

  mbf_sync u_full_sync (
    .clk   (clk_evt),
    .rst_n (ready_reset_n),
    .d     (shadow_full),
    .q     (full_seen)
  );

  // take, send or hold
  assign idle = ~request_q & ~acknowledge_seen;
  assign take = evt_trigger & ready_reset_n;
  assign start = idle & (take | held_q);

  always_ff @(posedge clk_evt or negedge event_reset_n) begin
    if (!event_reset_n) begin
      request_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (acknowledge_seen) begin
        request_q <= 1'b0;
      end
      if (take & ~idle) begin
        held_q <= 1'b1;
      end else if (start) begin
        held_q <= 1'b0;
      end
    end
  end

  // Index and flag have no reset and change only when a request starts, so
  // a request that survives an rst_evt_n assertion keeps its own index.
  always_ff @(posedge clk_evt) begin
    if (start) begin
      request_index_q <= take ? evt_index : held_index_q;
      request_ready_q <= take & ready_q;
    end
    if (take & ~idle) begin
      held_index_q <= evt_index;
    end
  end

  always_ff @(posedge clk_evt or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= full_seen & idle & ~held_q & ~take;
    end
  end

  assign evt_ready = ready_q;

  // fabric side of the handshake
  mbf_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  // The synchronizer reads low for two cycles after rst_n whatever the
  // request is, so a low only counts once it holds a real sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed_q <= '0;
      acknowledge_q <= 1'b0;
      seen_low_q <= 1'b0;
    end else begin
      flushed_q <= {flushed_q[0], 1'b1};
      acknowledge_q <= request_seen;
      if (flushed_q[1] & ~request_seen) begin
        seen_low_q <= 1'b1;
      end
    end
  end

  assign trigger_valid = request_seen & ~acknowledge_q & seen_low_q;
  assign trigger_index = request_index_q;
  assign trigger_ready = request_ready_q;

endmodule
