diff -u a/rtl/syncache_shard_pipeline.v b/rtl/syncache_shard_pipeline.v
--- a/rtl/syncache_shard_pipeline.v
+++ b/rtl/syncache_shard_pipeline.v
@@ -214,6 +214,7 @@
 reg  [5:0]          back_slot;
 reg  [WAYS-1:0]     back_match;
 reg                 back_promote;
+reg                 back_renew;
 reg  [WAYS-1:0]     back_insert_way;
 reg                 back_evict;
 reg                 back_found;
@@ -351,6 +352,7 @@
 reg [TAG_BITS-1:0] due_free_tag;
 reg [TAG_BITS-1:0] match_free_tag;
 reg [TAG_BITS-1:0] retransmit_tag;
+reg [TAG_BITS-1:0] renew_tag;
 
 always @* begin : tag_update
     integer    way;
@@ -360,6 +362,7 @@
     due_free_tag   = tag;
     match_free_tag = tag;
     retransmit_tag = tag;
+    renew_tag      = tag;
     for (way = 0; way < WAYS; way = way + 1) begin
         word = tag[32 * way +: 32];
         age  = word[31:26];
@@ -381,10 +384,17 @@
 
         if (due_first[way])
             retransmit_tag[32 * way +: 32] = {age, front_slot, word[19:17] + 3'd1, word[16:0]};
+
+        if (way_match[way])
+            renew_tag[32 * way +: 32] = {age, front_slot, 3'd0, word[16:0]};
     end
 end
 
-wire [TAG_BITS-1:0] tag_next = front_syn    ? insert_tag :
+// A matching SYN takes the renewed word, which is written only when its
+// peer ISN is new
+wire syn_match = |way_match;
+
+wire [TAG_BITS-1:0] tag_next = front_syn    ? (syn_match ? renew_tag : insert_tag) :
                                !front_sweep ? match_free_tag :
                                expire_due   ? due_free_tag :
                                               retransmit_tag;
@@ -431,6 +441,9 @@
 wire ack_valid = (expected_isn == front_ack);
 wire promote   = ack_valid & |(way_match & way_irs_match);
 
+// For a SYN the request's peer ISN is its seq
+wire renew = |(way_match & ~way_irs_match);
+
 wire [255:0] bucket_bit = {255'd0, ~front_tick} << front_bucket;
 
 // ===========================================================================
@@ -463,6 +476,7 @@
     back_slot       <= front_slot;
     back_match      <= way_match;
     back_promote    <= promote;
+    back_renew      <= renew;
     back_insert_way <= insert_way;
     back_evict      <= ~any_free;
     back_found      <= due_found;
@@ -501,12 +515,18 @@
 wire missed     = back_valid & back_ack & ~back_promote;
 wire retransmit = back_valid & back_sweep & back_found & ~back_expire;
 wire expire     = back_valid & back_sweep & back_found & back_expire;
+wire renewed    = duplicate & back_renew;
 
-wire tag_write    = insert | promoted | retransmit | expire;
-wire wheel_write  = insert | retransmit | (back_valid & back_tick);
+wire tag_write    = insert | renewed | promoted | retransmit | expire;
+wire wheel_write  = insert | renewed | retransmit | (back_valid & back_tick);
 
-// A duplicate SYN leaves its entry, record and timer as they are
-wire record_write = insert;
+// A renewal keeps its way and age and rewrites only the high word of the
+// record, because the key is unchanged. A duplicate with the stored peer
+// ISN leaves its entry as it is.
+wire            record_write = insert | renewed;
+wire [WAYS-1:0] record_way   = renewed ? back_match : back_insert_way;
+wire [WAYS-1:0] low_write    = {WAYS{insert}} & back_insert_way;
+wire [WAYS-1:0] high_write   = {WAYS{record_write}} & record_way;
 
 // The next operation takes these writes from the back register when its
 // issue compare matched. The tick's write of zeros is never forwarded.
@@ -520,8 +540,8 @@
         forward_wheel  <= 4'd0;
     end else begin
         forward_tag    <= {WAYS{forward_bucket & tag_write}};
-        forward_record <= {WAYS{forward_bucket & record_write}} & back_insert_way;
-        forward_wheel  <= {4{forward_slot & (insert | retransmit)}};
+        forward_record <= {WAYS{forward_bucket}} & high_write;
+        forward_wheel  <= {4{forward_slot & (insert | renewed | retransmit)}};
     end
 end
 
@@ -529,7 +549,7 @@
 // S3: result
 // ===========================================================================
 
-assign result_push    = insert | promoted | retransmit;
+assign result_push    = insert | renewed | promoted | retransmit;
 assign result_release = back_valid & ~back_tick & ~result_push;
 assign result_data    = {back_bucket, back_retries, back_options, back_tsval, result_isn, back_irs, back_key, back_ack};
 
@@ -567,7 +587,7 @@
 
 generate
     for (bank = 0; bank < 2 * WAYS; bank = bank + 1) begin : gen_record_pins
-        assign record_we[bank] = record_write & back_insert_way[bank / 2];
+        assign record_we[bank] = (bank % 2 == 1) ? high_write[bank / 2] : low_write[bank / 2];
         assign record_ce[bank] = read_tag | record_we[bank];
     end
 endgenerate
