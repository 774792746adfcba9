# ===========================================================================
# eco.tcl : late change on the routed shard, from its spares
# ===========================================================================

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
read_db $start_db
apply_tool_settings
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $barred_cells
set_dont_use $hold_cells
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

set block   [ord::get_db_block]
set reports $build_dir/reports
set failures {}
file mkdir $reports

source $patch_file

# ===========================================================================
# Start state
# ===========================================================================

remove_fillers
global_route -start_incremental
set start_master [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set touched_nets [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
    }
}

proc hold_start_cells {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_master $name] && [dict get $::start_master $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

proc release_start_cells {held} {
    foreach inst $held {
        $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
}

# Start cells keep their size, so that none of them has to move: repair
# sizes the patch gates and adds buffers.
proc keep_start_sizes {} {
    set untouched {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_master [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend untouched $inst
        }
    }
    return $untouched
}

proc release_start_sizes {untouched} {
    foreach inst $untouched {
        $inst setDoNotTouch 0
    }
}

proc find_iterm {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "ECO: instance $instance not found"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $instance has no pin $pin"
    }
    return $iterm
}

proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "ECO: net $name of the start netlist is missing"
        }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ===========================================================================
# Target place of each patch gate
# ===========================================================================

# A gate goes to the mean place of the start cells on its nets; gates that
# meet only other gates take the mean of those, in a few passes.
set cells {}
foreach entry $eco_cells {
    lassign $entry name master pins
    lappend cells [dict create name $name master $master pins $pins]
}
set moves {}
foreach entry $eco_moves {
    lassign $entry instance pin old new
    lappend moves [dict create instance $instance pin $pin old $old new $new]
}
set flop $eco_flop

set net_places [dict create]
foreach cell $cells {
    dict for {pin name} [dict get $cell pins] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $net_places $name]} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [instance_centre [$iterm getInst]]
        }
        dict set net_places $name $points
    }
}
foreach move $moves {
    set inst [$block findInst [dict get $move instance]]
    dict lappend net_places [dict get $move new] [instance_centre $inst]
}

# A gate that takes over an endpoint goes between the endpoint and the
# old driver, so that the old net stays short.
set endpoint_places [dict create]
foreach move $moves {
    set points [list [instance_centre [$block findInst [dict get $move instance]]]]
    set old [$block findNet [dict get $move old]]
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend points [instance_centre [$iterm getInst]]
        }
    }
    dict set endpoint_places [dict get $move new] $points
}

set targets [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach cell $cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set output [dict get [dict get $cell pins] Y]
        set input [lindex [dict get $cell pins] 1]
        if {[string match eco_tap_* [dict get $cell name]] && [$block findNet $input] ne "NULL"} {
            # A tap sits at the driver of the net that it taps
            set sources {}
            set lookup [dict create]
            foreach iterm [[$block findNet $input] getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict lappend lookup $input [instance_centre [$iterm getInst]]
                    set sources [list $input]
                }
            }
        } elseif {[dict exists $endpoint_places $output]} {
            set sources [list $output]
            set lookup $endpoint_places
        } else {
            set sources [dict values [dict get $cell pins]]
            set lookup $net_places
        }
        foreach name $sources {
            if {[dict exists $lookup $name]} {
                foreach point [dict get $lookup $name] {
                    set sum_x [expr {$sum_x + [lindex $point 0]}]
                    set sum_y [expr {$sum_y + [lindex $point 1]}]
                    incr count
                }
            }
        }
        if {$count} {
            set target [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            dict set targets [dict get $cell name] $target
            dict for {pin name} [dict get $cell pins] {
                if {[string match eco_* $name]} {
                    dict lappend net_places $name $target
                }
            }
        }
    }
}

# ===========================================================================
# Gates from spares, or new
# ===========================================================================

# A spare of the gate's master within reach of its target serves, nearest
# first. The rest are new cells, legalized later with every start cell held.
set spare_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set free_spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_tie_* $name]} {
        dict lappend free_spares [[$inst getMaster] getName] $inst
    }
}

proc take_spare {master target} {
    global free_spares spare_reach
    if {![dict exists $free_spares $master]} {
        return NULL
    }
    set best NULL
    set best_distance $spare_reach
    foreach inst [dict get $free_spares $master] {
        lassign [instance_centre $inst] x y
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best ne "NULL"} {
        set rest [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
        dict set free_spares $master $rest
    }
    return $best
}

proc free_inputs {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            touch $net
            $net setDoNotTouch 0
            $iterm disconnect
        }
    }
}

set from_spares 0
set new_cells {}
foreach cell $cells {
    set name   [dict get $cell name]
    set master [dict get $cell master]
    if {![dict exists $targets $name]} {
        error "ECO: gate $name has no place"
    }
    set target [dict get $targets $name]
    set inst [take_spare $master $target]
    if {$inst ne "NULL"} {
        free_inputs $inst
        incr from_spares
    } else {
        set master_object [[ord::get_db] findMaster $master]
        if {$master_object eq "NULL"} {
            error "ECO: master $master not in the libraries"
        }
        set inst [odb::dbInst_create $block $master_object $name]
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {[lindex $target 0] - $width / 2}] [lindex $target 1]
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
    }
    dict for {pin net_name} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: $master has no pin $pin"
        }
        set net [patch_net $net_name]
        $iterm connect $net
        touch $net
    }
}

# ===========================================================================
# Renewal register from a spare scan flop
# ===========================================================================

# It takes the gated clock of the back register and joins that register's
# chain right after back_match[0], so the chain grows by one.
set neighbour [$block findInst [dict get $flop clock_like]]
set flop_inst [take_spare SDFHx1_ASAP7_75t_R [instance_centre $neighbour]]
if {$flop_inst eq "NULL"} {
    error "ECO: no spare scan flop within reach of [$neighbour getName]"
}
free_inputs $flop_inst
set clock_net [[$neighbour findITerm CLK] getNet]
touch [[$flop_inst findITerm CLK] getNet]
[$flop_inst findITerm CLK] disconnect
[$flop_inst findITerm CLK] connect $clock_net
touch $clock_net
[$flop_inst findITerm D] connect [patch_net [dict get $flop d]]
set renew_qn [patch_net [dict get $flop qn]]
[$flop_inst findITerm QN] connect $renew_qn
touch $renew_qn
[$flop_inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
touch [[$neighbour findITerm SE] getNet]

set chain_net [[$neighbour findITerm QN] getNet]
set successors {}
foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend successors $iterm
    }
}
if {[llength $successors] != 1} {
    error "ECO: [$neighbour getName] feeds [llength $successors] scan inputs, not one"
}
set successor [lindex $successors 0]
$successor disconnect
$successor connect $renew_qn
[$flop_inst findITerm SI] connect $chain_net
touch $chain_net
set spare_name [$flop_inst getName]
if {![$flop_inst rename [dict get $flop name]]} {
    error "ECO: spare flop $spare_name could not be renamed"
}
puts "ECO: renewal register [dict get $flop name] from spare $spare_name, before [[$successor getInst] getName] in its chain"

# ===========================================================================
# Endpoints
# ===========================================================================

foreach move $moves {
    set iterm [find_iterm [dict get $move instance] [dict get $move pin]]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne [dict get $move old]} {
        error "ECO: [dict get $move instance]/[dict get $move pin] is not on [dict get $move old]"
    }
    touch $old
    $iterm disconnect
    set new [patch_net [dict get $move new]]
    $iterm connect $new
    touch $new
}

set unused 0
dict for {master spares} $free_spares {
    incr unused [llength $spares]
}
puts "ECO: [llength $cells] gates, $from_spares from spares, [llength $new_cells] new; [llength $moves] pins moved; $unused spares left"

# ===========================================================================
# Legalize and repair
# ===========================================================================

estimate_parasitics -placement
set untouched [keep_start_sizes]
repair_design_all_modes $electrical_free_cases -slew_margin $route_slew_margin
release_start_sizes $untouched

# Start cells that kept their master stay where they are.
set held [hold_start_cells]
detailed_placement
release_start_cells $held

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name] || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
set destroyed 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO: wires of $destroyed touched nets removed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect

if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}
estimate_parasitics -global_routing
puts [format "ECO on global routes: setup WNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# ===========================================================================
# Detailed route
# ===========================================================================

detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1
set violations [detailed_route_num_drvs]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "ECO routed: setup WNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# Timing repair on the extracted wires. Only cells that repair sizes or adds
# move, and only their nets are routed again.
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    set setup [worst_slack -max -corner slow]
    set hold  [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
    if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin} {
        break
    }
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    set untouched [keep_start_sizes]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold -hold_margin $eco_hold_margin -hold_missed_only
    release_start_sizes $untouched
    set held [hold_start_cells]
    detailed_placement
    release_start_cells $held
    set rerouted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr rerouted
                }
            }
        }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $reports/eco_drc.rpt \
        -verbose 1
    set violations [detailed_route_num_drvs]
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    puts [format "ECO repair round %d: %d nets routed again, %d violations; setup WNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow)" \
        $round $rerouted $violations [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}
if {$violations > 0} {
    lappend failures "$violations routing violations"
}
global_connect
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

write_stage route

set report [open $reports/eco_checks.rpt w]
puts $report "gates: [llength $cells], from spares: $from_spares, new: [llength $new_cells], pins moved: [llength $moves]"
puts $report "detailed route: $violations violations"
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
    error "ECO failed: [join $failures {; }]"
}
