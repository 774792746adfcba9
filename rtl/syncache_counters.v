// ===========================================================================
// syncache_counters.v : event counters and their snapshot
// ===========================================================================

module syncache_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        syn_accepted,
    input  wire        ack_accepted,
    input  wire [23:0] west_events,
    input  wire [23:0] east_events,

    input  wire        request,
    input  wire [3:0]  index,
    output reg         acknowledge,
    output reg  [31:0] snapshot
);

localparam integer COUNTERS = 10;

// ===========================================================================
// Events
// ===========================================================================

// Each half of the die reports, for every shard event from CNT_INSERT to
// CNT_OVERRUN, how many of its four shards raised it, in three bits an
// event. The halves come from registers far along the spine, so they are
// registered again here before the adders.
reg [23:0] west_count;
reg [23:0] east_count;
reg        syn_event;
reg        ack_event;

always @(posedge clk) begin
    if (!rst_n) begin
        west_count <= 24'd0;
        east_count <= 24'd0;
        syn_event  <= 1'b0;
        ack_event  <= 1'b0;
    end else begin
        west_count <= west_events;
        east_count <= east_events;
        syn_event  <= syn_accepted;
        ack_event  <= ack_accepted;
    end
end

wire [4*COUNTERS-1:0] increments;

assign increments[3:0] = {3'd0, syn_event};
assign increments[7:4] = {3'd0, ack_event};

genvar kind;
generate
    for (kind = 0; kind < 8; kind = kind + 1) begin : shard_sum
        assign increments[4*kind+8 +: 4] = {1'b0, west_count[3*kind +: 3]}
                                         + {1'b0, east_count[3*kind +: 3]};
    end
endgenerate

// ===========================================================================
// Counters
// ===========================================================================

wire [32*COUNTERS-1:0] values;

genvar counter;
generate
    for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : count
        reg [31:0] value;

        always @(posedge clk) begin
            if (!rst_n) begin
                value <= 32'd0;
            end else begin
                value <= value + {28'd0, increments[4*counter +: 4]};
            end
        end

        assign values[32*counter +: 32] = value;
    end
endgenerate

// ===========================================================================
// Snapshot handshake
// ===========================================================================

wire request_sync;

syncache_synchronizer #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
);

// The acknowledge follows the request toggle and has no reset, so a core
// reset never answers a read that was not asked for. The index is held by
// the APB side while its request is open.
wire snapshot_load = request_sync ^ acknowledge;
wire gated_clk;

always @(posedge clk) begin
    acknowledge <= request_sync;
end

syncache_clock_gate u_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

reg [31:0] selected;
integer    position;

always @(*) begin
    selected = 32'd0;
    for (position = 0; position < COUNTERS; position = position + 1) begin
        selected = selected | ({32{index == position[3:0]}} & values[32*position +: 32]);
    end
end

always @(posedge gated_clk) begin
    snapshot <= selected;
end

endmodule
