{
  "top": "mbf_top",
  "files": [
    "rtl/mbf_pkg.sv",
    "rtl/mbf_sram_256x64.sv",
    "rtl/mbf_clock_gate.sv",
    "rtl/mbf_mbist.sv",
    "rtl/mbf_capture.sv",
    "rtl/mbf_delay_line.sv",
    "rtl/mbf_fine_delay.sv",
    "rtl/mbf_switch_tile.sv",
    "rtl/mbf_column_join.sv",
    "rtl/mbf_partition_config.sv",
    "rtl/mbf_partition.sv",
    "rtl/mbf_sync.sv",
    "rtl/mbf_reset_sync.sv",
    "rtl/mbf_reset_retime.sv",
    "rtl/mbf_ahb_slave.sv",
    "rtl/mbf_mbist_registers.sv",
    "rtl/mbf_event_map.sv",
    "rtl/mbf_event_interface.sv",
    "rtl/mbf_sequencer.sv",
    "rtl/mbf_crossbar.sv",
    "rtl/mbf_output.sv",
    "rtl/mbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_evt",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_evt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbf_tb",
    "files": [
      "model/mbf_model_pkg.sv",
      "model/mbf_model.sv",
      "tb/mbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=triggers",
      "+test=resets",
      "+test=ahb",
      "+test=ends",
      "+test=handshake",
      "+test=handshake +period_ns=25",
      "+test=swap_event_reset +period_ns=25",
      "+test=mbist +bist_controllers=1f",
      "+test=mbist_mission",
      "+test=mbist_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbf_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "mbf_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/mbf_top.tcl",
    "sdc": [
      "constraints/mbf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sum",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
