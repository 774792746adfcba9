// ===========================================================================
// fakeram7_64x256.v : simulation model of the 64x256 SRAM macro
// ===========================================================================

module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

reg [255:0] memory [0:63];
integer     index;

always @(posedge clk) begin
    if (ce_in === 1'b1) begin
        if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
            for (index = 0; index < 64; index = index + 1)
                memory[index] <= {256{1'bx}};
            rd_out <= {256{1'bx}};
        end else begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end else begin
        // An unknown enable may still have written
        if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            for (index = 0; index < 64; index = index + 1)
                memory[index] <= {256{1'bx}};
        end
        rd_out <= {256{1'bx}};
    end
end

endmodule
