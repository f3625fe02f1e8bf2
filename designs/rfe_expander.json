{
  "top": "rfe_expander",
  "files": [
    "rtl/common/rfe_pkg.sv",
    "rtl/common/rfe_table_ram.sv",
    "rtl/common/rfe_clock_gate.sv",
    "rtl/common/rfe_reset_flop.sv",
    "rtl/expander/rfe_expander_address.sv",
    "rtl/expander/rfe_expander_credits.sv",
    "rtl/expander/rfe_expander_decode.sv",
    "rtl/expander/rfe_expander_input.sv",
    "rtl/expander/rfe_expander_issue.sv",
    "rtl/expander/rfe_expander_proximity.sv",
    "rtl/expander/rfe_expander_records.sv",
    "rtl/expander/rfe_expander_skid.sv",
    "rtl/expander/rfe_expander_slots.sv",
    "rtl/expander/rfe_expander_status.sv",
    "rtl/expander/rfe_expander_table.sv",
    "rtl/expander/rfe_expander.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rfe_tb",
    "files": [
      "rtl/common/rfe_sync.sv",
      "rtl/common/rfe_reset_sync.sv",
      "rtl/common/rfe_fifo_ram.sv",
      "rtl/common/rfe_bank_ram.sv",
      "rtl/slice/rfe_bank.sv",
      "rtl/slice/rfe_bank_arbiter.sv",
      "rtl/slice/rfe_bin_map.sv",
      "rtl/slice/rfe_conflict_queue.sv",
      "rtl/slice/rfe_drain_tracker.sv",
      "rtl/slice/rfe_lane_input.sv",
      "rtl/slice/rfe_slice.sv",
      "rtl/top/rfe_feature_fifo.sv",
      "rtl/top/rfe_feature_output.sv",
      "rtl/top/rfe_fifo_read.sv",
      "rtl/top/rfe_fifo_write.sv",
      "rtl/top/rfe_lane_queue.sv",
      "rtl/top/rfe_lane_register.sv",
      "rtl/top/rfe_readout_sequencer.sv",
      "rtl/top/rfe_record_order_queue.sv",
      "rtl/top/rfe_reset_control.sv",
      "rtl/top/rfe_status_buffer.sv",
      "rtl/top/rfe_spine.sv",
      "rtl/top/rfe_top.sv",
      "sim/fakeregfile_128x64.v",
      "model/rfe_model.sv",
      "tb/rfe_stimulus_pkg.sv",
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_expander",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=config +seed=3",
      "+test=lane_stream",
      "+test=collide",
      "+test=directed",
      "+test=bins",
      "+test=slots",
      "+test=protocol",
      "+test=reset_core +seed=4",
      "+test=reset_score +seed=5",
      "+test=reset_both +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rfe_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/expander/settings.tcl",
    "sdc": [
      "constraints/rfe_expander.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_core_async_n",
      "active": "low",
      "sync": false
    }
  ]
}