// ===========================================================================
// syncache_dispatch.v : shard select, request credits and request bus
// ===========================================================================

module syncache_dispatch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [31:0]  in_hash,
    input  wire [278:0] in_descriptor,
    output wire         in_ready,

    input  wire [7:0]   credit_return,
    output reg  [7:0]   req_valid,
    output reg  [307:0] req_data,

    output wire         empty
);

localparam [3:0] CREDITS = 4'd8;

// ===========================================================================
// Credits
// ===========================================================================

wire [2:0] shard = in_hash[2:0];
wire [7:0] has_credit;
wire [7:0] sent;
wire [7:0] full;

assign in_ready = has_credit[shard];

wire send = in_valid & in_ready;

genvar index;
generate
    for (index = 0; index < 8; index = index + 1) begin : credit
        reg [3:0] count;

        assign has_credit[index] = count != 4'd0;
        assign sent[index]       = send & (shard == index);
        assign full[index]       = count == CREDITS;

        always @(posedge clk) begin
            if (!rst_n) begin
                count <= CREDITS;
            end else begin
                count <= count - {3'd0, sent[index]} + {3'd0, credit_return[index]};
            end
        end
    end
endgenerate

// ===========================================================================
// Request bus
// ===========================================================================

// Descriptor bits 278:1 follow the hash in the request, kind stays at bit 0
wire [307:0] request = {in_descriptor[278:1], in_hash[31:3], in_descriptor[0]};
wire         gated_clk;

syncache_clock_gate u_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

always @(posedge gated_clk) begin
    req_data <= request;
end

always @(posedge clk) begin
    if (!rst_n) begin
        req_valid <= 8'd0;
    end else begin
        req_valid <= sent;
    end
end

assign empty = (req_valid == 8'd0) & (&full);

endmodule
