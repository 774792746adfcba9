diff --git a/tb/syncache_ref.sv b/tb/syncache_ref.sv
index 7171d7b..3ecb714 100644
--- a/tb/syncache_ref.sv
+++ b/tb/syncache_ref.sv
@@ -308,6 +308,7 @@ package syncache_ref;
     entry_t     table_entry [SHARDS][BUCKETS][MAX_WAYS];
     bit [5:0]   now [SHARDS];
     bit [31:0]  count [COUNTERS];
+    bit         late_change;
 
     function new(int ways_per_bucket);
       ways       = ways_per_bucket;
@@ -315,6 +316,7 @@ package syncache_ref;
       isn_key    = '0;
       rto        = 6'd8;
       retx_limit = 3'd3;
+      late_change = 1'b0;
       clear_tables();
       clear_counters();
     endfunction
@@ -431,7 +433,20 @@ package syncache_ref;
       count[CNT_SYN]++;
       if (match >= 0) begin
         count[CNT_DUPLICATE]++;
-        return 1'b0;
+        if (!late_change || table_entry[shard][bucket][match].irs == d.seq)
+          return 1'b0;
+
+        // Renewal: new peer ISN, options and timer in the same way and age
+        table_entry[shard][bucket][match].irs     = d.seq;
+        table_entry[shard][bucket][match].tsval   = d.tsval;
+        table_entry[shard][bucket][match].mss     = d.mss;
+        table_entry[shard][bucket][match].wscale  = d.wscale;
+        table_entry[shard][bucket][match].sack    = d.sack;
+        table_entry[shard][bucket][match].ts      = d.ts;
+        table_entry[shard][bucket][match].retries = '0;
+        table_entry[shard][bucket][match].due     = now[shard] + rto;
+        result = result_of(shard, bucket, match, d.tsval);
+        return 1'b1;
       end
       used = occupancy(shard, bucket);
       way  = -1;
diff --git a/tb/syncache_tb.sv b/tb/syncache_tb.sv
index eb30be3..11feac6 100644
--- a/tb/syncache_tb.sv
+++ b/tb/syncache_tb.sv
@@ -143,6 +143,9 @@ module syncache_tb;
   bucket_solver  solver;
   prng           rng;
 
+  // Set by +late_change: a duplicate SYN with a new seq renews its entry
+  bit            late_change     = 1'b0;
+
   function automatic void finish_fail();
     $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
     $fatal(1, "syncache_tb: %s failed", test_name);
@@ -444,7 +447,8 @@ module syncache_tb;
     else if (expected !== r)
       fail($sformatf("retransmit mismatch\n  expected %s\n  received %s",
                      describe(expected, 1'b0), describe(r, 1'b0)));
-    else if (free_timing && entry.seen == 0 && (k < entry.near_tick || k > entry.near_tick + 1))
+    else if (free_timing && entry.seen == 0
+             && (k < entry.near_tick + int'(model.rto) - 1 || k > entry.near_tick + int'(model.rto)))
       fail($sformatf("first retransmit at tick %0d, SYN next to tick %0d: %s",
                      k, entry.near_tick, describe(r, 1'b0)));
     else if (free_timing && entry.seen > 0 && k != entry.last_tick + int'(model.rto))
@@ -462,7 +466,7 @@ module syncache_tb;
     foreach (free_entries[i]) begin
       if (free_entries[i].done)
         continue;
-      if ((free_entries[i].seen == 0 && k >= free_entries[i].near_tick + 1)
+      if ((free_entries[i].seen == 0 && k >= free_entries[i].near_tick + int'(model.rto))
           || (free_entries[i].seen > 0 && free_entries[i].seen < int'(model.retx_limit)
               && k >= free_entries[i].last_tick + int'(model.rto))) begin
         fail($sformatf("retransmit %0d missing after tick %0d, SYN next to tick %0d: %s",
@@ -1810,7 +1814,13 @@ module syncache_tb;
     $display("flood: %0d duplicates", model.count[CNT_DUPLICATE]);
     wait_tick(11, 200);
     check_counter(CNT_OVERRUN, "after the flood");
-    if (model.count[CNT_EXPIRE] != 9 || model.count[CNT_RETRANSMIT] != 27)
+
+    // With the late change every flood SYN restarts the flood entry's timer,
+    // so it is retransmitted once, at tick 10, and has not expired yet
+    if (late_change) begin
+      if (model.count[CNT_EXPIRE] != 8 || model.count[CNT_RETRANSMIT] != 25)
+        fail("model did not give 25 retransmits and eight expiries");
+    end else if (model.count[CNT_EXPIRE] != 9 || model.count[CNT_RETRANSMIT] != 27)
       fail("model did not give 27 retransmits and nine expiries");
 
     dr3_reset_after_full_slot();
@@ -2039,6 +2049,7 @@ module syncache_tb;
   task automatic run_dr5();
     descriptor_t entry [6];
     descriptor_t d;
+    descriptor_t acked;
     int          shard;
     int          bucket;
     configure(200, 16, 5);
@@ -2058,6 +2069,7 @@ module syncache_tb;
     d     = entry[2];
     d.seq = d.seq + 32'd77;
     send(d, 1'b1);
+    acked = late_change ? d : entry[2];
     wait_tick(61, 100);
     send(entry[3], 1'b1);
 
@@ -2073,15 +2085,16 @@ module syncache_tb;
     wait_tick(76, 100);
     send(ack_for(entry[1]), 1'b1);
 
-    // Wrong ack, wrong seq, then the right ACK
+    // Wrong ack, wrong seq, then the right ACK. With the late change the SYN
+    // of tick 52 has renewed entry 2 with its own seq.
     wait_tick(78, 100);
-    d     = ack_for(entry[2]);
+    d     = ack_for(acked);
     d.ack = d.ack + 32'd1;
     send(d, 1'b1);
-    d     = ack_for(entry[2]);
+    d     = ack_for(acked);
     d.seq = d.seq + 32'd1;
     send(d, 1'b1);
-    send(ack_for(entry[2]), 1'b1);
+    send(ack_for(acked), 1'b1);
     wait_drained();
     wait_tick(90, 100);
     if (model.count[CNT_EVICT] != 2 || model.count[CNT_PROMOTE] != 1 || model.count[CNT_DUPLICATE] != 1
@@ -2179,6 +2192,8 @@ module syncache_tb;
     enable();
     models_tick_forward();
     models_restart_new_isn();
+    if (late_change)
+      models_late_change();
     reconfigure(2, 1, 2);
     models_tick_storm();
   endtask
@@ -2375,7 +2390,9 @@ module syncache_tb;
         fail($sformatf("no SYN taken %0d cycles from its tick in shard %0d or %0d", o, lone_shard, paired_shard));
   endtask
 
-  // Rule 12: a SYN with a new ISN while the entry lives is a duplicate
+  // Rule 12: a SYN with a new ISN while the entry lives is a duplicate. With
+  // the late change the first such SYN renews the entry and the repeat is
+  // dropped.
   task automatic models_restart_new_isn();
     descriptor_t first;
     descriptor_t renewed;
@@ -2407,6 +2424,216 @@ module syncache_tb;
     check_counter(CNT_PROMOTE, "after the expiry");
   endtask
 
+  // The same tuple with a new seq, TSval and options
+  function automatic descriptor_t renewal_of(descriptor_t d);
+    descriptor_t renewal;
+    renewal          = random_syn();
+    renewal.raddr    = d.raddr;
+    renewal.rport    = d.rport;
+    renewal.listener = d.listener;
+    renewal.seq      = d.seq + 32'(rng.range(1, 1000000));
+    return renewal;
+  endfunction
+
+  // Late change, with RTO 2 and RETX_LIMIT 1. Shard a takes the directed
+  // cases away from ticks. Shards b and c each take one duplicate per tick,
+  // at offsets from -6 to 13 cycles of the tick that sweeps another due way
+  // of its bucket, for an entry after its last retransmit. A renewal lost
+  // to a stale tag word would let that entry expire. Shard d takes a
+  // duplicate while its tick is held.
+  task automatic models_late_change();
+    // Shard a
+    descriptor_t timed;        // renewed at tick 2, due at tick 4
+    descriptor_t timed_beside; // due at tick 3 in the same bucket
+    descriptor_t follower;     // inserted right behind the renewal
+    descriptor_t last;         // renewed after its last retransmit
+    descriptor_t aged [4];     // fill one bucket, aged[0] oldest
+    descriptor_t newcomer;     // evicts aged[0]
+    descriptor_t old_ack;      // renewal, then the ACK of the old seq
+    descriptor_t new_ack;      // renewal, then the ACK of the new seq
+    descriptor_t ack_first;    // ACK of the old seq, then the renewal
+    descriptor_t twice;        // two renewals, the second back to the old seq
+    descriptor_t same;         // one renewal sent twice
+    descriptor_t renewal;
+    descriptor_t repeat_syn;
+    // Shards b and c, bucket 80 + i swept at tick i + 4
+    descriptor_t beside [2][10];
+    descriptor_t swept  [2][10];
+    // Shard d
+    descriptor_t crowd [24];
+    descriptor_t held;
+    int          shard_a;
+    int          shard_d;
+    int          swept_shard [2];
+    int          offset;
+    int          counts [COUNTERS];
+    int          counters;
+    counters = COUNTERS;
+    reconfigure(400, 2, 1);
+    enable();
+    for (int c = 0; c < counters; c++)
+      counts[c] = int'(model.count[c]);
+    shard_a        = rng.below(SHARDS);
+    swept_shard[0] = (shard_a + 1) % SHARDS;
+    swept_shard[1] = (shard_a + 2) % SHARDS;
+    shard_d        = (shard_a + 3) % SHARDS;
+
+    timed        = syn_for(shard_a, 70);
+    timed_beside = syn_for(shard_a, 70);
+    follower     = syn_for(shard_a, 78);
+    for (int n = 0; n < 4; n++)
+      aged[n] = syn_for(shard_a, 71);
+    newcomer  = syn_for(shard_a, 71);
+    old_ack   = syn_for(shard_a, 72);
+    new_ack   = syn_for(shard_a, 73);
+    ack_first = syn_for(shard_a, 74);
+    twice     = syn_for(shard_a, 75);
+    same      = syn_for(shard_a, 76);
+    last      = syn_for(shard_a, 77);
+    for (int x = 0; x < 2; x++)
+      for (int i = 0; i < 10; i++) begin
+        beside[x][i] = syn_for(swept_shard[x], 80 + i);
+        swept[x][i]  = syn_for(swept_shard[x], 80 + i);
+      end
+    for (int b = 0; b < 24; b++)
+      crowd[b] = syn_for(shard_d, 100 + b);
+    held = syn_for(shard_d, 130);
+
+    for (int j = 1; j <= 19; j++) begin
+      // Duplicates next to the tick, shard c ten cycles behind shard b
+      if (j >= 4 && j <= 13) begin
+        offset = j - 10;
+        wait_until(tick_time(j) + offset - 2);
+        send(renewal_of(swept[0][j - 4]), 1'b0, 1'b0, 1'b1);
+        wait_until(tick_time(j) + offset + 8);
+        send(renewal_of(swept[1][j - 4]), 1'b0, 1'b0, 1'b1);
+      end
+
+      // Entries of shards b and c. The swept one is retransmitted for the
+      // last time one tick before the other way is due.
+      wait_tick(j, 100);
+      for (int x = 0; x < 2; x++) begin
+        if (j <= 10)
+          send(swept[x][j - 1], 1'b1);
+        if (j >= 2 && j <= 11)
+          send(beside[x][j - 2], 1'b1);
+      end
+
+      // Directed cases of shard a
+      case (j)
+        1: begin
+          send(timed, 1'b1);
+          send(timed_beside, 1'b1);
+          send(last, 1'b1);
+          for (int n = 0; n < 4; n++)
+            send(aged[n], 1'b1);
+          send(old_ack, 1'b1);
+          send(new_ack, 1'b1);
+          send(ack_first, 1'b1);
+          send(twice, 1'b1);
+          send(same, 1'b1);
+          wait_drained();
+        end
+        2: begin
+          // Basic renewal, then the same seq with another TSval is dropped.
+          // The insert right behind it writes the same wheel slot, which
+          // must keep the renewal's bucket.
+          renewal = renewal_of(timed);
+          send(renewal, 1'b1);
+          send(follower, 1'b1);
+          wait_drained();
+          repeat_syn       = renewal;
+          repeat_syn.tsval = rng.next();
+          send(repeat_syn, 1'b1);
+          wait_drained();
+
+          // The renewed way keeps age 0, so the newcomer evicts it
+          renewal = renewal_of(aged[0]);
+          send(renewal, 1'b1);
+          send(newcomer, 1'b1);
+          wait_drained();
+          send(ack_for(renewal), 1'b1);
+          for (int n = 1; n < 4; n++)
+            send(ack_for(aged[n]), 1'b1);
+          send(ack_for(newcomer), 1'b1);
+          wait_drained();
+        end
+        3: begin
+          // After the last retransmit of tick 3
+          send(renewal_of(last), 1'b1);
+          wait_drained();
+
+          // Back to back with an ACK on one entry
+          renewal = renewal_of(old_ack);
+          send(renewal, 1'b1);
+          send(ack_for(old_ack), 1'b1);
+          wait_drained();
+          send(ack_for(renewal), 1'b1);
+          wait_drained();
+          renewal = renewal_of(new_ack);
+          send(renewal, 1'b1);
+          send(ack_for(renewal), 1'b1);
+          wait_drained();
+          renewal = renewal_of(ack_first);
+          send(ack_for(ack_first), 1'b1);
+          send(renewal, 1'b1);
+          wait_drained();
+          send(ack_for(renewal), 1'b1);
+          wait_drained();
+        end
+        4: begin
+          // Two duplicates back to back, each compared with the first's seq
+          send(renewal_of(twice), 1'b1);
+          send(twice, 1'b1);
+          wait_drained();
+          send(ack_for(twice), 1'b1);
+          wait_drained();
+          renewal = renewal_of(same);
+          send(renewal, 1'b1);
+          send(renewal, 1'b1);
+          wait_drained();
+          send(ack_for(renewal), 1'b1);
+          wait_drained();
+        end
+        18: begin
+          for (int b = 0; b < 24; b++)
+            send(crowd[b], 1'b1);
+        end
+        19: send(held, 1'b1);
+        default: ;
+      endcase
+      wait_drained();
+    end
+
+    // Shard d: the retransmits of tick 20 fill every buffer on the way to
+    // the held link, so its sweep still runs when tick 21 arrives. The
+    // duplicate issues after the release, ahead of the rest of the sweep
+    // and of the held tick.
+    timer_window_check = 1'b0;
+    wait_tick(20, -30);
+    synack_mode = READY_HELD;
+    wait_tick(21, -12);
+    send(renewal_of(held), 1'b0, 1'b0, 1'b1);
+    wait_tick(21, 60);
+    synack_mode = READY_ALWAYS;
+    wait_drained();
+    wait_tick(25, 100);
+    wait_drained();
+    timer_window_check = 1'b1;
+
+    if (free_open() != 0)
+      fail($sformatf("%0d renewed entries neither retransmitted nor expired", free_open()));
+    if (int'(model.count[CNT_DUPLICATE]) - counts[CNT_DUPLICATE] != 31
+        || int'(model.count[CNT_INSERT]) - counts[CNT_INSERT] != 80)
+      fail("model did not count 31 duplicates and 80 inserts in the late change cases");
+    check_counter(CNT_DUPLICATE, "after the late change cases");
+    check_counter(CNT_INSERT, "after the late change cases");
+    check_counter(CNT_PROMOTE, "after the late change cases");
+    check_counter(CNT_ACK_MISS, "after the late change cases");
+    check_counter(CNT_RETRANSMIT, "after the late change cases");
+    check_counter(CNT_EXPIRE, "after the late change cases");
+  endtask
+
   // C4: ticks every second cycle with due entries in two buckets. The storm
   // is kept shorter than a wheel turn, so an entry lost from the sweep
   // cannot come back and finish within it.
@@ -2466,6 +2693,8 @@ module syncache_tb;
     rng    = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name[0]));
     model  = new(WAYS);
     solver = new();
+    late_change       = $test$plusargs("late_change");
+    model.late_change = late_change;
     shadow_reset();
     config_dirty = 1'b0;
     pclk_in_clk  = 1;
@@ -2481,7 +2710,7 @@ module syncache_tb;
       "dr2":          watchdog_cycles = 100000;
       "dr3":          watchdog_cycles = 40000;
       "dr4":          watchdog_cycles = 80000;
-      "models":       watchdog_cycles = 40000;
+      "models":       watchdog_cycles = late_change ? 60000 : 40000;
       default:        watchdog_cycles = 25000;
     endcase
 
