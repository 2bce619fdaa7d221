{
  "top": "mlppp",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/ctrl_axil.sv",
    "rtl/ctrl_regs.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_divider.sv",
    "rtl/tx_balancer.sv",
    "rtl/tx_link_queues.sv",
    "rtl/tx_scheduler.sv",
    "rtl/tx_fragmenter.sv",
    "rtl/tx_buffer.sv",
    "rtl/tx_egress.sv",
    "rtl/rx_ingress.sv",
    "rtl/rx_parser.sv",
    "rtl/rx_resequencer.sv",
    "rtl/rx_reassembler.sv",
    "rtl/rx_buffer.sv",
    "rtl/mlppp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_axil",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "clk_fr",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlppp_tb",
    "files": [
      "tb/mlppp_model.sv",
      "tb/reset_window.sv",
      "tb/latency_monitor.sv",
      "tb/mlppp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_fr",
      "+test=rx_loss",
      "+test=rx_pool",
      "+test=tx_drops",
      "+test=tx_balance",
      "+test=config",
      "+test=counterexamples",
      "+test=rx_hunting"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mlppp_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
