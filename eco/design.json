{
  "top": "xbar_row",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_bypass.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/synchronizer.sv",
    "build/eco/src/rtl/tile/alloc_accept.sv",
    "build/eco/src/rtl/tile/alloc_grant.sv",
    "build/eco/src/rtl/tile/cfg_shadow.sv",
    "build/eco/src/rtl/tile/desc_in.sv",
    "build/eco/src/rtl/tile/egress_ctrl.sv",
    "build/eco/src/rtl/tile/flowlet_table.sv",
    "build/eco/src/rtl/tile/port_hold.sv",
    "build/eco/src/rtl/tile/rr_arbiter.sv",
    "build/eco/src/rtl/tile/upport_select.sv",
    "build/eco/src/rtl/tile/voq_ctrl.sv",
    "build/eco/src/rtl/tile/xbar_slice.sv",
    "build/eco/src/rtl/tile/xbar_tile.sv",
    "build/eco/src/rtl/top/apb_bridge_clk.sv",
    "build/eco/src/rtl/top/apb_bridge_pclk.sv",
    "build/eco/src/rtl/top/apb_slave.sv",
    "build/eco/src/rtl/top/cong_exchange.sv",
    "build/eco/src/rtl/top/desc_sram.sv",
    "build/eco/src/rtl/top/reg_file.sv",
    "build/eco/src/rtl/top/xbar_row.sv"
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
      "build/eco/src/tb/models/sram_monitor_pkg.sv",
      "build/eco/src/tb/xbar_tb_pkg.sv",
      "build/eco/src/tb/apb_master.sv",
      "build/eco/src/tb/xbar_row_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/model/xbar_ref.py",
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
