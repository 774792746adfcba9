# ===========================================================================
# route.tcl : global route, repair and detailed route
# ===========================================================================

source [file dirname [info script]]/common.tcl

# Port budgets count from the mean clock arrival behind the tree.
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

set block   [ord::get_db_block]
set reports $build_dir/reports
set failures {}

# Detailed route on the signal layers, returning the markers left
proc route_in_detail {} {
    global signal_layers reports
    detailed_route \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $reports/route_drc.rpt \
        -verbose 1
    return [detailed_route_num_drvs]
}

# ===========================================================================
# Global route
# ===========================================================================

set_route_adjustments

file delete -force $reports/route_congestion.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Edges over the adjusted capacity, one entry each in the report
set congested_edges 0
if {[file exists $reports/route_congestion.rpt]} {
    set congestion_file [open $reports/route_congestion.rpt]
    set congested_edges [regexp -all {violation type} [read $congestion_file]]
    close $congestion_file
}

estimate_parasitics -global_routing
puts [format "Global route: %d edges over capacity; setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow)" \
    $congested_edges [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# ===========================================================================
# Repair on global routes
# ===========================================================================

# The slew margin keeps the limit in hand for what extraction of the
# detailed routes adds to the global routes' estimate.
global_route -start_incremental
repair_design_all_modes $electrical_free_cases -slew_margin $route_slew_margin
speed_clock_gates $route_setup_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_hold -hold_margin $route_hold_margin -hold_missed_only
restore_port_buffers $port_buffer
hold_port_buffers_in_zones
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
global_connect

if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance input_pins fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
set groute_summary [format "setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow)" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
puts "Repaired on global routes: $groute_summary"

# ===========================================================================
# Detailed route
# ===========================================================================

route_in_detail

# ===========================================================================
# Hold on extracted wires
# ===========================================================================

# Global routes read hold a few ps off the extracted wires. Ends still short
# of the margin get their delay here, and only their nets are routed again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "Routed: setup WNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
global_route -start_incremental
repair_hold -hold_margin $routed_hold_margin -hold_missed_only

# Flat timing counts the top's port budgets from the mean clock arrival of
# every register, the shards' included, where the top alone counts from its
# own registers' mean. The links' port paths are repaired once more against
# budgets moved by the offset between the two means at each corner (setup
# at slow, hold at fast) and link_reference_guard, then the true budgets are
# read again. Each side that a later flat reference takes from moves too:
# the inputs' setup keeps the setup guard over the top alone as well, since
# the flat reference is one register near the mean at every corner. The
# outputs' hold has the routed hold margin already. Input paths that the
# repair could not pad at their end, where other paths into the same gate
# need the time, are padded behind the port.
if {[info exists link_reference_guard]} {
    lassign $link_reference_guard setup_guard hold_guard
    set setup_offset [flat_reference_offset slow]
    set hold_offset  [flat_reference_offset fast]
    set link_setup_margin        [expr {max(0.0, $setup_offset) + $setup_guard}]
    set link_input_setup_margin  [expr {max(0.0, -$setup_offset) + $setup_guard}]
    set link_hold_margin         [expr {max(0.0, $hold_offset) + $hold_guard}]
    set link_output_hold_margin  [expr {max(0.0, -$hold_offset)}]
    puts [format "Flat reference: the top's mean clock arrival lies %.1f ps (slow) and %.1f ps (fast) after the flat mean; link repair margins %.1f ps setup (outputs), %.1f ps setup (inputs), %.1f ps hold (inputs), %.1f ps hold (outputs)" \
        $setup_offset $hold_offset $link_setup_margin $link_input_setup_margin $link_hold_margin $link_output_hold_margin]
    set ::env(LINK_REPAIR_PS) [list $link_setup_margin $link_input_setup_margin $link_hold_margin $link_output_hold_margin]
    read_constraints
    set_propagated_clock [all_clocks]
    repair_timing -setup -setup_margin 0
    repair_hold -hold_margin 0 -hold_missed_only
    set padded [repair_port_hold $link_input_ports $port_hold_cell $port_hold_setup_reserve]
    puts [format "Link repair: %d hold cells behind input ports; hold WNS %.1f ps (fast), setup WNS %.1f ps (slow) on the moved budgets" \
        $padded [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
    unset ::env(LINK_REPAIR_PS)
    read_constraints
    set_propagated_clock [all_clocks]
}
# Hold buffers on a net that also feeds a setup-critical end can take that
# end's slack; where a level sets a routed setup margin, setup is repaired
# on the same extracted wires and hold checked once more.
if {[info exists routed_setup_margin]} {
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_hold -hold_margin $routed_hold_margin -hold_missed_only
}
detailed_placement
global_route -end_incremental
set violations [route_in_detail]

# A marker that the router cannot clear sits at a knot of pin access. The
# cells at it get a site of room on each side, and the nets at it and those
# of moved cells are routed again.
for {set round 1} {$violations > 0 && $round <= $route_knot_rounds} {incr round} {
    set marked_cells {}
    set marked_nets {}
    set drc_report [open $reports/route_drc.rpt]
    foreach line [split [read $drc_report] \n] {
        if {![regexp {srcs:(.*)} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {[regexp {^inst:(.*)$} $source -> name]} {
                lappend marked_cells $name
            } elseif {[regexp {^net:(.*)$} $source -> name]} {
                lappend marked_nets [string map {\\ {}} $name]
            }
        }
    }
    close $drc_report

    global_route -start_incremental
    foreach name [lsort -unique $marked_cells] {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
            set_placement_padding -instances [get_cells $name] -left 1 -right 1
        }
    }
    detailed_placement
    foreach name [lsort -unique $marked_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set violations [route_in_detail]
    puts "Pin access round $round: [llength [lsort -unique $marked_cells]] cells given room, $violations violations left"
}
if {$violations > 0} {
    lappend failures "$violations routing violations"
}

# The router's own check, fixed wires and macros included
drt::check_drc -output_file $reports/route_check_drc.rpt
set check_file [open $reports/route_check_drc.rpt]
set check_markers [regexp -all {violation type} [read $check_file]]
close $check_file
if {$check_markers > 0} {
    lappend failures "$check_markers markers in the full check"
}

# ===========================================================================
# Results
# ===========================================================================

set report [open $reports/route_checks.rpt w]
puts $report "global route: $congested_edges edges over the adjusted capacity"
puts $report "global route, repaired: $groute_summary"
puts $report "detailed route: $violations violations, full check: $check_markers markers"
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report

if {[llength $failures]} {
    write_stage route_failed
    error "routing checks failed: [join $failures {; }]"
}
write_stage route
