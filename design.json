{
  "top": "vmm",
  "files": [
    "rtl/vmm_pkg.sv",
    "rtl/vmm.sv",
    "rtl/vmm_booth_rows.sv",
    "rtl/vmm_broadcast.sv",
    "rtl/vmm_clock_gate.sv",
    "rtl/vmm_collect.sv",
    "rtl/vmm_compressor_3to2.sv",
    "rtl/vmm_compressor_4to2.sv",
    "rtl/vmm_compressor_tree.sv",
    "rtl/vmm_config.sv",
    "rtl/vmm_lane.sv",
    "rtl/vmm_operand.sv",
    "rtl/vmm_reset_sync.sv",
    "rtl/vmm_resolve_adder.sv",
    "rtl/vmm_ring.sv",
    "rtl/vmm_row_buffers.sv",
    "rtl/vmm_issue_decode.sv", "rtl/vmm_sequencer.sv",
    "rtl/vmm_sram.sv",
    "rtl/vmm_sync.sv",
    "rtl/vmm_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vmm_tb",
    "files": [
      "tb/vmm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=mul2048 +seed=1",
      "+test=mul4096 +seed=2",
      "+test=workload +seed=3",
      "+test=switch +seed=4",
      "+test=norm +seed=5",
      "+test=ports +seed=6",
      "+test=illegal +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ring +seed=9",
      "+test=config +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vmm_model.py",
  "macros": [
    "fakeram_256x64",
    "vmm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vmm/setup.tcl",
    "sdc": [
      "constraints/vmm_func.sdc"
    ]
  },
  "goal": {
    "figure": "mm2048_cycles_at_52",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
