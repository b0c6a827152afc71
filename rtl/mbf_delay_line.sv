// Coarse delay line of four 256 x 64 banks
//
// Bank c holds tile (c, 0) at addresses 0 to 127 and tile (c, 1) at 128 to 255.
// Every tile is written once and read once a period at fixed phases, so each
// bank is busy in four cycles of eight. The pin registers load in the cycle
// before the access, and the read-data register takes the bank output in the
// cycle after a read, when read_ready names the tile whose word it holds.
module mbf_delay_line
  import mbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PERIOD-1:0]             phase,
  input  logic                          frame,
  input  logic [BANKS-1:0][TILE_W-1:0]  capture,
  output logic [BANKS-1:0]              capture_load,
  input  logic [TILES-1:0][DELAY_W-1:0] delay,
  output logic [BANKS-1:0][TILE_W-1:0]  read_data,
  output logic [TILES-1:0]              read_ready,

  // self-test
  input  logic                          scan_en,
  input  logic [BANKS-1:0]              owned,
  input  logic [BANKS-1:0]              bist_en,
  input  logic [BANKS-1:0]              bist_enable,
  input  logic [BANKS-1:0]              bist_write,
  input  logic [BANKS-1:0]              bist_read,
  input  logic [BANKS-1:0][7:0]         bist_addr,
  input  logic [BANKS-1:0][WORD_W-1:0]  bist_wdata,
  input  logic [BANKS-1:0][WORD_W-1:0]  bist_wmask,
  output logic [BANKS-1:0][WORD_W-TILE_W-1:0] upper_data
);

  localparam int INDEX_W = $clog2(DEPTH);

  // Pin registers load while fe_data holds the slot's sample (write) and one
  // cycle later (read). The read-data register holds the word three cycles
  // after the read pins load.
  localparam int WRITE_PHASE = 5;
  localparam int READ_PHASE = 6;
  localparam int READY_PHASE = (READ_PHASE + 3) % PERIOD;

  // tile (c, r) is captured in slot {c[0], r, c[1]}
  function automatic int slot_column(input int slot);
    return 2 * (slot & 1) + ((slot >> 2) & 1);
  endfunction

  function automatic int slot_row(input int slot);
    return (slot >> 1) & 1;
  endfunction

  function automatic int slot_tile(input int slot);
    return TILE_COLS * slot_row(slot) + slot_column(slot);
  endfunction

  logic [INDEX_W-1:0]            sample_count;
  logic [DELAY_W-1:0]            read_delay;
  logic [INDEX_W-1:0]            read_index;
  logic [BANKS-1:0]              write_next;
  logic [BANKS-1:0]              read_next;
  logic [BANKS-1:0]              row_next;
  logic [BANKS-1:0]              read_load;
  logic [BANKS-1:0]              bank_enable;
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0][7:0]         bank_addr;
  logic [BANKS-1:0][WORD_W-1:0]  bank_rdata;
  logic [BANKS-1:0][WORD_W-1:0]  bank_wdata;
  logic [WORD_W-1:0]             bank_wmask;

  // Sample count n, valid from X - 11 to X - 4. It starts at all ones so that
  // the first fe_frame after reset brings it to sample 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '1;
    end else if (frame) begin
      sample_count <= sample_count + 1'b1;
    end
  end

  // delay of the tile read next
  always_comb begin
    read_delay = '0;
    for (int slot = 0; slot < PERIOD; slot++) begin
      if (phase[(slot + READ_PHASE) % PERIOD]) begin
        read_delay = read_delay | delay[slot_tile(slot)];
      end
    end
  end

  // Read address n - (D - 1). The last slot's read pins load after the sample
  // count has moved to n + 1, so one more is taken off there.
  assign read_index = sample_count - read_delay - INDEX_W'(phase[(PERIOD - 1 + READ_PHASE) % PERIOD]);

  // bank schedule
  always_comb begin
    write_next = '0;
    read_next = '0;
    row_next = '0;
    for (int slot = 0; slot < PERIOD; slot++) begin
      if (phase[(slot + WRITE_PHASE) % PERIOD]) begin
        write_next[slot_column(slot)] = 1'b1;
        row_next[slot_column(slot)] = slot_row(slot) == 1;
      end
      if (phase[(slot + READ_PHASE) % PERIOD]) begin
        read_next[slot_column(slot)] = 1'b1;
        row_next[slot_column(slot)] = slot_row(slot) == 1;
      end
    end
  end

  // Bank pin registers. They have no reset but load from the schedule, whose
  // phase ring and sample count rst_n clears at once. An assertion inside
  // their setup window can therefore split them and write the captured tile
  // to another word of the bank. From the next edge on they load no access
  // until the ring restarts, and the word is one more stale sample of the
  // kind that the bank, never cleared by a reset, already holds.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_enable[bank] <= write_next[bank] | read_next[bank];
      bank_write[bank] <= write_next[bank];
      if (write_next[bank]) begin
        bank_addr[bank] <= {row_next[bank], sample_count};
      end else begin
        bank_addr[bank] <= {row_next[bank], read_index};
      end
    end
  end

  // Each bank's capture register loads with its write pins, in the cycle in
  // which fe_data holds the slot's sample.
  assign capture_load = write_next;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_wdata[bank] = {{(WORD_W - TILE_W){1'b0}}, capture[bank]};
    end
  end

  assign bank_wmask = '1;

  mbf_sram_256x64 u_bank_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (bank_enable[0]),
    .owned       (owned[0]),
    .write       (bank_write[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_wdata[0]),
    .wmask       (bank_wmask),
    .rdata       (bank_rdata[0]),
    .bist_en     (bist_en[0]),
    .bist_enable (bist_enable[0]),
    .bist_write  (bist_write[0]),
    .bist_read   (bist_read[0]),
    .bist_addr   (bist_addr[0]),
    .bist_wdata  (bist_wdata[0]),
    .bist_wmask  (bist_wmask[0])
  );

  mbf_sram_256x64 u_bank_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (bank_enable[1]),
    .owned       (owned[1]),
    .write       (bank_write[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_wdata[1]),
    .wmask       (bank_wmask),
    .rdata       (bank_rdata[1]),
    .bist_en     (bist_en[1]),
    .bist_enable (bist_enable[1]),
    .bist_write  (bist_write[1]),
    .bist_read   (bist_read[1]),
    .bist_addr   (bist_addr[1]),
    .bist_wdata  (bist_wdata[1]),
    .bist_wmask  (bist_wmask[1])
  );

  mbf_sram_256x64 u_bank_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (bank_enable[2]),
    .owned       (owned[2]),
    .write       (bank_write[2]),
    .addr        (bank_addr[2]),
    .wdata       (bank_wdata[2]),
    .wmask       (bank_wmask),
    .rdata       (bank_rdata[2]),
    .bist_en     (bist_en[2]),
    .bist_enable (bist_enable[2]),
    .bist_write  (bist_write[2]),
    .bist_read   (bist_read[2]),
    .bist_addr   (bist_addr[2]),
    .bist_wdata  (bist_wdata[2]),
    .bist_wmask  (bist_wmask[2])
  );

  mbf_sram_256x64 u_bank_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (bank_enable[3]),
    .owned       (owned[3]),
    .write       (bank_write[3]),
    .addr        (bank_addr[3]),
    .wdata       (bank_wdata[3]),
    .wmask       (bank_wmask),
    .rdata       (bank_rdata[3]),
    .bist_en     (bist_en[3]),
    .bist_enable (bist_enable[3]),
    .bist_write  (bist_write[3]),
    .bist_read   (bist_read[3]),
    .bist_addr   (bist_addr[3]),
    .bist_wdata  (bist_wdata[3]),
    .bist_wmask  (bist_wmask[3])
  );

  // Read-data registers take the bank outputs with nothing in between, since
  // the bank leaves less than 3 ns of the cycle. Bits 63:60 are zero in the
  // mission, and only the self-test registers them. In the mission each bank's
  // register loads through a clock gate in the cycle after each of its two
  // reads (R + 1), so that it holds the word in the tile's ready cycle; while
  // the self-test owns the banks it loads in every cycle.
  always_comb begin
    read_load = '0;
    for (int slot = 0; slot < PERIOD; slot++) begin
      if (phase[(slot + READY_PHASE + PERIOD - 1) % PERIOD]) begin
        read_load[slot_column(slot)] = 1'b1;
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_data
    logic              read_clk;
    logic [TILE_W-1:0] word;

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_load[bank] | owned[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= bank_rdata[bank][TILE_W-1:0];
      end
    end

    assign read_data[bank] = word;
  end

  // bits 63:60 straight from the banks, for the self-test's own registers
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      upper_data[bank] = bank_rdata[bank][WORD_W-1:TILE_W];
    end
  end

  // tile whose word is in its read-data register
  always_comb begin
    read_ready = '0;
    for (int slot = 0; slot < PERIOD; slot++) begin
      read_ready[slot_tile(slot)] = phase[(slot + READY_PHASE) % PERIOD];
    end
  end

endmodule
