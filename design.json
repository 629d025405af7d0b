{
  "top": "harissa_bde",
  "files": [
    "rtl/bde_sync.sv",
    "rtl/bde_rst_sync.sv",
    "rtl/bde_clk_gate.sv",
    "rtl/bde_clk_mux.sv",
    "rtl/bde_sram_256x256.sv",
    "rtl/bde_sram_256x64.sv",
    "rtl/bde_adder.sv",
    "rtl/bde_booth.sv",
    "rtl/bde_compressor.sv",
    "rtl/bde_multiplier.sv",
    "rtl/bde_mac.sv",
    "rtl/bde_recip.sv",
    "rtl/bde_exp.sv",
    "rtl/bde_lane.sv",
    "rtl/bde_cal_bank.sv",
    "rtl/bde_seq.sv",
    "rtl/bde_bin.sv",
    "rtl/bde_solver.sv",
    "rtl/bde_loop_mul.sv",
    "rtl/bde_axil.sv",
    "rtl/bde_count.sv",
    "rtl/bde_prev.sv",
    "rtl/bde_out.sv",
    "rtl/harissa_bde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harissa_bde_tb",
    "files": [
      "tb/phy_feed_pkg.sv",
      "tb/harissa_bde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_basis",
      "+test=numeric",
      "+test=frames",
      "+test=resets",
      "+test=axi",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bde_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "serdes_rx_phy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ray_interval_cycles",
    "claimed": 192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
