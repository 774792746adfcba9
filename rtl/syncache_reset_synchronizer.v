// ===========================================================================
// syncache_reset_synchronizer.v : reset release for one clock domain
// ===========================================================================

module syncache_reset_synchronizer (
    input  wire clk,
    input  wire async_rst_n,
    input  wire scan_mode,
    output wire sync_rst_n
);

reg released_first;
reg released_second;
reg delayed_first;
reg delayed_second;

// Asynchronous assertion, synchronous release
always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
        released_first  <= 1'b0;
        released_second <= 1'b0;
    end else begin
        released_first  <= 1'b1;
        released_second <= released_first;
    end
end

// The last two stages have no reset, so that every reset of the domain is
// driven from a plain flop and timed as synchronous logic.
always @(posedge clk) begin
    delayed_first  <= released_second;
    delayed_second <= delayed_first;
end

// Held inactive in test mode so that the shards start no clear during shift
assign sync_rst_n = delayed_second | scan_mode;

endmodule
