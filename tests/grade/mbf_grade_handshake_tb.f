// Sources of the grade's handshake testbench, from the project's root
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/mbf_pkg.sv
rtl/mbf_sram_256x64.sv
rtl/mbf_clock_gate.sv
rtl/mbf_mbist.sv
rtl/mbf_capture.sv
rtl/mbf_delay_line.sv
rtl/mbf_fine_delay.sv
rtl/mbf_switch_tile.sv
rtl/mbf_column_join.sv
rtl/mbf_partition_config.sv
rtl/mbf_partition.sv
rtl/mbf_sync.sv
rtl/mbf_reset_sync.sv
rtl/mbf_reset_retime.sv
rtl/mbf_ahb_slave.sv
rtl/mbf_mbist_registers.sv
rtl/mbf_event_map.sv
rtl/mbf_event_interface.sv
rtl/mbf_sequencer.sv
rtl/mbf_crossbar.sv
rtl/mbf_output.sv
rtl/mbf_top.sv
model/mbf_model_pkg.sv
model/mbf_model.sv
tests/grade/mbf_handshake_observer.sv
tests/grade/mbf_grade_handshake_tb.sv
