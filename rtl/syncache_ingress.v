// ===========================================================================
// syncache_ingress.v : parser link skid buffer
// ===========================================================================

module syncache_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         rx_valid,
    input  wire [278:0] rx_descriptor,
    output reg          rx_ready,

    input  wire         accept,
    output wire         head_valid,
    output reg  [278:0] head_descriptor,
    input  wire         pop,

    output wire         syn_accepted,
    output wire         ack_accepted,
    output wire         empty
);

// ===========================================================================
// Occupancy
// ===========================================================================

// Two entries, so that rx_ready can come from a flop. The head feeds the
// hash straight from its flops, and the skid entry takes the one descriptor
// that arrives after a stall and before rx_ready falls.
reg [1:0] count;

wire       push       = rx_valid & rx_ready;
wire       head_full  = count != 2'd0;
wire       skid_full  = count == 2'd2;
wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

always @(posedge clk) begin
    if (!rst_n) begin
        count    <= 2'd0;
        rx_ready <= 1'b0;
    end else begin
        count    <= count_next;
        rx_ready <= accept & (count_next != 2'd2);
    end
end

assign head_valid = head_full;
assign empty      = ~head_full;

// ===========================================================================
// Entries
// ===========================================================================

// A push finds the skid entry empty, since rx_ready is 0 while it is full
wire head_load = (push & (~head_full | pop)) | (pop & skid_full);
wire skid_load = push & head_full & ~pop;
wire head_clk;
wire skid_clk;

reg [278:0] skid_descriptor;

syncache_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
);

syncache_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
);

always @(posedge head_clk) begin
    head_descriptor <= skid_full ? skid_descriptor : rx_descriptor;
end

always @(posedge skid_clk) begin
    skid_descriptor <= rx_descriptor;
end

// ===========================================================================
// Acceptance events
// ===========================================================================

// Bit 0 of the descriptor is its kind, read back from the entry just written
reg accepted;
reg accepted_in_skid;

always @(posedge clk) begin
    if (!rst_n) begin
        accepted <= 1'b0;
    end else begin
        accepted <= push;
    end
end

always @(posedge clk) begin
    accepted_in_skid <= skid_load;
end

wire accepted_kind = accepted_in_skid ? skid_descriptor[0] : head_descriptor[0];

assign syn_accepted = accepted & ~accepted_kind;
assign ack_accepted = accepted & accepted_kind;

endmodule
