// ===========================================================================
// syncache_shard_pipeline.v : bucket lookup, forward and decide
// ===========================================================================

module syncache_shard_pipeline #(
    parameter WAYS = 4
) (
    input  wire                    clk,
    input  wire                    reset_n,
    input  wire                    scan_en,

    input  wire [63:0]             isn_key,
    input  wire [2:0]              retx_limit,
    input  wire [5:0]              now,

    input  wire                    issue_cycle,
    input  wire                    issue,
    input  wire                    issue_request,
    input  wire                    issue_sweep,
    input  wire                    issue_tick,
    input  wire [7:0]              issue_bucket,
    input  wire [5:0]              issue_slot,
    input  wire [307:0]            issue_data,

    input  wire                    clearing,
    input  wire [7:0]              clear_address,

    output wire                    tag_ce,
    output wire                    tag_we,
    output wire [7:0]              tag_addr,
    output wire [127:0]            tag_wd,
    input  wire [127:0]            tag_rd,

    output wire [2*WAYS-1:0]       record_ce,
    output wire [2*WAYS-1:0]       record_we,
    output wire [7:0]              record_addr,
    output wire [127:0]            record_wd_low,
    output wire [127:0]            record_wd_high,
    input  wire [2*WAYS*128-1:0]   record_rd,

    output wire                    wheel_ce,
    output wire                    wheel_we,
    output wire [5:0]              wheel_addr,
    output wire [255:0]            wheel_wd,
    input  wire [255:0]            wheel_rd,

    output reg                     front_valid,
    output reg                     front_sweep,
    output reg                     front_tick,
    output reg                     back_valid,

    output wire                    result_push,
    output wire [289:0]            result_data,
    output wire                    result_release,

    output wire                    sweep_load,
    output wire [255:0]            sweep_word,
    output wire                    sweep_done,
    output wire [7:0]              sweep_done_bucket,

    output wire                    event_insert,
    output wire                    event_duplicate,
    output wire                    event_evict,
    output wire                    event_promote,
    output wire                    event_ack_miss,
    output wire                    event_retransmit,
    output wire                    event_expire
);

localparam [5:0] TOP_AGE  = WAYS - 1;
localparam       TAG_BITS = 32 * WAYS;

// ===========================================================================
// Issue: front operation register
// ===========================================================================

reg [7:0]   front_bucket;
reg [5:0]   front_slot;
reg         front_forward_tag;
reg         front_forward_wheel;

reg         front_kind;
reg [15:0]  front_fp;
reg [4:0]   front_hash_top;
reg [159:0] front_key;
reg [31:0]  front_irs;
reg [31:0]  front_ack;
reg [31:0]  front_tsval;
reg [21:0]  front_options;

wire front_control_clk;
wire front_request_clk;

always @(posedge clk) begin
    if (!reset_n)
        front_valid <= 1'b0;
    else if (issue_cycle)
        front_valid <= issue;
end

syncache_clock_gate u_front_control_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (front_control_clk)
);

// The forward flags compare against the operation issued one slot before
always @(posedge front_control_clk) begin
    front_sweep         <= issue_sweep;
    front_tick          <= issue_tick;
    front_bucket        <= issue_bucket;
    front_slot          <= issue_slot;
    front_forward_tag   <= front_valid & ~front_tick & (issue_bucket == front_bucket);
    front_forward_wheel <= front_valid & (issue_slot == front_slot);
end

syncache_clock_gate u_front_request_gate (
    .clk         (clk),
    .enable      (issue_request),
    .test_enable (scan_en),
    .gated_clk   (front_request_clk)
);

// An ACK is held with seq - 1 and ack - 1, the peer ISN and local ISN that
// it must match, and a SYN with its seq as the peer ISN.
always @(posedge front_request_clk) begin
    front_kind     <= issue_data[0];
    front_fp       <= issue_data[24:9];
    front_hash_top <= issue_data[29:25];
    front_key      <= issue_data[189:30];
    front_irs      <= issue_data[221:190] - {31'd0, issue_data[0]};
    front_ack      <= issue_data[253:222] - 32'd1;
    front_tsval    <= issue_data[285:254];
    front_options  <= issue_data[307:286];
end

wire front_request = ~front_sweep & ~front_tick;
wire front_syn     = front_request & ~front_kind;

// ===========================================================================
// S1: SRAM data registers
// ===========================================================================

reg  [TAG_BITS-1:0] s1_tag;
reg  [255:0]        s1_wheel;
wire [127:0]        s1_record [0:2*WAYS-1];
wire                s1_tag_clk;
wire                s1_wheel_clk;

wire s1_tag_load   = ~issue_cycle & front_valid & ~front_tick;
wire s1_wheel_load = ~issue_cycle & front_valid;

syncache_clock_gate u_s1_tag_gate (
    .clk         (clk),
    .enable      (s1_tag_load),
    .test_enable (scan_en),
    .gated_clk   (s1_tag_clk)
);

syncache_clock_gate u_s1_wheel_gate (
    .clk         (clk),
    .enable      (s1_wheel_load),
    .test_enable (scan_en),
    .gated_clk   (s1_wheel_clk)
);

always @(posedge s1_tag_clk) begin
    s1_tag <= tag_rd[TAG_BITS-1:0];
end

always @(posedge s1_wheel_clk) begin
    s1_wheel <= wheel_rd;
end

genvar bank;
generate
    for (bank = 0; bank < 2 * WAYS; bank = bank + 1) begin : gen_s1_record
        wire        bank_clk;
        reg [127:0] data;

        syncache_clock_gate u_gate (
            .clk         (clk),
            .enable      (s1_tag_load),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always @(posedge bank_clk) begin
            data <= record_rd[128 * bank +: 128];
        end

        assign s1_record[bank] = data;
    end
endgenerate

// ===========================================================================
// S2: forward from the last write
// ===========================================================================

// The back register still holds the operation issued one slot before, whose
// writes landed at the last edge, and serves as the last-write register. The
// selects are registered at that edge, one copy per way or quarter word, to
// keep their fan-out off the compare path.
reg  [WAYS-1:0]     forward_tag;
reg  [WAYS-1:0]     forward_record;
reg  [3:0]          forward_wheel;

reg                 back_syn;
reg                 back_ack;
reg                 back_sweep;
reg                 back_tick;
reg  [7:0]          back_bucket;
reg  [5:0]          back_slot;
reg  [WAYS-1:0]     back_match;
reg                 back_promote;
reg  [WAYS-1:0]     back_insert_way;
reg                 back_evict;
reg                 back_found;
reg                 back_due_more;
reg                 back_expire;
reg  [TAG_BITS-1:0] back_tag;
reg  [255:0]        back_wheel;
reg  [159:0]        back_key;
reg  [31:0]         back_irs;
reg  [31:0]         back_tsval;
reg  [21:0]         back_options;
reg  [4:0]          back_hash_top;
reg  [2:0]          back_retries;

reg  [TAG_BITS-1:0] tag;
reg  [255:0]        wheel;

always @* begin : forward_mux
    integer way;
    for (way = 0; way < WAYS; way = way + 1)
        tag[32 * way +: 32] = forward_tag[way] ? back_tag[32 * way +: 32] : s1_tag[32 * way +: 32];
    for (way = 0; way < 4; way = way + 1)
        wheel[64 * way +: 64] = forward_wheel[way] ? back_wheel[64 * way +: 64] : s1_wheel[64 * way +: 64];
end

// ===========================================================================
// S2: compare every way
// ===========================================================================

wire [WAYS-1:0]     way_valid;
wire [WAYS-1:0]     way_match;
wire [WAYS-1:0]     way_irs_match;
wire [WAYS-1:0]     way_due;
wire [16*WAYS-1:0]  way_fp;
wire [3*WAYS-1:0]   way_retx;
wire [6*WAYS-1:0]   way_age;
wire [160*WAYS-1:0] way_key;
wire [32*WAYS-1:0]  way_irs;
wire [22*WAYS-1:0]  way_options;
wire [32*WAYS-1:0]  way_tsval;
wire [5*WAYS-1:0]   way_hash_top;

genvar index;
generate
    for (index = 0; index < WAYS; index = index + 1) begin : gen_way
        syncache_shard_way u_way (
            .tag_word        (tag[32 * index +: 32]),
            .record_low      (s1_record[2 * index]),
            .record_high     (s1_record[2 * index + 1]),
            .forward         (forward_record[index]),
            .forward_key     (back_key),
            .forward_irs     (back_irs),
            .forward_options (back_options),
            .request_fp      (front_fp),
            .request_key     (front_key),
            .request_irs     (front_irs),
            .now             (now),
            .valid           (way_valid[index]),
            .match           (way_match[index]),
            .irs_match       (way_irs_match[index]),
            .due             (way_due[index]),
            .fp              (way_fp[16 * index +: 16]),
            .retx            (way_retx[3 * index +: 3]),
            .age             (way_age[6 * index +: 6]),
            .key             (way_key[160 * index +: 160]),
            .irs             (way_irs[32 * index +: 32]),
            .options         (way_options[22 * index +: 22]),
            .tsval           (way_tsval[32 * index +: 32]),
            .hash_top        (way_hash_top[5 * index +: 5])
        );
    end
endgenerate

// ===========================================================================
// S2: choose ways
// ===========================================================================

wire [WAYS-1:0] way_free   = ~way_valid;
wire            any_free   = |way_free;
wire [WAYS-1:0] first_free = way_free & ~(way_free - {{(WAYS-1){1'b0}}, 1'b1});
wire [WAYS-1:0] due_first  = way_due & ~(way_due - {{(WAYS-1){1'b0}}, 1'b1});
wire            due_found  = |way_due;
wire            due_more   = |(way_due & ~due_first);

reg  [WAYS-1:0] way_oldest;
reg  [5:0] valid_count;

// Age order of every pair, ready before the key compare ends
reg  [WAYS-1:0] older [0:WAYS-1];

always @* begin : way_order
    integer way;
    integer other;
    valid_count = 6'd0;
    for (way = 0; way < WAYS; way = way + 1) begin
        way_oldest[way] = way_valid[way] & (way_age[6 * way +: 6] == 6'd0);
        valid_count     = valid_count + {5'd0, way_valid[way]};
        for (other = 0; other < WAYS; other = other + 1)
            older[way][other] = way_valid[way] & (way_age[6 * way +: 6] > way_age[6 * other +: 6]);
    end
end

// A full bucket evicts the way of age 0, and the insert takes the top age
wire [WAYS-1:0] insert_way = any_free ? first_free : way_oldest;
wire [5:0]      insert_age = any_free ? valid_count : TOP_AGE;

reg [2:0]  due_retx;
reg [21:0] due_options;
reg [2:0]  match_retx;
reg [21:0] match_options;

always @* begin : way_select
    integer way;
    due_retx      = 3'd0;
    due_options   = 22'd0;
    match_retx    = 3'd0;
    match_options = 22'd0;
    for (way = 0; way < WAYS; way = way + 1) begin
        due_retx      = due_retx | (way_retx[3 * way +: 3] & {3{due_first[way]}});
        due_options   = due_options | (way_options[22 * way +: 22] & {22{due_first[way]}});
        match_retx    = match_retx | (way_retx[3 * way +: 3] & {3{way_match[way]}});
        match_options = match_options | (way_options[22 * way +: 22] & {22{way_match[way]}});
    end
end

wire expire_due = (due_retx >= retx_limit);

// ===========================================================================
// S2: new tag word
// ===========================================================================

// A sweep frees or retransmits its first due way, an ACK frees its match.
// Freeing a way lowers every older age by one.
reg [TAG_BITS-1:0] insert_tag;
reg [TAG_BITS-1:0] due_free_tag;
reg [TAG_BITS-1:0] match_free_tag;
reg [TAG_BITS-1:0] retransmit_tag;

always @* begin : tag_update
    integer    way;
    reg [31:0] word;
    reg [5:0]  age;
    insert_tag     = tag;
    due_free_tag   = tag;
    match_free_tag = tag;
    retransmit_tag = tag;
    for (way = 0; way < WAYS; way = way + 1) begin
        word = tag[32 * way +: 32];
        age  = word[31:26];

        if (insert_way[way])
            insert_tag[32 * way +: 32] = {insert_age, front_slot, 3'd0, front_fp, 1'b1};
        else if (!any_free)
            insert_tag[32 * way +: 32] = {age - 6'd1, word[25:0]};

        if (due_first[way])
            due_free_tag[32 * way +: 32] = 32'd0;
        else if (|(older[way] & due_first))
            due_free_tag[32 * way +: 32] = {age - 6'd1, word[25:0]};

        if (way_match[way])
            match_free_tag[32 * way +: 32] = 32'd0;
        else if (|(older[way] & way_match))
            match_free_tag[32 * way +: 32] = {age - 6'd1, word[25:0]};

        if (due_first[way])
            retransmit_tag[32 * way +: 32] = {age, front_slot, word[19:17] + 3'd1, word[16:0]};
    end
end

wire [TAG_BITS-1:0] tag_next = front_syn    ? insert_tag :
                               !front_sweep ? match_free_tag :
                               expire_due   ? due_free_tag :
                                              retransmit_tag;

// ===========================================================================
// S2: entry fields and ISN check
// ===========================================================================

reg [159:0] due_key;
reg [31:0]  due_irs;
reg [31:0]  due_tsval;
reg [4:0]   due_hash_top;
reg [15:0]  due_fp;

always @* begin : due_select
    integer way;
    due_key      = 160'd0;
    due_irs      = 32'd0;
    due_tsval    = 32'd0;
    due_hash_top = 5'd0;
    due_fp       = 16'd0;
    for (way = 0; way < WAYS; way = way + 1) begin
        due_key      = due_key | (way_key[160 * way +: 160] & {160{due_first[way]}});
        due_irs      = due_irs | (way_irs[32 * way +: 32] & {32{due_first[way]}});
        due_tsval    = due_tsval | (way_tsval[32 * way +: 32] & {32{due_first[way]}});
        due_hash_top = due_hash_top | (way_hash_top[5 * way +: 5] & {5{due_first[way]}});
        due_fp       = due_fp | (way_fp[16 * way +: 16] & {16{due_first[way]}});
    end
end

// The ACK check starts at the S1 edge and ends here
wire [31:0] expected_isn;

syncache_shard_isn u_check_isn (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (s1_tag_load & ~front_sweep),
    .hash     ({front_hash_top, front_fp, front_bucket}),
    .peer_isn (front_irs),
    .key      (isn_key),
    .isn      (expected_isn)
);

wire ack_valid = (expected_isn == front_ack);
wire promote   = ack_valid & |(way_match & way_irs_match);

wire [255:0] bucket_bit = {255'd0, ~front_tick} << front_bucket;

// ===========================================================================
// S2 register
// ===========================================================================

wire back_load = issue_cycle & front_valid;
wire back_clk;

always @(posedge clk) begin
    if (!reset_n)
        back_valid <= 1'b0;
    else
        back_valid <= back_load;
end

syncache_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
);

always @(posedge back_clk) begin
    back_syn        <= front_syn;
    back_ack        <= front_request & front_kind;
    back_sweep      <= front_sweep;
    back_tick       <= front_tick;
    back_bucket     <= front_bucket;
    back_slot       <= front_slot;
    back_match      <= way_match;
    back_promote    <= promote;
    back_insert_way <= insert_way;
    back_evict      <= ~any_free;
    back_found      <= due_found;
    back_due_more   <= due_more;
    back_expire     <= expire_due;
    back_tag        <= tag_next;
    back_wheel      <= wheel | bucket_bit;
    back_key        <= front_sweep ? due_key : front_key;
    back_irs        <= front_sweep ? due_irs : front_irs;
    back_tsval      <= front_sweep ? due_tsval : front_tsval;
    back_options    <= front_syn ? front_options : front_sweep ? due_options : match_options;
    back_hash_top   <= front_sweep ? due_hash_top : front_hash_top;
    back_retries    <= front_syn ? 3'd0 : front_sweep ? due_retx + 3'd1 : match_retx;
end

// The result ISN starts at the S2 edge and ends in S3
wire [31:0] result_isn;

syncache_shard_isn u_result_isn (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (back_load),
    .hash     (front_sweep ? {due_hash_top, due_fp, front_bucket} : {front_hash_top, front_fp, front_bucket}),
    .peer_isn (front_sweep ? due_irs : front_irs),
    .key      (isn_key),
    .isn      (result_isn)
);

// ===========================================================================
// S3: decide
// ===========================================================================

wire duplicate  = back_valid & back_syn & |back_match;
wire insert     = back_valid & back_syn & ~|back_match;
wire promoted   = back_valid & back_ack & back_promote;
wire missed     = back_valid & back_ack & ~back_promote;
wire retransmit = back_valid & back_sweep & back_found & ~back_expire;
wire expire     = back_valid & back_sweep & back_found & back_expire;

wire tag_write    = insert | promoted | retransmit | expire;
wire wheel_write  = insert | retransmit | (back_valid & back_tick);

// A duplicate SYN leaves its entry, record and timer as they are
wire record_write = insert;

// The next operation takes these writes from the back register when its
// issue compare matched. The tick's write of zeros is never forwarded.
wire forward_bucket = front_valid & front_forward_tag;
wire forward_slot   = front_valid & front_forward_wheel;

always @(posedge clk) begin
    if (!reset_n) begin
        forward_tag    <= {WAYS{1'b0}};
        forward_record <= {WAYS{1'b0}};
        forward_wheel  <= 4'd0;
    end else begin
        forward_tag    <= {WAYS{forward_bucket & tag_write}};
        forward_record <= {WAYS{forward_bucket & record_write}} & back_insert_way;
        forward_wheel  <= {4{forward_slot & (insert | retransmit)}};
    end
end

// ===========================================================================
// S3: result
// ===========================================================================

assign result_push    = insert | promoted | retransmit;
assign result_release = back_valid & ~back_tick & ~result_push;
assign result_data    = {back_bucket, back_retries, back_options, back_tsval, result_isn, back_irs, back_key, back_ack};

assign sweep_load        = back_valid & back_tick;
assign sweep_word        = back_wheel;
assign sweep_done        = back_valid & back_sweep & ~back_due_more;
assign sweep_done_bucket = back_bucket;

assign event_insert     = insert;
assign event_duplicate  = duplicate;
assign event_evict      = insert & back_evict;
assign event_promote    = promoted;
assign event_ack_miss   = missed;
assign event_retransmit = retransmit;
assign event_expire     = expire;

// ===========================================================================
// SRAM pins
// ===========================================================================

// Reads go out at issue edges and writes at the edges between, so the back
// register owns the address whenever it is valid.
wire [7:0] bucket_address = back_valid ? back_bucket : issue_bucket;
wire       read_tag       = issue & ~issue_tick;
wire       wheel_clear    = clearing & (clear_address[7:6] == 2'd0);

assign tag_ce   = clearing | tag_write | read_tag;
assign tag_we   = clearing | tag_write;
assign tag_addr = clearing ? clear_address : bucket_address;
assign tag_wd   = back_tag & {TAG_BITS{~clearing}};

assign record_addr    = bucket_address;
assign record_wd_low  = back_key[127:0];
assign record_wd_high = {5'd0, back_hash_top, back_options, back_tsval, back_irs, back_key[159:128]};

generate
    for (bank = 0; bank < 2 * WAYS; bank = bank + 1) begin : gen_record_pins
        assign record_we[bank] = record_write & back_insert_way[bank / 2];
        assign record_ce[bank] = read_tag | record_we[bank];
    end
endgenerate

// The tick clears the slot that it has read into the sweep register
assign wheel_ce   = wheel_clear | wheel_write | issue;
assign wheel_we   = wheel_clear | wheel_write;
assign wheel_addr = clearing ? clear_address[5:0] : back_valid ? back_slot : issue_slot;
assign wheel_wd   = back_wheel & {256{~clearing & ~back_tick}};

endmodule
