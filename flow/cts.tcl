# ===========================================================================
# cts.tcl : clock tree, timing repair and legalization
# ===========================================================================

source [file dirname [info script]]/common.tcl

load_stage place

set block   [ord::get_db_block]
set reports $build_dir/reports

# The platform prices clock wires at about 51 ohm/um, well above the upper
# layers that the trunks take.
set_wire_rc -clock -layer $clock_wire_layer

# ===========================================================================
# Clock tree
# ===========================================================================

# The SRAM clock pins stay on the clock net. This tree builder hangs each
# on an inner net of the register tree behind a buffer of its own, about
# 10 ps from the registers' mean arrival. Taken off before the tree and driven
# after it from the net above the nearest leaf buffer, they were clocked
# about 110 ps after their registers at the fast corner.
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_slew $cts_max_slew \
    -max_skew $cts_max_skew

# ===========================================================================
# Constraints behind the tree
# ===========================================================================

# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Hardened blocks' registers against this level's
# ===========================================================================

# The tree builder takes a block's clock pin as a sink with the insertion
# delay of its timing view, and clocked the shards' registers about 22 ps
# (slow) and 24 ps (fast) before the top's own at run r14's first build.
# Flat timing's port budgets then count from a mean about 23 ps earlier than
# the top's, which the link repair pays for with hold delay on the input
# paths. Each round puts one delay buffer in front of every block's clock
# pin while the flat mean at the fast corner stays more than
# block_clock_offset_limit ps before this level's, and while the slow
# corner's would not lie more than that limit after it: a buffer's delay
# there is about twice its fast one, so the slow offset falls faster, and
# the round before gives the step. A slow flat mean after this level's
# takes from the inputs' setup in flat timing, which the link repair
# (flow/route.tcl) models as it models the inputs' hold.
if {[info exists block_clock_delay_cell]} {
    set last_slow ""
    for {set round 1} {$round <= 3} {incr round} {
        set offset_fast [flat_reference_offset fast]
        set offset_slow [flat_reference_offset slow]
        puts [format "Block clock round %d: flat mean %.1f ps (slow) and %.1f ps (fast) before this level's" \
            $round $offset_slow $offset_fast]
        if {$offset_fast <= $block_clock_offset_limit || $offset_slow <= -$block_clock_offset_limit
            || ($last_slow ne "" && 2 * $offset_slow - $last_slow < -$block_clock_offset_limit)} {
            break
        }
        set last_slow $offset_slow
        set before [get_cells -quiet block_clock_delay*]
        foreach inst [get_cells -filter "ref_name == [lindex $hard_blocks 0]" *] {
            insert_buffer -buffer_cell $block_clock_delay_cell -load_pins [get_pins [get_full_name $inst]/clk] \
                -buffer_name block_clock_delay -net_name block_clock_delay
        }
        estimate_parasitics -placement
        # A round that takes the slow corner's flat mean more than the limit
        # past this level's is taken back.
        set passed_slow [flat_reference_offset slow]
        if {$passed_slow < -$block_clock_offset_limit} {
            set removed 0
            foreach buffer [get_cells block_clock_delay*] {
                if {[lsearch -exact [lmap cell $before {get_full_name $cell}] [get_full_name $buffer]] >= 0} {
                    continue
                }
                set inst [$block findInst [get_full_name $buffer]]
                set input_net [[$inst findITerm A] getNet]
                set output_net [[$inst findITerm Y] getNet]
                foreach iterm [$output_net getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        $iterm disconnect
                        $iterm connect $input_net
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output_net
                incr removed
            }
            estimate_parasitics -placement
            puts [format "Block clock round %d taken back (%d buffers): the slow corner's flat mean would lie %.1f ps after this level's" \
                $round $removed [expr {-$passed_slow}]]
            break
        }
    }
}

report_clock_skew -corner slow -digits 1 > $reports/cts_skew.rpt
report_clock_skew -corner fast -hold -digits 1 >> $reports/cts_skew.rpt
set built_setup [worst_slack -max -corner slow]
set built_hold  [worst_slack -min -corner fast]
puts [format "Tree built: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $built_setup $built_hold]

# ===========================================================================
# Repair
# ===========================================================================

repair_slew
speed_clock_gates $cts_setup_margin
repair_timing -setup -setup_margin $cts_setup_margin
# Without -hold_missed_only the repair also pads every end that meets the
# margin narrowly, which took about 1,800 more cells by the end of routing.
repair_hold -hold_margin $cts_hold_margin -hold_missed_only
restore_port_buffers $port_buffer
hold_port_buffers_in_zones
detailed_placement
optimize_mirroring

set failures {}
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# ===========================================================================
# Results
# ===========================================================================

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -digits 1 > $reports/cts_hold_slow.rpt
report_clock_skew -corner slow -digits 1 >> $reports/cts_skew.rpt
report_clock_skew -corner fast -hold -digits 1 >> $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt

# SRAM clock arrival against the mean of the registers, slow corner
set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set sram_pins {}
set total 0.0
set count 0
foreach pin $register_pins {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sram_pins $pin
    } else {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
set mean_arrival [expr {$total / $count}]
set report [open $reports/cts_sram_clocks.rpt w]
puts $report [format "registers %d, mean clock arrival %.1f ps" $count $mean_arrival]
foreach pin $sram_pins {
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-48s %7.1f ps  %+6.1f ps" [get_full_name $pin] $arrival [expr {$arrival - $mean_arrival}]]
}
close $report

# Cell count, taps and macros aside
set cells 0
set clock_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_cells
    } elseif {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
set summary [format "setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow); %d cells, %d clock buffers, %d hold buffers" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow] $cells $clock_cells $hold_cells]
puts "Clock tree: $summary"

set report [open $reports/cts_checks.rpt w]
puts $report $summary
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report

if {[llength $failures]} {
    write_stage cts_failed
    error "clock tree checks failed: [join $failures {; }]"
}
write_stage cts
