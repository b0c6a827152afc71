// Shadow and active configuration of one partition
//
// The shadow registers take the registered configuration bus, one tile word or
// the control word per write. A cfg_swap pulse in cycle X - 15 then moves the
// field groups into the active registers one after another, each in the last
// cycle in which its stage still serves the previous period, so that every
// output is made with one set.
module mbf_partition_config
  import mbf_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic [PERIOD-1:0]                              phase,
  input  logic                                           cfg_valid,
  input  logic [CFG_ADDR_W-1:0]                          cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_W-1:0]                              cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                           cfg_swap,
  output logic [TILES-1:0][GAIN_W-1:0]                   gain,
  output logic [TILES-1:0][DELAY_W-1:0]                  delay,
  output logic [TILES-1:0][TILE_ELEMS-1:0][FINE_W-1:0]   fine,
  output logic [TILES-1:0][TILE_ELEMS-1:0][ROUTE_W-1:0]  route,
  output logic [TILES-1:0][ROWS/TILE_ROWS-1:0]           row_break,
  output logic [TILES-1:0][COLS/TILE_COLS-1:0]           column_break,
  output logic [COLS-1:0]                                join_enable,
  output logic                                           forward_enable
);

  // tile word fields
  localparam int DELAY_LSB = 0;
  localparam int GAIN_LSB = 7;
  localparam int ROW_BREAK_LSB = 11;
  localparam int COLUMN_BREAK_LSB = 14;
  localparam int ELEMENT_LSB = 16;
  localparam int ELEMENT_FIELD_W = FINE_W + ROUTE_W;
  localparam int CONTROL_W = COLS + 1;

  // Swap phases, each the last cycle of the old set: fe_gain of slot 7 loads
  // in X - 13, the read pins of slot 7 in X - 11, the interpolation of slot 7
  // runs in X - 8 and tile column 3 adds in X - 5. The switch group moves in
  // X - 2 so that the forward enable is new for col_fwd_out in X - 1.
  localparam int GAIN_SWAP_PHASE = 3;
  localparam int DELAY_SWAP_PHASE = 5;
  localparam int FINE_SWAP_PHASE = 0;
  localparam int SWITCH_SWAP_PHASE = 6;

  logic                            valid_q;
  logic [CFG_ADDR_W-1:0]           addr_q;
  logic [TILE_CFG_W-1:0]           data_q;
  logic                            swap_q;
  logic                            control_clk;
  logic [TILES-1:0][TILE_CFG_W-1:0] shadow_tile;
  logic [CONTROL_W-1:0]            shadow_control;
  logic [3:0]                      swap_pending;
  logic                            gain_swap;
  logic                            delay_swap;
  logic                            fine_swap;
  logic                            switch_swap;
  logic                            gain_clk;
  logic                            delay_clk;
  logic                            fine_clk;
  logic                            switch_clk;

  // configuration bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      addr_q <= '0;
      data_q <= '0;
      swap_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
      addr_q <= cfg_addr;
      data_q <= cfg_data[TILE_CFG_W-1:0];
      swap_q <= cfg_swap;
    end
  end

  // shadow tile words
  for (genvar t = 0; t < TILES; t++) begin : g_shadow
    logic                  shadow_clk;
    logic [TILE_CFG_W-1:0] word;

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q && addr_q == CFG_ADDR_W'(t)),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= data_q;
      end
    end

    assign shadow_tile[t] = word;
  end

  // shadow control word
  mbf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (valid_q && addr_q == CFG_ADDR_W'(CFG_CTRL_ADDR)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_control <= '0;
    end else begin
      shadow_control <= data_q[CONTROL_W-1:0];
    end
  end

  // swap sequence: gain, delay, fine, switch
  assign gain_swap = swap_pending[0] && phase[GAIN_SWAP_PHASE];
  assign delay_swap = swap_pending[1] && phase[DELAY_SWAP_PHASE];
  assign fine_swap = swap_pending[2] && phase[FINE_SWAP_PHASE];
  assign switch_swap = swap_pending[3] && phase[SWITCH_SWAP_PHASE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= '0;
    end else begin
      swap_pending[0] <= swap_q || (swap_pending[0] && !gain_swap);
      swap_pending[1] <= gain_swap || (swap_pending[1] && !delay_swap);
      swap_pending[2] <= delay_swap || (swap_pending[2] && !fine_swap);
      swap_pending[3] <= fine_swap || (swap_pending[3] && !switch_swap);
    end
  end

  // active gain codes
  mbf_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_swap),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        gain[t] <= shadow_tile[t][GAIN_LSB +: GAIN_W];
      end
    end
  end

  // active coarse delays
  mbf_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_swap),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        delay[t] <= shadow_tile[t][DELAY_LSB +: DELAY_W];
      end
    end
  end

  // active fine codes
  mbf_clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (fine_swap),
    .test_enable (scan_en),
    .gated_clk   (fine_clk)
  );

  always_ff @(posedge fine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        for (int e = 0; e < TILE_ELEMS; e++) begin
          fine[t][e] <= shadow_tile[t][ELEMENT_LSB + ELEMENT_FIELD_W*e +: FINE_W];
        end
      end
    end
  end

  // active routes, breaks and control word
  mbf_clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (switch_swap),
    .test_enable (scan_en),
    .gated_clk   (switch_clk)
  );

  always_ff @(posedge switch_clk or negedge rst_n) begin
    if (!rst_n) begin
      route <= '0;
      row_break <= '0;
      column_break <= '0;
      join_enable <= '0;
      forward_enable <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        for (int e = 0; e < TILE_ELEMS; e++) begin
          route[t][e] <= shadow_tile[t][ELEMENT_LSB + ELEMENT_FIELD_W*e + FINE_W +: ROUTE_W];
        end
        row_break[t] <= shadow_tile[t][ROW_BREAK_LSB +: ROWS/TILE_ROWS];
        column_break[t] <= shadow_tile[t][COLUMN_BREAK_LSB +: COLS/TILE_COLS];
      end
      join_enable <= shadow_control[COLS-1:0];
      forward_enable <= shadow_control[COLS];
    end
  end

endmodule
