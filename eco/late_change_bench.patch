diff -u a/tb/syncache_ref.sv b/tb/syncache_ref.sv
--- a/tb/syncache_ref.sv
+++ b/tb/syncache_ref.sv
@@ -308,6 +308,7 @@
     entry_t     table_entry [SHARDS][BUCKETS][MAX_WAYS];
     bit [5:0]   now [SHARDS];
     bit [31:0]  count [COUNTERS];
+    bit         late_change;
 
     function new(int ways_per_bucket);
       ways       = ways_per_bucket;
@@ -315,6 +316,7 @@
       isn_key    = '0;
       rto        = 6'd8;
       retx_limit = 3'd3;
+      late_change = 1'b0;
       clear_tables();
       clear_counters();
     endfunction
@@ -431,7 +433,20 @@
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
diff -u a/tb/syncache_tb.sv b/tb/syncache_tb.sv
--- a/tb/syncache_tb.sv
+++ b/tb/syncache_tb.sv
@@ -143,6 +143,9 @@
   bucket_solver  solver;
   prng           rng;
 
+  // Set by +late_change: a duplicate SYN with a new seq renews its entry
+  bit            late_change     = 1'b0;
+
   function automatic void finish_fail();
     $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
     $fatal(1, "syncache_tb: %s failed", test_name);
@@ -239,6 +242,16 @@
   bit          free_timing = 1'b1;   // hold their retransmits to tick windows
   int          free_offsets [int];   // SYNs by shard and offset from their tick
 
+  // SYN-ACKs of the tuples under watch, each with the tick whose result
+  // window it was seen in
+  typedef struct {
+    result_t data;
+    int      tick;
+  } seen_t;
+
+  descriptor_t watched   [$];
+  seen_t       watch_log [$];
+
   function automatic int expected_total();
     int total;
     total = 0;
@@ -287,6 +300,8 @@
     if (data[511:292] != '0)
       fail($sformatf("%s reserved bits not 0: %h", promotion ? "promo" : "synack", data[511:292]));
     shard = int'(r.shard);
+    if (!promotion)
+      log_watched(r, first_seen);
 
     if (is_timer_result(promotion, r)) begin
       index = free_lookup(r);
@@ -444,7 +459,8 @@
     else if (expected !== r)
       fail($sformatf("retransmit mismatch\n  expected %s\n  received %s",
                      describe(expected, 1'b0), describe(r, 1'b0)));
-    else if (free_timing && entry.seen == 0 && (k < entry.near_tick || k > entry.near_tick + 1))
+    else if (free_timing && entry.seen == 0
+             && (k < entry.near_tick + int'(model.rto) - 1 || k > entry.near_tick + int'(model.rto)))
       fail($sformatf("first retransmit at tick %0d, SYN next to tick %0d: %s",
                      k, entry.near_tick, describe(r, 1'b0)));
     else if (free_timing && entry.seen > 0 && k != entry.last_tick + int'(model.rto))
@@ -462,7 +478,7 @@
     foreach (free_entries[i]) begin
       if (free_entries[i].done)
         continue;
-      if ((free_entries[i].seen == 0 && k >= free_entries[i].near_tick + 1)
+      if ((free_entries[i].seen == 0 && k >= free_entries[i].near_tick + int'(model.rto))
           || (free_entries[i].seen > 0 && free_entries[i].seen < int'(model.retx_limit)
               && k >= free_entries[i].last_tick + int'(model.rto))) begin
         fail($sformatf("retransmit %0d missing after tick %0d, SYN next to tick %0d: %s",
@@ -482,6 +498,80 @@
     return open;
   endfunction
 
+  // --------------------------------------------------------------------------
+  // Watched tuples
+  // --------------------------------------------------------------------------
+
+  function automatic bit same_tuple(result_t r, descriptor_t d);
+    return r.raddr == d.raddr && r.rport == d.rport && r.listener == d.listener;
+  endfunction
+
+  function automatic void log_watched(result_t r, longint first_seen);
+    seen_t item;
+    foreach (watched[i])
+      if (same_tuple(r, watched[i])) begin
+        item.data = r;
+        item.tick = ticks_running ? tick_of(first_seen) : -1;
+        watch_log.push_back(item);
+        return;
+      end
+  endfunction
+
+  function automatic void watch(descriptor_t d);
+    watched.push_back(d);
+  endfunction
+
+  // SYN-ACKs seen for one tuple, oldest first
+  function automatic void watched_results(descriptor_t tuple, ref seen_t list [$]);
+    list.delete();
+    foreach (watch_log[i])
+      if (same_tuple(watch_log[i].data, tuple))
+        list.push_back(watch_log[i]);
+  endfunction
+
+  // The SYN-ACK that a SYN's own fields call for, built without the model's
+  // tables
+  function automatic result_t synack_for(descriptor_t syn, int retries);
+    result_t   r;
+    bit [31:0] hash;
+    hash       = model.hash_of(syn);
+    r.raddr    = syn.raddr;
+    r.rport    = syn.rport;
+    r.listener = syn.listener;
+    r.irs      = syn.seq;
+    r.iss      = model.iss_of(syn);
+    r.tsval    = syn.tsval;
+    r.mss      = syn.mss;
+    r.wscale   = syn.wscale;
+    r.sack     = syn.sack;
+    r.ts       = syn.ts;
+    r.retries  = 3'(retries);
+    r.shard    = hash[2:0];
+    r.bucket   = hash[10:3];
+    return r;
+  endfunction
+
+  // SYN-ACK n of a watched tuple, every field against the SYN that it
+  // answers, and its tick when one is given
+  function automatic void check_synack(seen_t list [$], int n, descriptor_t syn, int retries,
+                                       int tick, string what);
+    result_t expected;
+    expected = synack_for(syn, retries);
+    if (n >= list.size())
+      fail($sformatf("%s: SYN-ACK %0d of the tuple not seen, %0d seen", what, n, list.size()));
+    else if (list[n].data !== expected)
+      fail($sformatf("%s: SYN-ACK %0d of the tuple\n  expected %s\n  received %s",
+                     what, n, describe(expected, 1'b0), describe(list[n].data, 1'b0)));
+    else if (tick >= 0 && list[n].tick != tick)
+      fail($sformatf("%s: SYN-ACK %0d of the tuple seen at tick %0d, expected at tick %0d: %s",
+                     what, n, list[n].tick, tick, describe(list[n].data, 1'b0)));
+  endfunction
+
+  function automatic void check_synack_count(seen_t list [$], int count, string what);
+    if (list.size() != count)
+      fail($sformatf("%s: %0d SYN-ACKs of the tuple seen, expected %0d", what, list.size(), count));
+  endfunction
+
   function automatic void stop_ticks();
     ticks_running = 1'b0;
     await_origin  = 1'b0;
@@ -1810,7 +1900,13 @@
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
@@ -2039,6 +2135,7 @@
   task automatic run_dr5();
     descriptor_t entry [6];
     descriptor_t d;
+    descriptor_t acked;
     int          shard;
     int          bucket;
     configure(200, 16, 5);
@@ -2058,6 +2155,7 @@
     d     = entry[2];
     d.seq = d.seq + 32'd77;
     send(d, 1'b1);
+    acked = late_change ? d : entry[2];
     wait_tick(61, 100);
     send(entry[3], 1'b1);
 
@@ -2073,15 +2171,16 @@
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
@@ -2179,6 +2278,11 @@
     enable();
     models_tick_forward();
     models_restart_new_isn();
+    if (late_change) begin
+      held_tick_renewal(rng.below(SHARDS), tick_count + 1);
+      models_renewal_at_expiry();
+      models_late_change();
+    end
     reconfigure(2, 1, 2);
     models_tick_storm();
   endtask
@@ -2213,17 +2317,21 @@
 
   // C5: results held on the SYN-ACK link fill every queue of one shard
   task automatic models_result_burst();
-    int     shard;
-    longint stalls;
-    longint transfers;
-    int     inserts;
+    descriptor_t burst [32];
+    int          shard;
+    longint      stalls;
+    longint      transfers;
+    int          inserts;
+    int          duplicates;
     shard     = rng.below(SHARDS);
     stalls    = rx_stall_cycles;
     transfers = synack_transfers;
     inserts   = int'(model.count[CNT_INSERT]);
     synack_mode = READY_HELD;
-    for (int i = 0; i < 32; i++)
-      send(syn_for(shard, i), 1'b0);
+    for (int i = 0; i < 32; i++) begin
+      burst[i] = syn_for(shard, i);
+      send(burst[i], 1'b0);
+    end
     wait_cycles(400);
     $display("result burst: %0d of 32 SYNs taken with the SYN-ACK link held", 32 - send_queue.size() - int'(rx_holding));
     if (rx_stall_cycles == stalls || send_queue.size() == 0)
@@ -2234,6 +2342,30 @@
       fail($sformatf("result burst gave %0d SYN-ACKs for %0d inserts, expected 32 each",
                      synack_transfers - transfers, int'(model.count[CNT_INSERT]) - inserts));
     check_counter(CNT_INSERT, "after the result burst");
+    if (!late_change)
+      return;
+
+    // The same burst as renewals. Each makes a SYN-ACK and no insert, and
+    // no counter but DUPLICATE shows them.
+    stalls     = rx_stall_cycles;
+    transfers  = synack_transfers;
+    inserts    = int'(model.count[CNT_INSERT]);
+    duplicates = int'(model.count[CNT_DUPLICATE]);
+    synack_mode = READY_HELD;
+    for (int i = 0; i < 32; i++)
+      send(changed_syn(burst[i], 32'(i + 1)), 1'b0);
+    wait_cycles(400);
+    if (rx_stall_cycles == stalls || send_queue.size() == 0)
+      fail("rx_ready did not hold back a burst of renewals with the SYN-ACK link held");
+    synack_mode = READY_ALWAYS;
+    wait_drained();
+    if (synack_transfers - transfers != 32 || int'(model.count[CNT_INSERT]) != inserts
+        || int'(model.count[CNT_DUPLICATE]) - duplicates != 32)
+      fail($sformatf("renewal burst gave %0d SYN-ACKs, %0d inserts and %0d duplicates, expected 32, 0 and 32",
+                     synack_transfers - transfers, int'(model.count[CNT_INSERT]) - inserts,
+                     int'(model.count[CNT_DUPLICATE]) - duplicates));
+    check_counter(CNT_INSERT, "after the renewal burst");
+    check_counter(CNT_DUPLICATE, "after the renewal burst");
   endtask
 
   // C6 and C7: operations on one bucket in consecutive slots
@@ -2375,7 +2507,9 @@
         fail($sformatf("no SYN taken %0d cycles from its tick in shard %0d or %0d", o, lone_shard, paired_shard));
   endtask
 
-  // Rule 12: a SYN with a new ISN while the entry lives is a duplicate
+  // Rule 12: a SYN with a new ISN while the entry lives is a duplicate. With
+  // the late change the first such SYN renews the entry and the repeat is
+  // dropped.
   task automatic models_restart_new_isn();
     descriptor_t first;
     descriptor_t renewed;
@@ -2407,6 +2541,413 @@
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
+  // The same tuple with seq moved by the given step and every other field
+  // that the entry keeps changed, so that a SYN-ACK with any old field fails
+  function automatic descriptor_t changed_syn(descriptor_t d, bit [31:0] step);
+    descriptor_t changed;
+    changed        = d;
+    changed.seq    = d.seq + step;
+    changed.tsval  = ~d.tsval;
+    changed.tsecr  = rng.next();
+    changed.ack    = rng.next();
+    changed.mss    = d.mss ^ 16'h0F0F;
+    changed.wscale = d.wscale ^ 4'h5;
+    changed.sack   = ~d.sack;
+    changed.ts     = ~d.ts;
+    return changed;
+  endfunction
+
+  // Retransmits seen so far of an entry followed outside the model
+  function automatic int free_seen(descriptor_t syn);
+    int index;
+    index = free_lookup(synack_for(syn, 0));
+    return index < 0 ? -1 : free_entries[index].seen;
+  endfunction
+
+  // Late change, with RTO 2 and RETX_LIMIT 1. Shard a takes the directed
+  // cases away from ticks, and five of its tuples have every SYN-ACK
+  // checked against the SYN that it answers. Shards b and c each take one
+  // duplicate per tick, at offsets from -6 to 13 cycles of the tick that
+  // sweeps another due way of its bucket, for an entry after its last
+  // retransmit. A renewal lost to a stale tag word would let that entry
+  // expire. Shard d takes a duplicate while its tick is held.
+  task automatic models_late_change();
+    // Shard a
+    descriptor_t timed;        // renewed at tick 2 with seq + 1, due at tick 4
+    descriptor_t timed_beside; // due at tick 3 in the same bucket
+    descriptor_t follower;     // inserted right behind the renewal
+    descriptor_t lower;        // renewed at tick 2 with seq - 1
+    descriptor_t kept;         // same seq and new fields at tick 2, dropped
+    descriptor_t early;        // renewed in the tick of its insert
+    descriptor_t last;         // renewed after its last retransmit
+    descriptor_t aged [4];     // fill one bucket, aged[0] oldest
+    descriptor_t newcomer;     // evicts aged[0]
+    descriptor_t old_ack;      // renewal, then the ACK of the old seq
+    descriptor_t new_ack;      // renewal, then the ACK of the new seq
+    descriptor_t ack_first;    // ACK of the old seq, then the renewal
+    descriptor_t twice;        // two renewals, the second back to the old seq
+    descriptor_t same;         // one renewal sent twice
+    descriptor_t timed_new;
+    descriptor_t lower_new;
+    descriptor_t early_new;
+    descriptor_t last_new;
+    descriptor_t renewal;
+    descriptor_t repeat_syn;
+    seen_t       list [$];
+    // Shards b and c, bucket 80 + i swept at tick i + 4
+    descriptor_t beside [2][10];
+    descriptor_t swept  [2][10];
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
+    lower        = syn_for(shard_a, 66);
+    kept         = syn_for(shard_a, 67);
+    early        = syn_for(shard_a, 68);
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
+    watch(timed);
+    watch(lower);
+    watch(kept);
+    watch(early);
+    watch(last);
+
+    for (int j = 1; j <= 17; j++) begin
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
+          send(lower, 1'b1);
+          send(kept, 1'b1);
+          send(early, 1'b1);
+          send(last, 1'b1);
+          for (int n = 0; n < 4; n++)
+            send(aged[n], 1'b1);
+          send(old_ack, 1'b1);
+          send(new_ack, 1'b1);
+          send(ack_first, 1'b1);
+          send(twice, 1'b1);
+          send(same, 1'b1);
+          wait_drained();
+
+          // Old and new due slot are one, so the sweep of tick 3 finds the
+          // renewed entry due
+          early_new = changed_syn(early, 32'd1000);
+          send(early_new, 1'b1);
+          wait_drained();
+        end
+        2: begin
+          // Basic renewal, then the same seq with every other field new is
+          // dropped. The insert right behind it writes the same wheel slot,
+          // which must keep the renewal's bucket.
+          timed_new = changed_syn(timed, 32'd1);
+          send(timed_new, 1'b1);
+          send(follower, 1'b1);
+          wait_drained();
+          repeat_syn = changed_syn(timed_new, 32'd0);
+          send(repeat_syn, 1'b1);
+          wait_drained();
+
+          // seq - 1 renews, and the stored seq with new fields is dropped
+          lower_new = changed_syn(lower, 32'hFFFF_FFFF);
+          send(lower_new, 1'b1);
+          send(changed_syn(kept, 32'd0), 1'b1);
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
+          // After the last retransmit of tick 3, so both due slots are 5
+          last_new = changed_syn(last, 32'd77);
+          send(last_new, 1'b1);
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
+        default: ;
+      endcase
+      wait_drained();
+    end
+
+    held_tick_renewal(shard_d, 19);
+    wait_tick(25, 100);
+    wait_drained();
+
+    // Every field of a renewal's SYN-ACK and of the next retransmit comes
+    // from the renewing SYN, and each is seen at its tick
+    watched_results(timed, list);
+    check_synack_count(list, 3, "renewal with seq + 1");
+    check_synack(list, 0, timed, 0, 1, "renewal with seq + 1");
+    check_synack(list, 1, timed_new, 0, 2, "renewal with seq + 1");
+    check_synack(list, 2, timed_new, 1, 4, "renewal with seq + 1");
+    watched_results(lower, list);
+    check_synack_count(list, 3, "renewal with seq - 1");
+    check_synack(list, 0, lower, 0, 1, "renewal with seq - 1");
+    check_synack(list, 1, lower_new, 0, 2, "renewal with seq - 1");
+    check_synack(list, 2, lower_new, 1, 4, "renewal with seq - 1");
+    watched_results(kept, list);
+    check_synack_count(list, 2, "duplicate with the stored seq");
+    check_synack(list, 0, kept, 0, 1, "duplicate with the stored seq");
+    check_synack(list, 1, kept, 1, 3, "duplicate with the stored seq");
+    watched_results(early, list);
+    check_synack_count(list, 3, "renewal in the tick of its insert");
+    check_synack(list, 0, early, 0, 1, "renewal in the tick of its insert");
+    check_synack(list, 1, early_new, 0, 1, "renewal in the tick of its insert");
+    check_synack(list, 2, early_new, 1, 3, "renewal in the tick of its insert");
+    watched_results(last, list);
+    check_synack_count(list, 4, "renewal after the last retransmit");
+    check_synack(list, 0, last, 0, 1, "renewal after the last retransmit");
+    check_synack(list, 1, last, 1, 3, "renewal after the last retransmit");
+    check_synack(list, 2, last_new, 0, 3, "renewal after the last retransmit");
+    check_synack(list, 3, last_new, 1, 5, "renewal after the last retransmit");
+
+    if (free_open() != 0)
+      fail($sformatf("%0d renewed entries neither retransmitted nor expired", free_open()));
+    if (int'(model.count[CNT_DUPLICATE]) - counts[CNT_DUPLICATE] != 34
+        || int'(model.count[CNT_INSERT]) - counts[CNT_INSERT] != 83)
+      fail("model did not count 34 duplicates and 83 inserts in the late change cases");
+    check_counter(CNT_DUPLICATE, "after the late change cases");
+    check_counter(CNT_INSERT, "after the late change cases");
+    check_counter(CNT_PROMOTE, "after the late change cases");
+    check_counter(CNT_ACK_MISS, "after the late change cases");
+    check_counter(CNT_RETRANSMIT, "after the late change cases");
+    check_counter(CNT_EXPIRE, "after the late change cases");
+  endtask
+
+  // A duplicate while its shard holds a tick behind a stalled sweep. The
+  // 24 retransmits of tick k + 1 fill every buffer on the way to the held
+  // SYN-ACK link, so that sweep stops with work left and tick k + 2 is held.
+  // The entry of bucket 90 is swept first, so it has had its retransmit and
+  // is next due at k + 1 + RTO. The duplicate waits at issue until the link
+  // is released and then goes ahead of the rest of the sweep and of the held
+  // tick, so its renewal is due at k + 1 + RTO as well, which with RTO 1 is
+  // the held tick. Had it issued behind the held tick, it would be due one
+  // tick later.
+  task automatic held_tick_renewal(int shard, int k);
+    descriptor_t crowd [24];
+    descriptor_t held;
+    descriptor_t renewal;
+    seen_t       list [$];
+    int          rto;
+    string       what;
+    rto  = int'(model.rto);
+    what = $sformatf("renewal behind a held tick with RTO %0d", rto);
+    held = syn_for(shard, 90);
+    for (int b = 0; b < 24; b++)
+      crowd[b] = syn_for(shard, 100 + b);
+    watch(held);
+
+    wait_tick(k + 1 - rto, 100);
+    send(held, 1'b1);
+    for (int b = 0; b < 24; b++)
+      send(crowd[b], 1'b1);
+    wait_drained();
+
+    timer_window_check = 1'b0;
+    wait_tick(k + 1, -30);
+    synack_mode = READY_HELD;
+    wait_tick(k + 2, -12);
+    renewal = changed_syn(held, 32'd1);
+    send(renewal, 1'b0);
+    wait_tick(k + 2, 60);
+    synack_mode = READY_ALWAYS;
+    wait_drained();
+    timer_window_check = 1'b1;
+    wait_tick(k + 1 + rto, 100);
+    wait_drained();
+
+    watched_results(held, list);
+    check_synack(list, 0, held, 0, -1, what);
+    check_synack(list, 1, held, 1, -1, what);
+    check_synack(list, 2, renewal, 0, -1, what);
+    check_synack(list, 3, renewal, 1, k + 1 + rto, what);
+  endtask
+
+  // A duplicate that meets its own entry's expiry, with RTO 1 and
+  // RETX_LIMIT 2. Entry i of two shards is inserted after tick f + i,
+  // retransmitted at the next two ticks and expires at tick f + i + 3,
+  // where a duplicate with new fields meets it i - 6 cycles from the tick in
+  // one shard and i + 6 in the other. The order is free. A renewal ahead of
+  // the tick operation is due at the slot being swept and is retransmitted
+  // at once, a renewal behind it one tick later, and a SYN behind the expiry
+  // is inserted and retransmitted one tick later. DUPLICATE, INSERT and
+  // EXPIRE must agree on one of these for every duplicate.
+  task automatic models_renewal_at_expiry();
+    descriptor_t entry   [2][12];
+    descriptor_t renewal [2][12];
+    int          shard [2];
+    int          first;
+    int          index;
+    int          offset;
+    int          at_once;
+    int          renewed;
+    int          inserted;
+    int          step;
+    int          difference;
+    logic [31:0] duplicates;
+    logic [31:0] duplicates_before;
+    logic        error;
+    shard[0] = rng.below(SHARDS);
+    shard[1] = (shard[0] + 1 + rng.below(SHARDS - 1)) % SHARDS;
+    first    = tick_count + 1;
+    at_once  = 0;
+    renewed  = 0;
+    inserted = 0;
+    for (int x = 0; x < 2; x++)
+      for (int i = 0; i < 12; i++)
+        entry[x][i] = syn_for(shard[x], 140 + i);
+    apb_read(REG_COUNTER0 + 12'(4 * int'(CNT_DUPLICATE)), duplicates_before, error);
+
+    for (int k = first; k <= first + 17; k++) begin
+      index = k - first - 3;
+      if (index >= 0 && index < 12)
+        for (int x = 0; x < 2; x++) begin
+          offset = index - 6 + 12 * x;
+          renewal[x][index] = changed_syn(entry[x][index], 32'(rng.range(1, 1000)));
+          wait_until(tick_time(k) + offset - 2);
+          send(renewal[x][index], 1'b0, 1'b0, 1'b1);
+        end
+
+      wait_tick(k, 100);
+      if (k - first < 12)
+        for (int x = 0; x < 2; x++)
+          send(entry[x][k - first], 1'b1);
+      wait_drained();
+
+      // The model took each duplicate in nominal tick order. Its choice is
+      // brought to the design's, which DUPLICATE shows, and EXPIRE must then
+      // agree. The reads end well before the next duplicates are sent.
+      if (index >= 0 && index < 12) begin
+        apb_read(REG_COUNTER0 + 12'(4 * int'(CNT_DUPLICATE)), duplicates, error);
+        difference = int'(duplicates) - int'(model.count[CNT_DUPLICATE]);
+        model.count[CNT_DUPLICATE] = duplicates;
+        model.count[CNT_INSERT]    = 32'(int'(model.count[CNT_INSERT]) - difference);
+        model.count[CNT_EXPIRE]    = 32'(int'(model.count[CNT_EXPIRE]) - difference);
+        check_counter(CNT_EXPIRE, $sformatf("after the duplicates at tick %0d", k));
+        if (cycle > tick_time(k + 1) - 20)
+          fail("counter reads ran into the next tick");
+        step = int'(duplicates - duplicates_before);
+        duplicates_before = duplicates;
+        renewed  += step;
+        inserted += 2 - step;
+        for (int x = 0; x < 2; x++)
+          if (free_seen(renewal[x][index]) > 0) begin
+            at_once++;
+            step--;
+          end
+        if (step < 0)
+          fail($sformatf("a duplicate at tick %0d was retransmitted at that tick without a renewal", k));
+      end
+    end
+
+    if (free_open() != 0)
+      fail($sformatf("%0d entries of duplicates at their expiry neither retransmitted nor expired", free_open()));
+    check_counter(CNT_INSERT, "after the duplicates at their expiry");
+    check_counter(CNT_RETRANSMIT, "after the duplicates at their expiry");
+    check_counter(CNT_EXPIRE, "after the duplicates at their expiry");
+    $display("duplicates at their expiry: %0d renewed, %0d of them retransmitted at that tick, %0d inserted",
+             renewed, at_once, inserted);
+    if (at_once == 0 || inserted == 0)
+      fail("the duplicates did not fall on both sides of their entry's expiry");
+  endtask
+
   // C4: ticks every second cycle with due entries in two buckets. The storm
   // is kept shorter than a wheel turn, so an entry lost from the sweep
   // cannot come back and finish within it.
@@ -2466,6 +3007,8 @@
     rng    = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name[0]));
     model  = new(WAYS);
     solver = new();
+    late_change       = $test$plusargs("late_change");
+    model.late_change = late_change;
     shadow_reset();
     config_dirty = 1'b0;
     pclk_in_clk  = 1;
@@ -2481,7 +3024,7 @@
       "dr2":          watchdog_cycles = 100000;
       "dr3":          watchdog_cycles = 40000;
       "dr4":          watchdog_cycles = 80000;
-      "models":       watchdog_cycles = 40000;
+      "models":       watchdog_cycles = late_change ? 60000 : 40000;
       default:        watchdog_cycles = 25000;
     endcase
 
