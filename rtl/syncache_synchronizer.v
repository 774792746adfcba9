// ===========================================================================
// syncache_synchronizer.v : two-flop level synchronizer
// ===========================================================================

module syncache_synchronizer #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

reg [WIDTH-1:0] meta;
reg [WIDTH-1:0] stable;

always @(posedge clk) begin
    meta   <= d;
    stable <= meta;
end

assign q = stable;

endmodule
