// ============================================================================
// syncache_ref.sv : reference model of the SYN cache
// ============================================================================

`timescale 1ns/1ps

package syncache_ref;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int SHARDS   = 8;
  localparam int BUCKETS  = 256;
  localparam int MAX_WAYS = 4;

  // Counter order follows the register map from CNT_SYN at 0x100
  typedef enum int {
    CNT_SYN        = 0,
    CNT_ACK        = 1,
    CNT_INSERT     = 2,
    CNT_DUPLICATE  = 3,
    CNT_EVICT      = 4,
    CNT_PROMOTE    = 5,
    CNT_ACK_MISS   = 6,
    CNT_RETRANSMIT = 7,
    CNT_EXPIRE     = 8,
    CNT_OVERRUN    = 9
  } counter_e;

  localparam int COUNTERS = 10;

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  // Descriptor, rx_data[310:0]
  typedef struct packed {
    logic         kind;
    logic         ts;
    logic         sack;
    logic [3:0]   wscale;
    logic [15:0]  mss;
    logic [31:0]  tsecr;
    logic [31:0]  tsval;
    logic [31:0]  ack;
    logic [31:0]  seq;
    logic [15:0]  listener;
    logic [15:0]  rport;
    logic [127:0] raddr;
  } descriptor_t;

  // Promotion record and SYN-ACK request, egress data[291:0]
  typedef struct packed {
    logic [7:0]   bucket;
    logic [2:0]   shard;
    logic [2:0]   retries;
    logic         ts;
    logic         sack;
    logic [3:0]   wscale;
    logic [15:0]  mss;
    logic [31:0]  tsval;
    logic [31:0]  iss;
    logic [31:0]  irs;
    logic [15:0]  listener;
    logic [15:0]  rport;
    logic [127:0] raddr;
  } result_t;

  typedef struct {
    bit           valid;
    bit [127:0]   raddr;
    bit [15:0]    rport;
    bit [15:0]    listener;
    bit [31:0]    irs;
    bit [31:0]    tsval;
    bit [15:0]    mss;
    bit [3:0]     wscale;
    bit           sack;
    bit           ts;
    bit [31:0]    hash;
    bit [2:0]     retries;
    bit [5:0]     due;
    int           age;
  } entry_t;

  // --------------------------------------------------------------------------
  // Hash and local ISN
  // --------------------------------------------------------------------------

  // Input bit I[i] adds the key window K[i+32:i+1]. This is the window
  // K[191-j:160-j] of the specification with j = 159 - i.
  function automatic bit [31:0] toeplitz(bit [191:0] key, bit [159:0] tuple);
    bit [31:0] hash;
    hash = '0;
    for (int i = 0; i < 160; i++)
      if (tuple[i])
        hash ^= key[i + 1 +: 32];
    return hash;
  endfunction

  function automatic bit [159:0] tuple_of(bit [127:0] raddr, bit [15:0] rport, bit [15:0] listener);
    return {raddr, rport, listener};
  endfunction

  function automatic bit [31:0] rotl(bit [31:0] value, int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic bit [31:0] local_isn(bit [63:0] isn_key, bit [31:0] hash, bit [31:0] peer);
    bit [31:0] a0, b0, a1, b1, a2;
    a0 = {hash[31:3], 3'b000} ^ isn_key[31:0];
    b0 = peer ^ isn_key[63:32];
    a1 = a0 + rotl(b0, 7);
    b1 = b0 ^ rotl(a1, 13);
    a2 = a1 + rotl(b1, 16);
    return a2 ^ b1;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that traffic is the same in every simulator
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      bit [31:0] value;
      value = next();
      return int'(value % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Tuple search by bucket
  // --------------------------------------------------------------------------

  // The hash is linear in its input, so a tuple is moved into a chosen shard
  // and bucket by adding the right combination of remote port and IPv4
  // address bits. The basis is built once per hash key.
  class bucket_solver;
    bit [10:0]  basis_value [11];
    bit [159:0] basis_mask  [11];
    bit         basis_used  [11];

    function void build(bit [191:0] key);
      bit [10:0]  value;
      bit [159:0] mask;
      bit         placed;
      for (int b = 0; b < 11; b++) begin
        basis_value[b] = '0;
        basis_mask[b]  = '0;
        basis_used[b]  = 1'b0;
      end
      for (int i = 16; i < 64; i++) begin
        value  = key[i + 1 +: 11];
        mask   = '0;
        mask[i] = 1'b1;
        placed = 1'b0;
        for (int b = 10; b >= 0; b--) begin
          if (!placed && value[b]) begin
            if (basis_used[b]) begin
              value ^= basis_value[b];
              mask  ^= basis_mask[b];
            end else begin
              basis_value[b] = value;
              basis_mask[b]  = mask;
              basis_used[b]  = 1'b1;
              placed         = 1'b1;
            end
          end
        end
      end
    endfunction

    // Input bits to flip so that H[26:0] stays the same, which gives a
    // second tuple with the bucket and fingerprint of the first
    function bit twin_flips(bit [191:0] key, output bit [159:0] flips);
      bit [26:0]  value;
      bit [159:0] mask;
      bit [26:0]  twin_value [27];
      bit [159:0] twin_mask  [27];
      bit         twin_used  [27];
      bit         placed;
      flips = '0;
      for (int b = 0; b < 27; b++)
        twin_used[b] = 1'b0;
      for (int i = 16; i < 64; i++) begin
        value   = key[i + 1 +: 27];
        mask    = '0;
        mask[i] = 1'b1;
        placed  = 1'b0;
        for (int b = 26; b >= 0; b--) begin
          if (!placed && value[b]) begin
            if (twin_used[b]) begin
              value ^= twin_value[b];
              mask  ^= twin_mask[b];
            end else begin
              twin_value[b] = value;
              twin_mask[b]  = mask;
              twin_used[b]  = 1'b1;
              placed        = 1'b1;
            end
          end
        end
        if (!placed) begin
          flips = mask;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Input bits to flip so that H[26:0] changes by the given amount, which
    // sets the fingerprint as well as the shard and bucket
    function bit hash_flips(bit [191:0] key, bit [26:0] change, output bit [159:0] flips);
      bit [26:0]  value;
      bit [159:0] mask;
      bit [26:0]  wide_value [27];
      bit [159:0] wide_mask  [27];
      bit         wide_used  [27];
      bit         placed;
      flips = '0;
      for (int b = 0; b < 27; b++)
        wide_used[b] = 1'b0;
      for (int i = 16; i < 64; i++) begin
        value   = key[i + 1 +: 27];
        mask    = '0;
        mask[i] = 1'b1;
        placed  = 1'b0;
        for (int b = 26; b >= 0; b--) begin
          if (!placed && value[b]) begin
            if (wide_used[b]) begin
              value ^= wide_value[b];
              mask  ^= wide_mask[b];
            end else begin
              wide_value[b] = value;
              wide_mask[b]  = mask;
              wide_used[b]  = 1'b1;
              placed        = 1'b1;
            end
          end
        end
      end
      value = change;
      for (int b = 26; b >= 0; b--) begin
        if (value[b]) begin
          if (!wide_used[b])
            return 1'b0;
          value ^= wide_value[b];
          flips ^= wide_mask[b];
        end
      end
      return 1'b1;
    endfunction

    // Input bits to flip so that H[10:0] changes by the given amount
    function bit flips_for(bit [10:0] change, output bit [159:0] flips);
      bit [10:0] value;
      value = change;
      flips = '0;
      for (int b = 10; b >= 0; b--) begin
        if (value[b]) begin
          if (!basis_used[b])
            return 1'b0;
          value ^= basis_value[b];
          flips ^= basis_mask[b];
        end
      end
      return 1'b1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Shards, buckets and counters
  // --------------------------------------------------------------------------

  class syncache_model;
    int         ways;
    bit [191:0] hash_key;
    bit [63:0]  isn_key;
    bit [5:0]   rto;
    bit [2:0]   retx_limit;
    entry_t     table_entry [SHARDS][BUCKETS][MAX_WAYS];
    bit [5:0]   now [SHARDS];
    bit [31:0]  count [COUNTERS];

    function new(int ways_per_bucket);
      ways       = ways_per_bucket;
      hash_key   = '0;
      isn_key    = '0;
      rto        = 6'd8;
      retx_limit = 3'd3;
      clear_tables();
      clear_counters();
    endfunction

    function void configure(bit [191:0] hash_key_copy, bit [63:0] isn_key_copy,
                            bit [5:0] rto_copy, bit [2:0] retx_limit_copy);
      hash_key   = hash_key_copy;
      isn_key    = isn_key_copy;
      rto        = rto_copy;
      retx_limit = retx_limit_copy;
    endfunction

    function void clear_tables();
      for (int s = 0; s < SHARDS; s++) begin
        now[s] = '0;
        for (int b = 0; b < BUCKETS; b++)
          for (int w = 0; w < MAX_WAYS; w++) begin
            table_entry[s][b][w]       = '{default: '0};
            table_entry[s][b][w].valid = 1'b0;
          end
      end
    endfunction

    function void clear_counters();
      for (int c = 0; c < COUNTERS; c++)
        count[c] = '0;
    endfunction

    function bit [31:0] hash_of(descriptor_t d);
      return toeplitz(hash_key, tuple_of(d.raddr, d.rport, d.listener));
    endfunction

    function bit [31:0] iss_of(descriptor_t d);
      return local_isn(isn_key, hash_of(d), d.seq);
    endfunction

    function int occupancy(int shard, int bucket);
      int used;
      used = 0;
      for (int w = 0; w < ways; w++)
        if (table_entry[shard][bucket][w].valid)
          used++;
      return used;
    endfunction

    function void free_way(int shard, int bucket, int way);
      int age;
      age = table_entry[shard][bucket][way].age;
      table_entry[shard][bucket][way].valid = 1'b0;
      for (int w = 0; w < ways; w++)
        if (table_entry[shard][bucket][w].valid && table_entry[shard][bucket][w].age > age)
          table_entry[shard][bucket][w].age--;
    endfunction

    function result_t result_of(int shard, int bucket, int way, bit [31:0] tsval);
      entry_t  e;
      result_t r;
      e          = table_entry[shard][bucket][way];
      r.raddr    = e.raddr;
      r.rport    = e.rport;
      r.listener = e.listener;
      r.irs      = e.irs;
      r.iss      = local_isn(isn_key, e.hash, e.irs);
      r.tsval    = tsval;
      r.mss      = e.mss;
      r.wscale   = e.wscale;
      r.sack     = e.sack;
      r.ts       = e.ts;
      r.retries  = e.retries;
      r.shard    = 3'(shard);
      r.bucket   = 8'(bucket);
      return r;
    endfunction

    // One accepted descriptor. Returns 1 with the result when one is sent.
    function bit descriptor(descriptor_t d, output result_t result, output bit promotion);
      bit [31:0] hash;
      int        shard;
      int        bucket;
      int        match;
      int        way;
      int        used;
      hash      = hash_of(d);
      shard     = int'(hash[2:0]);
      bucket    = int'(hash[10:3]);
      result    = '0;
      promotion = 1'b0;

      match = -1;
      for (int w = 0; w < ways; w++)
        if (table_entry[shard][bucket][w].valid
            && table_entry[shard][bucket][w].raddr    == d.raddr
            && table_entry[shard][bucket][w].rport    == d.rport
            && table_entry[shard][bucket][w].listener == d.listener)
          match = w;

      // ACK
      if (d.kind) begin
        count[CNT_ACK]++;
        if (match >= 0
            && d.seq == table_entry[shard][bucket][match].irs + 32'd1
            && d.ack == local_isn(isn_key, hash, table_entry[shard][bucket][match].irs) + 32'd1) begin
          result    = result_of(shard, bucket, match, d.tsval);
          promotion = 1'b1;
          free_way(shard, bucket, match);
          count[CNT_PROMOTE]++;
          return 1'b1;
        end
        count[CNT_ACK_MISS]++;
        return 1'b0;
      end

      // SYN
      count[CNT_SYN]++;
      if (match >= 0) begin
        count[CNT_DUPLICATE]++;
        return 1'b0;
      end
      used = occupancy(shard, bucket);
      way  = -1;
      if (used == ways) begin
        for (int w = 0; w < ways; w++)
          if (table_entry[shard][bucket][w].age == 0)
            way = w;
        free_way(shard, bucket, way);
        used--;
        count[CNT_EVICT]++;
      end else begin
        for (int w = ways - 1; w >= 0; w--)
          if (!table_entry[shard][bucket][w].valid)
            way = w;
      end
      table_entry[shard][bucket][way].valid    = 1'b1;
      table_entry[shard][bucket][way].raddr    = d.raddr;
      table_entry[shard][bucket][way].rport    = d.rport;
      table_entry[shard][bucket][way].listener = d.listener;
      table_entry[shard][bucket][way].irs      = d.seq;
      table_entry[shard][bucket][way].tsval    = d.tsval;
      table_entry[shard][bucket][way].mss      = d.mss;
      table_entry[shard][bucket][way].wscale   = d.wscale;
      table_entry[shard][bucket][way].sack     = d.sack;
      table_entry[shard][bucket][way].ts       = d.ts;
      table_entry[shard][bucket][way].hash     = hash;
      table_entry[shard][bucket][way].retries  = '0;
      table_entry[shard][bucket][way].due      = now[shard] + rto;
      table_entry[shard][bucket][way].age      = used;
      count[CNT_INSERT]++;
      result = result_of(shard, bucket, way, d.tsval);
      return 1'b1;
    endfunction

    // Drops the entry of a tuple without counting anything, for entries
    // whose timer the bench follows by itself
    function void forget(descriptor_t d);
      bit [31:0] hash;
      int        shard;
      int        bucket;
      hash   = hash_of(d);
      shard  = int'(hash[2:0]);
      bucket = int'(hash[10:3]);
      for (int w = 0; w < ways; w++)
        if (table_entry[shard][bucket][w].valid
            && table_entry[shard][bucket][w].raddr    == d.raddr
            && table_entry[shard][bucket][w].rport    == d.rport
            && table_entry[shard][bucket][w].listener == d.listener)
          free_way(shard, bucket, w);
    endfunction

    // One tick taken by one shard. Retransmits are appended in bucket and
    // way order.
    function void tick(int shard, ref result_t results[$]);
      now[shard] = now[shard] + 6'd1;
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < ways; w++)
          if (table_entry[shard][b][w].valid && table_entry[shard][b][w].due == now[shard]) begin
            if (table_entry[shard][b][w].retries < retx_limit) begin
              table_entry[shard][b][w].retries++;
              table_entry[shard][b][w].due = now[shard] + rto;
              results.push_back(result_of(shard, b, w, table_entry[shard][b][w].tsval));
              count[CNT_RETRANSMIT]++;
            end else begin
              free_way(shard, b, w);
              count[CNT_EXPIRE]++;
            end
          end
    endfunction
  endclass

endpackage
