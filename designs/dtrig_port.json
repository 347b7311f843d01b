{
  "top": "dtrig_port",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/port/dtrig_port.sv",
    "rtl/port/port_clip.sv",
    "rtl/port/port_combiner.sv",
    "rtl/port/port_decode.sv",
    "rtl/port/port_deskew.sv",
    "rtl/port/port_fifo_read.sv",
    "rtl/port/port_fifo_write.sv",
    "rtl/port/port_framer.sv",
    "rtl/port/port_header_ecc.sv",
    "rtl/port/port_lane_align.sv",
    "rtl/port/port_position.sv",
    "rtl/port/port_regs.sv",
    "rtl/port/port_ring_core.sv",
    "rtl/port/port_ring_node.sv",
    "rtl/port/port_unpack.sv",
    "rtl/port/port_write_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lnk_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dtrig_port_tb",
    "files": [
      "tb/dsi_pkg.sv",
      "model/dtrig_port_model.sv",
      "tb/dtrig_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=video +verilator+quiet",
      "+test=command +verilator+quiet",
      "+test=errors +verilator+quiet",
      "+test=ring +verilator+quiet",
      "+test=gating +verilator+quiet",
      "+test=r3 +verilator+quiet",
      "+test=r4 +verilator+quiet",
      "+test=r5 +verilator+quiet",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+9 +verilator+quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dtrig_port_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtrig_port/settings.tcl",
    "sdc": [
      "constraints/dtrig_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
