// ===========================================================================
// fakeram_256x128.v : simulation model of the 256x128 SRAM macro
// ===========================================================================

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

reg [127:0] memory [0:255];
integer     index;

always @(posedge clk) begin
    if (ce_in === 1'b1) begin
        if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
            for (index = 0; index < 256; index = index + 1)
                memory[index] <= {128{1'bx}};
            rd_out <= {128{1'bx}};
        end else begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end else begin
        // An unknown enable may still have written
        if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            for (index = 0; index < 256; index = index + 1)
                memory[index] <= {128{1'bx}};
        end
        rd_out <= {128{1'bx}};
    end
end

endmodule
