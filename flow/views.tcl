# ===========================================================================
# views.tcl : abstract and timing view of a hardened level
# ===========================================================================

# Each corner is written in a run of its own. With several corners
# loaded, every view takes the slow corner's clock-to-output.
if {![info exists ::env(CORNER)]} {
    error "views are written one corner a run: set CORNER"
}

# The SDC leaves out its input driver here, which the timing model would
# otherwise count into every arc.
set ::env(SDC_NO_DRIVER) 1

source [file dirname [info script]]/common.tcl

if {[info exists ::env(VIEW_STAGE)]} {
    set view_stage $::env(VIEW_STAGE)
} else {
    set view_stage finish
}
set corner $::env(CORNER)

# Behind the clock tree the port budgets count from the mean clock arrival,
# which the SDC reads from this flag.
if {$view_stage in {cts route finish}} {
    set ::clock_tree_built 1
}
load_stage $view_stage
if {$view_stage in {cts route finish}} {
    set_propagated_clock [all_clocks]
}

# ===========================================================================
# Parasitics
# ===========================================================================

# The finished level's own extraction is read back. Extraction alone hands
# the timer nothing here, hence -for_timing on a routed stage.
if {$view_stage eq "finish"} {
    read_spef $build_dir/finish.spef
} elseif {$view_stage eq "route"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ===========================================================================
# Views
# ===========================================================================

file mkdir $views_dir
write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
