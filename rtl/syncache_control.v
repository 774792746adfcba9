// ===========================================================================
// syncache_control.v : enable sequencing and configuration copy
// ===========================================================================

module syncache_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         enable,
    input  wire         dirty,
    input  wire [31:0]  tick_period_in,
    input  wire [5:0]   rto_in,
    input  wire [2:0]   retx_limit_in,
    input  wire [191:1] hash_key_in,
    input  wire [63:0]  isn_key_in,

    output wire [31:0]  tick_period,
    output wire [5:0]   rto,
    output wire [2:0]   retx_limit,
    output wire [191:1] hash_key,
    output wire [63:0]  isn_key,

    input  wire         shards_ready,
    input  wire         shards_idle,
    input  wire         pipeline_empty,
    input  wire         dispatched,
    input  wire         tick,

    output wire         accept,
    output reg          active,
    output reg          idle,
    output reg          clear
);

localparam [2:0] STATE_OFF    = 3'd0;
localparam [2:0] STATE_LOAD   = 3'd1;
localparam [2:0] STATE_DECIDE = 3'd2;
localparam [2:0] STATE_WAIT   = 3'd3;
localparam [2:0] STATE_ON     = 3'd4;

// Cycles for a request, a tick or a clear to show in the shards' status
localparam [2:0] QUIET_CYCLES = 3'd6;

// ===========================================================================
// Enable
// ===========================================================================

wire enable_sync;

syncache_synchronizer #(.WIDTH(1)) u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_sync)
);

// ===========================================================================
// Configuration copy
// ===========================================================================

// The APB registers hold still while ENABLE is 1, so the copy is taken
// under the synchronized enable level alone.
reg [2:0] state;

wire copy_load = (state == STATE_LOAD) & enable_sync;
wire copy_clk;

syncache_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
);

reg [31:0]  tick_period_copy;
reg [5:0]   rto_copy;
reg [2:0]   retx_limit_copy;
reg [191:1] hash_key_copy;
reg [63:0]  isn_key_copy;
reg         dirty_copy;

always @(posedge copy_clk) begin
    tick_period_copy <= tick_period_in;
    rto_copy         <= rto_in;
    retx_limit_copy  <= retx_limit_in;
    hash_key_copy    <= hash_key_in;
    isn_key_copy     <= isn_key_in;
    dirty_copy       <= dirty;
end

assign tick_period = tick_period_copy;
assign rto         = rto_copy;
assign retx_limit  = retx_limit_copy;
assign hash_key    = hash_key_copy;
assign isn_key     = isn_key_copy;

// ===========================================================================
// Sequencer
// ===========================================================================

reg [2:0] quiet;
reg [2:0] state_next;

always @(*) begin
    state_next = state;
    case (state)
        STATE_OFF: begin
            if (enable_sync & idle) begin
                state_next = STATE_LOAD;
            end
        end
        STATE_LOAD: begin
            state_next = enable_sync ? STATE_DECIDE : STATE_OFF;
        end
        STATE_DECIDE: begin
            state_next = enable_sync ? STATE_WAIT : STATE_OFF;
        end
        STATE_WAIT: begin
            if (!enable_sync) begin
                state_next = STATE_OFF;
            end else if ((quiet == 3'd0) & shards_ready) begin
                state_next = STATE_ON;
            end
        end
        STATE_ON: begin
            if (!enable_sync) begin
                state_next = STATE_OFF;
            end
        end
        default: begin
            state_next = STATE_OFF;
        end
    endcase
end

// The shards clear their own tables after a core reset, so only a copy
// taken after a configuration write or an APB reset asks for a clear.
wire clear_start = (state == STATE_DECIDE) & enable_sync & dirty_copy;

// ===========================================================================
// Idle
// ===========================================================================

// Tick and clear reach a shard through two registers (middle and column
// pair), a request through the station at most, and shards_ready and
// shards_idle come back through two more (column pair and middle). A shard's
// reply to a pulse seen here therefore arrives late: shards_idle falls seven
// edges after a tick and at most five after a dispatch, and shards_ready
// falls six edges after clear_start. The quiet count restarts on each of them
// and holds IDLE low and the wait for ready for six cycles, which covers
// every one of these gaps, so neither ever acts on status from before the
// pulse. Six is the least count that covers the tick.
//
// Once the status shows a request, the shard holds it busy until its last
// result has left the result queue, and that result is then in a station or
// a merge buffer, which pipeline_empty sees at least one edge earlier than
// the shard status would clear. The request credit returns later still,
// through the column pair and, for columns 2 and 3, the station, and the
// dispatcher counts it in pipeline_empty, so IDLE also waits for every
// credit to be home.
//
// IDLE resets to 1, because a core in reset holds no work and configuration
// writes stay open during it.
always @(posedge clk) begin
    if (!rst_n) begin
        state  <= STATE_OFF;
        active <= 1'b0;
        clear  <= 1'b0;
        quiet  <= 3'd0;
        idle   <= 1'b1;
    end else begin
        state  <= state_next;
        active <= state_next == STATE_ON;
        clear  <= clear_start;
        idle   <= pipeline_empty & shards_idle & (quiet == 3'd0) & ~tick & ~clear;
        if (tick | clear_start | dispatched) begin
            quiet <= QUIET_CYCLES;
        end else if (quiet != 3'd0) begin
            quiet <= quiet - 3'd1;
        end
    end
end

// Drops as soon as the synchronized enable falls
assign accept = active & enable_sync & shards_ready;

endmodule
