{
  "top": "pimc",
  "files": [
    "rtl/pimc_arith_pkg.sv",
    "rtl/pimc_settings_pkg.sv",
    "rtl/pimc_nco_table.sv",
    "rtl/pimc_sram_256x32.sv",
    "rtl/pimc_sram_256x64.sv",
    "rtl/pimc_sync.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_clock_mux.sv",
    "rtl/pimc_clock_gen.sv",
    "rtl/pimc_handoff.sv",
    "rtl/pimc_tx_capture.sv",
    "rtl/pimc_basis.sv",
    "rtl/pimc_mixer.sv",
    "rtl/pimc_tap_delay.sv",
    "rtl/pimc_live_writer.sv",
    "rtl/pimc_mac.sv",
    "rtl/pimc_adder_tree.sv",
    "rtl/pimc_fir.sv",
    "rtl/pimc_rx_path.sv",
    "rtl/pimc_meter_fe.sv",
    "rtl/pimc_meter_be.sv",
    "rtl/pimc_engine_mem.sv",
    "rtl/pimc_engine.sv",
    "rtl/pimc_ring.sv",
    "rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dp",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb_pkg.sv",
      "tb/pimc_scoreboard_pkg.sv",
      "tb/pimc_ring_pkg.sv",
      "tb/pimc_driver_pkg.sv",
      "tb/pimc_tests_pkg.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bypass,branch_bypass",
      "+test=latency",
      "+test=reset_dp",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=engine",
      "+test=meter_idle,meter_phases",
      "+test=collisions",
      "+test=slot",
      "+test=cfg_reset_odd,bypass_resets",
      "+test=model,model_bypass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_msps",
    "claimed": 491.63
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
