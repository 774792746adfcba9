// ===========================================================================
// syncache_apb.v : APB completer, configuration and status
// ===========================================================================

module syncache_apb (
    input  wire         pclk,
    input  wire         preset_n,
    input  wire         scan_en,

    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    output reg  [31:0]  prdata,
    output reg          pready,
    output reg          pslverr,

    output reg          enable,
    output reg          dirty,
    output wire [31:0]  tick_period,
    output reg  [5:0]   rto,
    output reg  [2:0]   retx_limit,
    output wire [191:1] hash_key,
    output wire [63:0]  isn_key,

    input  wire         core_idle,
    input  wire         core_active,
    input  wire         core_copy_used,
    input  wire         core_rst_n,

    output reg          counter_request,
    output reg  [3:0]   counter_index,
    input  wire         counter_acknowledge,
    input  wire [31:0]  counter_snapshot
);

localparam integer WORDS = 9;
localparam [31:0] TICK_PERIOD_RESET = 32'd1000;
localparam [5:0]  RTO_RESET         = 6'd8;
localparam [2:0]  RETX_LIMIT_RESET  = 3'd3;

// ===========================================================================
// Core status
// ===========================================================================

wire idle_sync;
wire active_sync;
wire copy_used_sync;
wire core_rst_n_sync;
wire acknowledge_sync;

syncache_synchronizer #(.WIDTH(4)) u_status_sync (
    .clk (pclk),
    .d   ({core_rst_n, core_active, core_idle, core_copy_used}),
    .q   ({core_rst_n_sync, active_sync, idle_sync, copy_used_sync})
);

syncache_synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .d   (counter_acknowledge),
    .q   (acknowledge_sync)
);

wire core_in_reset = ~core_rst_n_sync;

// ===========================================================================
// Address decode
// ===========================================================================

// Word registers: TICK_PERIOD, HASH_KEY0 to 5, ISN_KEY0 to 1
wire [WORDS-1:0] word_select;

assign word_select[0] = paddr == 12'h008;
assign word_select[1] = paddr == 12'h020;
assign word_select[2] = paddr == 12'h024;
assign word_select[3] = paddr == 12'h028;
assign word_select[4] = paddr == 12'h02C;
assign word_select[5] = paddr == 12'h030;
assign word_select[6] = paddr == 12'h034;
assign word_select[7] = paddr == 12'h040;
assign word_select[8] = paddr == 12'h044;

wire is_ctrl    = paddr == 12'h000;
wire is_status  = paddr == 12'h004;
wire is_rto     = paddr == 12'h00C;
wire is_retx    = paddr == 12'h010;
wire is_config  = (|word_select) | is_rto | is_retx;
wire is_counter = (paddr[11:6] == 6'b000100) & (paddr[1:0] == 2'b00) & (paddr[5:2] <= 4'd9);

// ===========================================================================
// Transfer control
// ===========================================================================

reg reading_counter;
reg counter_issued;

// An access is taken up by its select alone, so that one which began while
// the domain was in reset is still answered once the reset ends.
wire start = psel & ~pready & ~reading_counter;

wire config_open  = ~enable & idle_sync;
wire rto_zero     = is_rto & (pwdata[5:0] == 6'd0);
wire write_ok     = is_ctrl | (is_config & config_open & ~rto_zero);
wire read_ok      = is_ctrl | is_status | is_config;

// Writes take effect as the transfer completes, on the decision registered
// in pslverr one cycle before.
wire commit       = psel & penable & pready & pwrite & ~pslverr;
wire config_write = commit & is_config;
wire ctrl_write   = commit & is_ctrl;

wire counter_start  = start & ~pwrite & is_counter & ~core_in_reset;
wire settled        = acknowledge_sync == counter_request;
wire counter_abort  = reading_counter & core_in_reset;
wire counter_issue  = reading_counter & ~core_in_reset & ~counter_issued & settled;
wire counter_done   = reading_counter & ~core_in_reset & counter_issued & settled;
wire plain_done     = start & ~counter_start;
wire plain_error    = pwrite ? ~write_ok : (is_counter ? core_in_reset : ~read_ok);

wire response       = plain_done | counter_abort | counter_done;
wire response_error = (plain_done & plain_error) | counter_abort;

always @(posedge pclk) begin
    if (!preset_n) begin
        pready          <= 1'b0;
        pslverr         <= 1'b0;
        reading_counter <= 1'b0;
        counter_issued  <= 1'b0;
        counter_request <= 1'b0;
    end else begin
        pready  <= response;
        pslverr <= response_error;
        if (counter_start) begin
            reading_counter <= 1'b1;
        end else if (counter_abort | counter_done) begin
            reading_counter <= 1'b0;
        end
        if (counter_issue) begin
            counter_issued <= 1'b1;
        end else if (counter_abort | counter_done) begin
            counter_issued <= 1'b0;
        end
        if (counter_issue) begin
            counter_request <= ~counter_request;
        end
    end
end

// The index is held from the request toggle until the acknowledge returns
always @(posedge pclk) begin
    if (counter_start) begin
        counter_index <= paddr[5:2];
    end
end

// ===========================================================================
// Control and small registers
// ===========================================================================

reg copy_used_seen;
reg enabled_since_reset;

// A copy that raised ACTIVE clears the flag, whatever ENABLE is by then. A
// use that was still in the synchronizer at an APB reset is ignored until
// ENABLE is written 1 again. A configuration write is accepted only with
// IDLE, which the core raises at least two clk cycles after copy_used, so
// such a write completes no earlier than the pclk edge that sees the use,
// and then wins.
wire copy_used_rise = copy_used_sync & ~copy_used_seen;

always @(posedge pclk) begin
    if (!preset_n) begin
        enable              <= 1'b0;
        dirty               <= 1'b1;
        rto                 <= RTO_RESET;
        retx_limit          <= RETX_LIMIT_RESET;
        copy_used_seen      <= 1'b0;
        enabled_since_reset <= 1'b0;
    end else begin
        copy_used_seen <= copy_used_sync;
        if (ctrl_write) begin
            enable <= pwdata[0];
        end
        if (ctrl_write & pwdata[0]) begin
            enabled_since_reset <= 1'b1;
        end
        if (config_write) begin
            dirty <= 1'b1;
        end else if (copy_used_rise & enabled_since_reset) begin
            dirty <= 1'b0;
        end
        if (config_write & is_rto) begin
            rto <= pwdata[5:0];
        end
        if (config_write & is_retx) begin
            retx_limit <= pwdata[2:0];
        end
    end
end

// ===========================================================================
// Word registers
// ===========================================================================

wire [32*WORDS-1:0] word_values;

genvar word;
generate
    for (word = 0; word < WORDS; word = word + 1) begin : config_word
        wire       load = ~preset_n | (config_write & word_select[word]);
        wire       gated_clk;
        reg [31:0] value;

        syncache_clock_gate u_gate (
            .clk         (pclk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
            if (!preset_n) begin
                value <= (word == 0) ? TICK_PERIOD_RESET : 32'd0;
            end else begin
                value <= pwdata;
            end
        end

        assign word_values[32*word +: 32] = value;
    end
endgenerate

assign tick_period = word_values[31:0];
assign hash_key    = word_values[223:33];
assign isn_key     = word_values[287:224];

// ===========================================================================
// Read data
// ===========================================================================

reg [31:0] word_read;
integer    row;

always @(*) begin
    word_read = 32'd0;
    for (row = 0; row < WORDS; row = row + 1) begin
        word_read = word_read | ({32{word_select[row]}} & word_values[32*row +: 32]);
    end
end

wire [31:0] register_read = ({32{is_ctrl}}   & {31'd0, enable})
                          | ({32{is_status}} & {29'd0, core_in_reset, active_sync, idle_sync})
                          | ({32{is_rto}}    & {26'd0, rto})
                          | ({32{is_retx}}   & {29'd0, retx_limit})
                          | word_read;

wire [31:0] response_data = counter_done                     ? counter_snapshot :
                            (plain_done & ~pwrite & read_ok) ? register_read    :
                                                               32'd0;

wire prdata_load = ~preset_n | response;
wire prdata_clk;

syncache_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (prdata_load),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
);

always @(posedge prdata_clk) begin
    if (!preset_n) begin
        prdata <= 32'd0;
    end else begin
        prdata <= response_data;
    end
end

endmodule
