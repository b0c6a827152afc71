// Event interface: triggers from clk_evt across to the fabric
//
// Every trigger taken on clk_evt goes into a single slot (a later one replaces
// it), and the slot is sent to the fabric as a request, with the index and the
// ready flag held beside it, whenever the four-phase handshake is idle. The
// slot is emptied two edges after its request went out, so a fabric reset that
// stops the request first leaves the trigger in the slot to be sent again.
// evt_ready follows the fabric's shadow set through a synchronizer and drops
// on every trigger.
//
// Each reset reaches only the registers that it clears. The slot, its index and
// the decision to send see the resets through synchronizers, and rst_n stops a
// request from going out through the registers that it clears itself.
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

  // clk_evt resets, asserted at once
  logic both_reset_in_n;
  logic event_reset_n;
  logic fabric_reset_n;
  logic request_reset_n;

  // clk_evt views of the resets, asserted and released on clk_evt edges
  logic event_caught;
  logic event_run;
  logic event_run_late;
  logic fabric_run;

  // slot
  logic               slot_q;
  logic [EVENT_W-1:0] slot_index_q;
  logic               take;
  logic               take_late_q;
  logic               sent;
  logic               sent_seen;

  // request
  logic               request_q;
  logic               busy_q;
  logic [EVENT_W-1:0] request_index_q;
  logic               request_ready_q;
  logic               acknowledge_seen;
  logic               idle;
  logic               start;

  // ready
  logic ready_q;
  logic ready_gate_q;
  logic full_seen;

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

  mbf_reset_sync u_fabric_reset (
    .clk       (clk_evt),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_reset_n)
  );

  assign both_reset_in_n = rst_n & rst_evt_n;

  mbf_reset_sync u_request_reset (
    .clk       (clk_evt),
    .rst_in_n  (both_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (request_reset_n)
  );

  // A pulse of rst_evt_n of any length is caught here and then clears the
  // slot and the request state on clk_evt edges.
  always_ff @(posedge clk_evt or negedge rst_evt_n) begin
    if (!rst_evt_n) begin
      event_caught <= 1'b0;
    end else begin
      event_caught <= 1'b1;
    end
  end

  mbf_sync u_event_run (
    .clk   (clk_evt),
    .rst_n (1'b1),
    .d     (event_caught),
    .q     (event_run)
  );

  always_ff @(posedge clk_evt) begin
    event_run_late <= event_run;
  end

  // A short rst_n pulse may pass unseen here. Then start and the registers
  // that rst_n clears stop the request, and the trigger stays in the slot.
  mbf_sync u_fabric_run (
    .clk   (clk_evt),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (fabric_run)
  );

  mbf_sync u_acknowledge_sync (
    .clk   (clk_evt),
    .rst_n (fabric_reset_n),
    .d     (acknowledge_q),
    .q     (acknowledge_seen)
  );

  mbf_sync u_full_sync (
    .clk   (clk_evt),
    .rst_n (fabric_reset_n),
    .d     (shadow_full),
    .q     (full_seen)
  );

  // take, then send
  assign take = evt_trigger & event_run & fabric_run;
  assign idle = ~busy_q & ~acknowledge_seen;
  assign start = fabric_reset_n & event_run & idle & (take | slot_q);

  // Whether a request went out is taken through two stages, since rst_n can
  // stop start at any time. The slot then empties, unless a later trigger
  // has already replaced it.
  mbf_sync u_sent_sync (
    .clk   (clk_evt),
    .rst_n (1'b1),
    .d     (start),
    .q     (sent_seen)
  );

  assign sent = sent_seen & ~take_late_q;

  always_ff @(posedge clk_evt) begin
    take_late_q <= take;
    if (!event_run) begin
      slot_q <= 1'b0;
    end else if (take) begin
      slot_q <= 1'b1;
    end else if (sent) begin
      slot_q <= 1'b0;
    end
    if (take) begin
      slot_index_q <= evt_index;
    end
  end

  // request to the fabric, dropped at once by either reset
  always_ff @(posedge clk_evt or negedge request_reset_n) begin
    if (!request_reset_n) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (acknowledge_seen) begin
      request_q <= 1'b0;
    end
  end

  // The same handshake state for the decision to send, cleared by rst_evt_n
  // only on clk_evt edges. Index and flag are loaded only when a request
  // starts, so a request that survives an rst_evt_n assertion keeps its own.
  always_ff @(posedge clk_evt or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      busy_q <= 1'b0;
      request_index_q <= '0;
      request_ready_q <= 1'b0;
    end else begin
      if (!event_run) begin
        busy_q <= 1'b0;
      end else if (start) begin
        busy_q <= 1'b1;
      end else if (acknowledge_seen) begin
        busy_q <= 1'b0;
      end
      if (start) begin
        request_index_q <= take ? evt_index : slot_index_q;
        request_ready_q <= take & ready_q;
      end
    end
  end

  // evt_ready
  // rst_evt_n clears the gate at once and ready_q on clk_evt edges. ready_q
  // is cleared at every edge at which event_run or event_run_late is low, so
  // it is 0 at the first edge after the reset that takes a trigger, however
  // short the pulse, and the ready flag loaded there equals evt_ready. The
  // gate opens on an edge at which ready_q is being cleared, and ready_q rises
  // only after the slot and the request state are running again.
  always_ff @(posedge clk_evt or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= event_run & event_run_late & full_seen & idle & ~slot_q & ~take;
    end
  end

  always_ff @(posedge clk_evt or negedge event_reset_n) begin
    if (!event_reset_n) begin
      ready_gate_q <= 1'b0;
    end else if (!event_run_late) begin
      ready_gate_q <= 1'b1;
    end
  end

  assign evt_ready = ready_q & ready_gate_q;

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
