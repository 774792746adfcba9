// ===========================================================================
// syncache_egress.v : arbiter, link register and output buffer of one link
// ===========================================================================

module syncache_egress (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire [7:0]    request,
    input  wire [2319:0] head_data,
    output wire [7:0]    pop,

    input  wire          ready,
    output wire          valid,
    output wire [291:0]  data,

    output wire          empty
);

// ===========================================================================
// Arbiter
// ===========================================================================

// The arbiter, the link register and its spare sit beside the merge buffers
// in the spine. The output buffer sits at the east end, up to about 600 um
// away, and only registered room crosses back, so the port's ready never
// reaches this side.
wire link_room;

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

wire fire = (|request) & link_room;

assign pop = grant & {8{link_room}};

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
// Link register
// ===========================================================================

// The link register drives the wires to the east end. Its spare takes the
// one record that the arbiter sends in the cycle in which the output buffer
// turns out to be full, so the arbiter works from the spare's registered
// state alone and still sends one record a cycle while the port is ready.
wire output_room;

reg         link_valid;
reg [291:0] link_data;
reg         spare_valid;
reg [291:0] spare_data;

assign link_room = ~spare_valid;

wire link_load  = (~link_valid | output_room) & (spare_valid | fire);
wire spare_load = fire & link_valid & ~output_room;
wire link_clk;
wire spare_clk;

syncache_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_load),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
);

syncache_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
);

always @(posedge link_clk) begin
    link_data <= spare_valid ? spare_data : record;
end

always @(posedge spare_clk) begin
    spare_data <= record;
end

always @(posedge clk) begin
    if (!rst_n) begin
        link_valid  <= 1'b0;
        spare_valid <= 1'b0;
    end else begin
        link_valid  <= spare_valid | fire | (link_valid & ~output_room);
        spare_valid <= (spare_valid & ~output_room) | spare_load;
    end
end

// ===========================================================================
// Output buffer
// ===========================================================================

// The output register drives the port from its flops, and the skid entry
// takes the record that arrives while the port holds the output register.
// The port budgets count from the registers' mean clock arrival. The output
// register therefore runs on the free clock, since a gated branch of the
// tree reaches its registers well after the mean, and it holds its record
// through its data input. The skid entry's clock gate opens on registered
// state alone, whenever the entry may load, because a clock gate's enable is
// timed against the gate's own clock, which runs ahead of that mean. The
// late ready input thus only picks between the new record and the held one
// at the data inputs and sets the valid bits.
reg         output_valid;
reg [291:0] output_data;
reg         skid_valid;
reg [291:0] skid_data;

assign output_room = ~skid_valid;

wire arrive      = link_valid & ~skid_valid;
wire output_open = skid_valid | arrive;
wire skid_open   = arrive & output_valid;
wire output_load = (~output_valid | ready) & output_open;
wire skid_load   = skid_open & ~ready;
wire skid_clk;

syncache_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_open),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
);

wire [291:0] output_next = skid_valid ? skid_data : link_data;

always @(posedge clk) begin
    output_data <= output_load ? output_next : output_data;
end

always @(posedge skid_clk) begin
    skid_data <= skid_load ? link_data : skid_data;
end

always @(posedge clk) begin
    if (!rst_n) begin
        output_valid <= 1'b0;
        skid_valid   <= 1'b0;
    end else begin
        output_valid <= skid_valid | arrive | (output_valid & ~ready);
        skid_valid   <= (skid_valid & ~ready) | skid_load;
    end
end

assign valid = output_valid;
assign data  = output_data;

assign empty = ~link_valid & ~spare_valid & ~output_valid & ~skid_valid;

endmodule
