// ===========================================================================
// reset_x_tb.sv : unknown control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module reset_x_tb;

// ===========================================================================
// Timing
// ===========================================================================

localparam real CORE_HALF_PERIOD = 0.5;
localparam real APB_HALF_PERIOD  = 5.0;
localparam real APB_PHASE        = 3.3;

// Both resets act at the third rising edge of their own clock after the
// port falls. The shards register their reset twice more.
localparam int CORE_ACTED_EDGE  = 3;
localparam int SHARD_ACTED_EDGE = CORE_ACTED_EDGE + 2;
localparam int APB_ACTED_EDGE   = 3;

localparam int RESET_APB_CYCLES = 8;
localparam int IDLE_CYCLES      = 400;
localparam int ACTIVE_TIMEOUT   = 3000;
localparam int RESULT_TIMEOUT   = 300;
localparam int DESCRIPTORS      = 4;
localparam int REPORT_LIMIT     = 20;

// ===========================================================================
// Design
// ===========================================================================

reg          clk = 1'b0;
reg          pclk = 1'b0;
reg          rst_n = 1'b1;
reg          presetn = 1'b1;
reg          rx_valid = 1'b0;
reg  [511:0] rx_data = '0;
reg          promo_ready = 1'b1;
reg          synack_ready = 1'b1;
reg          apb_psel = 1'b0;
reg          apb_penable = 1'b0;
reg          apb_pwrite = 1'b0;
reg  [11:0]  apb_paddr = '0;
reg  [31:0]  apb_pwdata = '0;

wire         rx_ready;
wire         promo_valid;
wire [511:0] promo_data;
wire         synack_valid;
wire [511:0] synack_data;
wire [31:0]  apb_prdata;
wire         apb_pready;
wire         apb_pslverr;
wire [11:0]  scan_out;

syncache dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .promo_valid  (promo_valid),
    .promo_ready  (promo_ready),
    .promo_data   (promo_data),
    .synack_valid (synack_valid),
    .synack_ready (synack_ready),
    .synack_data  (synack_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
);

always #(CORE_HALF_PERIOD) clk = ~clk;

initial begin
    #(APB_PHASE);
    forever #(APB_HALF_PERIOD) pclk = ~pclk;
end

// ===========================================================================
// Observed outputs
// ===========================================================================

// Status and credit outputs of every shard, seen at its boundary
`define SHARD_OUTPUTS(instance) \
    {dut.instance.req_credit, dut.instance.res_valid, dut.instance.status_ready, \
     dut.instance.status_idle, dut.instance.evt_insert, dut.instance.evt_duplicate, \
     dut.instance.evt_evict, dut.instance.evt_promote, dut.instance.evt_ack_miss, \
     dut.instance.evt_retransmit, dut.instance.evt_expire, dut.instance.evt_overrun}

localparam int SHARD_OUTPUT_COUNT = 12;

wire [SHARD_OUTPUT_COUNT-1:0] shard_outputs [8];
assign shard_outputs[0] = `SHARD_OUTPUTS(u_shard0);
assign shard_outputs[1] = `SHARD_OUTPUTS(u_shard1);
assign shard_outputs[2] = `SHARD_OUTPUTS(u_shard2);
assign shard_outputs[3] = `SHARD_OUTPUTS(u_shard3);
assign shard_outputs[4] = `SHARD_OUTPUTS(u_shard4);
assign shard_outputs[5] = `SHARD_OUTPUTS(u_shard5);
assign shard_outputs[6] = `SHARD_OUTPUTS(u_shard6);
assign shard_outputs[7] = `SHARD_OUTPUTS(u_shard7);

string shard_output_names [SHARD_OUTPUT_COUNT] = '{
    "req_credit", "res_valid", "status_ready", "status_idle", "evt_insert", "evt_duplicate",
    "evt_evict", "evt_promote", "evt_ack_miss", "evt_retransmit", "evt_expire", "evt_overrun"};

// ===========================================================================
// Reset edges
// ===========================================================================

int  core_edges = -1;
int  apb_edges = -1;
bit  core_acted = 1'b0;
bit  shard_acted = 1'b0;
bit  apb_acted = 1'b0;

always @(negedge rst_n) core_edges = 0;
always @(negedge presetn) apb_edges = 0;

always @(posedge clk) begin
    if (core_edges >= 0)
        core_edges++;
    if (core_edges == CORE_ACTED_EDGE)
        core_acted = 1'b1;
    if (core_edges == SHARD_ACTED_EDGE)
        shard_acted = 1'b1;
end

always @(posedge pclk) begin
    if (apb_edges >= 0)
        apb_edges++;
    if (apb_edges == APB_ACTED_EDGE)
        apb_acted = 1'b1;
end

// ===========================================================================
// Checks at every falling edge of clk
// ===========================================================================

int unknowns = 0;
int early_unknowns = 0;
int samples = 0;
int synack_transfers = 0;
int promo_transfers = 0;

task automatic check_known(input logic value, input string name);
    if (value !== 1'b0 && value !== 1'b1) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT)
            $display("UNKNOWN %s is %b at %0.1f ns", name, value, $realtime);
    end
endtask

always @(negedge clk) begin
    // Before the reset acts the start state shows at the outputs, which
    // proves the run is four-state.
    if (!core_acted && rx_ready !== 1'b0 && rx_ready !== 1'b1)
        early_unknowns++;
    if (core_acted) begin
        samples++;
        check_known(rx_ready, "rx_ready");
        check_known(promo_valid, "promo_valid");
        check_known(synack_valid, "synack_valid");
    end
    if (shard_acted) begin
        for (int shard = 0; shard < 8; shard++)
            for (int index = 0; index < SHARD_OUTPUT_COUNT; index++)
                check_known(shard_outputs[shard][SHARD_OUTPUT_COUNT - 1 - index],
                            $sformatf("u_shard%0d.%s", shard, shard_output_names[index]));
    end
    if (apb_acted) begin
        check_known(apb_pready, "apb_pready");
        check_known(apb_pslverr, "apb_pslverr");
    end

    // A valid seen here is taken at the next rising edge, as both readies
    // stay at 1.
    if (synack_valid === 1'b1)
        synack_transfers++;
    if (promo_valid === 1'b1)
        promo_transfers++;
end

// ===========================================================================
// Stimulus
// ===========================================================================

function automatic logic [31:0] rotate_left(input logic [31:0] value, input int count);
    return (value << count) | (value >> (32 - count));
endfunction

// Local ISN with both keys at their reset value 0, where the hash is 0
function automatic logic [31:0] local_isn(input logic [31:0] peer_isn);
    logic [31:0] a;
    logic [31:0] b;
    a = 32'd0;
    b = peer_isn;
    a = a + rotate_left(b, 7);
    b = b ^ rotate_left(a, 13);
    a = a + rotate_left(b, 16);
    return a ^ b;
endfunction

function automatic logic [511:0] descriptor(input int index, input bit ack);
    logic [511:0] data;
    logic [31:0]  peer_isn;
    peer_isn = 32'h1357_0000 + 32'h0101 * index;
    data = '0;
    data[127:0]   = {80'd0, 16'hFFFF, 32'hC0A8_0100 + index};
    data[143:128] = 16'd40000 + index;
    data[159:144] = 16'd80;
    data[191:160] = ack ? peer_isn + 1 : peer_isn;
    data[223:192] = ack ? local_isn(peer_isn) + 1 : 32'd0;
    data[303:288] = 16'd1460;
    data[310]     = ack;
    return data;
endfunction

task automatic fail_now(input string message);
    $display("RESET X FAIL %s", message);
    $finish;
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = value;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
        @(negedge pclk);
        waited++;
        if (waited > 100)
            fail_now($sformatf("no APB response to the write of 0x%03h", address));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
endtask

task automatic send(input logic [511:0] data);
    int waited;
    @(negedge clk);
    rx_valid = 1'b1;
    rx_data  = data;
    waited = 0;
    while (rx_ready !== 1'b1) begin
        @(negedge clk);
        waited++;
        if (waited > RESULT_TIMEOUT)
            fail_now("rx_ready stays low with a descriptor waiting");
    end
    @(negedge clk);
    rx_valid = 1'b0;
endtask

initial begin
    int waited;

    // Both resets fall before the first clock edge
    #0.2;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_APB_CYCLES) @(posedge pclk);
    #0.3;
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Inputs idle while the shards clear their tables
    repeat (IDLE_CYCLES) @(posedge clk);

    // Enable, then SYNs and their ACKs
    apb_write(12'h000, 32'd1);
    waited = 0;
    while (rx_ready !== 1'b1) begin
        @(negedge clk);
        waited++;
        if (waited > ACTIVE_TIMEOUT)
            fail_now("rx_ready did not rise after the enable");
    end
    for (int index = 0; index < DESCRIPTORS; index++)
        send(descriptor(index, 1'b0));
    repeat (40) @(posedge clk);
    for (int index = 0; index < DESCRIPTORS; index++)
        send(descriptor(index, 1'b1));
    repeat (RESULT_TIMEOUT) @(posedge clk);

    $display("%0d samples, %0d unknown values, %0d SYN-ACK requests, %0d promotions, rx_ready unknown %0d times before the reset acted",
             samples, unknowns, synack_transfers, promo_transfers, early_unknowns);
    if (early_unknowns == 0)
        fail_now("rx_ready was never unknown before the reset acted, so the start was not unknown");
    if (synack_transfers == 0 || promo_transfers == 0)
        fail_now("the descriptors gave no result on one of the egress links");
    if (unknowns != 0)
        fail_now($sformatf("%0d unknown control output values", unknowns));
    $display("RESET X PASS");
    $finish;
end

endmodule
