// ===========================================================================
// syncache_shard_status.v : event pulses and status outputs
// ===========================================================================

module syncache_shard_status (
    input  wire clk,
    input  wire reset_n,

    input  wire event_insert,
    input  wire event_duplicate,
    input  wire event_evict,
    input  wire event_promote,
    input  wire event_ack_miss,
    input  wire event_retransmit,
    input  wire event_expire,

    input  wire request_empty,
    input  wire pipeline_empty,
    input  wire sweep_empty,
    input  wire tick_pending,
    input  wire result_empty,

    output reg  evt_insert,
    output reg  evt_duplicate,
    output reg  evt_evict,
    output reg  evt_promote,
    output reg  evt_ack_miss,
    output reg  evt_retransmit,
    output reg  evt_expire,
    output reg  status_idle
);

always @(posedge clk) begin
    if (!reset_n) begin
        evt_insert     <= 1'b0;
        evt_duplicate  <= 1'b0;
        evt_evict      <= 1'b0;
        evt_promote    <= 1'b0;
        evt_ack_miss   <= 1'b0;
        evt_retransmit <= 1'b0;
        evt_expire     <= 1'b0;
        status_idle    <= 1'b1;
    end else begin
        evt_insert     <= event_insert;
        evt_duplicate  <= event_duplicate;
        evt_evict      <= event_evict;
        evt_promote    <= event_promote;
        evt_ack_miss   <= event_ack_miss;
        evt_retransmit <= event_retransmit;
        evt_expire     <= event_expire;
        status_idle    <= request_empty & pipeline_empty & sweep_empty & ~tick_pending & result_empty;
    end
end

endmodule
