{
  "top": "xbar_row",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_bypass.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/synchronizer.sv",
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
    "rtl/tile/xbar_tile.sv",
    "rtl/top/apb_bridge_clk.sv",
    "rtl/top/apb_bridge_pclk.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/cong_exchange.sv",
    "rtl/top/desc_sram.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/xbar_row.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_row_tb",
    "files": [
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
  "macros": [
    "fakeregfile_128x64",
    "xbar_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/xbar_row.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Arithmetic Using Self-timing"
    ]
  }
}