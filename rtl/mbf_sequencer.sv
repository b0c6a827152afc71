// Sequencer: period counter, swap and preload of the shadow set
//
// A free-running phase counter gives the partitions their sync strobes, the
// west pair in cycles 8k + 1 and the east pair four cycles later. A trigger
// either swaps a full shadow set in at the next period boundary or starts a
// preload into an empty one. The preload reads the event's 32 words, one a
// cycle whenever the event map grants the bank, sends them over the
// configuration bus and closes with the four control words. A memory test
// overwrites the map, so the cycle in which it takes the banks abandons any
// preload and empties the shadow set.
module mbf_sequencer
  import mbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // trigger from the event interface
  input  logic                  trigger_valid,
  input  logic [EVENT_W-1:0]    trigger_index,
  input  logic                  trigger_ready,
  output logic                  shadow_full,

  // memory test, high in the first cycle in which it owns the banks
  input  logic                  test_begin,

  // period
  output logic [2:0]            phase,
  output logic                  sync_west,
  output logic                  sync_east,
  output logic                  cfg_swap_west,
  output logic                  cfg_swap_east,

  // configuration bus
  output logic [PARTS-1:0]      cfg_valid,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [WORD_W-1:0]     cfg_data,

  // event map
  output logic                  preload_next_valid,
  output logic [1:0]            preload_next_bank,
  output logic [7:0]            preload_next_address,
  input  logic                  preload_grant,
  input  logic [WORD_W-1:0]     preload_data,

  // crossbar selects
  output logic                  select_shift,
  output logic [SELECT_W-1:0]   select_data,
  output logic                  select_load,

  // STATUS
  input  logic                  status_clear,
  input  logic                  swapped_clear,
  output logic [31:0]           status
);

  // Cycles after the west cfg_swap (cycle c): the east partitions swap at
  // c + 4, the crossbar selects move at the end of c + 23 (X + 8 of the west
  // partitions), and the next preload reads its first word in c + 25.
  localparam int EAST_SWAP = PERIOD / 2;
  localparam int SELECT_MOVE = 23;
  localparam int PRELOAD_START = 24;

  localparam int JOINS = 2 * COLS;
  localparam int SELECT_LSB = 52;
  localparam int JOIN_BIT = 58;

  // period
  logic [2:0] phase_q;
  logic       sync_west_q;
  logic       sync_east_q;

  // trigger decision
  logic take_swap;
  logic take_preload;
  logic take_ignore;

  // state and STATUS
  logic               shadow_full_q;
  logic               preload_busy_q;
  logic               active_valid_q;
  logic               ignored_q;
  logic               swapped_q;
  logic [EVENT_W-1:0] shadow_event_q;
  logic [EVENT_W-1:0] active_event_q;
  logic [EVENT_W-1:0] next_event_q;

  // swap
  logic       swap_wait_q;
  logic       swap_west_q;
  logic       swap_east_q;
  logic       swap_now;
  logic       timer_active_q;
  logic [4:0] timer_q;
  logic       select_load_q;
  logic       start_q;

  // preload
  logic                       fetch_active_q;
  logic [4:0]                 word_q;
  logic                       fetch_active_next;
  logic [4:0]                 word_next;
  logic                       advance;
  logic                       fetched_q;
  logic [4:0]                 fetched_word_q;
  logic                       control_active_q;
  logic [1:0]                 control_q;
  logic                       finish;
  logic [JOINS-1:0]           join_q;
  logic [WORD_W-1:0]          control_word;

  // configuration bus
  logic [PARTS-1:0]      cfg_valid_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [WORD_W-1:0]     cfg_data_q;
  logic                  record_on_bus;
  logic                  join_on_bus;

  // period counter; phase is k mod 8 in cycle k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 3'(PERIOD - 1);
      sync_west_q <= 1'b0;
      sync_east_q <= 1'b0;
    end else begin
      phase_q <= phase_q + 3'd1;
      sync_west_q <= phase_q == 3'd0;
      sync_east_q <= phase_q == 3'(EAST_SWAP);
    end
  end

  // Trigger decision
  // A swap still waiting for its period boundary counts as preloading. That
  // only matters once a test has abandoned the swap's preload, and keeps a
  // new event from being overwritten by the swap's next event.
  assign take_swap = trigger_valid & trigger_ready & shadow_full_q;
  assign take_preload = trigger_valid & ~shadow_full_q & ~preload_busy_q & ~swap_wait_q;
  assign take_ignore = trigger_valid & ~take_swap & ~take_preload;

  assign swap_now = swap_wait_q & (phase_q == 3'(PERIOD - 2));

  // swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_wait_q <= 1'b0;
      swap_west_q <= 1'b0;
      swap_east_q <= 1'b0;
      timer_active_q <= 1'b0;
      timer_q <= '0;
      select_load_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      if (take_swap) begin
        swap_wait_q <= 1'b1;
      end else if (swap_now) begin
        swap_wait_q <= 1'b0;
      end
      swap_west_q <= swap_now;
      swap_east_q <= timer_active_q & (timer_q == 5'(EAST_SWAP - 1));
      select_load_q <= timer_active_q & (timer_q == 5'(SELECT_MOVE - 1));
      // the swap's preload, unless a test has abandoned it
      start_q <= take_preload | (timer_active_q & (timer_q == 5'(PRELOAD_START - 1))
                                 & preload_busy_q & ~test_begin);
      if (swap_now) begin
        timer_active_q <= 1'b1;
        timer_q <= '0;
      end else if (timer_active_q) begin
        timer_q <= timer_q + 5'd1;
        if (timer_q == 5'(PRELOAD_START - 1)) begin
          timer_active_q <= 1'b0;
        end
      end
    end
  end

  // shadow and active events, STATUS bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_full_q <= 1'b0;
      preload_busy_q <= 1'b0;
      active_valid_q <= 1'b0;
      ignored_q <= 1'b0;
      swapped_q <= 1'b0;
      shadow_event_q <= '0;
      active_event_q <= '0;
      next_event_q <= '0;
    end else begin
      if (take_swap | test_begin) begin
        shadow_full_q <= 1'b0;
      end else if (finish) begin
        shadow_full_q <= 1'b1;
      end
      if (take_preload | (take_swap & ~test_begin)) begin
        preload_busy_q <= 1'b1;
      end else if (finish | test_begin) begin
        preload_busy_q <= 1'b0;
      end
      if (take_ignore) begin
        ignored_q <= 1'b1;
      end else if (status_clear) begin
        ignored_q <= 1'b0;
      end
      // SWAPPED: set on the edge on which ACTIVE_EVENT changes; a swap wins
      // over a clear in the same cycle
      if (swap_now) begin
        swapped_q <= 1'b1;
      end else if (swapped_clear) begin
        swapped_q <= 1'b0;
      end
      if (take_swap) begin
        next_event_q <= trigger_index;
      end
      if (take_preload) begin
        shadow_event_q <= trigger_index;
      end else if (swap_now) begin
        shadow_event_q <= next_event_q;
      end
      if (swap_now) begin
        active_event_q <= shadow_event_q;
        active_valid_q <= 1'b1;
      end
    end
  end

  // word fetch
  assign advance = fetch_active_q & preload_grant;

  always_comb begin
    if (start_q) begin
      fetch_active_next = 1'b1;
      word_next = '0;
    end else begin
      fetch_active_next = fetch_active_q & ~(advance & (word_q == 5'd31));
      word_next = word_q + 5'(advance);
    end
    if (test_begin) begin
      fetch_active_next = 1'b0;
    end
  end

  assign preload_next_valid = fetch_active_next;
  assign preload_next_bank = shadow_event_q[4:3];
  assign preload_next_address = {shadow_event_q[2:0], word_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active_q <= 1'b0;
      word_q <= '0;
      fetched_q <= 1'b0;
      fetched_word_q <= '0;
      control_active_q <= 1'b0;
      control_q <= '0;
    end else begin
      fetch_active_q <= fetch_active_next;
      word_q <= word_next;
      fetched_q <= advance;
      fetched_word_q <= word_q;
      if (test_begin) begin
        control_active_q <= 1'b0;
      end else if (fetched_q & (fetched_word_q == 5'd31)) begin
        control_active_q <= 1'b1;
      end else if (finish) begin
        control_active_q <= 1'b0;
      end
      if (test_begin) begin
        control_q <= '0;
      end else if (control_active_q) begin
        control_q <= control_q + 2'd1;
      end
    end
  end

  assign finish = control_active_q & (control_q == 2'd3);

  // control word: joins of the partition's die columns, forward enable in the east
  always_comb begin
    control_word = '0;
    if (control_active_q) begin
      control_word[COLS-1:0] = control_q[0] ? join_q[JOINS-1:COLS] : join_q[COLS-1:0];
      control_word[COLS] = control_q[0];
    end
  end

  // configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= '0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
    end else begin
      if (fetched_q) begin
        cfg_valid_q <= PARTS'(1) << fetched_word_q[4:3];
        cfg_addr_q <= {1'b0, fetched_word_q[2:0]};
      end else if (control_active_q) begin
        cfg_valid_q <= PARTS'(1) << control_q;
        cfg_addr_q <= CFG_ADDR_W'(CFG_CTRL_ADDR);
      end else begin
        cfg_valid_q <= '0;
      end
      cfg_data_q <= preload_data | control_word;
    end
  end

  // join bits of words 0 to 15, shifted in as the words pass
  assign record_on_bus = (|cfg_valid_q) & ~cfg_addr_q[3];
  assign join_on_bus = (cfg_valid_q[0] | cfg_valid_q[1]) & ~cfg_addr_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_q <= '0;
    end else if (join_on_bus) begin
      join_q <= {cfg_data_q[JOIN_BIT], join_q[JOINS-1:1]};
    end
  end

  // outputs
  assign phase = phase_q;
  assign sync_west = sync_west_q;
  assign sync_east = sync_east_q;
  assign cfg_swap_west = swap_west_q;
  assign cfg_swap_east = swap_east_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;
  assign select_shift = record_on_bus;
  assign select_data = cfg_data_q[SELECT_LSB +: SELECT_W];
  assign select_load = select_load_q;
  assign shadow_full = shadow_full_q;

  always_comb begin
    status = '0;
    status[0] = shadow_full_q;
    status[1] = preload_busy_q;
    status[2] = active_valid_q;
    status[3] = ignored_q;
    status[4] = swapped_q;
    status[12:8] = active_event_q;
    status[20:16] = shadow_event_q;
  end

endmodule
