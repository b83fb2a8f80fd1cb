{
  "top": "columbine_hb",
  "files": [
    "rtl/hb_pkg.sv",
    "rtl/common/hb_clock_gate.sv",
    "rtl/common/hb_pipe_reg.sv",
    "rtl/common/hb_enable_reg.sv",
    "rtl/mem/hb_ram_64x256.sv",
    "rtl/mem/hb_regfile_128x64.sv",
    "rtl/mem/hb_ram_128x64.sv",
    "rtl/partition/hb_csa_tree.sv",
    "rtl/partition/hb_multiplier.sv",
    "rtl/partition/hb_square.sv",
    "rtl/partition/hb_check.sv",
    "rtl/partition/hb_lane.sv",
    "rtl/partition/hb_partition.sv",
    "rtl/clock/hb_delay_pair.sv",
    "rtl/clock/hb_delay_section.sv",
    "rtl/clock/hb_delay_unit.sv",
    "rtl/clock/hb_clock_mux.sv",
    "rtl/clock/hb_synchronizer.sv",
    "rtl/clock/hb_hold_register.sv",
    "rtl/clock/hb_stagger_loop.sv",
    "rtl/clock/hb_clock_buffer.sv",
    "rtl/clock/hb_reset_bypass.sv",
    "rtl/clock/hb_clock_hub.sv",
    "rtl/top/hb_reset_dist.sv",
    "rtl/top/hb_advance.sv",
    "rtl/top/hb_input_stage.sv",
    "rtl/top/hb_slot_reg.sv",
    "rtl/top/hb_attr_table.sv",
    "rtl/top/hb_scale_table.sv",
    "rtl/top/hb_force_dist.sv",
    "rtl/top/hb_attr_delay.sv",
    "rtl/top/hb_record_reg.sv",
    "rtl/top/hb_stream_port.sv",
    "rtl/top/hb_output_merge.sv",
    "rtl/top/hb_pass_status.sv",
    "rtl/top/columbine_hb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "columbine_hb_tb",
    "files": [
      "model/hb_model_pkg.sv",
      "tb/hb_stimulus_pkg.sv",
      "tb/columbine_hb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=integrate",
      "+test=rebuild",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=configreset",
      "+test=workload",
      "+test=testmode",
      "+test=testreset",
      "+test=mixed +seed=1",
      "+test=flags"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hb_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "hb_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/columbine_hb_flow.sdc"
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
