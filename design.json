{
  "top": "hrp_demod",
  "files": [
    "rtl/hrp_pkg.sv",
    "rtl/ihp/hrp_kit_pkg.sv",
    "rtl/ihp/cir_mem.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/clock_mux.sv",
    "rtl/ihp/reset_sync.sv",
    "rtl/ihp/ring_mem.sv",
    "rtl/ihp/sync_cell.sv",
    "rtl/ahb_regs.sv",
    "rtl/byte_out.sv",
    "rtl/carrier_loop.sv",
    "rtl/finger_select.sv",
    "rtl/frame_ctrl.sv",
    "rtl/gf64_inv.sv",
    "rtl/gf64_mul.sv",
    "rtl/nco_table.sv",
    "rtl/phr_decode.sv",
    "rtl/rake_combiner.sv",
    "rtl/rake_lane.sv",
    "rtl/reg_cdc.sv",
    "rtl/rs_decode.sv",
    "rtl/symbol_metric.sv",
    "rtl/timing_loop.sv",
    "rtl/viterbi.sv",
    "rtl/window_fetch.sv",
    "rtl/hrp_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "hclk",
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
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hrp_demod_tb",
    "files": [
      "tb/hrp_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=multipath +seed=11",
      "+test=workload",
      "+test=idle_long",
      "+test=timing_steps +seed=5",
      "+test=smp_reset +seed=3",
      "+test=core_reset +early_core",
      "+test=hclk_reset",
      "+test=errors +seed=7",
      "+test=overflow",
      "+test=carrier +seed=13",
      "+test=cir_span"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hrp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
