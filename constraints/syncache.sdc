# ===========================================================================
# syncache.sdc : top-level constraints
# ===========================================================================

# Sign-off names its mode (func or shift) in SDC_MODE. Synthesis and layout
# read this file without it and leave the scan controls free, so that shift
# paths get hold repair beside the functional ones.
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} else {
    set sdc_mode layout
}

# ===========================================================================
# Clocks
# ===========================================================================

# Shift runs the core clock at the APB period
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 10000        [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ===========================================================================
# Mode
# ===========================================================================

# Func holds both scan controls at 0. Shift holds only scan_mode, so that
# scan_en is timed into every scan flop and clock gate, where it switches
# between shift and capture. Layout holds only scan_mode, which gates the
# chain ends at the ports, so that one database closes both modes.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
} else {
    set_case_analysis 0 [get_ports scan_mode]
}

# ===========================================================================
# On-chip variation
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===========================================================================
# Port drive and load
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ===========================================================================
# Core links on clk
# ===========================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Layout may ask for extra margin on the three links and the core scan
# inputs during one repair pass (LINK_REPAIR_PS: outputs' setup, inputs'
# setup, inputs' hold, outputs' hold, in ps), since flat timing reads some of
# their port paths worse than the top alone: flat, the mean arrival takes in
# the shards' registers, which the tree may clock before or after the top's
# own. An earlier reference takes time from the outputs' setup and the
# inputs' hold, and gives as much to the inputs' setup and the outputs'
# hold; a later one the reverse. Layout models the offset at each corner
# (flow/route.tcl). Sign-off reads these budgets without it.
set link_margin 0
set link_input_margin 0
set link_hold_margin 0
set link_output_hold_margin 0
if {[info exists ::env(LINK_REPAIR_PS)]} {
    lassign $::env(LINK_REPAIR_PS) link_margin link_input_margin link_hold_margin link_output_hold_margin
}

# Parser link
set_input_delay  {*}$core_outside -max [expr {400 + $link_input_margin}] [get_ports {rx_valid rx_data[*]}]
set_input_delay  {*}$core_outside -min [expr {-$link_hold_margin}] [get_ports {rx_valid rx_data[*]}]
set_output_delay {*}$core_outside -max [expr {400 + $link_margin}] [get_ports rx_ready]
set_output_delay {*}$core_outside -min [expr {-$link_output_hold_margin}] [get_ports rx_ready]

# Promotion link
set_input_delay  {*}$core_outside -max [expr {450 + $link_input_margin}] [get_ports promo_ready]
set_input_delay  {*}$core_outside -min [expr {-$link_hold_margin}] [get_ports promo_ready]
set_output_delay {*}$core_outside -max [expr {450 + $link_margin}] [get_ports {promo_valid promo_data[*]}]
set_output_delay {*}$core_outside -min [expr {-$link_output_hold_margin}] [get_ports {promo_valid promo_data[*]}]

# SYN-ACK link
set_input_delay  {*}$core_outside -max [expr {550 + $link_input_margin}] [get_ports synack_ready]
set_input_delay  {*}$core_outside -min [expr {-$link_hold_margin}] [get_ports synack_ready]
set_output_delay {*}$core_outside -max [expr {550 + $link_margin}] [get_ports {synack_valid synack_data[*]}]
set_output_delay {*}$core_outside -min [expr {-$link_output_hold_margin}] [get_ports {synack_valid synack_data[*]}]

# ===========================================================================
# Scan ports
# ===========================================================================

# Scan ports have 4 ns outside the die in shift. Func and layout time the
# scan data ports at the core period with the parser link's 400 ps, which
# leaves less inside than shift. Chain 11 holds the pclk flops, so its ends
# count from pclk.
set scan_data_outside [expr {$sdc_mode eq "shift" ? 4000 : 400}]
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set scan_apb_outside  [at_mean_arrival pclk]

set_input_delay  {*}$core_outside     -max 4000 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_outside     -min 0    [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_outside     -max $scan_data_outside $scan_core_inputs
set_output_delay {*}$core_outside     -max $scan_data_outside $scan_core_outputs
set_output_delay {*}$core_outside     -min 0                  $scan_core_outputs
# The core scan data inputs take the links' hold margin in layout's repair
# pass (zero otherwise), as the link inputs do
set_input_delay  {*}$core_outside     -min [expr {-$link_hold_margin}] $scan_core_inputs
set_input_delay  {*}$scan_apb_outside -max $scan_data_outside [get_ports {scan_in[11]}]
set_input_delay  {*}$scan_apb_outside -min 0                  [get_ports {scan_in[11]}]
set_output_delay {*}$scan_apb_outside -max $scan_data_outside [get_ports {scan_out[11]}]
set_output_delay {*}$scan_apb_outside -min 0                  [get_ports {scan_out[11]}]

# Layout alone leaves scan_en free with a 1 ns core clock. scan_en changes
# only in shift, where both clocks run at 10 ns, so its setup gets ten core
# cycles, which leaves the 6 ns that shift gives it inside the die. Its setup
# into chain 11, on pclk, is left to the shift timing of sign-off: the
# multicycle counts core cycles. Its hold to both clocks stays checked at the
# common edge.
if {$sdc_mode eq "layout"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold  9  -from [get_ports scan_en] -to [get_clocks clk]
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
}

# ===========================================================================
# APB on pclk
# ===========================================================================

set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ===========================================================================
# Resets
# ===========================================================================

# Both resets are asserted asynchronously and released through the reset
# synchronizer of their own domain, so they may arrive at any time.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Core reset wire to its synchronizer, bounded to one core cycle, no hold
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB reset wire to its synchronizer, bounded to one core cycle, no hold
set_max_delay -ignore_clock_latency 1000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ===========================================================================
# Crossings from pclk to clk
# ===========================================================================

# Each bound is one core cycle, well inside the two core cycles that the
# two-flop synchronizers take, so data that a synchronized signal qualifies
# is settled before it is read. Hold is not checked across the domains.

# ENABLE into its synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_cells u_control.u_enable_sync.meta*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_control.u_enable_sync.meta*]

# Configuration words, copied under the synchronized enable while APB holds them
set config_copy [get_cells {u_control.tick_period_copy* u_control.rto_copy* u_control.retx_limit_copy*
                            u_control.hash_key_copy* u_control.isn_key_copy* u_control.dirty_copy*}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to $config_copy
set_false_path -hold -from [get_clocks pclk] -to $config_copy

# Counter read request into its synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_cells u_counters.u_request_sync.meta*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_counters.u_request_sync.meta*]

# Counter index, held by APB while its request is open
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_cells u_counters.snapshot*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_counters.snapshot*]

# ===========================================================================
# Crossings from clk to pclk
# ===========================================================================

# Each bound ends at the D pin, so that scan_en's paths to the scan enables
# of these flops are timed in shift like those of every other pclk flop.

# Core reset, active and idle status into their synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_pins u_apb.u_status_sync.meta*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_apb.u_status_sync.meta*/D]

# Counter read acknowledge into its synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_pins u_apb.u_acknowledge_sync.meta*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_apb.u_acknowledge_sync.meta*/D]

# Counter snapshot, loaded with the acknowledge and held until the next read
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_pins u_apb.prdata*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_apb.prdata*/D]
