# ===========================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ===========================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
} else {
    set def_file $build_dir/place.def
}

source [file dirname [info script]]/../flow/$design.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
}
foreach block_name $hard_blocks {
    read_lef $views_dir/$block_name.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc layer_level {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Signal pins of one port pattern must all touch one die edge.
proc check_edge {pattern edge} {
    global block die
    set count 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK} || ![string match $pattern [$bterm getName]]} {
            continue
        }
        incr count
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set touches [dict create \
            bottom [expr {[$box yMin] <= [$die yMin]}] \
            top    [expr {[$box yMax] >= [$die yMax]}] \
            left   [expr {[$box xMin] <= [$die xMin]}] \
            right  [expr {[$box xMax] >= [$die xMax]}]]
        if {![dict get $touches $edge]} {
            fail "pin [$bterm getName] is not on the $edge edge"
        }
    }
    if {$count == 0} {
        fail "no pin matches $pattern"
    }
}

# Nets that carry scan_mode through buffers and pairs of inverters (repair
# buffers some nets with inverter pairs). An AND gate with one of these on
# its other input passes a chain while scan_mode is 1, as at the top's chain
# ports; a net that carries it inverted passes nothing.
set scan_mode_nets {}
set scan_mode_reached {}
set scan_mode_port [$block findBTerm scan_mode]
if {$scan_mode_port ne "NULL" && [$scan_mode_port getNet] ne "NULL"} {
    set pending [list [list [$scan_mode_port getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net inverted
        set pending [lrange $pending 0 end-1]
        if {[dict exists $scan_mode_reached [$net getName],$inverted]} {
            continue
        }
        dict set scan_mode_reached [$net getName],$inverted 1
        if {!$inverted} {
            dict set scan_mode_nets [$net getName] 1
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                set next $inverted
            } elseif {[regexp {^(CK)?INV} [$master getName]]} {
                set next [expr {!$inverted}]
            } else {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $next]
            }
        }
    }
}

# Follows a net through buffers, inverters and scan_mode gates to the
# instance terminals it finally reaches, other than those of the buffers
# themselves.
proc net_sinks {net} {
    global scan_mode_nets
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set gate_pass 0
        if {![$master isBlock] && [regexp {^AND2x} [$master getName]]} {
            set other [[$iterm getInst] findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
            set gate_pass [expr {[$other getNet] ne "NULL" && [dict exists $scan_mode_nets [[$other getNet] getName]]}]
        }
        if {![$master isBlock] && ([regexp {^(BUF|HB|INV|CKINV)} [$master getName]] || $gate_pass)} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend sinks {*}[net_sinks [$output getNet]]
            }
        } else {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks $bterm
    }
    return $sinks
}

# ===========================================================================
# Utilization
# ===========================================================================

set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used_area / $core_area}]
puts [format "utilization %.1f%% of a %.3f x %.3f um core" $utilization \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
if {$design eq "syncache_shard" && abs($utilization - 100.0 * $core_utilization) > 1.0} {
    fail [format "utilization %.1f%% is more than one point from %.0f%%" $utilization [expr {100.0 * $core_utilization}]]
}

# ===========================================================================
# Shard: outline, pins and SRAM pairs
# ===========================================================================

if {$design eq "syncache_shard"} {
    set ratio [expr {double([$core dx]) / [$core dy]}]
    if {abs($ratio - 2.0) > 0.02} {
        fail [format "core is %.3f times as wide as high, not 2" $ratio]
    }
    check_edge * bottom

    # A fakeram has its pins on its west edge in R0, so MY faces them east.
    set rams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set rams [$inst getName] $inst
        }
    }
    set pairs {}
    for {set way 0} {$way < 4} {incr way} {
        lappend pairs [list "*u_record_ram[expr {2 * $way}].*" "*u_record_ram[expr {2 * $way + 1}].*"]
    }
    lappend pairs {*u_tag_ram.* *u_wheel_ram.*}
    foreach pair $pairs {
        lassign $pair west_pattern east_pattern
        set west [dict filter $rams key $west_pattern]
        set east [dict filter $rams key $east_pattern]
        if {[dict size $west] != 1 || [dict size $east] != 1} {
            fail "SRAM pair $pair not found"
            continue
        }
        set west [lindex $west 1]
        set east [lindex $east 1]
        set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || $gap < $pin_channel || $gap > $pin_channel + 0.1} {
            fail [format "SRAMs %s (%s) and %s (%s) do not face each other across %.1f um (%.3f um)" \
                [$west getName] [$west getOrient] [$east getName] [$east getOrient] $pin_channel $gap]
        }
        foreach inst [list $west $east] {
            if {[[$inst getBBox] yMax] != [$core yMax]} {
                fail "SRAM [$inst getName] is not flush with the north core edge"
            }
        }
    }
}

# ===========================================================================
# Top: shard rows, keep-out and pins
# ===========================================================================

if {$design eq "syncache"} {
    set shards {}
    foreach inst [$block getInsts] {
        if {[regexp $shard_pattern [$inst getName] -> index]} {
            dict set shards $index $inst
        }
    }
    if {[dict size $shards] != 8} {
        fail "found [dict size $shards] shards, not 8"
    }
    dict for {index inst} $shards {
        set expected [expr {$index < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected} {
            fail "shard [$inst getName] is [$inst getOrient], not $expected"
        }
        if {$index % 4 != 0} {
            set neighbour [dict get $shards [expr {$index - 1}]]
            set channel [expr {double([[$inst getBBox] xMin] - [[$neighbour getBBox] xMax]) / $dbu}]
            if {$channel < 0 || $channel > $shard_channel} {
                fail [format "channel west of %s is %.3f um" [$inst getName] $channel]
            }
        }
        if {$index < 4} {
            set below [dict get $shards [expr {$index + 4}]]
            if {[[$inst getBBox] yMin] <= [[$below getBBox] yMax]} {
                fail "shard [$inst getName] is not north of [$below getName]"
            }
        }
    }

    # Keep-out: no instance, no signal pin, and a routing obstruction on
    # every signal layer over the whole box. Supply stripes may cross it.
    set keepout_x [expr {[$die xMax] - round($keepout_size * $dbu)}]
    set keepout_y [expr {[$die yMin] + round($keepout_size * $dbu)}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $keepout_x && [$box yMin] < $keepout_y} {
            fail "instance [$inst getName] lies in the keep-out"
        }
    }
    foreach bterm [$block getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$box xMax] > $keepout_x && [$box yMin] < $keepout_y} {
            fail "pin [$bterm getName] lies in the keep-out"
        }
    }
    for {set level 1} {$level <= [layer_level [lindex $signal_layers 1]]} {incr level} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getRoutingLevel] == $level && [$box xMin] <= $keepout_x && [$box yMin] <= [$die yMin]
                && [$box xMax] >= [$die xMax] && [$box yMax] >= $keepout_y} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "keep-out has no routing obstruction on routing level $level"
        }
    }

    foreach pattern {rx_* apb_*} {
        check_edge $pattern left
    }
    foreach pattern {promo_* synack_*} {
        check_edge $pattern right
    }
}

# ===========================================================================
# Routing layers
# ===========================================================================

set top_signal [dict get {syncache_shard M6 syncache M7} $design]
set top_supply [dict get {syncache_shard M6 syncache M9} $design]
if {[lindex $signal_layers 1] ne $top_signal} {
    fail "signal routing ends on [lindex $signal_layers 1], not $top_signal"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne [lindex $supply_pin_layers end] || [lindex $supply_pin_layers end] ne $top_supply} {
                    fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName], not $top_supply"
                }
            } elseif {$level > [layer_level $top_signal]} {
                fail "signal pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_signal"
            }
        }
    }
}

# Layers above the signal layers carry supply stripes alone.
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > [layer_level $top_signal] && [$net getSigType] ni {POWER GROUND}} {
                fail "net [$net getName] has a special wire on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {$design eq "syncache"} {
    foreach layer {M8 M9} {
        if {$layer ni $stripe_layers} {
            fail "no supply stripes on $layer"
        }
    }
}

# ===========================================================================
# Scan chains
# ===========================================================================

# Every chain runs from scan_in[i] to scan_out[i]. At the top, chains 0 to 7
# pass through the four chains of their shard in order.
set scan_ports {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        lappend scan_ports [$bterm getName]
    }
}
set scan_ports [lsort -dictionary $scan_ports]
set expected_chains [dict get {syncache_shard 4 syncache 12} $design]
if {[llength $scan_ports] != $expected_chains} {
    fail "[llength $scan_ports] scan inputs, not $expected_chains"
}

set on_chain {}
foreach port $scan_ports {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set length 0
    set next_shard_chain 0
    set ended 0
    while {!$ended} {
        set sinks [net_sinks $net]
        set step ""
        foreach sink $sinks {
            if {[$sink getName] eq "scan_out\[$chain\]"} {
                set ended 1
            } elseif {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
                set step [list flop [$sink getInst]]
            } elseif {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "scan_in\[$next_shard_chain\]"
                      && [regexp $shard_pattern [[$sink getInst] getName] -> shard] && $shard == $chain} {
                set step [list shard [$sink getInst]]
            }
        }
        if {$ended} {
            break
        }
        if {$step eq ""} {
            fail "chain $chain breaks after $length flops and $next_shard_chain shard chains"
            break
        }
        lassign $step kind inst
        if {$kind eq "flop"} {
            if {[dict exists $on_chain [$inst getName]]} {
                fail "chain $chain loops at [$inst getName]"
                break
            }
            dict set on_chain [$inst getName] $chain
            incr length
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm "scan_out\[$next_shard_chain\]"] getNet]
            incr next_shard_chain
        }
        if {$net eq "NULL"} {
            fail "chain $chain ends open after $length flops"
            break
        }
    }
    if {$design eq "syncache" && $chain < 8 && $next_shard_chain != 4} {
        fail "chain $chain joins $next_shard_chain shard chains, not 4"
    }
    puts "chain $chain: $length flops, $next_shard_chain shard chains"
}

# A spare flop for the late change (named spare_*) stays off the chains:
# D, SI and SE tied low by a tie cell, its output read by nothing.
proc is_spare_flop {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach pin {D SI SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    set out [[$inst findITerm QN] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        return 0
    }
    return 1
}

set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && ![dict exists $on_chain [$inst getName]]} {
        if {[is_spare_flop $inst]} {
            incr spare_flops
        } else {
            fail "scan flop [$inst getName] is on no chain"
        }
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master] && ($scan_exclude_pattern eq "" || ![regexp $scan_exclude_pattern [$inst getName]])} {
        fail "flop [$inst getName] is no scan flop"
    }
}

if {$spare_flops} {
    puts "$spare_flops spare flops off the chains, inputs tied low, outputs open"
}

# ===========================================================================
# Verdict
# ===========================================================================

foreach failure [lrange $failures 0 29] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_floorplan $design: [llength $failures] failures"
    exit 1
}
puts "check_floorplan $design: pass"
exit 0
