// ===========================================================================
// syncache_shard.v : SYN cache shard partition
// ===========================================================================

module syncache_shard #(
    parameter WAYS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         tick,

    input  wire         req_valid,
    input  wire [307:0] req_data,
    output wire         req_credit,

    output wire         res_valid,
    output wire [289:0] res_data,
    input  wire         res_credit,

    input  wire [63:0]  cfg_isn_key,
    input  wire [5:0]   cfg_rto,
    input  wire [2:0]   cfg_retx_limit,
    input  wire         cfg_clear,
    output wire         status_ready,
    output wire         status_idle,

    output wire         evt_insert,
    output wire         evt_duplicate,
    output wire         evt_evict,
    output wire         evt_promote,
    output wire         evt_ack_miss,
    output wire         evt_retransmit,
    output wire         evt_expire,
    output wire         evt_overrun,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

// ===========================================================================
// Reset and configuration registers
// ===========================================================================

reg        reset_n;
reg [63:0] isn_key;
reg [5:0]  rto;
reg [2:0]  retx_limit;
reg        clear_request;

always @(posedge clk) begin
    reset_n    <= rst_n;
    isn_key    <= cfg_isn_key;
    rto        <= cfg_rto;
    retx_limit <= cfg_retx_limit;
end

always @(posedge clk) begin
    if (!reset_n)
        clear_request <= 1'b0;
    else
        clear_request <= cfg_clear;
end

// Chains are stitched in layout
assign scan_out = 4'd0;

// ===========================================================================
// Request queue
// ===========================================================================

wire         request_valid;
wire [307:0] request_data;
wire [7:0]   request_bucket;
wire         request_empty;
wire         issue_request;

syncache_shard_request_queue u_request_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_credit  (req_credit),
    .pop         (issue_request),
    .head_valid  (request_valid),
    .head_data   (request_data),
    .head_bucket (request_bucket),
    .empty       (request_empty)
);

// ===========================================================================
// Issue
// ===========================================================================

wire       issue_cycle;
wire       issue;
wire       issue_sweep;
wire       issue_tick;
wire [7:0] issue_bucket;
wire [5:0] issue_slot;
wire       clearing;
wire [7:0] clear_address;

wire       sweep_any;
wire [7:0] sweep_bucket;
wire       tick_pending;
wire [5:0] now;
wire [5:0] rto_slot;
wire       result_room;
wire       front_valid;
wire       front_sweep;
wire       front_tick;
wire       back_valid;

syncache_shard_issue u_issue (
    .clk            (clk),
    .reset_n        (reset_n),
    .cfg_clear      (clear_request),
    .request_valid  (request_valid),
    .request_bucket (request_bucket),
    .sweep_any      (sweep_any),
    .sweep_bucket   (sweep_bucket),
    .tick_pending   (tick_pending),
    .now            (now),
    .rto_slot       (rto_slot),
    .result_room    (result_room),
    .front_valid    (front_valid),
    .front_sweep    (front_sweep),
    .front_tick     (front_tick),
    .back_valid     (back_valid),
    .issue_cycle    (issue_cycle),
    .issue          (issue),
    .issue_request  (issue_request),
    .issue_sweep    (issue_sweep),
    .issue_tick     (issue_tick),
    .issue_bucket   (issue_bucket),
    .issue_slot     (issue_slot),
    .clearing       (clearing),
    .clear_address  (clear_address),
    .ready          (status_ready)
);

// ===========================================================================
// Tick and sweep
// ===========================================================================

wire         sweep_load;
wire [255:0] sweep_word;
wire         sweep_done;
wire [7:0]   sweep_done_bucket;

syncache_shard_sweep u_sweep (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .tick         (tick),
    .cfg_rto      (rto),
    .clearing     (clearing),
    .issue_tick   (issue_tick),
    .load         (sweep_load),
    .load_word    (sweep_word),
    .done         (sweep_done),
    .done_bucket  (sweep_done_bucket),
    .tick_pending (tick_pending),
    .overrun      (evt_overrun),
    .now          (now),
    .rto_slot     (rto_slot),
    .sweep_any    (sweep_any),
    .sweep_bucket (sweep_bucket)
);

// ===========================================================================
// Pipeline
// ===========================================================================

wire                  tag_ce;
wire                  tag_we;
wire [7:0]            tag_addr;
wire [127:0]          tag_wd;
wire [127:0]          tag_rd;
wire [2*WAYS-1:0]     record_ce;
wire [2*WAYS-1:0]     record_we;
wire [7:0]            record_addr;
wire [127:0]          record_wd_low;
wire [127:0]          record_wd_high;
wire [2*WAYS*128-1:0] record_rd;
wire                  wheel_ce;
wire                  wheel_we;
wire [5:0]            wheel_addr;
wire [255:0]          wheel_wd;
wire [255:0]          wheel_rd;

wire         result_push;
wire [289:0] result_data;
wire         result_release;
wire         result_empty;

wire event_insert;
wire event_duplicate;
wire event_evict;
wire event_promote;
wire event_ack_miss;
wire event_retransmit;
wire event_expire;

syncache_shard_pipeline #(
    .WAYS (WAYS)
) u_pipeline (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .isn_key           (isn_key),
    .retx_limit        (retx_limit),
    .now               (now),
    .issue_cycle       (issue_cycle),
    .issue             (issue),
    .issue_request     (issue_request),
    .issue_sweep       (issue_sweep),
    .issue_tick        (issue_tick),
    .issue_bucket      (issue_bucket),
    .issue_slot        (issue_slot),
    .issue_data        (request_data),
    .clearing          (clearing),
    .clear_address     (clear_address),
    .tag_ce            (tag_ce),
    .tag_we            (tag_we),
    .tag_addr          (tag_addr),
    .tag_wd            (tag_wd),
    .tag_rd            (tag_rd),
    .record_ce         (record_ce),
    .record_we         (record_we),
    .record_addr       (record_addr),
    .record_wd_low     (record_wd_low),
    .record_wd_high    (record_wd_high),
    .record_rd         (record_rd),
    .wheel_ce          (wheel_ce),
    .wheel_we          (wheel_we),
    .wheel_addr        (wheel_addr),
    .wheel_wd          (wheel_wd),
    .wheel_rd          (wheel_rd),
    .front_valid       (front_valid),
    .front_sweep       (front_sweep),
    .front_tick        (front_tick),
    .back_valid        (back_valid),
    .result_push       (result_push),
    .result_data       (result_data),
    .result_release    (result_release),
    .sweep_load        (sweep_load),
    .sweep_word        (sweep_word),
    .sweep_done        (sweep_done),
    .sweep_done_bucket (sweep_done_bucket),
    .event_insert      (event_insert),
    .event_duplicate   (event_duplicate),
    .event_evict       (event_evict),
    .event_promote     (event_promote),
    .event_ack_miss    (event_ack_miss),
    .event_retransmit  (event_retransmit),
    .event_expire      (event_expire)
);

// ===========================================================================
// SRAMs
// ===========================================================================

syncache_sram_256x128 u_tag_ram (
    .clk     (clk),
    .ce_in   (tag_ce),
    .we_in   (tag_we),
    .addr_in (tag_addr),
    .wd_in   (tag_wd),
    .rd_out  (tag_rd)
);

syncache_sram_64x256 u_wheel_ram (
    .clk     (clk),
    .ce_in   (wheel_ce),
    .we_in   (wheel_we),
    .addr_in (wheel_addr),
    .wd_in   (wheel_wd),
    .rd_out  (wheel_rd)
);

// Way w keeps its record in banks 2w (low word) and 2w+1 (high word)
syncache_sram_256x128 u_record_ram0 (
    .clk     (clk),
    .ce_in   (record_ce[0]),
    .we_in   (record_we[0]),
    .addr_in (record_addr),
    .wd_in   (record_wd_low),
    .rd_out  (record_rd[127:0])
);

syncache_sram_256x128 u_record_ram1 (
    .clk     (clk),
    .ce_in   (record_ce[1]),
    .we_in   (record_we[1]),
    .addr_in (record_addr),
    .wd_in   (record_wd_high),
    .rd_out  (record_rd[255:128])
);

syncache_sram_256x128 u_record_ram2 (
    .clk     (clk),
    .ce_in   (record_ce[2]),
    .we_in   (record_we[2]),
    .addr_in (record_addr),
    .wd_in   (record_wd_low),
    .rd_out  (record_rd[383:256])
);

syncache_sram_256x128 u_record_ram3 (
    .clk     (clk),
    .ce_in   (record_ce[3]),
    .we_in   (record_we[3]),
    .addr_in (record_addr),
    .wd_in   (record_wd_high),
    .rd_out  (record_rd[511:384])
);

generate
    if (WAYS > 2) begin : gen_record_way2
        syncache_sram_256x128 u_record_ram4 (
            .clk     (clk),
            .ce_in   (record_ce[4]),
            .we_in   (record_we[4]),
            .addr_in (record_addr),
            .wd_in   (record_wd_low),
            .rd_out  (record_rd[639:512])
        );

        syncache_sram_256x128 u_record_ram5 (
            .clk     (clk),
            .ce_in   (record_ce[5]),
            .we_in   (record_we[5]),
            .addr_in (record_addr),
            .wd_in   (record_wd_high),
            .rd_out  (record_rd[767:640])
        );
    end

    if (WAYS > 3) begin : gen_record_way3
        syncache_sram_256x128 u_record_ram6 (
            .clk     (clk),
            .ce_in   (record_ce[6]),
            .we_in   (record_we[6]),
            .addr_in (record_addr),
            .wd_in   (record_wd_low),
            .rd_out  (record_rd[895:768])
        );

        syncache_sram_256x128 u_record_ram7 (
            .clk     (clk),
            .ce_in   (record_ce[7]),
            .we_in   (record_we[7]),
            .addr_in (record_addr),
            .wd_in   (record_wd_high),
            .rd_out  (record_rd[1023:896])
        );
    end
endgenerate

// ===========================================================================
// Result queue
// ===========================================================================

syncache_shard_result_queue u_result_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .reserve      (issue & ~issue_tick),
    .release_slot (result_release),
    .room         (result_room),
    .push         (result_push),
    .push_data    (result_data),
    .empty        (result_empty),
    .res_credit   (res_credit),
    .res_valid    (res_valid),
    .res_data     (res_data)
);

// ===========================================================================
// Events and status
// ===========================================================================

syncache_shard_status u_status (
    .clk              (clk),
    .reset_n          (reset_n),
    .event_insert     (event_insert),
    .event_duplicate  (event_duplicate),
    .event_evict      (event_evict),
    .event_promote    (event_promote),
    .event_ack_miss   (event_ack_miss),
    .event_retransmit (event_retransmit),
    .event_expire     (event_expire),
    .request_empty    (request_empty),
    .pipeline_empty   (~front_valid & ~back_valid),
    .sweep_empty      (~sweep_any),
    .tick_pending     (tick_pending),
    .result_empty     (result_empty),
    .evt_insert       (evt_insert),
    .evt_duplicate    (evt_duplicate),
    .evt_evict        (evt_evict),
    .evt_promote      (evt_promote),
    .evt_ack_miss     (evt_ack_miss),
    .evt_retransmit   (evt_retransmit),
    .evt_expire       (evt_expire),
    .status_idle      (status_idle)
);

endmodule
