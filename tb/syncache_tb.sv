// ============================================================================
// syncache_tb.sv : self-checking top-level testbench of the SYN cache
// ============================================================================

`timescale 1ns/1ps

module syncache_tb;

  import syncache_ref::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int WAYS           = 4;
  localparam longint RESET_GRACE    = 6;      // sampled edges until an output must have fallen
  localparam longint TICK_EARLY     = 16;     // a tick's result may be seen this early
  localparam longint GUARD_BEFORE   = 40;     // no order-sensitive descriptor this close to a tick
  localparam longint GUARD_AFTER    = 96;
  localparam int APB_TIMEOUT    = 400;    // pclk cycles
  localparam longint WAIT_TIMEOUT   = 20000;  // clk cycles
  localparam int LATENCY_BOUND  = 16;
  localparam int LATENCY_LOW    = 11;     // uncontended latency over the columns
  localparam int LATENCY_HIGH   = 14;
  localparam int MAX_ERRORS     = 10;
  localparam int TIMER_BUCKET   = 255;    // kept for entries that are left to retransmit
  localparam real RESET_WIDTH_NS = 40.0;  // shortest reset pulse
  localparam int RESET_EFFECT_EDGES = 3;  // clk edge at which a core reset acts
  localparam int TICK_SWEEP     = 38;     // SYN offsets tried around a tick

  // Register map
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_TICK_PERIOD = 12'h008;
  localparam logic [11:0] REG_RTO         = 12'h00C;
  localparam logic [11:0] REG_RETX_LIMIT  = 12'h010;
  localparam logic [11:0] REG_HASH_KEY0   = 12'h020;
  localparam logic [11:0] REG_HASH_KEY5   = 12'h034;
  localparam logic [11:0] REG_ISN_KEY0    = 12'h040;
  localparam logic [11:0] REG_ISN_KEY1    = 12'h044;
  localparam logic [11:0] REG_COUNTER0    = 12'h100;

  localparam logic [31:0] STATUS_IDLE       = 32'h1;
  localparam logic [31:0] STATUS_ACTIVE     = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  period_ns;
  real  half_period_ns;
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns) clk = 1'b1;
      #(half_period_ns) clk = 1'b0;
    end
  end

  // APB clock at 10 ns, its phase unrelated to clk
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         rx_valid     = 1'b0;
  logic [511:0] rx_data      = '0;
  wire          rx_ready;
  wire          promo_valid;
  logic         promo_ready  = 1'b0;
  wire  [511:0] promo_data;
  wire          synack_valid;
  logic         synack_ready = 1'b0;
  wire  [511:0] synack_data;
  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 1'b0;
  logic [11:0]  apb_paddr    = '0;
  logic [31:0]  apb_pwdata   = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [11:0]  scan_in      = '0;
  wire  [11:0]  scan_out;

  syncache dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .promo_valid  (promo_valid),
    .promo_ready  (promo_ready),
    .promo_data   (promo_data),
    .synack_valid (synack_valid),
    .synack_ready (synack_ready),
    .synack_data  (synack_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string         test_name;
  int            seed;
  int            errors          = 0;
  longint        cycle           = 0;
  longint        watchdog_cycles = 200000;
  syncache_model model;
  bucket_solver  solver;
  prng           rng;

  function automatic void finish_fail();
    $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
    $fatal(1, "syncache_tb: %s failed", test_name);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_fail();
  endfunction

  // --------------------------------------------------------------------------
  // Register copies
  // --------------------------------------------------------------------------

  // The APB side as written, and what the core was last given
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_tick_period;
  logic [31:0] shadow_rto;
  logic [31:0] shadow_retx_limit;
  logic [31:0] shadow_hash_key [6];
  logic [31:0] shadow_isn_key  [2];
  bit          config_dirty;
  longint      core_tick_period;

  function automatic void shadow_reset();
    shadow_ctrl        = 32'h0;
    shadow_tick_period = 32'h3E8;
    shadow_rto         = 32'h8;
    shadow_retx_limit  = 32'h3;
    for (int i = 0; i < 6; i++)
      shadow_hash_key[i] = '0;
    for (int i = 0; i < 2; i++)
      shadow_isn_key[i] = '0;
    config_dirty = 1'b1;
  endfunction

  function automatic bit [191:0] shadow_hash();
    return {shadow_hash_key[5], shadow_hash_key[4], shadow_hash_key[3],
            shadow_hash_key[2], shadow_hash_key[1], shadow_hash_key[0]};
  endfunction

  function automatic bit [63:0] shadow_isn();
    return {shadow_isn_key[1], shadow_isn_key[0]};
  endfunction

  // The core takes its copy when it becomes active
  function automatic void core_take_copy();
    if (config_dirty)
      model.clear_tables();
    model.configure(shadow_hash(), shadow_isn(), shadow_rto[5:0], shadow_retx_limit[2:0]);
    solver.build(shadow_hash());
    core_tick_period = longint'(shadow_tick_period);
    config_dirty     = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Expected results
  // --------------------------------------------------------------------------

  typedef struct {
    result_t data;
    bit      promotion;
    longint  accepted;     // cycle of the parser transfer, descriptors only
    int      tick;         // tick number, retransmits only
    longint  tick_time;
  } expect_t;

  // Descriptor results and retransmits of one shard are kept apart, because
  // the order between a tick and the descriptors around it is free.
  expect_t expect_descriptor [SHARDS][$];
  expect_t expect_timer      [SHARDS][$];

  int     latency_max        = 0;
  int     latency_count      = 0;
  int     latency_low  [SHARDS][2] = '{default: '{default: 1000}};
  int     latency_high [SHARDS][2] = '{default: '{default: 0}};
  bit     timer_window_check = 1'b1;
  longint timer_lateness_max = 0;
  longint results_checked    = 0;

  // Entries whose timer the bench follows by itself, because their SYN
  // meets a tick or the ticks come faster than the shard takes them
  typedef struct {
    result_t data;        // SYN-ACK of the insert
    int      near_tick;   // nominal tick closest to the SYN
    int      seen;        // retransmits seen
    int      last_tick;   // tick of the last retransmit
    bit      done;
  } free_entry_t;

  free_entry_t free_entries [$];
  bit          free_timing = 1'b1;   // hold their retransmits to tick windows
  int          free_offsets [int];   // SYNs by shard and offset from their tick

  function automatic int expected_total();
    int total;
    total = 0;
    for (int s = 0; s < SHARDS; s++)
      total += expect_descriptor[s].size() + expect_timer[s].size();
    return total;
  endfunction

  function automatic void flush_expected();
    for (int s = 0; s < SHARDS; s++) begin
      expect_descriptor[s].delete();
      expect_timer[s].delete();
    end
  endfunction

  function automatic string describe(result_t r, bit promotion);
    return $sformatf("%s shard %0d bucket %0d retries %0d raddr %h rport %h listener %h irs %h iss %h tsval %h mss %h wscale %h sack %b ts %b",
                     promotion ? "promotion" : "SYN-ACK", r.shard, r.bucket, r.retries, r.raddr,
                     r.rport, r.listener, r.irs, r.iss, r.tsval, r.mss, r.wscale, r.sack, r.ts);
  endfunction

  function automatic bit is_timer_result(bit promotion, result_t r);
    return !promotion && r.retries != 0;
  endfunction

  // First expected result of one shard on one link
  function automatic int link_head(int shard, bit promotion);
    for (int i = 0; i < expect_descriptor[shard].size(); i++)
      if (expect_descriptor[shard][i].promotion == promotion)
        return i;
    return -1;
  endfunction

  function automatic void check_result(bit promotion, logic [511:0] data, longint first_seen);
    result_t r;
    int      shard;
    expect_t head;
    int      latency;
    int      index;
    r = data[291:0];
    results_checked++;
    if ($isunknown(data)) begin
      fail($sformatf("%s data has unknown bits: %h", promotion ? "promo" : "synack", data));
      return;
    end
    if (data[511:292] != '0)
      fail($sformatf("%s reserved bits not 0: %h", promotion ? "promo" : "synack", data[511:292]));
    shard = int'(r.shard);

    if (is_timer_result(promotion, r)) begin
      index = free_lookup(r);
      if (index >= 0) begin
        free_retransmit(index, r, first_seen);
        return;
      end
      if (expect_timer[shard].size() == 0) begin
        fail($sformatf("unexpected retransmit: %s", describe(r, promotion)));
        return;
      end
      head = expect_timer[shard].pop_front();
      if (head.data !== r) begin
        fail($sformatf("retransmit mismatch\n  expected %s\n  received %s",
                       describe(head.data, 1'b0), describe(r, promotion)));
        return;
      end
      // Exactness: the results of tick k must be seen from TICK_EARLY cycles
      // before it until TICK_EARLY cycles before tick k + 1. These windows do
      // not overlap, so a retransmit made at any other tick falls outside.
      if (first_seen - head.tick_time > timer_lateness_max)
        timer_lateness_max = first_seen - head.tick_time;
      if (first_seen < head.tick_time - TICK_EARLY
          || (timer_window_check && first_seen >= head.tick_time + core_tick_period - TICK_EARLY))
        fail($sformatf("retransmit of tick %0d seen at cycle %0d, tick due at cycle %0d: %s",
                       head.tick, first_seen, head.tick_time, describe(r, promotion)));
      return;
    end

    // Order holds per shard on each link; across the two links it is free
    index = link_head(shard, promotion);
    if (index < 0) begin
      fail($sformatf("unexpected result: %s", describe(r, promotion)));
      return;
    end
    head = expect_descriptor[shard][index];
    expect_descriptor[shard].delete(index);
    if (head.data !== r) begin
      fail($sformatf("result mismatch in shard %0d\n  expected %s, accepted at cycle %0d\n  received %s",
                     shard, describe(head.data, head.promotion), head.accepted, describe(r, promotion)));
      for (int i = 0; i < expect_descriptor[shard].size(); i++)
        if (expect_descriptor[shard][i].promotion == promotion && expect_descriptor[shard][i].data === r)
          $display("  the received result is expected %0d places later, accepted at cycle %0d",
                   i + 1, expect_descriptor[shard][i].accepted);
      return;
    end
    // Edges from the parser transfer to the edge that raised valid
    latency = int'(first_seen - 1 - head.accepted);
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_low[shard][promotion])
      latency_low[shard][promotion] = latency;
    if (latency > latency_high[shard][promotion])
      latency_high[shard][promotion] = latency;
  endfunction

  // --------------------------------------------------------------------------
  // Ticks
  // --------------------------------------------------------------------------

  // The bench knows tick k only as the nominal cycle origin + k x period,
  // where origin is the first sampled rx_ready after the core became active.
  bit     await_origin  = 1'b0;
  bit     ticks_running = 1'b0;
  longint tick_origin   = 0;
  longint next_tick     = 0;
  longint last_tick     = -1000000;
  int     tick_count    = 0;

  function automatic longint tick_time(int k);
    return tick_origin + longint'(k) * longint'(core_tick_period);
  endfunction

  function automatic bit near_tick(longint at);
    if (!ticks_running)
      return 1'b0;
    return (next_tick - at <= GUARD_BEFORE) || (at - last_tick <= GUARD_AFTER);
  endfunction

  function automatic void apply_tick();
    result_t results[$];
    expect_t item;
    tick_count++;
    for (int s = 0; s < SHARDS; s++) begin
      results.delete();
      model.tick(s, results);
      foreach (results[i]) begin
        item.data      = results[i];
        item.promotion = 1'b0;
        item.accepted  = cycle;
        item.tick      = tick_count;
        item.tick_time = cycle;
        expect_timer[s].push_back(item);
      end
    end
    if (free_timing)
      foreach (free_entries[i])
        if (!free_entries[i].done && free_entries[i].seen == int'(model.retx_limit)
            && tick_count == free_entries[i].last_tick + int'(model.rto)) begin
          free_entries[i].done = 1'b1;
          model.count[CNT_EXPIRE]++;
        end
    last_tick = cycle;
    next_tick = cycle + core_tick_period;
  endfunction

  // Tick whose result window holds the given cycle
  function automatic int tick_of(longint at);
    return int'((at + TICK_EARLY - tick_origin) / core_tick_period);
  endfunction

  // --------------------------------------------------------------------------
  // Entries followed outside the model
  // --------------------------------------------------------------------------

  function automatic void follow_entry(descriptor_t d, result_t r, longint accepted);
    free_entry_t entry;
    int          offset;
    entry.data      = r;
    entry.near_tick = -1;
    entry.seen      = 0;
    entry.last_tick = -1;
    entry.done      = 1'b0;
    if (ticks_running) begin
      entry.near_tick = int'((accepted - tick_origin + core_tick_period / 2) / core_tick_period);
      offset          = int'(accepted - tick_time(entry.near_tick));
      if (!free_offsets.exists(int'(r.shard) * 1000 + offset))
        free_offsets[int'(r.shard) * 1000 + offset] = 0;
      free_offsets[int'(r.shard) * 1000 + offset]++;
    end
    free_entries.push_back(entry);
    model.forget(d);
  endfunction

  function automatic int free_lookup(result_t r);
    foreach (free_entries[i])
      if (!free_entries[i].done && free_entries[i].data.shard == r.shard
          && free_entries[i].data.raddr == r.raddr && free_entries[i].data.rport == r.rport
          && free_entries[i].data.listener == r.listener)
        return i;
    return -1;
  endfunction

  function automatic void free_retransmit(int index, result_t r, longint first_seen);
    free_entry_t entry;
    result_t     expected;
    int          k;
    entry            = free_entries[index];
    expected         = entry.data;
    expected.retries = 3'(entry.seen + 1);
    k                = tick_of(first_seen);
    if (entry.seen >= int'(model.retx_limit))
      fail($sformatf("retransmit after the last one: %s", describe(r, 1'b0)));
    else if (expected !== r)
      fail($sformatf("retransmit mismatch\n  expected %s\n  received %s",
                     describe(expected, 1'b0), describe(r, 1'b0)));
    else if (free_timing && entry.seen == 0 && (k < entry.near_tick || k > entry.near_tick + 1))
      fail($sformatf("first retransmit at tick %0d, SYN next to tick %0d: %s",
                     k, entry.near_tick, describe(r, 1'b0)));
    else if (free_timing && entry.seen > 0 && k != entry.last_tick + int'(model.rto))
      fail($sformatf("retransmit %0d at tick %0d, the one before at tick %0d: %s",
                     entry.seen + 1, k, entry.last_tick, describe(r, 1'b0)));
    entry.seen++;
    entry.last_tick = k;
    free_entries[index] = entry;
    model.count[CNT_RETRANSMIT]++;
  endfunction

  // The result window of tick k closes. A retransmit still missing now is
  // late, by a whole wheel turn if its entry left the wheel.
  function automatic void free_deadlines(int k);
    foreach (free_entries[i]) begin
      if (free_entries[i].done)
        continue;
      if ((free_entries[i].seen == 0 && k >= free_entries[i].near_tick + 1)
          || (free_entries[i].seen > 0 && free_entries[i].seen < int'(model.retx_limit)
              && k >= free_entries[i].last_tick + int'(model.rto))) begin
        fail($sformatf("retransmit %0d missing after tick %0d, SYN next to tick %0d: %s",
                       free_entries[i].seen + 1, k, free_entries[i].near_tick,
                       describe(free_entries[i].data, 1'b0)));
        free_entries[i].done = 1'b1;
      end
    end
  endfunction

  function automatic int free_open();
    int open;
    open = 0;
    foreach (free_entries[i])
      if (!free_entries[i].done)
        open++;
    return open;
  endfunction

  function automatic void stop_ticks();
    ticks_running = 1'b0;
    await_origin  = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  typedef struct {
    descriptor_t d;
    bit          gated;       // keep clear of ticks
    int          ack_delay;   // send the matching ACK this long after acceptance, 0 for none
    bit          mark;        // reported when accepted
    bit          free_order;  // timer followed outside the model
  } send_item_t;

  typedef struct {
    descriptor_t d;
    longint      not_before;
  } ack_item_t;

  send_item_t   send_queue [$];
  ack_item_t    ack_queue  [$];
  send_item_t   rx_item;
  bit           rx_holding        = 1'b0;
  logic [200:0] rx_reserved       = '0;

  // Generator settings
  bit           generate_syns     = 1'b0;
  int           ack_delay_min     = 32;
  int           ack_delay_max     = 512;
  int           timer_percent     = 0;
  int           bad_ack_percent   = 0;
  int           duplicate_percent = 0;
  descriptor_t  recent_syn [$];
  bit           flood_on          = 1'b0;
  descriptor_t  flood_descriptor;
  int           timer_sent        = 0;

  // Acceptance cycle of the last marked item
  longint       mark_accepted     = -1;

  function automatic descriptor_t random_fields(bit kind);
    descriptor_t d;
    d.kind     = kind;
    d.ts       = rng.chance(70);
    d.sack     = rng.chance(60);
    d.wscale   = 4'(rng.below(15));
    d.mss      = 16'(rng.range(536, 9000));
    d.tsecr    = rng.next();
    d.tsval    = rng.next();
    d.ack      = rng.next();
    d.seq      = rng.next();
    d.listener = 16'(rng.below(8));
    d.rport    = 16'(rng.range(1024, 65535));
    if (rng.chance(50))
      d.raddr = {80'h0, 16'hFFFF, rng.next()};
    else
      d.raddr = {rng.next(), rng.next(), rng.next(), rng.next()};
    return d;
  endfunction

  function automatic descriptor_t random_syn();
    return random_fields(1'b0);
  endfunction

  // A SYN whose hash selects the given shard and bucket
  function automatic descriptor_t syn_for(int shard, int bucket);
    descriptor_t d;
    bit [31:0]   hash;
    bit [159:0]  tuple;
    bit [159:0]  flips;
    bit [10:0]   want;
    d     = random_syn();
    d.raddr[127:32] = {80'h0, 16'hFFFF};
    tuple = tuple_of(d.raddr, d.rport, d.listener);
    hash  = toeplitz(model.hash_key, tuple);
    want  = {8'(bucket), 3'(shard)};
    if (!solver.flips_for(hash[10:0] ^ want, flips))
      fail("hash key gives no tuple for the wanted bucket");
    tuple ^= flips;
    {d.raddr, d.rport, d.listener} = tuple;
    if (toeplitz(model.hash_key, tuple) % 2048 != 32'(want))
      fail("tuple search missed its bucket");
    return d;
  endfunction

  // A SYN whose hash selects the given shard, bucket and fingerprint
  function automatic descriptor_t syn_with_fingerprint(int shard, int bucket, bit [15:0] fingerprint);
    descriptor_t d;
    bit [31:0]   hash;
    bit [159:0]  tuple;
    bit [159:0]  flips;
    bit [26:0]   want;
    d     = random_syn();
    d.raddr[127:32] = {80'h0, 16'hFFFF};
    tuple = tuple_of(d.raddr, d.rport, d.listener);
    hash  = toeplitz(model.hash_key, tuple);
    want  = {fingerprint, 8'(bucket), 3'(shard)};
    if (!solver.hash_flips(model.hash_key, hash[26:0] ^ want, flips))
      fail("hash key gives no tuple for the wanted fingerprint");
    tuple ^= flips;
    {d.raddr, d.rport, d.listener} = tuple;
    hash = toeplitz(model.hash_key, tuple);
    if (hash[26:0] != want)
      fail("tuple search missed its fingerprint");
    return d;
  endfunction

  function automatic descriptor_t ack_for(descriptor_t syn);
    descriptor_t d;
    d     = random_fields(1'b1);
    d.raddr    = syn.raddr;
    d.rport    = syn.rport;
    d.listener = syn.listener;
    d.seq      = syn.seq + 32'd1;
    d.ack      = model.iss_of(syn) + 32'd1;
    return d;
  endfunction

  function automatic int bucket_of(descriptor_t d);
    bit [31:0] hash;
    hash = model.hash_of(d);
    return int'(hash[10:3]);
  endfunction

  function automatic void send(descriptor_t d, bit gated, bit mark = 1'b0, bit free_order = 1'b0);
    send_item_t item;
    item.d          = d;
    item.gated      = gated;
    item.ack_delay  = 0;
    item.mark       = mark;
    item.free_order = free_order;
    send_queue.push_back(item);
  endfunction

  // Next item of the generator, drawn in the cycle before it is driven
  function automatic bit generate_item(output send_item_t item);
    descriptor_t d;
    item.gated      = 1'b0;
    item.ack_delay  = 0;
    item.mark       = 1'b0;
    item.free_order = 1'b0;
    item.d          = '0;

    if (flood_on) begin
      item.d       = flood_descriptor;
      item.d.seq   = rng.next();
      item.d.tsval = rng.next();
      return 1'b1;
    end

    if (ack_queue.size() > 0 && ack_queue[0].not_before <= cycle + 1) begin
      item.d = ack_queue.pop_front().d;
      return 1'b1;
    end

    if (!generate_syns)
      return 1'b0;

    // Entries left without an ACK live in their own bucket. They are sent in
    // the second half of a tick period, because under load a shard may take
    // its tick some hundred cycles late, and the entry's due slot follows now.
    if (timer_percent > 0 && ticks_running && rng.chance(timer_percent)
        && cycle + 1 - last_tick >= core_tick_period / 2 && !near_tick(cycle + 1)) begin
      item.d     = syn_for(rng.below(SHARDS), TIMER_BUCKET);
      item.gated = 1'b1;
      timer_sent++;
      return 1'b1;
    end

    // A repeated SYN gets an ACK as well, which promotes it if the first one
    // was gone, so that no entry is left to retransmit in a shared bucket.
    if (duplicate_percent > 0 && recent_syn.size() > 0 && rng.chance(duplicate_percent)) begin
      item.d         = recent_syn[rng.below(recent_syn.size())];
      item.d.seq     = rng.next();
      item.d.tsval   = rng.next();
      item.ack_delay = rng.range(ack_delay_min, ack_delay_max);
      return 1'b1;
    end

    do
      d = random_syn();
    while (bucket_of(d) == TIMER_BUCKET);
    item.d         = d;
    item.ack_delay = rng.range(ack_delay_min, ack_delay_max);
    return 1'b1;
  endfunction

  function automatic void schedule_ack(descriptor_t syn, int delay);
    ack_item_t   item;
    descriptor_t bad;
    item.not_before = cycle + longint'(delay);
    if (bad_ack_percent > 0 && rng.chance(bad_ack_percent)) begin
      bad = ack_for(syn);
      if (rng.chance(50))
        bad.ack = bad.ack + 32'(rng.range(1, 1000));
      else
        bad.seq = bad.seq - 32'(rng.range(1, 1000));
      item.d = bad;
      ack_queue.push_back(item);
    end
    item.d = ack_for(syn);
    ack_queue.push_back(item);
    recent_syn.push_back(syn);
    if (recent_syn.size() > 16)
      void'(recent_syn.pop_front());
  endfunction

  // --------------------------------------------------------------------------
  // Egress readiness
  // --------------------------------------------------------------------------

  typedef enum int { READY_ALWAYS, READY_RANDOM, READY_HELD } ready_mode_e;

  ready_mode_e promo_mode     = READY_ALWAYS;
  ready_mode_e synack_mode    = READY_ALWAYS;
  int          promo_percent  = 100;
  int          synack_percent = 100;

  function automatic logic next_ready(ready_mode_e mode, int percent);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return rng.chance(percent);
      default:      return 1'b0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reset and enable tracking
  // --------------------------------------------------------------------------

  bit     core_in_reset    = 1'b1;
  longint outputs_low_from = RESET_GRACE;    // core reset: valid and ready low from here
  longint rx_low_from      = RESET_GRACE;    // rx_ready low from here while set
  bit     rx_low_required  = 1'b1;
  longint lost_until       = RESET_GRACE;    // transfers before this edge are lost
  bit     flush_pending    = 1'b0;
  longint core_release     = 0;
  longint pclk_in_clk;
  bit     idle_read        = 1'b0;    // STATUS.IDLE read as 1 with ENABLE at 0

  always @(negedge rst_n) begin
    if (cycle > 0) begin
      core_in_reset    = 1'b1;
      outputs_low_from = cycle + RESET_GRACE;
      lost_until       = cycle + RESET_GRACE;
      rx_low_from      = cycle + RESET_GRACE;
      rx_low_required  = 1'b1;
      flush_pending    = 1'b1;
      stop_ticks();
      model.clear_tables();
      model.clear_counters();
    end
  end

  always @(posedge rst_n) begin
    core_in_reset   = 1'b0;
    core_release    = cycle;
    rx_low_from     = cycle;
    rx_low_required = !shadow_ctrl[0];
    if (shadow_ctrl[0]) begin
      config_dirty = 1'b1;
      core_take_copy();
      await_origin = 1'b1;
    end
  end

  // The APB registers return to reset values at the third pclk edge, and
  // rx_ready follows within four clk cycles
  always @(negedge presetn) begin
    if (cycle > 0) begin
      shadow_reset();
      stop_ticks();
      rx_low_from     = cycle + 3 * pclk_in_clk + RESET_GRACE;
      rx_low_required = 1'b1;
    end
  end

  // Reset pulse widths
  realtime rst_n_fell   = -1.0;
  realtime presetn_fell = -1.0;
  bit      startup_fell = 1'b0;

  always @(negedge rst_n) begin
    rst_n_fell   = $realtime;
    startup_fell = 1'b1;
  end

  always @(negedge presetn)
    presetn_fell = $realtime;

  always @(posedge rst_n)
    if (rst_n_fell >= 0.0)
      check_reset_width("rst_n", $realtime - rst_n_fell);

  always @(posedge presetn)
    if (presetn_fell >= 0.0)
      check_reset_width("presetn", $realtime - presetn_fell);

  function automatic void check_reset_width(string name, realtime width);
    $display("%s held low for %0.1f ns", name, width);
    if (width < RESET_WIDTH_NS)
      fail($sformatf("%s held low for %0.1f ns, shorter than %0.1f ns", name, width, RESET_WIDTH_NS));
  endfunction

  // Holds a reset that fell at the given time until it is wide enough,
  // counted in pclk edges
  task automatic hold_reset(realtime fell);
    while ($realtime - fell < RESET_WIDTH_NS)
      @(posedge pclk);
  endtask

  // --------------------------------------------------------------------------
  // Parser and egress links, every clk edge
  // --------------------------------------------------------------------------

  logic         promo_valid_last  = 1'b0;
  logic         promo_ready_last  = 1'b0;
  logic [511:0] promo_data_last   = '0;
  logic         synack_valid_last = 1'b0;
  logic         synack_ready_last = 1'b0;
  logic [511:0] synack_data_last  = '0;
  longint       promo_seen        = -1;
  longint       synack_seen       = -1;

  longint rx_high_since     = -1;
  bit     ports_defined     = 1'b0;
  int     startup_edges     = 0;
  longint synack_transfers  = 0;
  longint rx_stall_cycles   = 0;

  // Throughput window
  bit     window_open     = 1'b0;
  longint window_cycles   = 0;
  longint window_accepted = 0;

  always @(posedge clk) begin : engine
    bit           promo_transfer;
    bit           synack_transfer;
    descriptor_t  d;
    result_t      r;
    bit           promotion;
    expect_t      item;
    send_item_t   next_item;
    int           shard;

    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_fail();
    end

    // Outputs known once reset has acted
    if (cycle >= RESET_GRACE
        && ($isunknown(rx_ready) || $isunknown(promo_valid) || $isunknown(synack_valid)))
      fail($sformatf("unknown control output: rx_ready %b promo_valid %b synack_valid %b",
                     rx_ready, promo_valid, synack_valid));

    // Core reset
    if (core_in_reset && cycle >= outputs_low_from && (promo_valid !== 1'b0 || synack_valid !== 1'b0))
      fail("egress valid high during core reset");
    if (flush_pending && cycle >= outputs_low_from) begin
      flush_expected();
      flush_pending = 1'b0;
      promo_seen    = -1;
      synack_seen   = -1;
    end

    // At power-up the ports hold arbitrary values until the core reset
    // acts, so nothing seen at the first edges is judged or counted.
    if (!ports_defined && startup_fell) begin
      startup_edges++;
      ports_defined = startup_edges > RESET_EFFECT_EDGES;
    end

    if (free_timing && ticks_running && cycle == next_tick - TICK_EARLY)
      free_deadlines(tick_count);

    if (ports_defined) begin
      // Egress links
      promo_transfer  = promo_valid === 1'b1 && promo_ready === 1'b1;
      synack_transfer = synack_valid === 1'b1 && synack_ready === 1'b1;
      if (promo_valid === 1'b1 && promo_seen < 0)
        promo_seen = cycle;
      if (synack_valid === 1'b1 && synack_seen < 0)
        synack_seen = cycle;

      if (promo_transfer)
        check_result(1'b1, promo_data, promo_seen);
      if (synack_transfer)
        check_result(1'b0, synack_data, synack_seen);
      if (promo_transfer)
        promo_seen = -1;
      if (synack_transfer) begin
        synack_seen = -1;
        synack_transfers++;
      end
      if (rx_valid === 1'b1 && rx_ready === 1'b0)
        rx_stall_cycles++;

      // Nothing leaves after STATUS.IDLE was read with ENABLE at 0
      if (idle_read && (promo_valid === 1'b1 || synack_valid === 1'b1)) begin
        fail("egress valid after STATUS.IDLE was read as 1 with ENABLE at 0");
        idle_read = 1'b0;
      end

      // Valid and data held until the transfer
      if (!core_in_reset && !flush_pending) begin
        if (promo_valid_last === 1'b1 && promo_ready_last !== 1'b1
            && (promo_valid !== 1'b1 || promo_data !== promo_data_last))
          fail("promo_valid or promo_data changed before the transfer");
        if (synack_valid_last === 1'b1 && synack_ready_last !== 1'b1
            && (synack_valid !== 1'b1 || synack_data !== synack_data_last))
          fail("synack_valid or synack_data changed before the transfer");
      end
    end

    promo_valid_last  = promo_valid;
    promo_ready_last  = promo_ready;
    promo_data_last   = promo_data;
    synack_valid_last = synack_valid;
    synack_ready_last = synack_ready;
    synack_data_last  = synack_data;

    // Tick origin, taken before any descriptor of the new epoch
    if (await_origin && rx_ready === 1'b1) begin
      await_origin  = 1'b0;
      tick_origin   = cycle;
      tick_count    = 0;
      last_tick     = -1000000;
      ticks_running = core_tick_period != 0;
      next_tick     = cycle + core_tick_period;
    end

    // Parser link
    if (rx_low_required && cycle >= rx_low_from && rx_ready !== 1'b0) begin
      if (rx_high_since < 0) begin
        rx_high_since = cycle;
        fail($sformatf("rx_ready high while the core is in reset or disabled, required low from cycle %0d", rx_low_from));
      end
    end else if (rx_high_since >= 0) begin
      $display("  rx_ready was high from cycle %0d to %0d", rx_high_since, cycle - 1);
      rx_high_since = -1;
    end
    if (window_open) begin
      window_cycles++;
      if (rx_valid !== 1'b1)
        fail("bench left rx_valid low inside the throughput window");
    end
    if (ports_defined && rx_valid === 1'b1 && rx_ready === 1'b1) begin
      rx_holding = 1'b0;
      if (window_open)
        window_accepted++;
      // Transfers in the cycles before a core reset takes effect are lost
      if (cycle >= lost_until) begin
        d = rx_data[310:0];
        if (rx_item.gated && near_tick(cycle))
          fail("bench sent an order-sensitive descriptor next to a tick");
        if (rx_item.mark)
          mark_accepted = cycle;
        if (model.descriptor(d, r, promotion)) begin
          item.data      = r;
          item.promotion = promotion;
          item.accepted  = cycle;
          item.tick      = 0;
          item.tick_time = 0;
          shard          = int'(r.shard);
          expect_descriptor[shard].push_back(item);
          if (rx_item.free_order && !promotion)
            follow_entry(d, r, cycle);
        end
        if (rx_item.ack_delay > 0)
          schedule_ack(d, rx_item.ack_delay);
      end
    end

    // Model ticks
    if (ticks_running && cycle >= next_tick)
      apply_tick();

    // Next descriptor
    if (!rx_holding) begin
      if (send_queue.size() > 0 && !(send_queue[0].gated && near_tick(cycle + 1))) begin
        rx_item    = send_queue.pop_front();
        rx_holding = 1'b1;
      end else if (send_queue.size() == 0 && generate_item(next_item)) begin
        rx_item    = next_item;
        rx_holding = 1'b1;
      end
      if (rx_holding) begin
        rx_reserved  = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), 9'(rng.next())};
        rx_valid <= 1'b1;
        rx_data  <= {rx_reserved, rx_item.d};
      end else begin
        rx_valid <= 1'b0;
        rx_data  <= {rx_reserved, 311'(0)};
      end
    end

    promo_ready  <= next_ready(promo_mode, promo_percent);
    synack_ready <= next_ready(synack_mode, synack_percent);
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

  longint pclk_cycle     = 0;
  longint reset_edges    = 0;

  // apb_pready is 0 from the third pclk edge after presetn falls, which
  // this monitor samples at the fourth
  always @(posedge pclk) begin : apb_monitor
    pclk_cycle++;
    if (presetn === 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 4 && apb_pready !== 1'b0)
      fail("apb_pready not 0 during APB reset");
    if (pclk_cycle > 2 && apb_psel === 1'b1 && apb_penable === 1'b1 && $isunknown(apb_pready))
      fail("apb_pready unknown during an access");
  end

  int apb_last_waits = 0;

  // One access. With at_edge set, the caller has just passed a pclk edge and
  // the setup phase starts in the cycle that follows it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit at_edge = 1'b0);
    int waits;
    if (!at_edge)
      @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? wdata : rng.next();
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", address));
        finish_fail();
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_last_waits = waits - 1;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    if ($isunknown(error) || (!write && $isunknown(rdata)))
      fail($sformatf("APB access to %h returned unknown bits: pslverr %b prdata %h", address, error, rdata));
    if (!write && error === 1'b1 && rdata !== 32'h0)
      fail($sformatf("read of %h ended with PSLVERR but returned %h", address, rdata));
    if (!write && address == REG_STATUS && error === 1'b0 && rdata[0] === 1'b1 && !shadow_ctrl[0])
      idle_read = 1'b1;
  endtask

  function automatic bit is_config(logic [11:0] address);
    return address == REG_TICK_PERIOD || address == REG_RTO || address == REG_RETX_LIMIT
           || (address >= REG_HASH_KEY0 && address <= REG_HASH_KEY0 + 12'h14 && address[1:0] == 2'b00)
           || address == REG_ISN_KEY0 || address == REG_ISN_KEY0 + 12'h4;
  endfunction

  // Register copy after an accepted write
  function automatic void shadow_write(logic [11:0] address, logic [31:0] value);
    if (address == REG_TICK_PERIOD)
      shadow_tick_period = value;
    else if (address == REG_RTO)
      shadow_rto = {26'h0, value[5:0]};
    else if (address == REG_RETX_LIMIT)
      shadow_retx_limit = {29'h0, value[2:0]};
    else if (address >= REG_HASH_KEY0 && address <= REG_HASH_KEY0 + 12'h14)
      shadow_hash_key[3'((address - REG_HASH_KEY0) >> 2)] = value;
    else if (address == REG_ISN_KEY0 || address == REG_ISN_KEY0 + 12'h4)
      shadow_isn_key[address[2]] = value;
    if (is_config(address))
      config_dirty = 1'b1;
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, address, value, rdata, error);
    if (error !== expect_error)
      fail($sformatf("write of %h to %h: pslverr %b, expected %b", value, address, error, expect_error));
    if (error === 1'b0) begin
      if (address == REG_CTRL)
        control_written(value[0]);
      else
        shadow_write(address, value);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    apb_access(1'b0, address, 32'h0, value, error);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 1'b0);
    logic [31:0] value;
    logic        error;
    apb_read(address, value, error);
    if (error !== expect_error || value !== expected)
      fail($sformatf("read of %h gave %h with pslverr %b, expected %h with pslverr %b",
                     address, value, error, expected, expect_error));
  endtask

  // The enable bit, as the core will see it
  function automatic void control_written(bit enable);
    if (enable && !shadow_ctrl[0]) begin
      idle_read    = 1'b0;
      shadow_ctrl  = 32'h1;
      core_take_copy();
      await_origin    = 1'b1;
      rx_low_required = 1'b0;
    end else if (!enable && shadow_ctrl[0]) begin
      shadow_ctrl     = 32'h0;
      stop_ticks();
      rx_low_from     = cycle + RESET_GRACE;
      rx_low_required = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at)
      @(posedge clk);
  endtask

  // Waits until the given offset after tick k
  task automatic wait_tick(int k, longint offset);
    wait_until(tick_time(k) + offset);
  endtask

  task automatic wait_active();
    longint start;
    start = cycle;
    while (await_origin || rx_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > WAIT_TIMEOUT) begin
        fail("rx_ready did not rise after enable");
        finish_fail();
      end
    end
  endtask

  // Every descriptor sent and every expected result seen
  task automatic wait_drained(longint limit = WAIT_TIMEOUT);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || rx_holding || ack_queue.size() > 0 || expected_total() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d to send, %0d ACKs, %0d results outstanding",
                       limit, send_queue.size() + int'(rx_holding), ack_queue.size(), expected_total()));
        report_outstanding();
        finish_fail();
      end
    end
  endtask

  function automatic void report_outstanding();
    for (int s = 0; s < SHARDS; s++) begin
      for (int i = 0; i < expect_descriptor[s].size(); i++)
        $display("  outstanding: %s", describe(expect_descriptor[s][i].data, expect_descriptor[s][i].promotion));
      for (int i = 0; i < expect_timer[s].size(); i++)
        $display("  outstanding tick %0d: %s", expect_timer[s][i].tick, describe(expect_timer[s][i].data, 1'b0));
    end
  endfunction

  // A time well away from any tick
  task automatic wait_quiet();
    while (ticks_running && (next_tick - cycle < core_tick_period / 2 || cycle - last_tick < GUARD_AFTER))
      @(posedge clk);
  endtask

  task automatic random_keys();
    for (int i = 0; i < 6; i++)
      apb_write(REG_HASH_KEY0 + 12'(4 * i), rng.next());
    for (int i = 0; i < 2; i++)
      apb_write(REG_ISN_KEY0 + 12'(4 * i), rng.next());
  endtask

  task automatic configure(int tick_period, int rto, int retx_limit);
    random_keys();
    apb_write(REG_TICK_PERIOD, tick_period);
    apb_write(REG_RTO, rto);
    apb_write(REG_RETX_LIMIT, retx_limit);
  endtask

  task automatic enable();
    logic [31:0] status;
    logic        error;
    apb_write(REG_CTRL, 32'h1);
    wait_active();

    // STATUS crosses into the APB domain a few pclk cycles behind rx_ready
    for (int i = 0; i < 8; i++) begin
      apb_read(REG_STATUS, status, error);
      if ((status & (STATUS_ACTIVE | STATUS_CORE_RESET)) === STATUS_ACTIVE)
        break;
    end
    if (error !== 1'b0 || (status & (STATUS_ACTIVE | STATUS_CORE_RESET)) !== STATUS_ACTIVE)
      fail($sformatf("STATUS is %h eight reads after rx_ready rose, expected ACTIVE set", status));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    logic        error;
    longint      start;
    start = cycle;
    do begin
      apb_read(REG_STATUS, status, error);
      if (error !== 1'b0)
        fail("STATUS read ended with PSLVERR");
      if (cycle - start > WAIT_TIMEOUT) begin
        fail($sformatf("STATUS.IDLE did not rise, STATUS %h", status));
        report_outstanding();
        finish_fail();
      end
    end while (status[0] !== 1'b1);
  endtask

  task automatic check_counters();
    for (int c = 0; c < COUNTERS; c++)
      apb_check(REG_COUNTER0 + 12'(4 * c), model.count[c]);
  endtask

  task automatic check_counter(counter_e c, string when);
    logic [31:0] value;
    logic        error;
    apb_read(REG_COUNTER0 + 12'(4 * int'(c)), value, error);
    if (error !== 1'b0 || value !== model.count[c])
      fail($sformatf("%s: counter %s is %0d (pslverr %b), model has %0d", when, c.name(), value, error, model.count[c]));
  endtask

  // Disable away from a tick, wait for idle, then compare every counter
  task automatic finish_run();
    generate_syns = 1'b0;
    flood_on      = 1'b0;
    wait_drained();
    wait_quiet();
    apb_write(REG_CTRL, 32'h0);
    wait_idle();
    if (expected_total() != 0) begin
      fail("STATUS.IDLE rose with results outstanding");
      report_outstanding();
    end
    if (free_open() != 0)
      fail($sformatf("%0d followed entries neither retransmitted to the limit nor expired", free_open()));
    apb_check(REG_STATUS, STATUS_IDLE);
    check_counters();
    $display("checked %0d results, %0d ticks, %0d cycles", results_checked, tick_count, cycle);
    $display("tick results seen up to %0d cycles after their tick", timer_lateness_max);
    $display("counters: syn %0d ack %0d insert %0d duplicate %0d evict %0d promote %0d ack_miss %0d retransmit %0d expire %0d overrun %0d",
             model.count[CNT_SYN], model.count[CNT_ACK], model.count[CNT_INSERT], model.count[CNT_DUPLICATE],
             model.count[CNT_EVICT], model.count[CNT_PROMOTE], model.count[CNT_ACK_MISS],
             model.count[CNT_RETRANSMIT], model.count[CNT_EXPIRE], model.count[CNT_OVERRUN]);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else
      finish_fail();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Sustained uniformly hashed SYNs, each followed by its ACK
  task automatic run_workload();
    int rate;
    configure(1000, 3, 1);
    enable();
    ack_delay_min = 32;
    ack_delay_max = 512;
    timer_percent = 1;
    generate_syns = 1'b1;
    wait_cycles(1500);

    $display("FIGURE window_start_ns %0d", longint'($realtime));
    window_accepted = 0;
    window_cycles   = 0;
    window_open     = 1'b1;
    wait_cycles(4000);
    window_open     = 1'b0;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    rate = int'((window_accepted * 64'd1000) / window_cycles);
    $display("accepted %0d descriptors in %0d cycles, %0d timer entries", window_accepted, window_cycles, timer_sent);
    $display("FIGURE rx_per_kcycle %0d", rate);
    wait_cycles(1000);
  endtask

  // Isolated descriptors with ticks stopped
  task automatic run_latency();
    descriptor_t syn;
    configure(0, 1, 3);
    enable();

    // A SYN and an ACK to every shard in both phases of its issue slot
    for (int s = 0; s < SHARDS; s++)
      for (int phase = 0; phase < 2; phase++) begin
        syn = syn_for(s, rng.below(BUCKETS));
        wait_phase(phase);
        send(syn, 1'b0);
        wait_drained();
        wait_phase(1 - phase);
        send(ack_for(syn), 1'b0);
        wait_drained();
      end

    // With TICK_PERIOD 0 and RTO 1, any tick would retransmit these at once
    for (int s = 0; s < SHARDS; s++) begin
      send(syn_for(s, rng.below(BUCKETS)), 1'b0);
      wait_drained();
      wait_cycles(3);
    end
    wait_cycles(3000);

    // Without a configuration write, enable keeps the entries
    syn = syn_for(rng.below(SHARDS), rng.below(BUCKETS));
    send(syn, 1'b0);
    wait_drained();
    apb_write(REG_CTRL, 32'h0);
    wait_idle();
    apb_check(REG_STATUS, STATUS_IDLE);
    enable();
    wait_cycles(20);
    send(ack_for(syn), 1'b0);
    wait_drained();
    if (model.count[CNT_PROMOTE] != 2 * SHARDS + 1)
      fail("model lost the entry kept over the enable");
    $display("latency over %0d results", latency_count);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles above the bound of %0d", latency_max, LATENCY_BOUND));

    // The issue phase adds at most one cycle, and the two shards of a column
    // (shard i and shard i + 4) have the same path
    for (int link = 0; link < 2; link++)
      for (int s = 0; s < SHARDS; s++) begin
        $display("%s latency of shard %0d: %0d to %0d cycles", link ? "promotion" : "SYN-ACK", s,
                 latency_low[s][link], latency_high[s][link]);
        if (latency_low[s][link] < LATENCY_LOW || latency_high[s][link] > LATENCY_HIGH)
          fail($sformatf("%s latency of shard %0d is %0d to %0d cycles, outside %0d to %0d",
                         link ? "promotion" : "SYN-ACK", s, latency_low[s][link], latency_high[s][link],
                         LATENCY_LOW, LATENCY_HIGH));
        if (latency_high[s][link] - latency_low[s][link] > 1)
          fail($sformatf("%s latency of shard %0d ranges from %0d to %0d cycles",
                         link ? "promotion" : "SYN-ACK", s, latency_low[s][link], latency_high[s][link]));
        if (s >= SHARDS / 2
            && (latency_low[s][link] != latency_low[s - SHARDS / 2][link]
                || latency_high[s][link] != latency_high[s - SHARDS / 2][link]))
          fail($sformatf("%s latency of shard %0d is %0d to %0d cycles, of shard %0d in the same column %0d to %0d",
                         link ? "promotion" : "SYN-ACK", s, latency_low[s][link], latency_high[s][link],
                         s - SHARDS / 2, latency_low[s - SHARDS / 2][link], latency_high[s - SHARDS / 2][link]));
      end
  endtask

  // Waits a few cycles and lands on a cycle of the given parity
  task automatic wait_phase(int phase);
    wait_cycles(8);
    if (cycle % 2 != longint'(phase))
      wait_cycles(1);
  endtask

  // Random and held backpressure on both egress links
  task automatic run_backpressure();
    configure(800, 4, 1);
    enable();

    // Entries left to retransmit and expire while the links stall
    wait_tick(1, 400);
    for (int i = 0; i < 2 * SHARDS; i++)
      send(syn_for(i % SHARDS, TIMER_BUCKET), 1'b1);
    wait_drained();

    timer_window_check = 1'b0;
    ack_delay_min      = 32;
    ack_delay_max      = 400;
    bad_ack_percent    = 10;
    duplicate_percent  = 5;
    generate_syns      = 1'b1;

    promo_mode     = READY_RANDOM;
    promo_percent  = 50;
    wait_cycles(1500);
    promo_mode     = READY_ALWAYS;
    synack_mode    = READY_RANDOM;
    synack_percent = 40;
    wait_cycles(1500);
    promo_mode     = READY_RANDOM;
    promo_percent  = 60;
    synack_percent = 60;
    wait_cycles(1500);

    // Held phases
    promo_mode    = READY_HELD;
    synack_mode   = READY_ALWAYS;
    wait_cycles(400);
    promo_mode    = READY_ALWAYS;
    wait_cycles(300);
    synack_mode   = READY_HELD;
    wait_cycles(400);
    synack_mode   = READY_ALWAYS;
    wait_cycles(300);
    promo_mode    = READY_HELD;
    synack_mode   = READY_HELD;
    wait_cycles(300);
    promo_mode    = READY_ALWAYS;
    synack_mode   = READY_ALWAYS;
    wait_cycles(300);
  endtask

  // Core reset alone with traffic running
  task automatic run_core_reset();
    logic [31:0] value;
    logic        error;
    configure(800, 3, 2);
    enable();
    ack_delay_min = 32;
    ack_delay_max = 300;
    timer_percent = 1;
    generate_syns = 1'b1;
    wait_cycles(2000);
    wait_quiet();
    #0.3;
    rst_n = 1'b0;

    wait_cycles(40);
    apb_check(REG_COUNTER0, 32'h0, 1'b1);
    apb_check(REG_COUNTER0 + 12'h1C, 32'h0, 1'b1);
    apb_read(REG_STATUS, value, error);
    if (error !== 1'b0 || (value & (STATUS_ACTIVE | STATUS_CORE_RESET)) !== STATUS_CORE_RESET)
      fail($sformatf("STATUS during core reset is %h, pslverr %b", value, error));
    apb_check(REG_RTO, 32'h3);
    apb_check(REG_CTRL, 32'h1);
    wait_cycles(100);
    hold_reset(rst_n_fell);
    @(posedge clk);
    rst_n <= 1'b1;

    // Active again without software action
    wait_active();
    wait_cycles(2000);
  endtask

  // APB reset alone with traffic running
  task automatic run_apb_reset();
    configure(800, 3, 2);
    enable();
    ack_delay_min = 32;
    ack_delay_max = 300;
    timer_percent = 1;
    generate_syns = 1'b1;
    wait_cycles(2000);
    wait_quiet();
    #0.7;
    presetn = 1'b0;
    hold_reset($realtime);
    presetn <= 1'b1;
    repeat (3) @(posedge pclk);

    // In flight work finishes with the old copy
    wait_idle();
    if (expected_total() != 0) begin
      fail("STATUS.IDLE rose after the APB reset with results outstanding");
      report_outstanding();
    end
    apb_check(REG_STATUS, STATUS_IDLE);
    apb_check(REG_CTRL, 32'h0);
    apb_check(REG_TICK_PERIOD, 32'h3E8);
    apb_check(REG_RTO, 32'h8);
    apb_check(REG_RETX_LIMIT, 32'h3);
    for (int i = 0; i < 6; i++)
      apb_check(REG_HASH_KEY0 + 12'(4 * i), 32'h0);
    for (int i = 0; i < 2; i++)
      apb_check(REG_ISN_KEY0 + 12'(4 * i), 32'h0);
    check_counters();

    // New keys, and the old ACKs still queued must miss
    configure(800, 3, 2);
    enable();
    wait_cycles(2000);
  endtask

  // An access in the first cycle after each reset ends
  task automatic run_reset_access();
    descriptor_t syn;
    logic [31:0] value;
    logic        error;
    configure(0, 2, 1);
    enable();
    syn = syn_for(rng.below(SHARDS), rng.below(BUCKETS));
    send(syn, 1'b0);
    send(ack_for(syn), 1'b0);
    wait_drained();

    // Core reset, with a SYN waiting on the parser link
    #0.3;
    rst_n = 1'b0;
    wait_cycles(50);
    syn = syn_for(rng.below(SHARDS), rng.below(BUCKETS));
    mark_accepted = -1;
    send(syn, 1'b0, 1'b1);
    wait_cycles(20);
    hold_reset(rst_n_fell);
    @(posedge pclk);
    rst_n <= 1'b1;
    apb_access(1'b0, REG_COUNTER0, 32'h0, value, error, 1'b1);
    if (value !== 32'h0)
      fail($sformatf("first CNT_SYN read after core reset gave %h, pslverr %b", value, error));
    $display("first counter read after core reset: pslverr %b after %0d wait states", error, apb_last_waits);
    wait_drained();
    // Every shard writes its 256 tag words before it takes a request
    if (mark_accepted - core_release < longint'(BUCKETS))
      fail($sformatf("SYN accepted %0d cycles after core reset release, before the tables can be clear",
                     mark_accepted - core_release));
    $display("first SYN after core reset accepted %0d cycles after release", mark_accepted - core_release);
    apb_check(REG_COUNTER0, 32'h1);
    apb_check(REG_COUNTER0 + 12'h8, 32'h1);

    // APB reset, with a SYN waiting and an access in the first cycle after it
    @(posedge pclk);
    #0.7;
    presetn = 1'b0;
    syn = syn_for(rng.below(SHARDS), rng.below(BUCKETS));
    repeat (4) @(posedge pclk);
    send(syn, 1'b0);
    @(posedge pclk);
    hold_reset(presetn_fell);
    presetn <= 1'b1;
    apb_access(1'b0, REG_TICK_PERIOD, 32'h0, value, error, 1'b1);
    if (error !== 1'b0 || value !== 32'h3E8)
      fail($sformatf("first read after APB reset gave %h with pslverr %b, expected 000003e8", value, error));
    $display("first read after APB reset completed after %0d wait states", apb_last_waits);
    apb_check(REG_CTRL, 32'h0);
    wait_cycles(500);
    if (!rx_holding || send_queue.size() != 0)
      fail("SYN taken from the parser link while ENABLE was 0");
    configure(0, 2, 1);
    apb_check(REG_RTO, 32'h2);
    enable();
    wait_drained();
  endtask

  // DR1: one SYN with no ACK in an idle design
  task automatic run_dr1();
    descriptor_t syn;
    int          insert_tick;
    int          expire_tick;
    random_keys();
    apb_write(REG_TICK_PERIOD, 600);
    apb_write(REG_RTO, 32'h0, 1'b1);
    apb_write(REG_RTO, 32'hFFFF_FF03);
    apb_write(REG_RETX_LIMIT, 32'hFFFF_FFFB);
    apb_check(REG_RTO, 32'h3);
    apb_check(REG_RETX_LIMIT, 32'h3);
    apb_write(REG_RTO, 32'h0, 1'b1);
    apb_check(REG_RTO, 32'h3);
    apb_check(REG_TICK_PERIOD, 600);
    for (int i = 0; i < 6; i++)
      apb_check(REG_HASH_KEY0 + 12'(4 * i), shadow_hash_key[i]);
    apb_check(REG_ISN_KEY0, shadow_isn_key[0]);
    apb_check(REG_ISN_KEY1, shadow_isn_key[1]);
    enable();
    apb_write(REG_CTRL, 32'hA5A5_A5A5);
    apb_check(REG_CTRL, 32'h1);

    insert_tick = 2;
    expire_tick = insert_tick + 4 * 3;
    wait_tick(insert_tick, 300);
    syn = syn_for(rng.below(SHARDS), rng.below(BUCKETS));
    send(syn, 1'b1);
    wait_drained();

    // Counters are read between ticks, so each change is tied to one tick
    for (int k = insert_tick + 1; k <= expire_tick + 3; k++) begin
      wait_tick(k, 150);
      check_counter(CNT_RETRANSMIT, $sformatf("after tick %0d", k));
      check_counter(CNT_EXPIRE, $sformatf("after tick %0d", k));
      if (cycle > tick_time(k) + 450)
        fail("counter reads ran into the next tick");
    end
    if (model.count[CNT_RETRANSMIT] != 3 || model.count[CNT_EXPIRE] != 1)
      fail("model did not retransmit three times and expire");

    // The expired entry no longer promotes
    wait_tick(expire_tick + 4, 300);
    send(ack_for(syn), 1'b1);
    wait_drained();
    check_counters();

    // RTO 63 puts the due slot one behind now, so the entry waits a full turn
    restart(200, 63, 1);
    wait_tick(2, 100);
    syn = syn_for(rng.below(SHARDS), rng.below(BUCKETS));
    send(syn, 1'b1);
    wait_drained();
    for (int k = 63; k <= 67; k++) begin
      wait_tick(k, 60);
      check_counter(CNT_RETRANSMIT, $sformatf("after tick %0d", k));
    end
    for (int k = 127; k <= 130; k++) begin
      wait_tick(k, 60);
      check_counter(CNT_EXPIRE, $sformatf("after tick %0d", k));
    end
    if (model.count[CNT_RETRANSMIT] != 1 || model.count[CNT_EXPIRE] != 1)
      fail("model did not retransmit at tick 65 and expire at tick 128");
    check_counters();

    // RETX_LIMIT 0 expires an entry at its first due tick
    restart(300, 1, 0);
    wait_tick(1, 150);
    send(syn_for(rng.below(SHARDS), rng.below(BUCKETS)), 1'b1);
    wait_drained();
    for (int k = 2; k <= 4; k++) begin
      wait_tick(k, 100);
      check_counter(CNT_EXPIRE, $sformatf("after tick %0d", k));
    end
    if (model.count[CNT_RETRANSMIT] != 0 || model.count[CNT_EXPIRE] != 1)
      fail("model did not expire the entry at tick 2");
  endtask

  // New configuration from a known tick phase. A core reset in between
  // restarts the tick generator, whose count over a pause is not specified.
  task automatic restart(int tick_period, int rto, int retx_limit, int release_parity = -1);
    wait_quiet();
    apb_write(REG_CTRL, 32'h0);
    wait_idle();
    #0.3;
    rst_n = 1'b0;
    wait_cycles(50);
    hold_reset(rst_n_fell);
    if (release_parity >= 0 && cycle % 2 != longint'(release_parity))
      wait_cycles(1);
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(1000);
    configure(tick_period, rto, retx_limit);
    enable();
  endtask

  // DR2: four SYNs in one bucket and one in another, all due together
  task automatic run_dr2();
    int          shard;
    int          bucket;
    int          other;
    int          acked_bucket [4];
    descriptor_t acked_entry  [SHARDS][4][WAYS];
    configure(400, 2, 2);
    enable();
    shard  = rng.below(SHARDS);
    bucket = rng.below(BUCKETS);
    do
      other = rng.below(BUCKETS);
    while (other == bucket);
    wait_tick(1, 200);
    send(syn_for(shard, other), 1'b1);
    for (int w = 0; w < 4; w++)
      send(syn_for(shard, bucket), 1'b1);
    wait_drained();
    for (int k = 2; k <= 8; k++) begin
      wait_tick(k, 150);
      check_counter(CNT_RETRANSMIT, $sformatf("after tick %0d", k));
      check_counter(CNT_EXPIRE, $sformatf("after tick %0d", k));
    end
    wait_drained();
    if (model.count[CNT_RETRANSMIT] != 10 || model.count[CNT_EXPIRE] != 5)
      fail("model did not give ten retransmits and five expiries");

    // Due buckets of shard 0 that leave one half of every subtree of the
    // bucket range empty in turn. Tick 2b + 2 retransmits the buckets whose
    // bit b is 0, and the next tick expires them. Each set is sent after the
    // previous one's expiry sweep, so no bucket holds more than two entries.
    restart(700, 1, 1);
    for (int b = 0; b < 8; b++) begin
      wait_tick(2 * b + 1, 300);
      for (int x = 0; x < BUCKETS; x++)
        if (((x >> b) & 1) == 0)
          send(syn_for(0, x), 1'b1);
      wait_drained();
    end
    wait_tick(17, 300);
    wait_drained();
    if (model.count[CNT_RETRANSMIT] != 8 * BUCKETS / 2)
      fail($sformatf("model gave %0d retransmits, not one for half of the buckets at each of eight ticks",
                     model.count[CNT_RETRANSMIT]));

    // Every way of four buckets in every shard is promoted after one to seven
    // retransmits. Way w of bucket b takes its ACK after 1 + (w + 3b) mod 7.
    restart(500, 1, 7);
    bucket = rng.below(BUCKETS);
    for (int b = 0; b < 4; b++)
      acked_bucket[b] = (bucket + 64 * b) % BUCKETS;
    wait_tick(1, 100);
    for (int s = 0; s < SHARDS; s++)
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < WAYS; w++) begin
          acked_entry[s][b][w] = syn_for(s, acked_bucket[b]);
          send(acked_entry[s][b][w], 1'b1);
        end
    wait_drained();
    for (int r = 1; r <= 7; r++) begin
      wait_tick(1 + r, 250);
      for (int s = 0; s < SHARDS; s++)
        for (int b = 0; b < 4; b++)
          for (int w = 0; w < WAYS; w++)
            if (1 + (w + 3 * b) % 7 == r)
              send(ack_for(acked_entry[s][b][w]), 1'b1);
      wait_drained();
      check_counter(CNT_PROMOTE, $sformatf("after the ACKs of retransmit %0d", r));
    end
    wait_tick(10, 100);
    if (model.count[CNT_PROMOTE] != SHARDS * 4 * WAYS || model.count[CNT_RETRANSMIT] != SHARDS * 63
        || model.count[CNT_EXPIRE] != 0)
      fail("model did not promote every entry after its planned retransmits");

    dr2_swept_slot_reused();
  endtask

  // A tick empties the wheel slot that it takes, so one wheel turn later the
  // slot holds only what was written to it since. In every shard, entries of
  // buckets 0 to 79 are due at one slot in the first turn and entries of
  // buckets 80 to 159 at the same slot in the second, each promoted before
  // its tick. One entry of bucket 255 is left to retransmit in the second
  // turn. A sweep of the 80 buckets of one turn ends well inside the tick
  // period, one of all 160 would not, so its SYN-ACK shows which were taken.
  task automatic dr2_swept_slot_reused();
    descriptor_t tuple [SHARDS][161];
    int          counts [COUNTERS];
    int          half;
    int          shards;
    int          counters;
    // Bounds held in variables, so that the simulator keeps these loops rolled
    half     = 80;
    shards   = SHARDS;
    counters = COUNTERS;
    restart(500, 8, 1);
    for (int c = 0; c < counters; c++)
      counts[c] = int'(model.count[c]);
    for (int j = 0; j < shards; j++)
      for (int n = 0; n <= 2 * half; n++)
        tuple[j][n] = syn_for(j, n < 2 * half ? n : 255);

    // Shard j takes the SYNs of a turn after tick j + 1, due at tick j + 9,
    // and their ACKs after tick j + 2. The lone entry comes in the second.
    for (int turn = 0; turn < 2; turn++)
      for (int j = 0; j <= shards; j++) begin
        wait_tick(64 * turn + j + 1, 100);
        if (turn == 1 && j < shards)
          send(tuple[j][2 * half], 1'b1);
        for (int b = half * turn; b < half * (turn + 1); b++) begin
          if (j < shards)
            send(tuple[j][b], 1'b1);
          if (j > 0)
            send(ack_for(tuple[j - 1][b]), 1'b1);
        end
        wait_drained();
      end

    // The lone entries are promoted after their retransmit at tick j + 73
    for (int j = 0; j < shards; j++) begin
      wait_tick(j + 74, 100);
      send(ack_for(tuple[j][2 * half]), 1'b1);
      wait_drained();
    end
    check_counter(CNT_RETRANSMIT, "after the second wheel turn");
    check_counter(CNT_PROMOTE, "after the second wheel turn");
    if (int'(model.count[CNT_RETRANSMIT]) - counts[CNT_RETRANSMIT] != SHARDS
        || int'(model.count[CNT_PROMOTE]) - counts[CNT_PROMOTE] != SHARDS * (2 * half + 1)
        || int'(model.count[CNT_EXPIRE]) - counts[CNT_EXPIRE] != 0)
      fail("model did not retransmit each lone entry once and promote every entry");
  endtask

  // DR3: a single-tuple SYN flood across several ticks
  task automatic run_dr3();
    int shard;
    int flood_bucket;
    int full_bucket;
    int bucket;
    configure(400, 2, 3);
    enable();
    shard        = 0;
    flood_bucket = rng.below(BUCKETS);
    do
      full_bucket = rng.below(BUCKETS);
    while (full_bucket == flood_bucket);
    $display("flood on shard %0d, bucket %0d, full bucket %0d", shard, flood_bucket, full_bucket);
    wait_tick(1, 200);
    for (int i = 0; i < 3; i++) begin
      do
        bucket = rng.below(BUCKETS);
      while (bucket == flood_bucket || bucket == full_bucket);
      send(syn_for(shard, bucket), 1'b1);
    end
    send(syn_for((shard + 1) % SHARDS, rng.below(BUCKETS)), 1'b1);

    // Under the flood the sweep gets every fourth slot, so the four due ways
    // of this bucket are handled one slot group apart
    for (int w = 0; w < WAYS; w++)
      send(syn_for(shard, full_bucket), 1'b1);
    wait_drained();

    // The flood keeps the shard's request queue full across six ticks
    wait_tick(2, 200);
    flood_descriptor = syn_for(shard, flood_bucket);
    flood_on         = 1'b1;
    wait_tick(8, 200);
    flood_on         = 1'b0;
    wait_drained();
    $display("flood: %0d duplicates", model.count[CNT_DUPLICATE]);
    wait_tick(11, 200);
    check_counter(CNT_OVERRUN, "after the flood");
    if (model.count[CNT_EXPIRE] != 9 || model.count[CNT_RETRANSMIT] != 27)
      fail("model did not give 27 retransmits and nine expiries");

    dr3_reset_after_full_slot();
  endtask

  // With ticks stopped every shard fills 200 buckets of one wheel slot and
  // promotes them, then a core reset clears the tables. The wheel is empty
  // after it, so a tick every 300 cycles finds nothing to sweep and none is
  // dropped, even when an ACK that misses is the first operation after the
  // enable. A sweep of the 200 old buckets would take more than two periods.
  task automatic dr3_reset_after_full_slot();
    descriptor_t tuple [SHARDS][200];
    int          filled;
    int          shards;
    // Bounds held in variables, so that the simulator keeps these loops rolled
    filled = 200;
    shards = SHARDS;
    reconfigure(0, 8, 1);
    enable();
    for (int s = 0; s < shards; s++)
      for (int b = 0; b < filled; b++)
        tuple[s][b] = syn_for(s, b);
    for (int b = 0; b < filled; b++)
      for (int s = 0; s < shards; s++)
        send(tuple[s][b], 1'b0);
    for (int b = 0; b < filled; b++)
      for (int s = 0; s < shards; s++)
        send(ack_for(tuple[s][b]), 1'b0);
    wait_drained();

    restart(300, 8, 1);
    for (int s = 0; s < shards; s++)
      send(ack_for(syn_for(s, 250)), 1'b1);
    wait_drained();
    wait_tick(12, 100);
    check_counter(CNT_OVERRUN, "after the ticks that follow the core reset");
    check_counter(CNT_ACK_MISS, "after the ticks that follow the core reset");
    if (model.count[CNT_ACK_MISS] != SHARDS || model.count[CNT_OVERRUN] != 0)
      fail("model did not count one missing ACK a shard and no overrun");
  endtask

  // DR4: configuration change against traffic in flight
  task automatic run_dr4();
    descriptor_t old_syn [8];
    descriptor_t old_ack [8];
    descriptor_t syn;
    int          outstanding;
    int          refused;
    logic [31:0] value;
    logic        error;
    configure(0, 4, 3);
    enable();

    // Bus errors on any register map hole and on read-only registers
    apb_check(12'h014, 32'h0, 1'b1);
    apb_check(12'h038, 32'h0, 1'b1);
    apb_check(12'h128, 32'h0, 1'b1);
    apb_check(12'hFFC, 32'h0, 1'b1);
    apb_write(12'h014, 32'h1234, 1'b1);
    apb_write(12'h200, 32'h1234, 1'b1);
    apb_write(REG_STATUS, 32'h0, 1'b1);
    apb_write(REG_COUNTER0, 32'h5, 1'b1);
    apb_write(REG_COUNTER0 + 12'h24, 32'h5, 1'b1);
    apb_check(REG_COUNTER0, 32'h0);

    // Configuration is refused while enabled, even when idle
    apb_write(REG_HASH_KEY5, 32'h5A5A_0001, 1'b1);
    apb_write(REG_RETX_LIMIT, 32'h1, 1'b1);
    apb_check(REG_HASH_KEY5, shadow_hash_key[5]);
    apb_check(REG_RETX_LIMIT, 32'h3);

    // Eight SYNs queued behind a held SYN-ACK link
    synack_mode = READY_HELD;
    for (int i = 0; i < 8; i++) begin
      old_syn[i] = syn_for(i % 2, rng.below(BUCKETS));
      send(old_syn[i], 1'b0);
    end
    while (send_queue.size() > 0 || rx_holding)
      @(posedge clk);
    for (int i = 0; i < 8; i++)
      old_ack[i] = ack_for(old_syn[i]);
    apb_write(REG_CTRL, 32'h0);
    #20;
    apb_write(REG_HASH_KEY0, 32'hA5A5_0001, 1'b1);
    apb_write(REG_ISN_KEY0, 32'hA5A5_0002, 1'b1);
    apb_write(REG_TICK_PERIOD, 32'h100, 1'b1);
    apb_write(REG_RTO, 32'h5, 1'b1);
    apb_write(REG_RETX_LIMIT, 32'h2, 1'b1);
    apb_check(REG_STATUS, 32'h0);
    apb_check(REG_HASH_KEY0, shadow_hash_key[0]);
    apb_check(REG_ISN_KEY0, shadow_isn_key[0]);
    apb_check(REG_TICK_PERIOD, 32'h0);
    apb_check(REG_RTO, 32'h4);
    wait_cycles(500);
    apb_write(REG_HASH_KEY0, 32'hA5A5_0003, 1'b1);
    if (expected_total() != 8)
      fail($sformatf("%0d SYN-ACKs expected behind the held link, not 8", expected_total()));

    // Release, then the write is taken once the design is idle
    synack_mode = READY_ALWAYS;
    wait_idle();
    if (expected_total() != 0)
      fail("STATUS.IDLE rose with SYN-ACKs outstanding");
    random_keys();
    apb_write(REG_TICK_PERIOD, 200);
    apb_write(REG_RTO, 4);
    apb_write(REG_RETX_LIMIT, 2);
    apb_check(REG_HASH_KEY0, shadow_hash_key[0]);
    apb_check(REG_ISN_KEY1, shadow_isn_key[1]);
    enable();

    // Old ACKs miss, and new handshakes complete
    for (int i = 0; i < 8; i++)
      send(old_ack[i], 1'b0);
    wait_drained();
    for (int i = 0; i < 8; i++) begin
      syn = syn_for(rng.below(SHARDS), rng.below(BUCKETS));
      send(syn, 1'b0);
      send(ack_for(syn), 1'b0);
    end
    wait_drained();

    // An ACK just ahead of its SYN misses, and promotes when sent again
    syn = syn_for(rng.below(SHARDS), rng.below(BUCKETS));
    send(ack_for(syn), 1'b0);
    send(syn, 1'b0);
    wait_drained();
    send(ack_for(syn), 1'b0);
    wait_drained();
    check_counter(CNT_ACK_MISS, "after the old ACKs");
    check_counter(CNT_PROMOTE, "after the new handshakes");

    // Wrongly kept entries would retransmit within these ticks
    wait_cycles(1500);

    // A due entry in every bucket of every shard, and a disable just after
    // the tick that finds them
    wait_quiet();
    apb_write(REG_CTRL, 32'h0);
    wait_idle();
    configure(4000, 1, 1);
    enable();
    wait_tick(1, 100);
    for (int b = 0; b < BUCKETS; b++)
      for (int s = 0; s < SHARDS; s++)
        send(syn_for(s, b), 1'b1);
    wait_drained();
    wait_tick(2, 1);
    outstanding = expected_total();
    while (expected_total() == outstanding)
      @(posedge clk);
    apb_write(REG_CTRL, 32'h0);

    // Configuration stays closed until the sweep has sent its last retransmit
    refused = 0;
    while (expected_total() > 0) begin
      apb_access(1'b1, REG_RTO, 32'h9, value, error);
      if (error === 1'b1)
        refused++;
      else begin
        if (expected_total() > 0)
          fail($sformatf("RTO write accepted with %0d retransmits still to leave", expected_total()));
        shadow_write(REG_RTO, 32'h9);
      end
      apb_read(REG_STATUS, value, error);
      if (value[0] === 1'b1 && expected_total() > 0)
        fail($sformatf("STATUS.IDLE read as 1 with %0d retransmits still to leave", expected_total()));
    end
    $display("%0d configuration writes refused while the sweep ran", refused);
    if (refused == 0)
      fail("the sweep ended before a configuration write was tried");
    wait_idle();
    wait_cycles(300);

    // A tick held behind a stalled sweep at the disable. The retransmits of
    // the first 40 buckets fill every result buffer on the way to the held
    // link, and the sweep ends with expiries, so the rest of the design is
    // already empty when shard 0 takes the held tick. The reset release parity, the link release and the poll
    // start change from round to round, so the held tick meets every pclk phase.
    timer_window_check = 1'b0;
    for (int round = 0; round < 20; round++) begin
      if (round % 10 == 0)
        restart(300, 1, 2, round / 10);
      else
        enable();
      wait_tick(1, 100);
      for (int b = 0; b < 32; b++)
        send(syn_for(0, 128 + b), 1'b1);
      wait_drained();
      wait_tick(3, 100);
      for (int b = 0; b < 40; b++)
        send(syn_for(0, b), 1'b1);
      wait_drained();
      wait_tick(4, -30);
      synack_mode = READY_HELD;
      wait_tick(5, 30);
      apb_write(REG_CTRL, 32'h0);
      wait_cycles(2 * ((round / 2) % 5));
      synack_mode = READY_ALWAYS;
      poll_idle(round % 2);
    end

    dr4_disable_race();
  endtask

  // ENABLE cleared as ACTIVE rises, after a configuration write. Wherever
  // rx_ready rose, the copy was taken and nothing was written since, so the
  // next enable must keep every entry made before the disable, and each
  // ACK then promotes.
  task automatic dr4_disable_race();
    descriptor_t syn [$];
    longint      written;
    longint      rise;
    int          taken;
    int          rounds_taken;
    configure(0, 4, 3);
    apb_write(REG_CTRL, 32'h1);
    written = cycle;
    wait_active();
    rise = cycle - written;
    apb_write(REG_CTRL, 32'h0);
    wait_idle();

    rounds_taken = 0;
    for (int offset = -40; offset <= 0; offset += 4) begin
      apb_write(REG_RETX_LIMIT, 32'(rng.below(8)));
      apb_write(REG_CTRL, 32'h1);
      written = cycle;
      syn.delete();
      for (int i = 0; i < 24; i++) begin
        syn.push_back(syn_for(i % SHARDS, rng.below(BUCKETS)));
        send(syn[i], 1'b0);
      end
      wait_until(written + rise + longint'(offset));
      apb_write(REG_CTRL, 32'h0);
      wait_idle();
      taken = 24 - send_queue.size() - int'(rx_holding);
      if (taken > 0)
        rounds_taken++;

      // The entries made before the disable promote after the next enable
      enable();
      while (send_queue.size() > 0 || rx_holding)
        @(posedge clk);
      for (int i = 0; i < 24; i++)
        send(ack_for(syn[i]), 1'b0);
      wait_drained();
      apb_write(REG_CTRL, 32'h0);
      wait_idle();
    end
    $display("%0d of 11 rounds took descriptors before the disable", rounds_taken);
    if (rounds_taken == 0)
      fail("no round took a descriptor before the disable");
  endtask

  // STATUS read in every second pclk cycle until IDLE with nothing outstanding
  task automatic poll_idle(bit skip_edge);
    logic [31:0] status;
    logic        error;
    longint      start;
    start = cycle;
    @(posedge pclk);
    if (skip_edge)
      @(posedge pclk);
    do begin
      apb_access(1'b0, REG_STATUS, 32'h0, status, error, 1'b1);
      if (status[0] === 1'b1 && expected_total() > 0)
        fail($sformatf("STATUS.IDLE read as 1 with %0d results still to leave", expected_total()));
      if (cycle - start > WAIT_TIMEOUT) begin
        fail($sformatf("STATUS.IDLE did not rise, STATUS %h", status));
        report_outstanding();
        finish_fail();
      end
    end while (status[0] !== 1'b1 || expected_total() > 0);
  endtask

  // DR5: a bucket filled over more than 64 ticks
  task automatic run_dr5();
    descriptor_t entry [6];
    descriptor_t d;
    int          shard;
    int          bucket;
    configure(200, 16, 5);
    enable();
    shard  = rng.below(SHARDS);
    bucket = rng.below(BUCKETS);
    for (int i = 0; i < 6; i++)
      entry[i] = syn_for(shard, bucket);

    wait_tick(1, 100);
    send(entry[0], 1'b1);
    wait_tick(41, 100);
    send(entry[1], 1'b1);
    wait_tick(51, 100);
    send(entry[2], 1'b1);
    wait_tick(52, 100);
    d     = entry[2];
    d.seq = d.seq + 32'd77;
    send(d, 1'b1);
    wait_tick(61, 100);
    send(entry[3], 1'b1);

    // The entry of tick 1 is the oldest, though its age would have wrapped
    wait_tick(71, 100);
    send(entry[4], 1'b1);
    wait_drained();
    check_counter(CNT_EVICT, "after the SYN at tick 71");
    wait_tick(72, 100);
    send(ack_for(entry[0]), 1'b1);
    wait_tick(75, 100);
    send(syn_for(shard, bucket), 1'b1);
    wait_tick(76, 100);
    send(ack_for(entry[1]), 1'b1);

    // Wrong ack, wrong seq, then the right ACK
    wait_tick(78, 100);
    d     = ack_for(entry[2]);
    d.ack = d.ack + 32'd1;
    send(d, 1'b1);
    d     = ack_for(entry[2]);
    d.seq = d.seq + 32'd1;
    send(d, 1'b1);
    send(ack_for(entry[2]), 1'b1);
    wait_drained();
    wait_tick(90, 100);
    if (model.count[CNT_EVICT] != 2 || model.count[CNT_PROMOTE] != 1 || model.count[CNT_DUPLICATE] != 1
        || model.count[CNT_ACK_MISS] != 4 || model.count[CNT_RETRANSMIT] != 9)
      fail("model did not follow the planned evictions");

    dr5_expiry_beside_live_ways();
  endtask

  // Expiries in a bucket whose other ways stay valid, in every shard. The
  // ways that stay keep their fingerprint and their place in the age order,
  // so the ACK of the younger one promotes it and the next SYN into the full
  // bucket evicts the older one. Their fingerprints are all ones or all zeros.
  task automatic dr5_expiry_beside_live_ways();
    // Tuples of one shard: 0 promoted at once, 1 and 2 expire, 3 the older
    // and 4 the younger that stay, 5 to 7 fill the bucket, 8 evicts
    descriptor_t tuple [SHARDS][9];
    descriptor_t later [SHARDS][$];
    int          bucket;
    int          counts [COUNTERS];
    int          shards;
    int          count;
    int          counters;
    bit [15:0]   fingerprint;
    // Bounds held in variables, so that the simulator keeps these loops rolled
    shards   = SHARDS;
    count    = 9;
    counters = COUNTERS;
    restart(400, 2, 0);
    bucket = rng.below(BUCKETS);
    for (int c = 0; c < counters; c++)
      counts[c] = int'(model.count[c]);
    for (int s = 0; s < shards; s++)
      for (int n = 0; n < count; n++) begin
        fingerprint = (s % 2 == n % 2) ? 16'hFFFF : 16'h0000;
        if (n == 3 || n == 4)
          tuple[s][n] = syn_with_fingerprint(s, bucket, fingerprint);
        else
          tuple[s][n] = syn_for(s, bucket);
      end

    // After tick 1: two entries that expire at tick 3, beside a way 0 that
    // is promoted at once and so left free
    wait_tick(1, 100);
    for (int s = 0; s < shards; s++) begin
      for (int n = 0; n < 3; n++)
        send(tuple[s][n], 1'b1);
      send(ack_for(tuple[s][0]), 1'b1);
    end
    wait_drained();

    // After tick 2: the entries that stay take ways 0 and 3
    wait_tick(2, 100);
    for (int s = 0; s < shards; s++)
      for (int n = 3; n < 5; n++)
        send(tuple[s][n], 1'b1);
    wait_drained();

    // After the expiries of tick 3: promote the younger, fill the bucket,
    // evict the older with one more SYN, and ACK every tuple
    wait_tick(3, 100);
    for (int s = 0; s < shards; s++) begin
      later[s].push_back(ack_for(tuple[s][4]));
      for (int n = 5; n < count; n++)
        later[s].push_back(tuple[s][n]);
      later[s].push_back(ack_for(tuple[s][3]));
      for (int n = 5; n < count; n++)
        later[s].push_back(ack_for(tuple[s][n]));
    end
    for (int k = 0; k < 2 * count - 8; k++)
      for (int s = 0; s < shards; s++)
        send(later[s][k], 1'b1);
    wait_drained();
    wait_tick(5, 100);
    check_counter(CNT_PROMOTE, "after the expiries beside live ways");
    check_counter(CNT_EVICT, "after the expiries beside live ways");
    check_counter(CNT_ACK_MISS, "after the expiries beside live ways");
    check_counter(CNT_EXPIRE, "after the expiries beside live ways");
    if (int'(model.count[CNT_PROMOTE]) - counts[CNT_PROMOTE] != 6 * SHARDS
        || int'(model.count[CNT_EVICT]) - counts[CNT_EVICT] != SHARDS
        || int'(model.count[CNT_ACK_MISS]) - counts[CNT_ACK_MISS] != SHARDS
        || int'(model.count[CNT_EXPIRE]) - counts[CNT_EXPIRE] != 2 * SHARDS)
      fail("model did not follow the planned expiries beside live ways");
  endtask

  // Cases found by the protocol models
  task automatic run_models();
    configure(0, 8, 3);
    enable();
    models_result_burst();
    models_bucket_back_to_back();
    models_noop_between_writes();
    models_promote_twice();
    reconfigure(400, 1, 2);
    enable();
    models_tick_forward();
    models_restart_new_isn();
    reconfigure(2, 1, 2);
    models_tick_storm();
  endtask

  // Disable away from a tick and write a new configuration
  task automatic reconfigure(int tick_period, int rto, int retx_limit);
    wait_drained();
    wait_quiet();
    apb_write(REG_CTRL, 32'h0);
    wait_idle();
    configure(tick_period, rto, retx_limit);
  endtask

  // A second tuple with the shard, bucket and fingerprint of the first
  function automatic descriptor_t twin_of(descriptor_t d);
    descriptor_t twin;
    bit [159:0]  flips;
    bit [159:0]  tuple;
    bit [31:0]   hash;
    bit [31:0]   twin_hash;
    if (!solver.twin_flips(model.hash_key, flips))
      fail("hash key gives no second tuple for one bucket and fingerprint");
    twin  = random_syn();
    tuple = tuple_of(d.raddr, d.rport, d.listener) ^ flips;
    {twin.raddr, twin.rport, twin.listener} = tuple;
    hash      = model.hash_of(d);
    twin_hash = model.hash_of(twin);
    if (flips == '0 || hash[26:0] != twin_hash[26:0])
      fail("second tuple differs in bucket or fingerprint");
    return twin;
  endfunction

  // C5: results held on the SYN-ACK link fill every queue of one shard
  task automatic models_result_burst();
    int     shard;
    longint stalls;
    longint transfers;
    int     inserts;
    shard     = rng.below(SHARDS);
    stalls    = rx_stall_cycles;
    transfers = synack_transfers;
    inserts   = int'(model.count[CNT_INSERT]);
    synack_mode = READY_HELD;
    for (int i = 0; i < 32; i++)
      send(syn_for(shard, i), 1'b0);
    wait_cycles(400);
    $display("result burst: %0d of 32 SYNs taken with the SYN-ACK link held", 32 - send_queue.size() - int'(rx_holding));
    if (rx_stall_cycles == stalls || send_queue.size() == 0)
      fail("rx_ready did not hold back a burst to one shard with the SYN-ACK link held");
    synack_mode = READY_ALWAYS;
    wait_drained();
    if (synack_transfers - transfers != 32 || int'(model.count[CNT_INSERT]) - inserts != 32)
      fail($sformatf("result burst gave %0d SYN-ACKs for %0d inserts, expected 32 each",
                     synack_transfers - transfers, int'(model.count[CNT_INSERT]) - inserts));
    check_counter(CNT_INSERT, "after the result burst");
  endtask

  // C6 and C7: operations on one bucket in consecutive slots
  task automatic models_bucket_back_to_back();
    descriptor_t syn;
    descriptor_t first;
    descriptor_t second;
    int          shard;
    shard = rng.below(SHARDS);

    // One SYN twice
    syn = syn_for(shard, 40);
    send(syn, 1'b0);
    send(syn, 1'b0);
    wait_drained();
    check_counter(CNT_INSERT, "after one SYN twice");
    check_counter(CNT_DUPLICATE, "after one SYN twice");

    // Two tuples of one bucket and fingerprint, then the second's ACK
    first  = syn_for(shard, 41);
    second = twin_of(first);
    send(first, 1'b0);
    send(second, 1'b0);
    send(ack_for(second), 1'b0);
    wait_drained();
    send(ack_for(first), 1'b0);
    wait_drained();
    check_counter(CNT_PROMOTE, "after the ACKs of two tuples of one fingerprint");

    // The same, with the second's promoted record still in the way that the
    // first takes, so a stale record would match the second
    first  = syn_for(shard, 42);
    second = twin_of(first);
    send(second, 1'b0);
    send(ack_for(second), 1'b0);
    wait_drained();
    send(first, 1'b0);
    send(second, 1'b0);
    send(ack_for(second), 1'b0);
    wait_drained();
    send(ack_for(first), 1'b0);
    wait_drained();
    check_counter(CNT_INSERT, "after two tuples over a freed way");
    check_counter(CNT_DUPLICATE, "after two tuples over a freed way");
    check_counter(CNT_PROMOTE, "after two tuples over a freed way");
    check_counter(CNT_ACK_MISS, "after two tuples over a freed way");
  endtask

  // C2: an ACK that changes nothing between two writes of one bucket
  task automatic models_noop_between_writes();
    descriptor_t kept;
    for (int shard = 0; shard < SHARDS; shard++) begin
      kept = syn_for(shard, 51);
      send(kept, 1'b0);
      wait_drained();
      send(syn_for(shard, 50), 1'b0);
      send(ack_for(syn_for(shard, 51)), 1'b0);
      send(syn_for(shard, 51), 1'b0);
      send(ack_for(kept), 1'b0);
      wait_drained();
    end
    check_counter(CNT_INSERT, "after the ACKs between writes");
    check_counter(CNT_ACK_MISS, "after the ACKs between writes");
    check_counter(CNT_PROMOTE, "after the ACKs between writes");
  endtask

  // M1: a tuple promoted twice, spaced and back to back
  task automatic models_promote_twice();
    descriptor_t syn;
    int          promotions;
    promotions = int'(model.count[CNT_PROMOTE]);
    syn = syn_for(rng.below(SHARDS), 60);
    send(syn, 1'b0);
    send(ack_for(syn), 1'b0);
    wait_drained();
    send(syn, 1'b0);
    wait_drained();
    send(ack_for(syn), 1'b0);
    wait_drained();
    syn = syn_for(rng.below(SHARDS), 61);
    send(syn, 1'b0);
    send(ack_for(syn), 1'b0);
    send(syn, 1'b0);
    send(ack_for(syn), 1'b0);
    wait_drained();
    if (int'(model.count[CNT_PROMOTE]) - promotions != 4)
      fail("model did not promote each tuple twice");
    check_counter(CNT_PROMOTE, "after the repeated handshakes");
  endtask

  // C1, C2 and C3: SYNs at every offset around a tick with RTO 1. One shard
  // takes a lone SYN, another an ACK that misses and a SYN right behind it.
  task automatic models_tick_forward();
    descriptor_t lone;
    descriptor_t paired;
    descriptor_t missing;
    int          lone_shard;
    int          paired_shard;
    int          first_tick;
    int          offset;
    int          retransmits;
    int          expiries;
    lone_shard   = rng.below(SHARDS);
    paired_shard = (lone_shard + 1 + rng.below(SHARDS - 1)) % SHARDS;
    first_tick   = 2;
    retransmits  = int'(model.count[CNT_RETRANSMIT]);
    expiries     = int'(model.count[CNT_EXPIRE]);
    free_offsets.delete();
    // The sweep reaches beyond 16 cycles on both sides, because a descriptor
    // queued at a given cycle is taken one or two cycles later
    for (int i = 0; i < TICK_SWEEP; i++) begin
      offset  = i - TICK_SWEEP / 2;
      lone    = syn_for(lone_shard, i);
      paired  = syn_for(paired_shard, 100 + i);
      missing = ack_for(syn_for(paired_shard, 100 + i));
      wait_until(tick_time(first_tick + i) + offset - 2);
      send(missing, 1'b0);
      send(paired, 1'b0, 1'b0, 1'b1);
      send(lone, 1'b0, 1'b0, 1'b1);
      wait_drained();

      // Counters between ticks
      wait_tick(first_tick + i, 100);
      check_counter(CNT_RETRANSMIT, $sformatf("after tick %0d", first_tick + i));
      check_counter(CNT_EXPIRE, $sformatf("after tick %0d", first_tick + i));
    end
    wait_tick(first_tick + TICK_SWEEP + 3, 100);
    check_counter(CNT_RETRANSMIT, "after the last expiry");
    check_counter(CNT_EXPIRE, "after the last expiry");
    if (free_open() != 0)
      fail($sformatf("%0d entries of SYNs next to a tick neither retransmitted nor expired", free_open()));
    if (int'(model.count[CNT_RETRANSMIT]) - retransmits != 4 * TICK_SWEEP
        || int'(model.count[CNT_EXPIRE]) - expiries != 2 * TICK_SWEEP)
      fail($sformatf("%0d SYNs next to a tick gave %0d retransmits and %0d expiries",
                     2 * TICK_SWEEP, int'(model.count[CNT_RETRANSMIT]) - retransmits,
                     int'(model.count[CNT_EXPIRE]) - expiries));
    for (int o = -16; o <= 16; o++)
      if (!free_offsets.exists(lone_shard * 1000 + o) || !free_offsets.exists(paired_shard * 1000 + o))
        fail($sformatf("no SYN taken %0d cycles from its tick in shard %0d or %0d", o, lone_shard, paired_shard));
  endtask

  // Rule 12: a SYN with a new ISN while the entry lives is a duplicate
  task automatic models_restart_new_isn();
    descriptor_t first;
    descriptor_t renewed;
    int          start_tick;
    first         = syn_for(rng.below(SHARDS), 200);
    renewed       = first;
    renewed.seq   = first.seq ^ 32'h8000_0001;
    renewed.tsval = rng.next();
    start_tick    = tick_count + 1;

    // Inserted while now is n, retransmitted at n + 1 and n + 2, expired at n + 3
    wait_tick(start_tick, 150);
    send(first, 1'b1);
    wait_drained();
    wait_tick(start_tick, 250);
    send(renewed, 1'b1);
    wait_drained();
    wait_tick(start_tick + 1, 150);
    send(renewed, 1'b1);
    wait_drained();
    check_counter(CNT_DUPLICATE, "after the SYNs with a new ISN");
    wait_tick(start_tick + 3, 150);
    send(renewed, 1'b1);
    wait_drained();
    send(ack_for(renewed), 1'b1);
    wait_drained();
    check_counter(CNT_DUPLICATE, "after the expiry");
    check_counter(CNT_INSERT, "after the expiry");
    check_counter(CNT_PROMOTE, "after the expiry");
  endtask

  // C4: ticks every second cycle with due entries in two buckets. The storm
  // is kept shorter than a wheel turn, so an entry lost from the sweep
  // cannot come back and finish within it.
  task automatic models_tick_storm();
    int          shard;
    longint      storm_end;
    longint      made;
    logic [31:0] overruns;
    logic        error;
    free_timing = 1'b0;
    shard = rng.below(SHARDS);
    for (int i = 0; i < 2; i++) begin
      send(syn_for(shard, 130), 1'b0, 1'b0, 1'b1);
      send(syn_for(shard, 131), 1'b0, 1'b0, 1'b1);
    end
    apb_write(REG_CTRL, 32'h1);
    wait_active();
    wait_until(tick_origin + 80);
    apb_write(REG_CTRL, 32'h0);
    storm_end = cycle;
    wait_idle();
    made = (storm_end - tick_origin) / 2;
    if (made >= 64)
      fail($sformatf("tick storm of %0d ticks is not shorter than a wheel turn", made));

    foreach (free_entries[i])
      if (!free_entries[i].done) begin
        if (free_entries[i].seen != int'(model.retx_limit))
          fail($sformatf("entry retransmitted %0d times in the tick storm: %s",
                         free_entries[i].seen, describe(free_entries[i].data, 1'b0)));
        else
          model.count[CNT_EXPIRE]++;
        free_entries[i].done = 1'b1;
      end
    check_counter(CNT_RETRANSMIT, "after the tick storm");
    check_counter(CNT_EXPIRE, "after the tick storm");

    // Every shard drops some of the ticks, and none drops more than it got
    apb_read(REG_COUNTER0 + 12'(4 * int'(CNT_OVERRUN)), overruns, error);
    $display("tick storm: about %0d ticks made, %0d dropped over %0d shards", made, overruns, SHARDS);
    if (error !== 1'b0 || overruns < SHARDS || longint'(overruns) > SHARDS * (made + 4))
      fail($sformatf("OVERRUN is %0d (pslverr %b) after about %0d ticks to %0d shards",
                     overruns, error, made, SHARDS));
    model.count[CNT_OVERRUN] = overruns;
    free_timing = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng    = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name[0]));
    model  = new(WAYS);
    solver = new();
    shadow_reset();
    config_dirty = 1'b0;
    pclk_in_clk  = 1;
    while (real'(pclk_in_clk) * period_ns < 10.0)
      pclk_in_clk++;

    case (test_name)
      "workload":     watchdog_cycles = 40000;
      "latency":      watchdog_cycles = 20000;
      "backpressure": watchdog_cycles = 40000;
      "dr5":          watchdog_cycles = 40000;
      "dr1":          watchdog_cycles = 60000;
      "dr2":          watchdog_cycles = 100000;
      "dr3":          watchdog_cycles = 40000;
      "dr4":          watchdog_cycles = 80000;
      "models":       watchdog_cycles = 40000;
      default:        watchdog_cycles = 25000;
    endcase

    // Both resets asserted before the first edge, released apart. A falling
    // edge, not a low start, is what clears the synchronizers' first stages
    // in simulation.
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    hold_reset($realtime);
    presetn <= 1'b1;
    hold_reset(rst_n_fell);
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;

    // The shards clear their tables after reset, well within this wait
    repeat (1000) @(posedge clk);
    apb_check(REG_STATUS, STATUS_IDLE);

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "reset_access": run_reset_access();
      "dr1":          run_dr1();
      "dr2":          run_dr2();
      "dr3":          run_dr3();
      "dr4":          run_dr4();
      "dr5":          run_dr5();
      "models":       run_models();
      default: begin
        fail($sformatf("no run named %s", test_name));
        finish_fail();
      end
    endcase
    finish_run();
  end

endmodule
