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

# ===========================================================================
# Register clock arrival
# ===========================================================================

# Flat timing counts the top's port budgets from the mean clock arrival of
# every register, this level's included. The top's routing reads this
# level's register count and mean arrival behind its clock pin from here,
# to model that reference (flow/route.tcl). Registers are counted as the
# mean counts them: rising-edge flip-flops of the core clock, SRAMs and
# clock gates aside.
set clock_registers 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeram* $cell_name] && ![string match ICG* $cell_name]} {
        incr clock_registers
    }
}
set clock_file [open $views_dir/${design}_$corner.clock w]
puts $clock_file "# $design, $corner corner: rising-edge registers of clk and their mean clock arrival behind the clock pin (ps), at an ideal clock pin and then by the clock pin's transition (ps)"
puts $clock_file "registers $clock_registers"
puts $clock_file [format "mean_arrival %.3f" [mean_clock_arrival clk $corner]]
# The level above drives the clock pin with the transition of its own tree,
# which this level's first clock buffers turn into delay: at the slow corner
# the mean arrival of run r14's shard grew by a third of a ps for each ps of
# transition, and by a sixth at the fast corner. The mean is written for a
# range of transitions at the clock pin, and the level above interpolates at
# the transition that it sees there.
set slew_means {}
foreach transition {0 10 20 30 40 60 80} {
    set_input_transition $transition [get_ports clk]
    lappend slew_means $transition [format %.3f [mean_clock_arrival clk $corner]]
}
set_input_transition 0 [get_ports clk]
puts $clock_file "mean_arrival_at_transition $slew_means"
close $clock_file
