// ===========================================================================
// syncache_shard_sweep.v : tick hold, slot pointer and sweep register
// ===========================================================================

module syncache_shard_sweep (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         tick,
    input  wire [5:0]   cfg_rto,
    input  wire         clearing,

    input  wire         issue_tick,
    input  wire         load,
    input  wire [255:0] load_word,
    input  wire         done,
    input  wire [7:0]   done_bucket,

    output reg          tick_pending,
    output reg          overrun,
    output reg  [5:0]   now,
    output reg  [5:0]   rto_slot,
    output reg          sweep_any,
    output wire [7:0]   sweep_bucket
);

// ===========================================================================
// Tick hold
// ===========================================================================

reg tick_in;

always @(posedge clk) begin
    if (!reset_n) begin
        tick_in      <= 1'b0;
        tick_pending <= 1'b0;
        overrun      <= 1'b0;
    end else begin
        tick_in      <= tick;
        tick_pending <= tick_in | (tick_pending & ~issue_tick);
        overrun      <= tick_in & tick_pending & ~issue_tick;
    end
end

// ===========================================================================
// Slot pointer
// ===========================================================================

wire [5:0] now_next = clearing   ? 6'd0 :
                      issue_tick ? now + 6'd1 :
                                   now;

always @(posedge clk) begin
    if (!reset_n) begin
        now      <= 6'd0;
        rto_slot <= 6'd0;
    end else begin
        now      <= now_next;
        rto_slot <= now_next + cfg_rto;
    end
end

// ===========================================================================
// Sweep register
// ===========================================================================

reg  [255:0] pending;
wire [255:0] done_mask = {255'd0, done} << done_bucket;
wire [255:0] pending_next;
wire         pending_clk;

// Reset passes through the gate because the register has no reset of its own
wire flush = clearing | ~reset_n;

assign pending_next = flush ? 256'd0 :
                      load  ? load_word :
                              pending & ~done_mask;

syncache_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (flush | load | done),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
);

always @(posedge pending_clk) begin
    pending <= pending_next;
end

// ===========================================================================
// Lowest pending bucket
// ===========================================================================

// A binary tree over the next state, registered so that the bucket reaches
// the SRAM address from a flop. Node n covers nodes 2n and 2n+1, leaf
// 256+i is bucket i, and the left (lower) subtree wins.
wire [511:1] node_any;
wire [7:0]   node_index [1:511];
reg  [7:0]   first_bucket;

genvar leaf;
genvar depth;
genvar node;
generate
    for (leaf = 0; leaf < 256; leaf = leaf + 1) begin : gen_leaf
        assign node_any[256 + leaf]   = pending_next[leaf];
        assign node_index[256 + leaf] = 8'd0;
    end

    for (depth = 0; depth < 8; depth = depth + 1) begin : gen_depth
        for (node = (1 << depth); node < (2 << depth); node = node + 1) begin : gen_node
            assign node_any[node]   = node_any[2 * node] | node_any[2 * node + 1];
            assign node_index[node] = node_any[2 * node] ? node_index[2 * node] :
                                      node_index[2 * node + 1] | (8'd1 << (7 - depth));
        end
    end
endgenerate

always @(posedge clk) begin
    if (!reset_n) begin
        sweep_any    <= 1'b0;
        first_bucket <= 8'd0;
    end else begin
        sweep_any    <= node_any[1];
        first_bucket <= node_index[1];
    end
end

assign sweep_bucket = first_bucket;

endmodule
