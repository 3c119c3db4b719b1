{
  "top": "hussar_eca",
  "files": [
    "rtl/eca_pkg.sv",
    "rtl/eca_clock_gate.sv",
    "rtl/eca_reset_sync.sv",
    "rtl/eca_sram_1p.sv",
    "rtl/eca_sram_2p.sv",
    "rtl/eca_config_queue.sv",
    "rtl/eca_ingress.sv",
    "rtl/eca_reorder.sv",
    "rtl/eca_product_sum.sv",
    "rtl/eca_calibration.sv",
    "rtl/eca_mixing.sv",
    "rtl/eca_front.sv",
    "rtl/eca_highpass.sv",
    "rtl/eca_line_buffers.sv",
    "rtl/eca_csa_tree.sv",
    "rtl/eca_baseline.sv",
    "rtl/eca_interpolation.sv",
    "rtl/eca_egress.sv",
    "rtl/eca_back.sv",
    "rtl/hussar_eca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hussar_eca_tb",
    "files": [
      "tb/hussar_eca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=config",
      "+test=framing",
      "+test=reset",
      "+test=index",
      "+test=soak1",
      "+test=soak2",
      "+test=testmode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/hussar_eca_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
