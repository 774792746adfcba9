# ===========================================================================
# sdc_modes.tcl : constraints of one mode written for hand-off
# ===========================================================================

# Each mode is written in a run of its own, because the constraints read
# SDC_MODE once as they are sourced.
foreach name {SDC_MODE SDC_OUT} {
    if {![info exists ::env($name)]} {
        error "constraints are written one mode a run: set SDC_MODE and SDC_OUT"
    }
}
if {$::env(SDC_MODE) ni {func shift}} {
    error "SDC_MODE is $::env(SDC_MODE), not func or shift"
}

source [file dirname [info script]]/common.tcl

# ===========================================================================
# Finished design
# ===========================================================================

read_db $build_dir/finish.odb

# The port budgets count from the mean clock arrival of the built tree, so
# the constraints are read behind the tree and the final parasitics, as in
# the final timing.
set ::clock_tree_built 1
read_spef $build_dir/finish.spef
read_constraints
set_propagated_clock [all_clocks]

if {[llength $sdc_misses]} {
    error "constraints that match nothing in mode $::env(SDC_MODE): [join $sdc_misses {; }]"
}

# ===========================================================================
# Constraints
# ===========================================================================

file mkdir [file dirname $::env(SDC_OUT)]
write_sdc -digits 4 $::env(SDC_OUT)
puts "Constraints of $design in mode $::env(SDC_MODE) written to $::env(SDC_OUT)"
