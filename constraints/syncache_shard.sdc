# ===========================================================================
# syncache_shard.sdc : shard partition constraints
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
# Clock
# ===========================================================================

# Shift runs the clock at 100 MHz
set clock_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===========================================================================
# Mode
# ===========================================================================

# Func holds both scan controls at 0. Shift holds only scan_mode, so that
# scan_en is timed into every scan flop and clock gate, where it switches
# between shift and capture. Layout leaves both free so that one database
# closes both modes.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
}

# ===========================================================================
# On-chip variation
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros ship a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# ===========================================================================
# Port drive and load
# ===========================================================================

# Timing views are written without the input driver, which would otherwise
# be counted into every arc of the abstract.
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ===========================================================================
# Port budgets on clk
# ===========================================================================

# The top keeps 600 ps of each cycle outside every shard port, counted from
# the mean clock arrival at the shard's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set shard_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  {*}$outside -max 600 $shard_inputs
set_input_delay  {*}$outside -min 0   $shard_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]

# Layout alone leaves scan_en free with a 1 ns clock, so that shift paths get
# hold repair. It changes only in shift, where the clock runs at 10 ns, so
# its setup gets ten cycles, as shift's sign-off times it. Its hold stays at
# the common edge. Sign-off holds it at 0 in func and times it at 10 ns in
# shift, so neither mode needs these two lines.
if {$sdc_mode eq "layout"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}
