// ===========================================================================
// syncache.v : SYN cache top level
// ===========================================================================

module syncache (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         rx_valid,
    output wire         rx_ready,
    input  wire [511:0] rx_data,

    output wire         promo_valid,
    input  wire         promo_ready,
    output wire [511:0] promo_data,

    output wire         synack_valid,
    input  wire         synack_ready,
    output wire [511:0] synack_data,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out
);

// ===========================================================================
// Resets
// ===========================================================================

wire core_rst_n;
wire apb_rst_n;

syncache_reset_synchronizer u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
);

syncache_reset_synchronizer u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_rst_n)
);

// One register per shard column carries the reset along the spine
reg  [3:0] column_rst_n;
wire [3:0] shard_rst_n = column_rst_n | {4{scan_mode}};

always @(posedge clk) begin
    column_rst_n <= {4{core_rst_n}};
end

// ===========================================================================
// Configuration and status
// ===========================================================================

wire         enable;
wire         dirty;
wire [31:0]  apb_tick_period;
wire [5:0]   apb_rto;
wire [2:0]   apb_retx_limit;
wire [191:1] apb_hash_key;
wire [63:0]  apb_isn_key;
wire         core_idle;
wire         core_active;
wire         core_copy_used;
wire         counter_request;
wire [3:0]   counter_index;
wire         counter_acknowledge;
wire [31:0]  counter_snapshot;

syncache_apb u_apb (
    .pclk                (pclk),
    .preset_n            (apb_rst_n),
    .scan_en             (scan_en),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .paddr               (apb_paddr),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .enable              (enable),
    .dirty               (dirty),
    .tick_period         (apb_tick_period),
    .rto                 (apb_rto),
    .retx_limit          (apb_retx_limit),
    .hash_key            (apb_hash_key),
    .isn_key             (apb_isn_key),
    .core_idle           (core_idle),
    .core_active         (core_active),
    .core_copy_used      (core_copy_used),
    .core_rst_n          (core_rst_n),
    .counter_request     (counter_request),
    .counter_index       (counter_index),
    .counter_acknowledge (counter_acknowledge),
    .counter_snapshot    (counter_snapshot)
);

wire [31:0]  tick_period;
wire [5:0]   rto;
wire [2:0]   retx_limit;
wire [191:1] hash_key;
wire [63:0]  isn_key;
wire         shards_ready;
wire         shards_idle;
wire         pipeline_empty;
wire         dispatched;
wire         tick;
wire         accept;
wire         clear;

syncache_control u_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .dirty          (dirty),
    .tick_period_in (apb_tick_period),
    .rto_in         (apb_rto),
    .retx_limit_in  (apb_retx_limit),
    .hash_key_in    (apb_hash_key),
    .isn_key_in     (apb_isn_key),
    .tick_period    (tick_period),
    .rto            (rto),
    .retx_limit     (retx_limit),
    .hash_key       (hash_key),
    .isn_key        (isn_key),
    .shards_ready   (shards_ready),
    .shards_idle    (shards_idle),
    .pipeline_empty (pipeline_empty),
    .dispatched     (dispatched),
    .tick           (tick),
    .accept         (accept),
    .active         (core_active),
    .idle           (core_idle),
    .clear          (clear),
    .copy_used      (core_copy_used)
);

syncache_tick_generator u_tick_generator (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .active (core_active),
    .period (tick_period),
    .tick   (tick)
);

// ===========================================================================
// Counters
// ===========================================================================

wire        syn_accepted;
wire        ack_accepted;
wire [23:0] west_events;
wire [23:0] east_events;

syncache_counters u_counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .syn_accepted (syn_accepted),
    .ack_accepted (ack_accepted),
    .west_events  (west_events),
    .east_events  (east_events),
    .request      (counter_request),
    .index        (counter_index),
    .acknowledge  (counter_acknowledge),
    .snapshot     (counter_snapshot)
);

// ===========================================================================
// Ingress and hash
// ===========================================================================

// Used descriptor fields, kind moved to bit 0. TSecr and the reserved bits
// are not kept.
wire [278:0] rx_descriptor = {rx_data[309:288], rx_data[255:0], rx_data[310]};

wire         head_descriptor_valid;
wire [278:0] head_descriptor;
wire         ingress_pop;
wire         ingress_empty;

syncache_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_descriptor   (rx_descriptor),
    .rx_ready        (rx_ready),
    .accept          (accept),
    .head_valid      (head_descriptor_valid),
    .head_descriptor (head_descriptor),
    .pop             (ingress_pop),
    .syn_accepted    (syn_accepted),
    .ack_accepted    (ack_accepted),
    .empty           (ingress_empty)
);

wire         hash_ready;
wire         hash_valid;
wire [31:0]  hash;
wire [278:0] hash_descriptor;
wire         dispatch_ready;

assign ingress_pop = head_descriptor_valid & hash_ready;

syncache_hash u_hash (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .key            (hash_key),
    .in_valid       (head_descriptor_valid),
    .in_descriptor  (head_descriptor),
    .in_ready       (hash_ready),
    .out_valid      (hash_valid),
    .out_hash       (hash),
    .out_descriptor (hash_descriptor),
    .out_ready      (dispatch_ready)
);

// ===========================================================================
// Dispatch and request station
// ===========================================================================

wire [7:0]   column_req_credit;
wire [3:0]   station_credit;
wire [7:0]   dispatch_req_valid;
wire [307:0] dispatch_req_data;
wire         dispatch_empty;

// Columns 2 and 3 return their credits through the station as well
wire [7:0] credit_return = {station_credit[3:2], column_req_credit[5:4], station_credit[1:0], column_req_credit[1:0]};

assign dispatched = |dispatch_req_valid;

syncache_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (hash_valid),
    .in_hash       (hash),
    .in_descriptor (hash_descriptor),
    .in_ready      (dispatch_ready),
    .credit_return (credit_return),
    .req_valid     (dispatch_req_valid),
    .req_data      (dispatch_req_data),
    .empty         (dispatch_empty)
);

wire [3:0]   station_req_valid;
wire [307:0] station_req_data;
wire         station_empty;

syncache_request_station u_request_station (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   ({dispatch_req_valid[7:6], dispatch_req_valid[3:2]}),
    .in_data    (dispatch_req_data),
    .out_valid  (station_req_valid),
    .out_data   (station_req_data),
    .credit_in  ({column_req_credit[7:6], column_req_credit[3:2]}),
    .credit_out (station_credit),
    .empty      (station_empty)
);

// ===========================================================================
// Middle of the spine
// ===========================================================================

// Tick, clear and the shards' configuration pass one register here and one
// in each column pair, so that every column gets its tick in the same
// cycle. Status and the east half's events come back the same way. The
// configuration is static while the core is idle, but it is registered like
// the rest so that no path needs an exception.
wire [1:0]  pair_ready;
wire [1:0]  pair_idle;
wire [47:0] pair_events;

reg        middle_tick;
reg        middle_clear;
reg [63:0] middle_isn_key;
reg [5:0]  middle_rto;
reg [2:0]  middle_retx_limit;
reg        middle_ready;
reg        middle_idle;
reg [23:0] middle_events;

always @(posedge clk) begin
    middle_tick       <= tick;
    middle_clear      <= clear;
    middle_isn_key    <= isn_key;
    middle_rto        <= rto;
    middle_retx_limit <= retx_limit;
    middle_ready      <= &pair_ready;
    middle_idle       <= &pair_idle;
    middle_events     <= pair_events[47:24];
end

assign shards_ready = middle_ready;
assign shards_idle  = middle_idle;
assign west_events  = pair_events[23:0];
assign east_events  = middle_events;

// ===========================================================================
// Column pairs
// ===========================================================================

// Pair p serves columns 2p and 2p+1, that is u_shard(2p), u_shard(2p+1),
// u_shard(2p+4) and u_shard(2p+5), from the spine between those columns.
// Each event is summed over the four shards before its register.
wire [1:0]   pair_tick;
wire [1:0]   pair_clear;
wire [127:0] pair_isn_key;
wire [11:0]  pair_rto;
wire [5:0]   pair_retx_limit;
wire [7:0]   shard_ready;
wire [7:0]   shard_idle;
wire [63:0]  shard_events;
wire [7:0]   shard_req_credit;

genvar pair;
genvar kind;
generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : column_pair
        wire [3:0]  member_ready  = {shard_ready[2*pair+5], shard_ready[2*pair+4],
                                     shard_ready[2*pair+1], shard_ready[2*pair]};
        wire [3:0]  member_idle   = {shard_idle[2*pair+5], shard_idle[2*pair+4],
                                     shard_idle[2*pair+1], shard_idle[2*pair]};
        wire [3:0]  member_credit = {shard_req_credit[2*pair+5], shard_req_credit[2*pair+4],
                                     shard_req_credit[2*pair+1], shard_req_credit[2*pair]};
        wire [23:0] event_sum;

        for (kind = 0; kind < 8; kind = kind + 1) begin : event_kind
            assign event_sum[3*kind +: 3] = {2'd0, shard_events[8*(2*pair)+kind]}
                                          + {2'd0, shard_events[8*(2*pair+1)+kind]}
                                          + {2'd0, shard_events[8*(2*pair+4)+kind]}
                                          + {2'd0, shard_events[8*(2*pair+5)+kind]};
        end

        reg        shard_tick;
        reg        shard_clear;
        reg [63:0] shard_isn_key;
        reg [5:0]  shard_rto;
        reg [2:0]  shard_retx_limit;
        reg        status_ready;
        reg        status_idle;
        reg [23:0] event_counts;
        reg [3:0]  req_credits;

        always @(posedge clk) begin
            shard_tick       <= middle_tick;
            shard_clear      <= middle_clear;
            shard_isn_key    <= middle_isn_key;
            shard_rto        <= middle_rto;
            shard_retx_limit <= middle_retx_limit;
            status_ready     <= &member_ready;
            status_idle      <= &member_idle;
            event_counts     <= event_sum;
            req_credits      <= member_credit;
        end

        assign pair_tick[pair]                = shard_tick;
        assign pair_clear[pair]               = shard_clear;
        assign pair_isn_key[64*pair +: 64]    = shard_isn_key;
        assign pair_rto[6*pair +: 6]          = shard_rto;
        assign pair_retx_limit[3*pair +: 3]   = shard_retx_limit;
        assign pair_ready[pair]               = status_ready;
        assign pair_idle[pair]                = status_idle;
        assign pair_events[24*pair +: 24]     = event_counts;
        assign column_req_credit[2*pair]      = req_credits[0];
        assign column_req_credit[2*pair+1]    = req_credits[1];
        assign column_req_credit[2*pair+4]    = req_credits[2];
        assign column_req_credit[2*pair+5]    = req_credits[3];
    end
endgenerate

// ===========================================================================
// Shards
// ===========================================================================

wire [7:0]    shard_res_valid;
wire [2319:0] shard_res_data;
wire [7:0]    merge_credit;
wire [3:0]    far_credit;
wire [31:0]   shard_scan_out;
wire [7:0]    chain_in = scan_in[7:0] & {8{scan_mode}};

syncache_shard u_shard0 (
    .clk            (clk),
    .rst_n          (shard_rst_n[0]),
    .tick           (pair_tick[0]),
    .req_valid      (dispatch_req_valid[0]),
    .req_data       (dispatch_req_data),
    .req_credit     (shard_req_credit[0]),
    .res_valid      (shard_res_valid[0]),
    .res_data       (shard_res_data[289:0]),
    .res_credit     (far_credit[0]),
    .cfg_isn_key    (pair_isn_key[63:0]),
    .cfg_rto        (pair_rto[5:0]),
    .cfg_retx_limit (pair_retx_limit[2:0]),
    .cfg_clear      (pair_clear[0]),
    .status_ready   (shard_ready[0]),
    .status_idle    (shard_idle[0]),
    .evt_insert     (shard_events[0]),
    .evt_duplicate  (shard_events[1]),
    .evt_evict      (shard_events[2]),
    .evt_promote    (shard_events[3]),
    .evt_ack_miss   (shard_events[4]),
    .evt_retransmit (shard_events[5]),
    .evt_expire     (shard_events[6]),
    .evt_overrun    (shard_events[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({shard_scan_out[2:0], chain_in[0]}),
    .scan_out       (shard_scan_out[3:0])
);

syncache_shard u_shard1 (
    .clk            (clk),
    .rst_n          (shard_rst_n[1]),
    .tick           (pair_tick[0]),
    .req_valid      (dispatch_req_valid[1]),
    .req_data       (dispatch_req_data),
    .req_credit     (shard_req_credit[1]),
    .res_valid      (shard_res_valid[1]),
    .res_data       (shard_res_data[579:290]),
    .res_credit     (merge_credit[1]),
    .cfg_isn_key    (pair_isn_key[63:0]),
    .cfg_rto        (pair_rto[5:0]),
    .cfg_retx_limit (pair_retx_limit[2:0]),
    .cfg_clear      (pair_clear[0]),
    .status_ready   (shard_ready[1]),
    .status_idle    (shard_idle[1]),
    .evt_insert     (shard_events[8]),
    .evt_duplicate  (shard_events[9]),
    .evt_evict      (shard_events[10]),
    .evt_promote    (shard_events[11]),
    .evt_ack_miss   (shard_events[12]),
    .evt_retransmit (shard_events[13]),
    .evt_expire     (shard_events[14]),
    .evt_overrun    (shard_events[15]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({shard_scan_out[6:4], chain_in[1]}),
    .scan_out       (shard_scan_out[7:4])
);

syncache_shard u_shard2 (
    .clk            (clk),
    .rst_n          (shard_rst_n[2]),
    .tick           (pair_tick[1]),
    .req_valid      (station_req_valid[0]),
    .req_data       (station_req_data),
    .req_credit     (shard_req_credit[2]),
    .res_valid      (shard_res_valid[2]),
    .res_data       (shard_res_data[869:580]),
    .res_credit     (merge_credit[2]),
    .cfg_isn_key    (pair_isn_key[127:64]),
    .cfg_rto        (pair_rto[11:6]),
    .cfg_retx_limit (pair_retx_limit[5:3]),
    .cfg_clear      (pair_clear[1]),
    .status_ready   (shard_ready[2]),
    .status_idle    (shard_idle[2]),
    .evt_insert     (shard_events[16]),
    .evt_duplicate  (shard_events[17]),
    .evt_evict      (shard_events[18]),
    .evt_promote    (shard_events[19]),
    .evt_ack_miss   (shard_events[20]),
    .evt_retransmit (shard_events[21]),
    .evt_expire     (shard_events[22]),
    .evt_overrun    (shard_events[23]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({shard_scan_out[10:8], chain_in[2]}),
    .scan_out       (shard_scan_out[11:8])
);

syncache_shard u_shard3 (
    .clk            (clk),
    .rst_n          (shard_rst_n[3]),
    .tick           (pair_tick[1]),
    .req_valid      (station_req_valid[1]),
    .req_data       (station_req_data),
    .req_credit     (shard_req_credit[3]),
    .res_valid      (shard_res_valid[3]),
    .res_data       (shard_res_data[1159:870]),
    .res_credit     (far_credit[1]),
    .cfg_isn_key    (pair_isn_key[127:64]),
    .cfg_rto        (pair_rto[11:6]),
    .cfg_retx_limit (pair_retx_limit[5:3]),
    .cfg_clear      (pair_clear[1]),
    .status_ready   (shard_ready[3]),
    .status_idle    (shard_idle[3]),
    .evt_insert     (shard_events[24]),
    .evt_duplicate  (shard_events[25]),
    .evt_evict      (shard_events[26]),
    .evt_promote    (shard_events[27]),
    .evt_ack_miss   (shard_events[28]),
    .evt_retransmit (shard_events[29]),
    .evt_expire     (shard_events[30]),
    .evt_overrun    (shard_events[31]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({shard_scan_out[14:12], chain_in[3]}),
    .scan_out       (shard_scan_out[15:12])
);

syncache_shard u_shard4 (
    .clk            (clk),
    .rst_n          (shard_rst_n[0]),
    .tick           (pair_tick[0]),
    .req_valid      (dispatch_req_valid[4]),
    .req_data       (dispatch_req_data),
    .req_credit     (shard_req_credit[4]),
    .res_valid      (shard_res_valid[4]),
    .res_data       (shard_res_data[1449:1160]),
    .res_credit     (far_credit[2]),
    .cfg_isn_key    (pair_isn_key[63:0]),
    .cfg_rto        (pair_rto[5:0]),
    .cfg_retx_limit (pair_retx_limit[2:0]),
    .cfg_clear      (pair_clear[0]),
    .status_ready   (shard_ready[4]),
    .status_idle    (shard_idle[4]),
    .evt_insert     (shard_events[32]),
    .evt_duplicate  (shard_events[33]),
    .evt_evict      (shard_events[34]),
    .evt_promote    (shard_events[35]),
    .evt_ack_miss   (shard_events[36]),
    .evt_retransmit (shard_events[37]),
    .evt_expire     (shard_events[38]),
    .evt_overrun    (shard_events[39]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({shard_scan_out[18:16], chain_in[4]}),
    .scan_out       (shard_scan_out[19:16])
);

syncache_shard u_shard5 (
    .clk            (clk),
    .rst_n          (shard_rst_n[1]),
    .tick           (pair_tick[0]),
    .req_valid      (dispatch_req_valid[5]),
    .req_data       (dispatch_req_data),
    .req_credit     (shard_req_credit[5]),
    .res_valid      (shard_res_valid[5]),
    .res_data       (shard_res_data[1739:1450]),
    .res_credit     (merge_credit[5]),
    .cfg_isn_key    (pair_isn_key[63:0]),
    .cfg_rto        (pair_rto[5:0]),
    .cfg_retx_limit (pair_retx_limit[2:0]),
    .cfg_clear      (pair_clear[0]),
    .status_ready   (shard_ready[5]),
    .status_idle    (shard_idle[5]),
    .evt_insert     (shard_events[40]),
    .evt_duplicate  (shard_events[41]),
    .evt_evict      (shard_events[42]),
    .evt_promote    (shard_events[43]),
    .evt_ack_miss   (shard_events[44]),
    .evt_retransmit (shard_events[45]),
    .evt_expire     (shard_events[46]),
    .evt_overrun    (shard_events[47]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({shard_scan_out[22:20], chain_in[5]}),
    .scan_out       (shard_scan_out[23:20])
);

syncache_shard u_shard6 (
    .clk            (clk),
    .rst_n          (shard_rst_n[2]),
    .tick           (pair_tick[1]),
    .req_valid      (station_req_valid[2]),
    .req_data       (station_req_data),
    .req_credit     (shard_req_credit[6]),
    .res_valid      (shard_res_valid[6]),
    .res_data       (shard_res_data[2029:1740]),
    .res_credit     (merge_credit[6]),
    .cfg_isn_key    (pair_isn_key[127:64]),
    .cfg_rto        (pair_rto[11:6]),
    .cfg_retx_limit (pair_retx_limit[5:3]),
    .cfg_clear      (pair_clear[1]),
    .status_ready   (shard_ready[6]),
    .status_idle    (shard_idle[6]),
    .evt_insert     (shard_events[48]),
    .evt_duplicate  (shard_events[49]),
    .evt_evict      (shard_events[50]),
    .evt_promote    (shard_events[51]),
    .evt_ack_miss   (shard_events[52]),
    .evt_retransmit (shard_events[53]),
    .evt_expire     (shard_events[54]),
    .evt_overrun    (shard_events[55]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({shard_scan_out[26:24], chain_in[6]}),
    .scan_out       (shard_scan_out[27:24])
);

syncache_shard u_shard7 (
    .clk            (clk),
    .rst_n          (shard_rst_n[3]),
    .tick           (pair_tick[1]),
    .req_valid      (station_req_valid[3]),
    .req_data       (station_req_data),
    .req_credit     (shard_req_credit[7]),
    .res_valid      (shard_res_valid[7]),
    .res_data       (shard_res_data[2319:2030]),
    .res_credit     (far_credit[3]),
    .cfg_isn_key    (pair_isn_key[127:64]),
    .cfg_rto        (pair_rto[11:6]),
    .cfg_retx_limit (pair_retx_limit[5:3]),
    .cfg_clear      (pair_clear[1]),
    .status_ready   (shard_ready[7]),
    .status_idle    (shard_idle[7]),
    .evt_insert     (shard_events[56]),
    .evt_duplicate  (shard_events[57]),
    .evt_evict      (shard_events[58]),
    .evt_promote    (shard_events[59]),
    .evt_ack_miss   (shard_events[60]),
    .evt_retransmit (shard_events[61]),
    .evt_expire     (shard_events[62]),
    .evt_overrun    (shard_events[63]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({shard_scan_out[30:28], chain_in[7]}),
    .scan_out       (shard_scan_out[31:28])
);

// ===========================================================================
// Result stations
// ===========================================================================

// The merge sits in the middle of the spine, so the far columns 0 and 3
// reach it through a station and columns 1 and 2 directly. Index i of the
// far buses serves u_shard0, u_shard3, u_shard4 and u_shard7 in that order.
wire [3:0]    far_res_valid;
wire [1159:0] far_res_data;

syncache_result_station u_result_station0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (shard_res_valid[0]),
    .in_data    (shard_res_data[289:0]),
    .out_valid  (far_res_valid[0]),
    .out_data   (far_res_data[289:0]),
    .credit_in  (merge_credit[0]),
    .credit_out (far_credit[0])
);

syncache_result_station u_result_station3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (shard_res_valid[3]),
    .in_data    (shard_res_data[1159:870]),
    .out_valid  (far_res_valid[1]),
    .out_data   (far_res_data[579:290]),
    .credit_in  (merge_credit[3]),
    .credit_out (far_credit[1])
);

syncache_result_station u_result_station4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (shard_res_valid[4]),
    .in_data    (shard_res_data[1449:1160]),
    .out_valid  (far_res_valid[2]),
    .out_data   (far_res_data[869:580]),
    .credit_in  (merge_credit[4]),
    .credit_out (far_credit[2])
);

syncache_result_station u_result_station7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (shard_res_valid[7]),
    .in_data    (shard_res_data[2319:2030]),
    .out_valid  (far_res_valid[3]),
    .out_data   (far_res_data[1159:870]),
    .credit_in  (merge_credit[7]),
    .credit_out (far_credit[3])
);

// ===========================================================================
// Merge
// ===========================================================================

// A promotion has kind 1, a SYN-ACK request kind 0
wire [7:0]    head_valid;
wire [7:0]    head_kind;
wire [2319:0] head_data;
wire [7:0]    head_pop;
wire [7:0]    merge_empty;

syncache_merge_buffer u_merge_buffer0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (far_res_valid[0]),
    .in_data    (far_res_data[289:0]),
    .head_valid (head_valid[0]),
    .head_kind  (head_kind[0]),
    .head_data  (head_data[289:0]),
    .pop        (head_pop[0]),
    .credit     (merge_credit[0]),
    .empty      (merge_empty[0])
);

syncache_merge_buffer u_merge_buffer1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (shard_res_valid[1]),
    .in_data    (shard_res_data[579:290]),
    .head_valid (head_valid[1]),
    .head_kind  (head_kind[1]),
    .head_data  (head_data[579:290]),
    .pop        (head_pop[1]),
    .credit     (merge_credit[1]),
    .empty      (merge_empty[1])
);

syncache_merge_buffer u_merge_buffer2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (shard_res_valid[2]),
    .in_data    (shard_res_data[869:580]),
    .head_valid (head_valid[2]),
    .head_kind  (head_kind[2]),
    .head_data  (head_data[869:580]),
    .pop        (head_pop[2]),
    .credit     (merge_credit[2]),
    .empty      (merge_empty[2])
);

syncache_merge_buffer u_merge_buffer3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (far_res_valid[1]),
    .in_data    (far_res_data[579:290]),
    .head_valid (head_valid[3]),
    .head_kind  (head_kind[3]),
    .head_data  (head_data[1159:870]),
    .pop        (head_pop[3]),
    .credit     (merge_credit[3]),
    .empty      (merge_empty[3])
);

syncache_merge_buffer u_merge_buffer4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (far_res_valid[2]),
    .in_data    (far_res_data[869:580]),
    .head_valid (head_valid[4]),
    .head_kind  (head_kind[4]),
    .head_data  (head_data[1449:1160]),
    .pop        (head_pop[4]),
    .credit     (merge_credit[4]),
    .empty      (merge_empty[4])
);

syncache_merge_buffer u_merge_buffer5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (shard_res_valid[5]),
    .in_data    (shard_res_data[1739:1450]),
    .head_valid (head_valid[5]),
    .head_kind  (head_kind[5]),
    .head_data  (head_data[1739:1450]),
    .pop        (head_pop[5]),
    .credit     (merge_credit[5]),
    .empty      (merge_empty[5])
);

syncache_merge_buffer u_merge_buffer6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (shard_res_valid[6]),
    .in_data    (shard_res_data[2029:1740]),
    .head_valid (head_valid[6]),
    .head_kind  (head_kind[6]),
    .head_data  (head_data[2029:1740]),
    .pop        (head_pop[6]),
    .credit     (merge_credit[6]),
    .empty      (merge_empty[6])
);

syncache_merge_buffer u_merge_buffer7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (far_res_valid[3]),
    .in_data    (far_res_data[1159:870]),
    .head_valid (head_valid[7]),
    .head_kind  (head_kind[7]),
    .head_data  (head_data[2319:2030]),
    .pop        (head_pop[7]),
    .credit     (merge_credit[7]),
    .empty      (merge_empty[7])
);

wire [7:0]   promo_pop;
wire [7:0]   synack_pop;
wire [291:0] promo_record;
wire [291:0] synack_record;
wire         promo_empty;
wire         synack_empty;

assign head_pop = promo_pop | synack_pop;

syncache_egress u_promo_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .request   (head_valid & head_kind),
    .head_data (head_data),
    .pop       (promo_pop),
    .ready     (promo_ready),
    .valid     (promo_valid),
    .data      (promo_record),
    .empty     (promo_empty)
);

syncache_egress u_synack_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .request   (head_valid & ~head_kind),
    .head_data (head_data),
    .pop       (synack_pop),
    .ready     (synack_ready),
    .valid     (synack_valid),
    .data      (synack_record),
    .empty     (synack_empty)
);

assign promo_data  = {220'd0, promo_record};
assign synack_data = {220'd0, synack_record};

// ===========================================================================
// Idle
// ===========================================================================

// The stations, merge buffers and both egress paths report through one
// register in the middle of the spine. Records move between them at a
// single edge, and every one of them is seen with the same delay, so the
// register never shows a record in flight as gone.
reg middle_empty;

always @(posedge clk) begin
    middle_empty <= station_empty
                  & ~(|far_res_valid)
                  & (&merge_empty)
                  & promo_empty
                  & synack_empty;
end

assign pipeline_empty = ingress_empty
                      & ~hash_valid
                      & dispatch_empty
                      & middle_empty;

// ===========================================================================
// Scan
// ===========================================================================

// Chains 8 to 11 hold the top's own flops and are stitched in layout
// The shard chains cross the die, so their ends are gated by scan_mode. In
// mode func they are then constant and need no timing at 1.0 ns.
wire [7:0] chain_out = {shard_scan_out[31], shard_scan_out[27], shard_scan_out[23], shard_scan_out[19],
                        shard_scan_out[15], shard_scan_out[11], shard_scan_out[7],  shard_scan_out[3]};

assign scan_out[7:0]  = chain_out & {8{scan_mode}};
assign scan_out[11:8] = 4'd0;

endmodule
