{
  "top": "dtrig_top",
  "files": [
    "rtl/common/bank_sram.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/clk_mux.sv",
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
    "rtl/port/port_write_out.sv",
    "rtl/top/bank_pair.sv",
    "rtl/top/clock_ctrl.sv",
    "rtl/top/compare_engine.sv",
    "rtl/top/dtrig_top.sv",
    "rtl/top/gate_control.sv",
    "rtl/top/read_chain.sv",
    "rtl/top/ring_master.sv",
    "rtl/top/ring_master_core.sv",
    "rtl/top/ring_receiver.sv",
    "rtl/top/ring_sender.sv",
    "rtl/top/trigger_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lnk_clk0",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "lnk_clk1",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "lnk_clk2",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "lnk_clk3",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "lnk_clk4",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "lnk_clk5",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "lnk_clk6",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "lnk_clk7",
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
      "port": "lnk_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n4",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n5",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n6",
      "active": "low",
      "sync": true
    },
    {
      "port": "lnk_rst_n7",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dtrig_top_tb",
    "files": [
      "tb/dsi_pkg.sv",
      "model/dtrig_top_model.sv",
      "tb/dtrig_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=compare +verilator+quiet",
      "+test=ring +verilator+quiet",
      "+test=markers +verilator+quiet",
      "+test=collide +verilator+quiet",
      "+test=windows +verilator+quiet",
      "+test=r1 +verilator+quiet",
      "+test=r5 +verilator+quiet",
      "+test=reset_core +verilator+quiet",
      "+test=reset_ring +verilator+quiet",
      "+test=reset_link +verilator+quiet",
      "+test=reset_min +verilator+quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dtrig_top_model.sv",
  "macros": [
    "fakeram_256x128",
    "dtrig_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtrig_top/settings.tcl",
    "sdc": [
      "constraints/dtrig_top.func.sdc"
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
