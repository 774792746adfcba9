{
  "top": "syncache_shard",
  "files": [
    "rtl/syncache_clock_gate.v",
    "rtl/syncache_sram_256x128.v",
    "rtl/syncache_sram_64x256.v",
    "rtl/syncache_shard_isn.v",
    "rtl/syncache_shard_way.v",
    "rtl/syncache_shard_pipeline.v",
    "rtl/syncache_shard_issue.v",
    "rtl/syncache_shard_request_queue.v",
    "rtl/syncache_shard_result_queue.v",
    "rtl/syncache_shard_status.v",
    "rtl/syncache_shard_sweep.v",
    "rtl/syncache_shard.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "syncache_tb",
    "files": [
      "rtl/syncache_synchronizer.v",
      "rtl/syncache_reset_synchronizer.v",
      "rtl/syncache_apb.v",
      "rtl/syncache_control.v",
      "rtl/syncache_counters.v",
      "rtl/syncache_tick_generator.v",
      "rtl/syncache_ingress.v",
      "rtl/syncache_hash.v",
      "rtl/syncache_dispatch.v",
      "rtl/syncache_request_station.v",
      "rtl/syncache_result_station.v",
      "rtl/syncache_merge_buffer.v",
      "rtl/syncache_egress.v",
      "rtl/syncache.v",
      "tb/syncache_ref.sv",
      "tb/syncache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_shard0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_access",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr4",
      "+test=dr5",
      "+test=models"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/syncache_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/syncache_shard.tcl",
    "sdc": [
      "constraints/syncache_shard.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
