// ===========================================================================
// syncache_shard_way.v : forward and compare for one way
// ===========================================================================

module syncache_shard_way (
    input  wire [31:0]  tag_word,
    input  wire [127:0] record_low,
    input  wire [127:0] record_high,

    input  wire         forward,
    input  wire [159:0] forward_key,
    input  wire [31:0]  forward_irs,
    input  wire [21:0]  forward_options,

    input  wire [15:0]  request_fp,
    input  wire [159:0] request_key,
    input  wire [31:0]  request_irs,
    input  wire [5:0]   now,

    output wire         valid,
    output wire         match,
    output wire         irs_match,
    output wire         due,
    output wire [15:0]  fp,
    output wire [2:0]   retx,
    output wire [5:0]   age,
    output wire [159:0] key,
    output wire [31:0]  irs,
    output wire [21:0]  options,
    output wire [31:0]  tsval,
    output wire [4:0]   hash_top
);

// ===========================================================================
// Tag fields
// ===========================================================================

wire [5:0] slot = tag_word[25:20];

assign valid = tag_word[0];
assign fp    = tag_word[16:1];
assign retx  = tag_word[19:17];
assign age   = tag_word[31:26];

// ===========================================================================
// Record fields
// ===========================================================================

// Only a record written by the operation just before is forwarded. Its
// TSval and hash bits are never read through the forward, because that
// entry cannot be due yet.
assign key      = forward ? forward_key     : {record_high[31:0], record_low};
assign irs      = forward ? forward_irs     : record_high[63:32];
assign options  = forward ? forward_options : record_high[117:96];
assign tsval    = record_high[95:64];
assign hash_top = record_high[122:118];

// ===========================================================================
// Compares
// ===========================================================================

assign match     = valid & (fp == request_fp) & (key == request_key);
assign irs_match = (irs == request_irs);
assign due       = valid & (slot == now);

endmodule
