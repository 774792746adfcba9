// ===========================================================================
// syncache_result_station.v : result bus register for near columns
// ===========================================================================

module syncache_result_station (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [289:0] in_data,
    output reg          out_valid,
    output reg  [289:0] out_data,

    input  wire         credit_in,
    output reg          credit_out
);

wire gated_clk;

syncache_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

always @(posedge gated_clk) begin
    out_data <= in_data;
end

always @(posedge clk) begin
    if (!rst_n) begin
        out_valid  <= 1'b0;
        credit_out <= 1'b0;
    end else begin
        out_valid  <= in_valid;
        credit_out <= credit_in;
    end
end

endmodule
