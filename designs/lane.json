{
  "top": "vmm_lane",
  "files": [
    "rtl/vmm_pkg.sv",
    "rtl/vmm_clock_gate.sv",
    "rtl/vmm_booth_rows.sv",
    "rtl/vmm_compressor_3to2.sv",
    "rtl/vmm_compressor_4to2.sv",
    "rtl/vmm_compressor_tree.sv",
    "rtl/vmm_resolve_adder.sv",
    "rtl/vmm_lane.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "vmm_tb",
    "files": [
      "rtl/vmm.sv",
      "rtl/vmm_broadcast.sv",
      "rtl/vmm_collect.sv",
      "rtl/vmm_config.sv",
      "rtl/vmm_operand.sv",
      "rtl/vmm_reset_sync.sv",
      "rtl/vmm_ring.sv",
      "rtl/vmm_row_buffers.sv",
      "rtl/vmm_issue_decode.sv", "rtl/vmm_sequencer.sv",
      "rtl/vmm_sram.sv",
      "rtl/vmm_sync.sv",
      "rtl/vmm_window.sv",
      "tb/vmm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "instance": "dut.lanes[0].u_lane",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/setup.tcl",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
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
