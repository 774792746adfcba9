// ===========================================================================
// syncache_egress.v : round-robin arbiter and egress register of one link
// ===========================================================================

module syncache_egress (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire [7:0]    request,
    input  wire [2319:0] head_data,
    output wire [7:0]    pop,

    input  wire          ready,
    output reg           valid,
    output reg  [291:0]  data,

    output wire          empty
);

// ===========================================================================
// Arbiter
// ===========================================================================

// The mask holds the shards above the last grant, which are served first
reg [7:0] priority_mask;

wire [7:0] masked     = request & priority_mask;
wire [7:0] candidates = (|masked) ? masked : request;
reg  [7:0] grant;
reg  [7:0] above_grant;
reg        lower_found;
reg        granted;
integer    position;

// Lowest candidate wins
always @(*) begin
    grant       = 8'd0;
    above_grant = 8'd0;
    lower_found = 1'b0;
    granted     = 1'b0;
    for (position = 0; position < 8; position = position + 1) begin
        grant[position]       = candidates[position] & ~lower_found;
        above_grant[position] = granted;
        lower_found           = lower_found | candidates[position];
        granted               = granted | grant[position];
    end
end

// The ready input comes late in the cycle, so it only gates the load
wire load = ~valid | ready;
wire fire = (|request) & load;

assign pop = grant & {8{load}};

always @(posedge clk) begin
    if (!rst_n) begin
        priority_mask <= 8'hFF;
    end else if (fire) begin
        priority_mask <= above_grant;
    end
end

// ===========================================================================
// Selection
// ===========================================================================

reg [289:0] selected;
reg [2:0]   selected_shard;
integer     shard;

always @(*) begin
    selected       = 290'd0;
    selected_shard = 3'd0;
    for (shard = 0; shard < 8; shard = shard + 1) begin
        selected       = selected | ({290{grant[shard]}} & head_data[290*shard +: 290]);
        selected_shard = selected_shard | ({3{grant[shard]}} & shard[2:0]);
    end
end

// Egress bits 291:284 take the bucket, 283:281 the shard, 280:0 the rest
wire [291:0] record = {selected[289:282], selected_shard, selected[281:1]};

// ===========================================================================
// Egress register
// ===========================================================================

wire gated_clk;

syncache_clock_gate u_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

always @(posedge gated_clk) begin
    data <= record;
end

always @(posedge clk) begin
    if (!rst_n) begin
        valid <= 1'b0;
    end else if (load) begin
        valid <= |request;
    end
end

assign empty = ~valid;

endmodule
