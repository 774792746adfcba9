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

// Two entries, written in turn from the link register and read in turn by
// the port. The port's data come from the entry that the read pointer
// selects, so the late ready input reaches only the read pointer and the
// two occupancy flags. Each entry loads through its own clock gate, whose
// enable comes from registered state alone, and holds its record until the
// port has taken it. A ready input that reached the load of every data
// flop, as a held output register needs, was a fan-out that the port
// budget could not carry.
reg         write_pointer;
reg         read_pointer;
reg         output_valid;
reg         output_full;
reg [291:0] entry0_data;
reg [291:0] entry1_data;

assign output_room = ~output_full;

wire arrive      = link_valid & ~output_full;
wire take        = output_valid & ready;
wire entry0_load = arrive & ~write_pointer;
wire entry1_load = arrive & write_pointer;
wire entry0_clk;
wire entry1_clk;

syncache_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
);

syncache_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
);

always @(posedge entry0_clk) begin
    entry0_data <= link_data;
end

always @(posedge entry1_clk) begin
    entry1_data <= link_data;
end

// Occupancy: output_valid for one entry or two, output_full for two. No
// record arrives while both are full.
always @(posedge clk) begin
    if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
        output_valid  <= 1'b0;
        output_full   <= 1'b0;
    end else begin
        write_pointer <= write_pointer ^ arrive;
        read_pointer  <= read_pointer ^ take;
        output_valid  <= arrive | output_full | (output_valid & ~take);
        output_full   <= (output_full & ~take) | (output_valid & arrive & ~take);
    end
end

assign valid = output_valid;
assign data  = read_pointer ? entry1_data : entry0_data;

assign empty = ~link_valid & ~spare_valid & ~output_valid;

endmodule
