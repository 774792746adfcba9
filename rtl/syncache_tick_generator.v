// ===========================================================================
// syncache_tick_generator.v : timer wheel tick
// ===========================================================================

module syncache_tick_generator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        active,
    input  wire [31:0] period,
    output reg         tick
);

// A period of 0 leaves the count at 0, so no tick is made
reg [31:0] remaining;

always @(posedge clk) begin
    if (!active | (remaining == 32'd1)) begin
        remaining <= period;
    end else if (remaining != 32'd0) begin
        remaining <= remaining - 32'd1;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        tick <= 1'b0;
    end else begin
        tick <= active & (remaining == 32'd1);
    end
end

endmodule
