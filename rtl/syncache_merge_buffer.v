// ===========================================================================
// syncache_merge_buffer.v : two result entries of one shard
// ===========================================================================

module syncache_merge_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [289:0] in_data,

    output wire         head_valid,
    output reg          head_kind,
    output wire [289:0] head_data,
    input  wire         pop,

    output reg          credit,
    output wire         empty
);

// ===========================================================================
// Entries
// ===========================================================================

// The shard sends only on a credit, so a write never finds both entries full
reg write_pointer;
reg read_pointer;

wire [289:0] entry_data [0:1];
wire [1:0]   kind_next;

genvar entry;
generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : slot
        wire         load = in_valid & (write_pointer == entry);
        wire         gated_clk;
        reg  [289:0] result;

        syncache_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
            result <= in_data;
        end

        assign entry_data[entry] = result;
        assign kind_next[entry]  = load ? in_data[0] : result[0];
    end
endgenerate

assign head_data = read_pointer ? entry_data[1] : entry_data[0];

// ===========================================================================
// Occupancy
// ===========================================================================

// Both outcomes of a pop are prepared, so that the late egress ready only
// picks one. Bit 0 of a result is its kind.
reg [1:0] count;

wire [1:0] count_hold = count + {1'b0, in_valid};
wire [1:0] count_pop  = count_hold - 2'd1;
wire       kind_hold  = read_pointer ? kind_next[1] : kind_next[0];
wire       kind_pop   = read_pointer ? kind_next[0] : kind_next[1];

always @(posedge clk) begin
    if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
        count         <= 2'd0;
        head_kind     <= 1'b0;
        credit        <= 1'b0;
    end else begin
        write_pointer <= write_pointer ^ in_valid;
        read_pointer  <= read_pointer ^ pop;
        count         <= pop ? count_pop : count_hold;
        head_kind     <= pop ? kind_pop : kind_hold;
        credit        <= pop;
    end
end

assign head_valid = count != 2'd0;
assign empty      = count == 2'd0;

endmodule
