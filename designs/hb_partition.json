{
  "top": "hb_partition",
  "files": [
    "rtl/hb_pkg.sv",
    "rtl/common/hb_clock_gate.sv",
    "rtl/common/hb_pipe_reg.sv",
    "rtl/mem/hb_regfile_128x64.sv",
    "rtl/mem/hb_ram_128x64.sv",
    "rtl/partition/hb_csa_tree.sv",
    "rtl/partition/hb_square.sv",
    "rtl/partition/hb_multiplier.sv",
    "rtl/partition/hb_check.sv",
    "rtl/partition/hb_lane.sv",
    "rtl/partition/hb_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": null,
    "files": [],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": []
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "flow/constraints/hb_partition_flow.sdc"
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
