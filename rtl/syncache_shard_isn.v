// ===========================================================================
// syncache_shard_isn.v : keyed local ISN function in two stages
// ===========================================================================

module syncache_shard_isn (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        load,
    input  wire [28:0] hash,
    input  wire [31:0] peer_isn,
    input  wire [63:0] key,
    output wire [31:0] isn
);

// ===========================================================================
// First round, registered
// ===========================================================================

wire [31:0] a0 = {hash, 3'b000} ^ key[31:0];
wire [31:0] b0 = peer_isn ^ key[63:32];
wire [31:0] a1 = a0 + {b0[24:0], b0[31:25]};

reg  [31:0] mix_a;
reg  [31:0] mix_b;
wire        mix_clk;

syncache_clock_gate u_mix_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (mix_clk)
);

always @(posedge mix_clk) begin
    mix_a <= a1;
    mix_b <= b0;
end

// ===========================================================================
// Second round
// ===========================================================================

wire [31:0] b1 = mix_b ^ {mix_a[18:0], mix_a[31:19]};
wire [31:0] a2 = mix_a + {b1[15:0], b1[31:16]};

assign isn = a2 ^ b1;

endmodule
