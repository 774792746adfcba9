{
  "top": "syncache_shard",
  "files": [
    "build/eco/rtl/syncache_clock_gate.v",
    "build/eco/rtl/syncache_sram_256x128.v",
    "build/eco/rtl/syncache_sram_64x256.v",
    "build/eco/rtl/syncache_shard_isn.v",
    "build/eco/rtl/syncache_shard_way.v",
    "build/eco/rtl/syncache_shard_pipeline.v",
    "build/eco/rtl/syncache_shard_issue.v",
    "build/eco/rtl/syncache_shard_request_queue.v",
    "build/eco/rtl/syncache_shard_result_queue.v",
    "build/eco/rtl/syncache_shard_status.v",
    "build/eco/rtl/syncache_shard_sweep.v",
    "build/eco/rtl/syncache_shard.v"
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
      "build/eco/rtl/syncache_synchronizer.v",
      "build/eco/rtl/syncache_reset_synchronizer.v",
      "build/eco/rtl/syncache_apb.v",
      "build/eco/rtl/syncache_control.v",
      "build/eco/rtl/syncache_counters.v",
      "build/eco/rtl/syncache_tick_generator.v",
      "build/eco/rtl/syncache_ingress.v",
      "build/eco/rtl/syncache_hash.v",
      "build/eco/rtl/syncache_dispatch.v",
      "build/eco/rtl/syncache_request_station.v",
      "build/eco/rtl/syncache_result_station.v",
      "build/eco/rtl/syncache_merge_buffer.v",
      "build/eco/rtl/syncache_egress.v",
      "build/eco/rtl/syncache.v",
      "build/eco/tb/syncache_ref.sv",
      "build/eco/tb/syncache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_shard0",
    "plusargs": [
      "+test=workload +late_change",
      "+test=latency +late_change",
      "+test=backpressure +late_change",
      "+test=core_reset +late_change",
      "+test=apb_reset +late_change",
      "+test=reset_access +late_change",
      "+test=dr1 +late_change",
      "+test=dr2 +late_change",
      "+test=dr3 +late_change",
      "+test=dr4 +late_change",
      "+test=dr5 +late_change",
      "+test=models +late_change"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/tb/syncache_ref.sv",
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
