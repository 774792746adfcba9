// ===========================================================================
// syncache_shard_issue.v : operation slot arbitration and table clear
// ===========================================================================

module syncache_shard_issue (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       cfg_clear,

    input  wire       request_valid,
    input  wire [7:0] request_bucket,
    input  wire       sweep_any,
    input  wire [7:0] sweep_bucket,
    input  wire       tick_pending,
    input  wire [5:0] now,
    input  wire [5:0] rto_slot,
    input  wire       result_room,

    input  wire       front_valid,
    input  wire       front_sweep,
    input  wire       front_tick,
    input  wire       back_valid,

    output reg        issue_cycle,
    output wire       issue,
    output wire       issue_request,
    output wire       issue_sweep,
    output wire       issue_tick,
    output wire [7:0] issue_bucket,
    output wire [5:0] issue_slot,

    output reg        clearing,
    output reg  [7:0] clear_address,
    output reg        ready
);

// ===========================================================================
// Slot phase
// ===========================================================================

// Operations issue at the edge that ends a cycle with issue_cycle at 1. The
// writes of S3 fall on the other edges.
always @(posedge clk) begin
    if (!reset_n)
        issue_cycle <= 1'b0;
    else
        issue_cycle <= ~issue_cycle;
end

// ===========================================================================
// Arbitration
// ===========================================================================

reg [1:0] starved;

// The tick operation waits until no sweep work is left or in flight, and
// then goes ahead of requests.
wire tick_ready = tick_pending & ~sweep_any & ~(front_valid & (front_sweep | front_tick));

// Under a request flood the fourth slot in a row goes to the sweep, so due
// entries are served within the tick that found them.
wire sweep_forced = sweep_any & (starved == 2'd3);

wire slot_open = issue_cycle & ready;

assign issue_tick    = slot_open & tick_ready;
assign issue_sweep   = slot_open & ~tick_ready & sweep_any & result_room & (sweep_forced | ~request_valid);
assign issue_request = slot_open & ~tick_ready & ~sweep_forced & request_valid & result_room;
assign issue         = issue_tick | issue_sweep | issue_request;

// Address selects depend on flops alone, to keep the SRAM pins short
wire   take_sweep    = sweep_forced | ~request_valid;
assign issue_bucket  = take_sweep ? sweep_bucket : request_bucket;
assign issue_slot    = tick_ready ? now + 6'd1 : rto_slot;

always @(posedge clk) begin
    if (!reset_n)
        starved <= 2'd0;
    else if (~sweep_any | issue_sweep)
        starved <= 2'd0;
    else if (issue_request & sweep_any & (starved != 2'd3))
        starved <= starved + 2'd1;
end

// ===========================================================================
// Table clear
// ===========================================================================

reg clear_pending;

wire pipeline_empty = ~front_valid & ~back_valid;
wire clear_start    = clear_pending & pipeline_empty & ~clearing;
wire clear_last     = clearing & (clear_address == 8'd255);

always @(posedge clk) begin
    if (!reset_n) begin
        clear_pending <= 1'b1;
        clearing      <= 1'b0;
        clear_address <= 8'd0;
        ready         <= 1'b0;
    end else begin
        if (cfg_clear)
            clear_pending <= 1'b1;
        else if (clear_start)
            clear_pending <= 1'b0;

        if (clear_start)
            clearing <= 1'b1;
        else if (clear_last)
            clearing <= 1'b0;

        if (clearing)
            clear_address <= clear_address + 8'd1;

        if (cfg_clear)
            ready <= 1'b0;
        else if (clear_last & ~clear_pending)
            ready <= 1'b1;
    end
end

endmodule
