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
    output reg          clear,
    output reg          copy_used
);

localparam [2:0] STATE_OFF     = 3'd0;
localparam [2:0] STATE_LOAD    = 3'd1;
localparam [2:0] STATE_DECIDE  = 3'd2;
localparam [2:0] STATE_WAIT    = 3'd3;
localparam [2:0] STATE_ON      = 3'd4;
localparam [2:0] STATE_ABANDON = 3'd5;

// Six cycles cover the slowest status path, plus one of margin (see Idle)
localparam [2:0] QUIET_CYCLES  = 3'd7;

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
// under the synchronized enable level alone. An APB reset breaks this,
// and the sequencer then drops the copy (see Sequencer).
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

// An APB reset changes ENABLE and the registers at the same pclk edge, so a
// copy taken just after that edge can be torn. Each crossing path is bounded
// at one clk cycle, so if the copy at edge L sees a changing register, the
// falling ENABLE reaches the synchronizer by edge L+1. It may still resolve
// to 1 there, is sampled as 0 at L+2 and shows at the output after L+3. The
// copy restarts the quiet count, so ACTIVE rises no earlier than L+8, and a
// fall of the synchronized enable at any point until then drops the copy.
//
// A copy whose enable falls before ACTIVE is never used. The sequencer
// waits in ABANDON for any clear that it started to finish, then goes off,
// and the next enable takes a new copy.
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
            state_next = enable_sync ? STATE_WAIT : STATE_ABANDON;
        end
        STATE_WAIT: begin
            if (!enable_sync) begin
                state_next = STATE_ABANDON;
            end else if ((quiet == 3'd0) & shards_ready) begin
                state_next = STATE_ON;
            end
        end
        STATE_ON: begin
            if (!enable_sync) begin
                state_next = STATE_OFF;
            end
        end
        STATE_ABANDON: begin
            if ((quiet == 3'd0) & shards_ready) begin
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

// The shards' status comes back late. Counting the edge at which the pulse
// leaves its register here as 0, the delays are:
//
//   tick      middle 1, pair 2, shard input 3, held tick 4, status 5,
//             pair 6, middle 7
//   clear     middle 1, pair 2, shard input 3, ready falls 4, pair 5,
//             middle 6
//   request   station 1, shard input 2, status 3, pair 4, middle 5
//
// The tick is seen here one edge late and the quiet count loads at edge 1,
// while ~tick holds IDLE low at that edge. IDLE must stay low up to edge 7,
// so the count must still be nonzero after edges 1 to 6, which needs 6. The
// clear loads the count at edge 0, and the wait for ready must not read the
// stale status after edges 0 to 5, which also needs 6. A request needs 4.
// The count is 7 for one cycle of margin.
//
// Once the status shows a request, the shard holds it busy until its last
// result has left the result queue, and that result is then in a station or
// a merge buffer, which pipeline_empty sees at least one edge earlier than
// the shard status would clear. The request credit returns later still,
// through the column pair and, for columns 2 and 3, the station, and the
// dispatcher counts it in pipeline_empty, so IDLE also waits for every
// credit to be home.
//
// IDLE is 1 only while the sequencer stays off. It is low while active, so
// that a STATUS read just after ENABLE is cleared, which sees the core as it
// was two pclk cycles before, cannot show IDLE ahead of the last tick. It is
// low from the copy until the sequencer is off again, so configuration
// writes are refused while a copy or a clear is in progress.
//
// IDLE resets to 1, because a core in reset holds no work and configuration
// writes stay open during it.
wire resting = (state == STATE_OFF) & (state_next == STATE_OFF);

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
        idle   <= resting & pipeline_empty & shards_idle & (quiet == 3'd0) & ~tick;
        if (tick | clear_start | dispatched | copy_load) begin
            quiet <= QUIET_CYCLES;
        end else if (quiet != 3'd0) begin
            quiet <= quiet - 3'd1;
        end
    end
end

// ===========================================================================
// Copy used
// ===========================================================================

// Rises with ACTIVE and stays high until the next copy. That copy needs
// ENABLE written 0 and then 1, so the level lasts at least two pclk cycles
// and APB sees every copy that raised ACTIVE, even for a single clk cycle.
always @(posedge clk) begin
    if (!rst_n) begin
        copy_used <= 1'b0;
    end else if (copy_load) begin
        copy_used <= 1'b0;
    end else if ((state_next == STATE_ON) & (state != STATE_ON)) begin
        copy_used <= 1'b1;
    end
end

// Drops as soon as the synchronized enable falls
assign accept = active & enable_sync & shards_ready;

endmodule
