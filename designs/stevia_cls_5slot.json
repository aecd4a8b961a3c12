{
  "top": "stevia_cls",
  "files": [
    "build/five_slot/src/rtl/cls_pkg.sv",
    "build/five_slot/src/rtl/cls_reset_tree.sv",
    "build/five_slot/src/rtl/cls_clock_gate.sv",
    "build/five_slot/src/rtl/cls_request_front.sv",
    "build/five_slot/src/rtl/cls_config_queue.sv",
    "build/five_slot/src/rtl/cls_slot_launch.sv",
    "build/five_slot/src/rtl/cls_update_engine.sv",
    "build/five_slot/src/rtl/cls_result_format.sv",
    "build/five_slot/src/rtl/cls_slot_compare.sv",
    "build/five_slot/src/rtl/cls_bucket_update.sv",
    "build/five_slot/src/rtl/cls_bucket_ram.sv",
    "build/five_slot/src/rtl/cls_partition.sv",
    "build/five_slot/src/rtl/stevia_cls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stevia_tb",
    "files": [
      "build/five_slot/src/tb/cls_model.sv",
      "build/five_slot/src/tb/stevia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid",
      "+test=reset_min_random +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_window",
      "+test=booking_r1,all_tables",
      "+test=overwrite_r2",
      "+test=version_r3,version_wrap,split_five_wrap",
      "+test=merge_r4,merge_scan",
      "+test=backpressure_r7",
      "+test=malformed_r7,prefix_lengths,prefix_compare",
      "+test=split_choice,occupancy_reset_e1",
      "+test=reports,occupancy,capacity"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/five_slot/src/tb/cls_model.sv",
  "macros": [
    "fakeram_256x64",
    "cls_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/stevia_cls_5slot.func.sdc",
      "constraints/stevia_cls_5slot.shift.sdc"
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
