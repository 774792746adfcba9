// ===========================================================================
// syncache_hash.v : Toeplitz hash stage
// ===========================================================================

module syncache_hash (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [191:1] key,

    input  wire         in_valid,
    input  wire [278:0] in_descriptor,
    output wire         in_ready,

    output reg          out_valid,
    output reg  [31:0]  out_hash,
    output reg  [278:0] out_descriptor,
    input  wire         out_ready
);

// ===========================================================================
// Hash
// ===========================================================================

// The string is {raddr, rport, listener}, first bit at the top. Bit b of the
// hash is the parity of the string under the key window K[b+160:b+1], so
// K[0] is never used.
wire [159:0] hash_input = {in_descriptor[128:1], in_descriptor[144:129], in_descriptor[160:145]};
wire [31:0]  hash;

genvar hash_bit;
generate
    for (hash_bit = 0; hash_bit < 32; hash_bit = hash_bit + 1) begin : window
        assign hash[hash_bit] = ^(hash_input & key[hash_bit+160:hash_bit+1]);
    end
endgenerate

// ===========================================================================
// Stage register
// ===========================================================================

assign in_ready = ~out_valid | out_ready;

wire load = in_valid & in_ready;
wire gated_clk;

syncache_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

always @(posedge gated_clk) begin
    out_hash       <= hash;
    out_descriptor <= in_descriptor;
end

always @(posedge clk) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
    end else if (in_ready) begin
        out_valid <= in_valid;
    end
end

endmodule
