// ===========================================================================
// syncache_request_station.v : request bus regeneration for far columns
// ===========================================================================

module syncache_request_station (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   in_valid,
    input  wire [307:0] in_data,
    output reg  [3:0]   out_valid,
    output reg  [307:0] out_data,

    input  wire [3:0]   credit_in,
    output reg  [3:0]   credit_out,

    output wire         empty
);

wire load = |in_valid;
wire gated_clk;

syncache_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

always @(posedge gated_clk) begin
    out_data <= in_data;
end

always @(posedge clk) begin
    if (!rst_n) begin
        out_valid  <= 4'd0;
        credit_out <= 4'd0;
    end else begin
        out_valid  <= in_valid;
        credit_out <= credit_in;
    end
end

assign empty = out_valid == 4'd0;

endmodule
