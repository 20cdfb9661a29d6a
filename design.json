{
  "top": "carvel_xbar",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_sram_2p.sv",
    "rtl/xbar_input_rx.sv",
    "rtl/xbar_input_head.sv",
    "rtl/xbar_switch_alloc.sv",
    "rtl/xbar_crossbar.sv",
    "rtl/xbar_output_unit.sv",
    "rtl/xbar_cycle_ctrl.sv",
    "rtl/xbar_axil_slave.sv",
    "rtl/xbar_cfg_bus.sv",
    "rtl/carvel_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    },
    {
      "port": "axi_clk",
      "period_ns": 13.02,
      "target_ns": 13.02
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
    "top": "carvel_xbar_tb",
    "files": [
      "model/xbar_ref_model.sv",
      "tb/xbar_link_models.sv",
      "tb/xbar_axi_master.sv",
      "tb/xbar_bench_if.sv",
      "tb/xbar_bench.sv",
      "tb/carvel_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=zero_load",
      "+test=interleave",
      "+test=misroute",
      "+test=mask_write",
      "+test=design_cycle",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=reset_crossing",
      "+test=credit_release",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xbar_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/carvel_xbar_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_port_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
