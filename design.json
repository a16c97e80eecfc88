{
  "top": "swp_port",
  "files": [
    "rtl/swp_pkg.sv",
    "rtl/swp_ahb_regs.sv",
    "rtl/swp_bist_collar.sv",
    "rtl/swp_clock_gate.sv",
    "rtl/swp_config_register.sv",
    "rtl/swp_counter.sv",
    "rtl/swp_link_ctrl.sv",
    "rtl/swp_lookup.sv",
    "rtl/swp_mbist.sv",
    "rtl/swp_port.sv",
    "rtl/swp_reset_sync.sv",
    "rtl/swp_rf_64x64.sv",
    "rtl/swp_rx_buffer.sv",
    "rtl/swp_rx_ingress.sv",
    "rtl/swp_rx_queue.sv",
    "rtl/swp_rx_side.sv",
    "rtl/swp_sram_2048x39.sv",
    "rtl/swp_sram_256x128.sv",
    "rtl/swp_sync.sv",
    "rtl/swp_tap.sv",
    "rtl/swp_tx_credit.sv",
    "rtl/swp_tx_egress.sv",
    "rtl/swp_tx_side.sv",
    "rtl/swp_vcrc.sv",
    "rtl/swp_vl_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "test_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "test_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swp_port_tb",
    "files": [
      "tb/swp_ref_pkg.sv",
      "tb/swp_pcs_bfm.sv",
      "tb/swp_xbar_bfm.sv",
      "tb/swp_ahb_bfm.sv",
      "tb/swp_tap_bfm.sv",
      "tb/swp_port_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arb",
      "+test=latency",
      "+test=rxerrors",
      "+test=ecc_ahb",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_defect +macro_defect=fakeram_256x128 +macro_defect_end_ns=27000",
      "+test=rxstress",
      "+test=txstress",
      "+test=link"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/swp_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
