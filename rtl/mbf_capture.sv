// Front-end capture and sample-period phase
//
// Each bank has a capture register that takes fe_data through a clock gate in
// the capture cycles of the bank's two slots, when the delay line's schedule
// raises its load bit, and holds the tile for the bank write and after it, so
// that the bank's data pins change twice a period. The sync pulse, registered as fe_frame in cycle X - 12,
// starts a one-hot phase ring in which bit k is high in cycle X + k of every
// period. The ring also picks the gain code of the tile in the next capture slot
// for the fe_gain register.
module mbf_capture
  import mbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [TILE_W-1:0]            fe_data,
  input  logic                         sync,
  input  logic [TILES-1:0][GAIN_W-1:0] gain,
  input  logic [BANKS-1:0]             capture_load,
  output logic [BANKS-1:0][TILE_W-1:0] capture,
  output logic [PERIOD-1:0]            phase,
  output logic [GAIN_W-1:0]            fe_gain,
  output logic                         fe_frame
);

  // fe_frame is high in cycle X - 12, so the ring restarts at phase 5
  localparam int FRAME_PHASE = 4;
  localparam logic [PERIOD-1:0] RESTART = PERIOD'(1) << ((FRAME_PHASE + 1) % PERIOD);

  // tile (c, r) is captured in slot {c[0], r, c[1]}
  function automatic int slot_tile(input int slot);
    return 4 * ((slot >> 1) & 1) + 2 * (slot & 1) + ((slot >> 2) & 1);
  endfunction

  logic [GAIN_W-1:0] gain_next;

  // Capture registers. They drive only the bank data pins, so they have no
  // reset.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture
    logic              capture_clk;
    logic [TILE_W-1:0] tile;

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      tile <= fe_data;
    end

    assign capture[bank] = tile;
  end

  // sync register and phase ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_frame <= 1'b0;
      phase <= '0;
    end else begin
      fe_frame <= sync;
      if (fe_frame) begin
        phase <= RESTART;
      end else begin
        phase <= {phase[PERIOD-2:0], phase[PERIOD-1]};
      end
    end
  end

  // gain code of the slot captured next cycle
  always_comb begin
    gain_next = '0;
    for (int slot = 0; slot < PERIOD; slot++) begin
      if (phase[(slot + FRAME_PHASE) % PERIOD]) begin
        gain_next = gain_next | gain[slot_tile(slot)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_gain <= '0;
    end else begin
      fe_gain <= gain_next;
    end
  end

endmodule
