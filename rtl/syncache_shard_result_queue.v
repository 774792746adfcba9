// ===========================================================================
// syncache_shard_result_queue.v : result queue, credits and output register
// ===========================================================================

module syncache_shard_result_queue #(
    parameter WIDTH = 290
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,

    input  wire             reserve,
    input  wire             release_slot,
    output wire             room,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             empty,

    input  wire             res_credit,
    output reg              res_valid,
    output reg  [WIDTH-1:0] res_data
);

localparam [2:0] DEPTH   = 3'd4;
localparam [1:0] CREDITS = 2'd2;

// ===========================================================================
// Reservations
// ===========================================================================

// Every request or sweep operation holds a place from issue until its
// result leaves or it ends without one, so the queue can never overflow.
reg  [2:0] reserved;
wire       send;

wire [2:0] reserved_up   = reserved + {2'd0, reserve};
wire [2:0] reserved_down = {2'd0, release_slot} + {2'd0, send};

always @(posedge clk) begin
    if (!reset_n)
        reserved <= 3'd0;
    else
        reserved <= reserved_up - reserved_down;
end

assign room = (reserved != DEPTH);

// ===========================================================================
// Queue
// ===========================================================================

reg [1:0] write_pointer;
reg [1:0] read_pointer;
reg [2:0] count;

wire stored = (count != 3'd0);

always @(posedge clk) begin
    if (!reset_n) begin
        write_pointer <= 2'd0;
        read_pointer  <= 2'd0;
        count         <= 3'd0;
    end else begin
        if (push)
            write_pointer <= write_pointer + 2'd1;
        if (send)
            read_pointer <= read_pointer + 2'd1;
        if (push & ~send)
            count <= count + 3'd1;
        else if (send & ~push)
            count <= count - 3'd1;
    end
end

wire [WIDTH-1:0] entry_data [0:DEPTH-1];

genvar index;
generate
    for (index = 0; index < DEPTH; index = index + 1) begin : gen_entry
        wire            entry_clk;
        reg [WIDTH-1:0] data;

        syncache_clock_gate u_gate (
            .clk         (clk),
            .enable      (push & (write_pointer == index)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
            data <= push_data;
        end

        assign entry_data[index] = data;
    end
endgenerate

assign empty = (reserved == 3'd0);

// ===========================================================================
// Credits and output register
// ===========================================================================

reg       credit_in;
reg [1:0] credits;

// A credit returned in this cycle can be spent at once
assign send = stored & ((credits != 2'd0) | credit_in);

always @(posedge clk) begin
    if (!reset_n) begin
        credit_in <= 1'b0;
        credits   <= CREDITS;
        res_valid <= 1'b0;
    end else begin
        credit_in <= res_credit;
        credits   <= credits + {1'b0, credit_in} - {1'b0, send};
        res_valid <= send;
    end
end

wire output_clk;

syncache_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
);

always @(posedge output_clk) begin
    res_data <= entry_data[read_pointer];
end

endmodule
