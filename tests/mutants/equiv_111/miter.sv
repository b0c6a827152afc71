// The event interface and its copy with mutant 111 (tests/mutants/mbf_top_111.patch)
// side by side, from one all-zero start, on the same inputs. Every output of
// the interface must agree at every step. With MISSION defined, scan_mode is
// held at 0 as in the mission and in every bench run.
module miter (
  input logic       clk_evt,
  input logic       clk,
  input logic       rst_n,
  input logic       rst_evt_n,
  input logic       scan_mode,
  input logic       evt_trigger,
  input logic [4:0] evt_index,
  input logic       shadow_full
);
  logic       ready_o, valid_o, flag_o;
  logic [4:0] index_o;
  logic       ready_m, valid_m, flag_m;
  logic [4:0] index_m;

  mbf_event_interface o (
    .clk_evt, .clk, .rst_n, .rst_evt_n, .scan_mode, .evt_trigger, .evt_index, .shadow_full,
    .evt_ready (ready_o), .trigger_valid (valid_o), .trigger_index (index_o), .trigger_ready (flag_o)
  );

  mbf_event_interface_m m (
    .clk_evt, .clk, .rst_n, .rst_evt_n, .scan_mode, .evt_trigger, .evt_index, .shadow_full,
    .evt_ready (ready_m), .trigger_valid (valid_m), .trigger_index (index_m), .trigger_ready (flag_m)
  );

`ifdef MISSION
  always @* assume (!scan_mode);
`endif
  always @* assert (ready_o == ready_m && valid_o == valid_m && index_o == index_m && flag_o == flag_m);
endmodule
