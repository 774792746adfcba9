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

// Bit 0 of a result is its kind. The head's kind is kept in a register of
// its own, so that the arbiters see it straight from a flop.
reg [1:0] count;

wire [1:0] count_next   = count + {1'b0, in_valid} - {1'b0, pop};
wire       pointer_next = read_pointer ^ pop;

always @(posedge clk) begin
    if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
        count         <= 2'd0;
        head_kind     <= 1'b0;
        credit        <= 1'b0;
    end else begin
        write_pointer <= write_pointer ^ in_valid;
        read_pointer  <= pointer_next;
        count         <= count_next;
        head_kind     <= pointer_next ? kind_next[1] : kind_next[0];
        credit        <= pop;
    end
end

assign empty      = count == 2'd0;
assign head_valid = ~empty;

endmodule
