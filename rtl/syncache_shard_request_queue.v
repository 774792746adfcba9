// ===========================================================================
// syncache_shard_request_queue.v : request input register and queue
// ===========================================================================

module syncache_shard_request_queue #(
    parameter WIDTH = 308
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,

    input  wire             req_valid,
    input  wire [WIDTH-1:0] req_data,
    output reg              req_credit,

    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire [7:0]       head_bucket,
    output wire             empty
);

localparam DEPTH = 8;

// ===========================================================================
// Input register
// ===========================================================================

reg             input_valid;
reg [WIDTH-1:0] input_data;

always @(posedge clk) begin
    if (!reset_n)
        input_valid <= 1'b0;
    else
        input_valid <= req_valid;
end

always @(posedge clk) begin
    input_data <= req_data;
end

// ===========================================================================
// Queue pointers
// ===========================================================================

reg [2:0] write_pointer;
reg [2:0] read_pointer;
reg [3:0] count;
reg       stored;

// Copies that steer only the bucket bits, which go on to the SRAM address
reg [2:0] bucket_pointer;
reg       bucket_stored;

wire bypass = pop & ~stored;
wire push   = input_valid & ~bypass;
wire drain  = pop & stored;

wire [2:0] read_pointer_next = read_pointer + {2'd0, drain};
wire [3:0] count_next        = count + {3'd0, push} - {3'd0, drain};

always @(posedge clk) begin
    if (!reset_n) begin
        write_pointer  <= 3'd0;
        read_pointer   <= 3'd0;
        count          <= 4'd0;
        stored         <= 1'b0;
        bucket_pointer <= 3'd0;
        bucket_stored  <= 1'b0;
    end else begin
        write_pointer  <= write_pointer + {2'd0, push};
        read_pointer   <= read_pointer_next;
        count          <= count_next;
        stored         <= (count_next != 4'd0);
        bucket_pointer <= read_pointer_next;
        bucket_stored  <= (count_next != 4'd0);
    end
end

// ===========================================================================
// Entries
// ===========================================================================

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
            data <= input_data;
        end

        assign entry_data[index] = data;
    end
endgenerate

// ===========================================================================
// Head and credit
// ===========================================================================

// An empty queue passes the input register straight to issue
assign head_valid  = stored | input_valid;
assign head_data   = stored ? entry_data[read_pointer] : input_data;
assign head_bucket = bucket_stored ? entry_data[bucket_pointer][8:1] : input_data[8:1];
assign empty       = ~head_valid;

always @(posedge clk) begin
    if (!reset_n)
        req_credit <= 1'b0;
    else
        req_credit <= pop;
end

endmodule
