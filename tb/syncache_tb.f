sim/fakeram_256x128.v
sim/fakeram7_64x256.v
sim/ICGx1_ASAP7_75t_R.v
rtl/syncache_clock_gate.v
rtl/syncache_sram_256x128.v
rtl/syncache_sram_64x256.v
rtl/syncache_shard_isn.v
rtl/syncache_shard_way.v
rtl/syncache_shard_pipeline.v
rtl/syncache_shard_issue.v
rtl/syncache_shard_request_queue.v
rtl/syncache_shard_result_queue.v
rtl/syncache_shard_status.v
rtl/syncache_shard_sweep.v
rtl/syncache_shard.v
rtl/syncache_synchronizer.v
rtl/syncache_reset_synchronizer.v
rtl/syncache_apb.v
rtl/syncache_control.v
rtl/syncache_counters.v
rtl/syncache_tick_generator.v
rtl/syncache_ingress.v
rtl/syncache_hash.v
rtl/syncache_dispatch.v
rtl/syncache_request_station.v
rtl/syncache_result_station.v
rtl/syncache_merge_buffer.v
rtl/syncache_egress.v
rtl/syncache.v
tb/syncache_ref.sv
tb/syncache_tb.sv
