{
  "top": "xbar_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/tile/alloc_accept.sv",
    "rtl/tile/alloc_grant.sv",
    "rtl/tile/cfg_shadow.sv",
    "rtl/tile/desc_in.sv",
    "rtl/tile/egress_ctrl.sv",
    "rtl/tile/flowlet_table.sv",
    "rtl/tile/port_hold.sv",
    "rtl/tile/rr_arbiter.sv",
    "rtl/tile/upport_select.sv",
    "rtl/tile/voq_ctrl.sv",
    "rtl/tile/xbar_slice.sv",
    "rtl/tile/xbar_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_row_tb",
    "files": [
      "rtl/common/reset_bypass.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/synchronizer.sv",
      "rtl/top/apb_bridge_clk.sv",
      "rtl/top/apb_bridge_pclk.sv",
      "rtl/top/apb_slave.sv",
      "rtl/top/cong_exchange.sv",
      "rtl/top/desc_sram.sv",
      "rtl/top/reg_file.sv",
      "rtl/top/xbar_row.sv",
      "tb/models/sram_monitor_pkg.sv",
      "tb/xbar_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/xbar_row_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=full",
      "+test=saturate",
      "+test=partial",
      "+test=idle",
      "+test=adaptive",
      "+test=lengths",
      "+test=refill",
      "+test=fairness",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xbar_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/xbar_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Arithmetic Using Self-timing"
    ]
  }
}