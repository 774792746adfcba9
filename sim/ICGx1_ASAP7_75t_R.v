// ===========================================================================
// ICGx1_ASAP7_75t_R.v : simulation model of the kit clock gate
// ===========================================================================

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

reg enable_latch;

// Transparent while CLK is low
always @(CLK or ENA or SE) begin
    if (!CLK)
        enable_latch = ENA | SE;
end

// A continuous AND keeps the gated edge in the same evaluation step as CLK,
// so that flops behind the gate sample data from before the edge.
assign GCLK = CLK & enable_latch;

endmodule
