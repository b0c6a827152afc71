// Crossbar: 56 bus ends into four channels a cycle
//
// Each bus end is captured in the one cycle in which it is valid (west column
// ends at X + 4, west rows at X + 5, east columns at X + 7, east rows at X + 8,
// X of the west partitions). At the end of X + 9 the captured ends and the
// active selects are copied into a held set, and in X + 10 + j the four
// channels of output slot j take the held end named by their held select in
// AND-OR form, or zero for codes 0 and 57 to 63. The shadow selects shift in as
// the preload passes words 0 to 31, and all move into the active selects
// together.
module mbf_crossbar
  import mbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [2:0]                   phase,

  // bus end b = 14P + i in bits 14b + 13 to 14b
  input  logic [BUS_ENDS*SUM_W-1:0]    bus_ends,

  // selects
  input  logic                         select_shift,
  input  logic [SELECT_W-1:0]          select_data,
  input  logic                         select_load,

  // channel 4j + i of slot j = phase in bits 14i + 13 to 14i
  output logic [CH_PER_SLOT*SUM_W-1:0] slot_channels
);

  localparam int PAIRS = PARTS / 2;

  // Capture strobes, by phase of the west partitions' X (X mod 8 = 6)
  localparam logic [2:0] WEST_COLUMN_PHASE = 3'd1;
  localparam logic [2:0] WEST_ROW_PHASE = 3'd2;
  localparam logic [2:0] EAST_COLUMN_PHASE = 3'd4;
  localparam logic [2:0] EAST_ROW_PHASE = 3'd5;
  localparam logic [2:0] CHANNEL_PHASE = 3'd6;

  logic west_column_strobe_q;
  logic west_row_strobe_q;
  logic east_column_strobe_q;
  logic east_row_strobe_q;
  logic channel_strobe_q;

  logic west_column_clk;
  logic west_row_clk;
  logic east_column_clk;
  logic east_row_clk;
  logic channel_clk;
  logic shadow_clk;
  logic active_clk;

  // captured ends; index 0 is the north partition of the pair, 1 the south
  logic [SUM_W-1:0] west_rows_q [PAIRS][ROWS];
  logic [SUM_W-1:0] west_columns_q [PAIRS][COLS];
  logic [SUM_W-1:0] east_rows_q [PAIRS][ROWS];
  logic [SUM_W-1:0] east_columns_q [PAIRS][COLS];
  logic [SUM_W-1:0] end_value [BUS_ENDS];

  logic [SELECT_W-1:0] shadow_select_q [CHANNELS];
  logic [SELECT_W-1:0] active_select_q [CHANNELS];
  logic [SUM_W-1:0]    held_end_q [BUS_ENDS];
  logic [SELECT_W-1:0] held_select_q [CHANNELS-CH_PER_SLOT];
  logic [BUS_ENDS-1:0] lane_select_q [CH_PER_SLOT];

  // strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_column_strobe_q <= 1'b0;
      west_row_strobe_q <= 1'b0;
      east_column_strobe_q <= 1'b0;
      east_row_strobe_q <= 1'b0;
      channel_strobe_q <= 1'b0;
    end else begin
      west_column_strobe_q <= phase == WEST_COLUMN_PHASE;
      west_row_strobe_q <= phase == WEST_ROW_PHASE;
      east_column_strobe_q <= phase == EAST_COLUMN_PHASE;
      east_row_strobe_q <= phase == EAST_ROW_PHASE;
      channel_strobe_q <= phase == CHANNEL_PHASE;
    end
  end

  // clock gates
  mbf_clock_gate u_gate_west_column (
    .clk         (clk),
    .enable      (west_column_strobe_q),
    .test_enable (scan_en),
    .gated_clk   (west_column_clk)
  );

  mbf_clock_gate u_gate_west_row (
    .clk         (clk),
    .enable      (west_row_strobe_q),
    .test_enable (scan_en),
    .gated_clk   (west_row_clk)
  );

  mbf_clock_gate u_gate_east_column (
    .clk         (clk),
    .enable      (east_column_strobe_q),
    .test_enable (scan_en),
    .gated_clk   (east_column_clk)
  );

  mbf_clock_gate u_gate_east_row (
    .clk         (clk),
    .enable      (east_row_strobe_q),
    .test_enable (scan_en),
    .gated_clk   (east_row_clk)
  );

  mbf_clock_gate u_gate_channel (
    .clk         (clk),
    .enable      (channel_strobe_q),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  mbf_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (select_shift),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  mbf_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // capture; the west pair's ends are P = 0, 2 and the east pair's P = 1, 3
  always_ff @(posedge west_column_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int x = 0; x < COLS; x++) begin
          west_columns_q[k][x] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int x = 0; x < COLS; x++) begin
          west_columns_q[k][x] <= bus_ends[SUM_W*(ENDS_PER_PART*2*k + ROWS + x) +: SUM_W];
        end
      end
    end
  end

  always_ff @(posedge west_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int y = 0; y < ROWS; y++) begin
          west_rows_q[k][y] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int y = 0; y < ROWS; y++) begin
          west_rows_q[k][y] <= bus_ends[SUM_W*(ENDS_PER_PART*2*k + y) +: SUM_W];
        end
      end
    end
  end

  always_ff @(posedge east_column_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int x = 0; x < COLS; x++) begin
          east_columns_q[k][x] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int x = 0; x < COLS; x++) begin
          east_columns_q[k][x] <= bus_ends[SUM_W*(ENDS_PER_PART*(2*k+1) + ROWS + x) +: SUM_W];
        end
      end
    end
  end

  always_ff @(posedge east_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int y = 0; y < ROWS; y++) begin
          east_rows_q[k][y] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int y = 0; y < ROWS; y++) begin
          east_rows_q[k][y] <= bus_ends[SUM_W*(ENDS_PER_PART*(2*k+1) + y) +: SUM_W];
        end
      end
    end
  end

  // captured ends in bus end order
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      for (int y = 0; y < ROWS; y++) begin
        end_value[ENDS_PER_PART*2*k + y] = west_rows_q[k][y];
        end_value[ENDS_PER_PART*(2*k+1) + y] = east_rows_q[k][y];
      end
      for (int x = 0; x < COLS; x++) begin
        end_value[ENDS_PER_PART*2*k + ROWS + x] = west_columns_q[k][x];
        end_value[ENDS_PER_PART*(2*k+1) + ROWS + x] = east_columns_q[k][x];
      end
    end
  end

  // shadow selects shift in word by word, so word w lands in channel w
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHANNELS; k++) begin
        shadow_select_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CHANNELS - 1; k++) begin
        shadow_select_q[k] <= shadow_select_q[k+1];
      end
      shadow_select_q[CHANNELS-1] <= select_data;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHANNELS; k++) begin
        active_select_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        active_select_q[k] <= shadow_select_q[k];
      end
    end
  end

  // held ends for the output frame
  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BUS_ENDS; b++) begin
        held_end_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BUS_ENDS; b++) begin
        held_end_q[b] <= end_value[b];
      end
    end
  end

  // Held selects of the slots still to come, loaded with the ends and then
  // moved on by one slot a cycle. Each lane's select for the current slot is
  // kept decoded, one bit for each bus end, so that no decoder stands in the
  // select path. The load strobe is high in X + 9.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHANNELS - CH_PER_SLOT; k++) begin
        held_select_q[k] <= '0;
      end
      for (int i = 0; i < CH_PER_SLOT; i++) begin
        lane_select_q[i] <= '0;
      end
    end else if (channel_strobe_q) begin
      for (int k = 0; k < CHANNELS - CH_PER_SLOT; k++) begin
        held_select_q[k] <= active_select_q[k+CH_PER_SLOT];
      end
      for (int i = 0; i < CH_PER_SLOT; i++) begin
        for (int b = 0; b < BUS_ENDS; b++) begin
          lane_select_q[i][b] <= active_select_q[i] == SELECT_W'(b + 1);
        end
      end
    end else begin
      for (int k = 0; k < CHANNELS - 2 * CH_PER_SLOT; k++) begin
        held_select_q[k] <= held_select_q[k+CH_PER_SLOT];
      end
      for (int k = CHANNELS - 2 * CH_PER_SLOT; k < CHANNELS - CH_PER_SLOT; k++) begin
        held_select_q[k] <= '0;
      end
      for (int i = 0; i < CH_PER_SLOT; i++) begin
        for (int b = 0; b < BUS_ENDS; b++) begin
          lane_select_q[i][b] <= held_select_q[i] == SELECT_W'(b + 1);
        end
      end
    end
  end

  // AND-OR select of the slot's channels
  always_comb begin
    for (int i = 0; i < CH_PER_SLOT; i++) begin
      slot_channels[SUM_W*i +: SUM_W] = '0;
      for (int b = 0; b < BUS_ENDS; b++) begin
        slot_channels[SUM_W*i +: SUM_W] = slot_channels[SUM_W*i +: SUM_W]
          | (held_end_q[b] & {SUM_W{lane_select_q[i][b]}});
      end
    end
  end

endmodule
