# ===========================================================================
# place.tcl : placement, scan stitching, repair and placed timing
# ===========================================================================

source [file dirname [info script]]/common.tcl

load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# ===========================================================================
# Global placement
# ===========================================================================

# Placement judges congestion from global routes with the capacity that
# routing will have. Without it, it read the top's spine at 0.97 to 1.13 of
# capacity and swelled few cells, and global routing then found 672 edges
# over capacity there.
set_route_adjustments
global_placement -timing_driven {*}$place_options -density $place_density

# Partial blockages only steer global placement. The legality check counts
# the taps under them as faults, so they go once the cells are spread.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# ===========================================================================
# Scan chains
# ===========================================================================

# Follows a clock pin back through clock gates and buffers to the port
# that drives it.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Removes a cell that drives nothing, then its drivers that drive nothing
# else.
proc remove_if_unused {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    remove_if_unused [$iterm getInst]
                }
            }
        }
    }
}

# Each chain takes one strip of its clock's scan flops, cut across the
# edge that holds the scan pins, in chain order. Within a strip the chain
# runs away from that edge in bands along one half and comes back along the
# other, so that it starts and ends near its pins.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        dict lappend scan_flops [clock_source $inst] $inst
    }
}

set die [$block getDieArea]
set pin_box [[lindex [[$block findBTerm [lindex $scan_chains 0 0]] getBPins] 0] getBBox]
if {[$pin_box xMin] <= [$die xMin] || [$pin_box xMax] >= [$die xMax]} {
    set across 1
} else {
    set across 0
}
set away [expr {1 - $across}]
set band [expr {round($scan_band * $dbu)}]

set chain_index 0
set chain_lengths {}
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]] {
    set chains [lsearch -all -inline -index 2 $scan_chains $clock]
    if {![dict exists $scan_flops $clock]} {
        error "no scan flops on clock $clock"
    }
    set members [dict get $scan_flops $clock]
    dict unset scan_flops $clock

    set sorted [lsort -integer -index $across [lmap inst $members {
        list {*}[$inst getLocation] $inst
    }]]
    set per_chain [expr {([llength $sorted] + [llength $chains] - 1) / [llength $chains]}]

    foreach chain $chains {
        lassign $chain scan_in scan_out
        set strip [lrange $sorted 0 [expr {$per_chain - 1}]]
        set sorted [lrange $sorted $per_chain end]
        set half [expr {[llength $strip] / 2}]

        set order {}
        foreach direction {out back} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
            set rows {}
            foreach flop $part {
                dict lappend rows [expr {[lindex $flop $away] / $band}] $flop
            }
            set bands [lsort -integer [dict keys $rows]]
            if {$direction eq "back"} {
                set bands [lreverse $bands]
            }
            set flip 0
            foreach row $bands {
                set line [lsort -integer -index $across [dict get $rows $row]]
                if {$flip} {
                    set line [lreverse $line]
                }
                set flip [expr {!$flip}]
                lappend order {*}[lmap flop $line {lindex $flop 2}]
            }
        }

        # Flops under one clock gate follow each other, in the order above,
        # and the gates' groups follow each other in the order in which the
        # route above first meets them. A hop between two gates' groups
        # crosses the skew between their branches, which hold repair then
        # pays for with buffers; so the chain takes one such hop a group.
        # The group of the route's last flop comes last, so that the chain
        # still ends on that flop, beside its scan_out pin: the path from
        # the last flop to scan_out is timed in every mode.
        set groups [dict create]
        foreach inst $order {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        # Likewise the chain still starts on the route's first flop. Where
        # the first and the last flop share a gate, that group is split in
        # two halves of the route, which cost one more hop.
        set first_group [[[[lindex $order 0] findITerm CLK] getNet] getName]
        set last_group [[[[lindex $order end] findITerm CLK] getNet] getName]
        set head {}
        set tail [dict get $groups $last_group]
        if {$first_group eq $last_group} {
            set middle [lindex $order [expr {[llength $order] / 2}]]
            set head {}
            set tail {}
            set position [lsearch -exact $order $middle]
            foreach inst [dict get $groups $last_group] {
                if {[lsearch -exact $order $inst] < $position} {
                    lappend head $inst
                } else {
                    lappend tail $inst
                }
            }
        }
        set order $head
        dict for {gate members} $groups {
            if {$gate ne $last_group} {
                lappend order {*}$members
            }
        }
        lappend order {*}$tail

        # A chain must not end on a synchronizer's first stage, whose output
        # would then reach a port.
        if {$scan_last_avoid_pattern ne ""} {
            set position [expr {[llength $order] - 1}]
            while {$position > 0 && [regexp $scan_last_avoid_pattern [[lindex $order $position] getName]]} {
                incr position -1
            }
            set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
        }

        # Shift data enters at scan_in and each flop feeds the next from its
        # inverting output, so the chain inverts once a flop.
        set previous [[$block findBTerm $scan_in] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }

        # The RTL ties scan_out low: its driver cone goes, and a buffer from
        # the last flop takes its place.
        set port_net [[$block findBTerm $scan_out] getNet]
        foreach iterm [$port_net getITerms] {
            set old [$iterm getInst]
            $iterm disconnect
            remove_if_unused $old
        }
        set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_out_buffer_$chain_index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        set last [lindex $order end]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED

        lappend chain_lengths $scan_in [llength $order]
        incr chain_index
    }
}
if {[dict size $scan_flops]} {
    error "scan flops on clocks without a chain: [dict keys $scan_flops]"
}
puts "Scan chains: $chain_lengths"

# ===========================================================================
# Repair
# ===========================================================================

# Every switching port gets its own buffer, which also roots the scan_en
# tree that repair_design then builds.
move_constant_port_drivers $port_buffer
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
hold_port_buffers_in_zones
repair_slew

# Each load of a tie cell gets its own tie, placed beside it.
set tie_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)x} $master -> level] && $master ni [dict keys $tie_masters]} {
        dict set tie_masters $master [dict get {HI H LO L} $level]
    }
}
dict for {master port} $tie_masters {
    repair_tie_fanout -separation 1.0 [get_full_name [lindex [get_lib_pins */$master/$port] 0]]
}
global_connect

# Spare cells for the late change, after tie repair so that their ties stay
# shared
if {[info exists spare_clusters]} {
    source [file dirname [info script]]/spares.tcl
    insert_spares
    global_connect
}

# ===========================================================================
# Setup repair and detailed placement
# ===========================================================================

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring
set failures {}
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# ===========================================================================
# Placed timing
# ===========================================================================

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt

set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns  [worst_slack -min -corner fast]

# Cell count and threshold mix, taps and macros aside
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
set summary [format "setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast); %d cells, %.1f%% SLVT" \
    $setup_wns $setup_tns $hold_wns $cells [expr {100.0 * $slvt_cells / $cells}]]
puts "Placed: $summary"

# ===========================================================================
# Checks
# ===========================================================================

# Unconstrained endpoints
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> count]} {
    lappend failures "$count unconstrained endpoints"
}

# Constraint names that matched nothing
foreach miss $sdc_misses {
    lappend failures "SDC object matches nothing: $miss"
}

# Macros: inside the core, on the site grid, on the manufacturing grid and
# apart from one another
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        lappend failures "macro $name is off the site grid"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# ===========================================================================
# Results
# ===========================================================================

set report [open $reports/place_checks.rpt w]
puts $report $summary
puts $report "scan chains $chain_lengths"
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report

if {[llength $failures]} {
    write_stage place_failed
    foreach failure [lrange $failures 0 19] {
        puts "FAIL $failure"
    }
    error "placement checks failed: [llength $failures]"
}
write_stage place
