{
  "top": "cls_partition",
  "files": [
    "rtl/cls_pkg.sv",
    "rtl/cls_clock_gate.sv",
    "rtl/cls_slot_compare.sv",
    "rtl/cls_bucket_update.sv",
    "rtl/cls_bucket_ram.sv",
    "rtl/cls_partition.sv"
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
      "rtl/cls_reset_tree.sv",
      "rtl/cls_request_front.sv",
      "rtl/cls_config_queue.sv",
      "rtl/cls_slot_launch.sv",
      "rtl/cls_update_engine.sv",
      "rtl/cls_result_format.sv",
      "rtl/stevia_cls.sv",
      "build/bench_1.0/tb/cls_model.sv",
      "build/bench_1.0/tb/stevia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid",
      "+test=reset_min_random +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_window",
      "+test=booking_r1",
      "+test=overwrite_r2",
      "+test=version_r3,version_wrap",
      "+test=merge_r4,merge_scan",
      "+test=backpressure_r7",
      "+test=malformed_r7,prefix_lengths",
      "+test=split_choice",
      "+test=reports"
    ],
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/spec.rst",
  "model": "build/bench_1.0/tb/cls_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cls_partition.func.sdc",
      "constraints/cls_partition.shift.sdc"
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
