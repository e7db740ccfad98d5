{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/carrier_map_pkg.sv",
    "rtl/carrier_out.sv",
    "rtl/carrier_store.sv",
    "rtl/channel_stats.sv",
    "rtl/clock_gate.sv",
    "rtl/cmul.sv",
    "rtl/cordic.sv",
    "rtl/demod.sv",
    "rtl/equalizer.sv",
    "rtl/fft_control.sv",
    "rtl/fft_datapath.sv",
    "rtl/frame_sync.sv",
    "rtl/freq_wiener.sv",
    "rtl/gi_correlator.sv",
    "rtl/input_ring.sv",
    "rtl/nco.sv",
    "rtl/pilot_estimator.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_code.sv",
    "rtl/rotator.sv",
    "rtl/round_sat.sv",
    "rtl/sample_frontend.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/time_wiener.sv",
    "rtl/tracking_loops.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.sv",
      "tb/models/sg13g2_tiehi.sv",
      "tb/models/sg13g2_tielo.sv",
      "tb/tb_pkg.sv",
      "tb/tb_host_driver.sv",
      "tb/tb_sample_driver.sv",
      "tb/tb_carrier_checker.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=core_reset",
      "+test=reg_reset",
      "+test=host_order",
      "+test=backpressure",
      "+test=pacing",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
