# ===========================================================================
# common.tcl : libraries, corners and settings for every stage
# ===========================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set threads   $::env(THREADS)

set_thread_count $threads
file mkdir $build_dir/reports

# Stage settings of this level
source [file dirname [info script]]/$design.tcl

# ===========================================================================
# Physical views
# ===========================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
}

# The top takes each hardened block as its placed abstract.
foreach block $hard_blocks {
    read_lef $views_dir/$block.lef
}

# ===========================================================================
# Timing views
# ===========================================================================

# A run may name one corner alone, as the views are written, otherwise
# slow is read for setup and fast for hold.
if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
} else {
    set corners {slow fast}
}
define_corners {*}$corners

set lib_dir $platform/lib/NLDM
set corner_code {slow SS typical TT fast FF}
set cell_families {
    AO     211120.lib.gz
    INVBUF 220122.lib.gz
    OA     211120.lib.gz
    SEQ    220123.lib
    SIMPLE 211120.lib.gz
}

foreach corner $corners {
    set code [dict get $corner_code $corner]
    foreach flavour {LVT RVT SLVT} {
        foreach {family release} $cell_families {
            read_liberty -corner $corner \
                $lib_dir/asap7sc7p5t_${family}_${flavour}_${code}_nldm_$release
        }
    }

    # The SRAM models are typical only, so each corner reads the same file.
    # The SDC derates them by 10% either way.
    foreach macro $sram_macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $hard_blocks {
        read_liberty -corner $corner $views_dir/${block}_$corner.lib
    }
}

# ===========================================================================
# Cell choice
# ===========================================================================

# SLVT is capped at 28% of cells, so it stays barred until a level needs it.
# Plain flops with a true output have no scan twin, so they stay out too.
set barred_cells {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
}
if {!$use_slvt} {
    lappend barred_cells *_ASAP7_75t_SL
}

# The HB cells are delay cells for hold repair alone. Left free, slew and
# setup repair take HB1xp67 as the smallest buffer, and each later pass puts
# another in front of the weak one, so chains of them grow on long nets.
set hold_cells {
    HB1xp67_ASAP7_75t_*
    HB2xp67_ASAP7_75t_*
    HB3xp67_ASAP7_75t_*
    HB4xp67_ASAP7_75t_*
}

set tap_cell    TAPCELL_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R

# ===========================================================================
# Design loading
# ===========================================================================

if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
} else {
    set sdc_file constraints/$design.sdc
}
set sdc_misses {}

# Object queries written in the SDC itself that find nothing are noted, so
# that placement can fail on them. Queries inside procedures and those with
# -quiet are left alone.
proc note_sdc_miss {command code result operation} {
    if {$code == 0 && [llength $result] == 0 && "-quiet" ni $command
        && [dict get [info frame -1] type] ne "proc"} {
        lappend ::sdc_misses $command
    }
}

proc read_constraints {} {
    global sdc_file
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        trace add execution $query leave note_sdc_miss
    }
    read_sdc $sdc_file
    foreach query $queries {
        trace remove execution $query leave note_sdc_miss
    }
}

# Every stage after the floorplan starts from the database of the one
# before it.
# Settings of the place-and-route tool that OpenROAD lacks live with the
# tool's other options; the build names their file in PNR_SETTINGS.
proc apply_tool_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        source $::env(PNR_SETTINGS)
    }
}

proc load_stage {stage} {
    global build_dir platform barred_cells signal_layers clock_layers
    read_db $build_dir/$stage.odb
    apply_tool_settings
    read_constraints
    source $platform/setRC.tcl
    # A level may price signal wires as its routes come out, in place of the
    # platform's figure (signal_wire_rc: kohm and fF per um)
    if {[info exists ::signal_wire_rc]} {
        lassign $::signal_wire_rc resistance capacitance
        set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_dont_use $barred_cells
    set_dont_use $::hold_cells
}

# Global routing's capacity: each signal layer keeps route_adjustment of
# its tracks in reserve, or its own share in route_layer_adjustments.
# Placement reads the same, since it judges congestion from global routes
# and swells cells where demand would exceed this capacity.
proc set_route_adjustments {} {
    global signal_layers route_adjustment route_layer_adjustments
    set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc repair_hold {args} {
    global hold_cells barred_cells
    unset_dont_use $hold_cells
    set_dont_use $barred_cells
    repair_timing -hold {*}$args
    set_dont_use $hold_cells
}

# Clock gates whose enable misses setup by the margin take fast_clock_gate,
# where a level names one. The tree builder sizes each gate for its branch
# and took the dual-clock and regular-threshold gates too, whose enable
# setup at the slow corner is up to 66 ps longer than that of an LVT ICGx4
# or ICGx5; timing repair leaves clock cells alone, so the enable paths of
# the top's ingress gates could not be repaired (run r15's first build:
# ICGx6p67DC_ASAP7_75t_R, setup 116.7 ps, slack +6.9 ps). Returns the
# number of gates changed.
proc speed_clock_gates {margin} {
    if {![info exists ::fast_clock_gate]} {
        return 0
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::fast_clock_gate]
    if {$master eq "NULL"} {
        error "no cell $::fast_clock_gate"
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match ICG* $name] || $name eq $::fast_clock_gate} {
            continue
        }
        set enable [get_pins [$inst getName]/ENA]
        if {[get_property $enable slack_max] < $margin} {
            lappend changed "[$inst getName] ($name)"
            $inst swapMaster $master
        }
    }
    if {[llength $changed]} {
        puts "Clock gates to $::fast_clock_gate: [join $changed {, }]"
    }
    return [llength $changed]
}

# A piecewise-linear table {x0 y0 x1 y1 ...} with rising x, read at x; the
# end segments continue beyond the table.
proc interpolate {table x} {
    set points [llength $table]
    for {set i 2} {$i < $points - 2 && $x > [lindex $table $i]} {incr i 2} {}
    lassign [lrange $table [expr {$i - 2}] [expr {$i + 1}]] x0 y0 x1 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Offset in ps, at one corner, of the mean clock arrival at this level's
# rising-edge registers of clk against that of the flat design, whose mean
# also takes in the registers of each hardened block: their count and mean
# arrival behind the block's clock pin come from the block's views, the
# arrival at that pin from this level's tree. Arrivals are midway between
# early and late, as the port budgets' mean takes them. A block's mean
# behind its pin is read at the clock transition that this level gives the
# pin: with the ideal pin's mean alone, the model put the flat mean 8 ps
# too early at the slow corner (run r14: modelled +2.8 ps, flat timing's own
# means -5.2 ps).
proc flat_reference_offset {corner} {
    global views_dir hard_blocks
    set own_count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell_name [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell_name ni $hard_blocks && ![string match fakeram* $cell_name] && ![string match ICG* $cell_name]} {
            incr own_count
        }
    }
    set own_mean [mean_clock_arrival clk $corner]
    set total [expr {$own_count * $own_mean}]
    set count $own_count
    foreach block_name $hard_blocks {
        set clock_file [open $views_dir/${block_name}_$corner.clock]
        set text [read $clock_file]
        close $clock_file
        if {![regexp -line {^registers (\d+)$} $text -> block_count]
            || ![regexp -line {^mean_arrival_at_transition ([-\d. ]+)$} $text -> block_means]
            || [llength $block_means] < 4 || [llength $block_means] % 2} {
            error "cannot read $views_dir/${block_name}_$corner.clock"
        }
        foreach inst [get_cells -quiet -filter "ref_name == $block_name" *] {
            set pin [get_pins [get_full_name $inst]/clk]
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
                error "no clock arrival at [get_full_name $pin]: $text"
            }
            with_output_to_variable text {report_slews -corner $corner $pin}
            if {![regexp {\^ ([-\d.]+):([-\d.]+)} $text -> slew_early slew_late]} {
                error "no clock transition at [get_full_name $pin]: $text"
            }
            set block_mean [interpolate $block_means [expr {($slew_early + $slew_late) / 2.0}]]
            set total [expr {$total + $block_count * (($early + $late) / 2.0 + $block_mean)}]
            incr count $block_count
        }
    }
    if {$count == $own_count} {
        error "no hardened block found for the flat reference"
    }
    return [expr {$own_mean - $total / $count}]
}

# Pads the hold paths of input ports that still miss hold, with one delay
# cell a round behind the port's buffer, in front of the failing loads
# alone, where their setup slack keeps setup_reserve ps in hand. Returns
# the number of cells inserted.
proc repair_port_hold {port_patterns cell setup_reserve {rounds 6}} {
    global hold_cells barred_cells
    unset_dont_use $hold_cells
    set_dont_use $barred_cells
    set inserted 0
    for {set round 0} {$round < $rounds} {incr round} {
        set round_inserted 0
        foreach port [get_ports $port_patterns] {
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
            if {[llength $loads] == 1} {
                set buffer [get_cells -of_objects $loads]
                set outputs [get_pins -of_objects $buffer -filter "direction == output"]
                if {[llength $outputs] == 1 && [get_property [get_lib_cells -of_objects $buffer] is_buffer]} {
                    set loads [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]
                }
            }
            set failing {}
            foreach load $loads {
                if {[get_property $load slack_min] < 0 && [get_property $load slack_max] > $setup_reserve} {
                    lappend failing [get_full_name $load]
                }
            }
            if {[llength $failing]} {
                insert_buffer -buffer_cell $cell -load_pins $failing -buffer_name hold_port -net_name hold_port
                incr round_inserted
            }
        }
        incr inserted $round_inserted
        if {$round_inserted == 0} {
            break
        }
    }
    set_dont_use $hold_cells
    return $inserted
}

proc write_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Every switching port keeps a buffer of its own. Setup repair may take a
# port's buffer out where the path gains by it; this puts one back on each
# port whose net meets anything but a single buffer. Clock ports and ports
# that a tie cell drives are left alone. Returns the ports it buffered.
proc restore_port_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getName] in $clock_ports} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        set single_buffer 0
        set tied 0
        foreach iterm $iterms {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^TIE} [$master getName]]} {
                set tied 1
            }
        }
        if {[llength $iterms] == 1} {
            set master [[[lindex $iterms 0] getInst] getMaster]
            set single_buffer [regexp {^(BUF|HB)} [$master getName]]
        }
        if {$tied || $single_buffer} {
            continue
        }
        if {[llength [$net getBTerms]] != 1} {
            continue
        }
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name port_buffer
        lappend buffered [$bterm getName]
    }
    if {[llength $buffered]} {
        puts "Port buffers put back: [join $buffered {, }]"
    }
    return $buffered
}

# A zone's region fences its cells in and every other cell out, so a port
# buffer made after the floorplan stays outside the zone even when the zone
# lies between it and its pin: at the top, the egress ports' 1,024 buffers
# stood in one column at the zone's west edge, and each egress register's
# wire ran out of the zone to its buffer and back to its pin. Each buffer
# of a port that zone_ports gives to a zone joins the zone; those that join
# now are set beside their pins for legalization. Returns the number.
proc hold_port_buffers_in_zones {} {
    if {![info exists ::zone_ports]} {
        return 0
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set joined 0
    dict for {zone patterns} $::zone_ports {
        set region [$block findRegion ${zone}_zone]
        if {$region eq "NULL"} {
            error "no region ${zone}_zone for its ports"
        }
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![llength [lmap pattern $patterns {if {[string match $pattern $name]} {set pattern} else continue}]]} {
                continue
            }
            set net [$bterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
                continue
            }
            set inst [[lindex [$net getITerms] 0] getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst getRegion] ne "NULL"} {
                continue
            }
            $region addInst $inst
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - $width))}]
            set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - $height))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr joined
        }
    }
    puts "Port buffers held in their zones: $joined"
    return $joined
}

# An output port that carries a constant is driven by a buffer from a tie
# cell. Timing sees a constant there and leaves the net alone, so global
# placement may leave the buffer far from its pin, on a slow wire. Each such
# buffer is moved to the core's edge beside its pin before legalization,
# and given the port buffer's strength.
# Returns the number moved.
proc move_constant_port_drivers {buffer_cell} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            continue
        }
        # The driver's only input must come from a tie cell
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            continue
        }
        set tied 0
        foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            continue
        }
        set pin [lindex [$bterm getBPins] 0]
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # The synthesized driver is a small delay cell, too weak for the
        # port's load at the slow corner: it becomes the port buffer.
        set buffer_master [[ord::get_db] findMaster $buffer_cell]
        if {[[$driver getMaster] getName] ne $buffer_cell} {
            $driver swapMaster $buffer_master
        }
        set width [[$driver getMaster] getWidth]
        set height [[$driver getMaster] getHeight]
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr moved
    }
    puts "Constant output drivers moved beside their pins: $moved"
    return $moved
}

# Each pass of slew repair that finds a long net still too slow puts one
# more buffer beside its driver, in front of the buffer that the pass before
# put there, so a chain of small buffers grows at the driver while the last
# one still drives the long wire. After each pass every repair buffer whose
# only load is another buffer within 10 um goes, which leaves the last one of
# each chain and the repeaters along long wires.
# Clock, hold, port and spare cells are left alone.
proc remove_buffer_chains {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(load_slew|rebuffer|wire|max_length|split)\d+$} $name]
            || ![regexp {^BUFx} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set load [[lindex $loads 0] getInst]
        lassign [$inst getLocation] x y
        lassign [$load getLocation] load_x load_y
        set distance [expr {(abs($x - $load_x) + abs($y - $load_y)) / double([$block getDbUnitsPerMicron])}]
        if {[regexp {^BUFx} [[$load getMaster] getName]] && ![$load isDoNotTouch] && $distance < 10.0} {
            lappend names $name
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "Buffer chains: [llength $names] buffers removed"
    return [llength $names]
}

proc repair_slew {args} {
    repair_design {*}$args
    remove_buffer_chains
}

# Slew, load and fanout repair at layout with the given ports' case
# analysis lifted, so that nets which a test-mode constant holds still in
# the functional modes, such as the scan links to the ports, meet their
# limits in every mode. The case values are set again afterwards.
proc repair_design_all_modes {free_cases args} {
    repair_slew {*}$args
    if {[llength $free_cases] == 0} {
        return
    }
    foreach {port value} $free_cases {
        unset_case_analysis [get_ports $port]
    }
    repair_slew {*}$args
    foreach {port value} $free_cases {
        set_case_analysis $value [get_ports $port]
    }
}
