# ===========================================================================
# floorplan.tcl : outline, macros, pins, taps, power grid and scan swap
# ===========================================================================

source [file dirname [info script]]/common.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
apply_tool_settings

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Rounds a length in microns up to the next multiple of a pitch, in DBU.
proc snap_up {value pitch} {
    global dbu
    set grid [expr {round($pitch * $dbu)}]
    expr {int(ceil(round($value * $dbu) / double($grid))) * $grid}
}

proc find_macro {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# ===========================================================================
# Scan flop swap
# ===========================================================================

# Every plain flop becomes its scan twin. The twin has the same inverting
# output, so the function is unchanged. SE goes to scan_en now and SI is
# stitched after the first global placement.
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![regexp {^(DFF[HL]QN)(x\d+_ASAP7_75t_\w+)$} [$master getName] -> kind tail]} {
        continue
    }
    if {$scan_exclude_pattern ne "" && [regexp $scan_exclude_pattern $name]} {
        continue
    }

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $kind]$tail] ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

set kept 0
set stray {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC_DFF|SDF)} [[$inst getMaster] getName]]} {
        if {$scan_exclude_pattern ne "" && [regexp $scan_exclude_pattern [$inst getName]]} {
            incr kept
        } elseif {![regexp {^SDF} [[$inst getMaster] getName]]} {
            lappend stray [$inst getName]
        }
    }
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept"
if {[llength $stray]} {
    error "[llength $stray] flops have no scan twin and are not synchronizers: [lrange $stray 0 9]"
}

read_constraints
source $platform/setRC.tcl
set_dont_use $barred_cells

# ===========================================================================
# Areas
# ===========================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# The fakeram pins sit on a 48 nm pitch on M4, so a macro whose origin is a
# multiple of 48 nm has every pin on a track.
set m4_pitch    0.048

# ===========================================================================
# Shard outline and SRAMs
# ===========================================================================

if {$design eq "syncache_shard"} {
    set records {}
    foreach inst [find_macro $record_pattern] {
        regexp $record_pattern [$inst getName] -> index
        dict set records $index $inst
    }
    set tag_ram   [find_macro $tag_pattern]
    set wheel_ram [find_macro $wheel_pattern]
    if {[dict size $records] != 8 || [llength $tag_ram] != 1 || [llength $wheel_ram] != 1} {
        error "expected eight record, one tag and one wheel SRAM"
    }
    set ram_width   [microns [[$tag_ram getMaster] getWidth]]
    set ram_height  [microns [[$tag_ram getMaster] getHeight]]
    set wheel_width [microns [[$wheel_ram getMaster] getWidth]]
    set wheel_height [microns [[$wheel_ram getMaster] getHeight]]

    # Target outline, two units wide for one high
    set core_area  [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height0 [expr {sqrt($core_area * $core_aspect)}]
    set core_width0  [expr {$core_height0 / $core_aspect}]

    # The core holds whole rows. Its north edge is also a multiple of 48 nm,
    # so that SRAMs flush with it have every pin on an M4 track.
    set core_llx [expr {[snap_up $core_margin $site_width] / double($dbu)}]
    set core_lly $core_llx
    set rows [expr {round($core_height0 / $row_height)}]
    while {(round($core_lly * $dbu) + $rows * round($row_height * $dbu)) % round($m4_pitch * $dbu) != 0} {
        incr rows
    }
    set core_ury [expr {$core_lly + $rows * $row_height}]
    set ram_y    [expr {$core_ury - $ram_height}]
    set wheel_y  [expr {$core_ury - $wheel_height}]

    # West to east: four facing record pairs with a corridor after way
    # corridor_after_way, then the tag and wheel pair. Each left SRAM is
    # mirrored so that its pins face the channel.
    set pair_span   [expr {[snap_up [expr {$ram_width + $pin_channel}] $site_width] + [snap_up [expr {$ram_width + $macro_gap}] $site_width]}]
    set last_span   [expr {[snap_up [expr {$ram_width + $pin_channel}] $site_width] + round($wheel_width * $dbu)}]
    set fixed_span  [expr {4 * $pair_span + $last_span}]
    set corridor    [expr {(round($core_width0 * $dbu) - $fixed_span) / round($site_width * $dbu) * round($site_width * $dbu)}]
    if {$corridor < 0} {
        set corridor 0
    }

    set x [expr {round($core_llx * $dbu)}]
    set placements {}
    for {set way 0} {$way < 4} {incr way} {
        set left  [dict get $records [expr {2 * $way}]]
        set right [dict get $records [expr {2 * $way + 1}]]
        lappend placements $left $x $ram_y MY
        set x [expr {$x + [snap_up [expr {$ram_width + $pin_channel}] $site_width]}]
        lappend placements $right $x $ram_y R0
        set x [expr {$x + [snap_up [expr {$ram_width + $macro_gap}] $site_width]}]
        if {$way == $corridor_after_way} {
            set corridor_llx $x
            set x [expr {$x + $corridor}]
            set corridor_urx $x
        }
    }
    lappend placements $tag_ram $x $ram_y MY
    set x [expr {$x + [snap_up [expr {$ram_width + $pin_channel}] $site_width]}]
    lappend placements $wheel_ram $x $wheel_y R0
    set core_urx [expr {[snap_up [expr {$x / double($dbu) + $wheel_width - $core_llx}] $site_width] / double($dbu) + $core_llx}]

    set die_urx [expr {$core_urx + $core_llx}]
    set die_ury [expr {$core_ury + $core_lly}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $die_urx $die_ury] \
        -core_area [list $core_llx $core_lly $core_urx $core_ury]
    source $platform/openRoad/make_tracks.tcl

    foreach {inst x y orient} $placements {
        place_macro -macro_name [$inst getName] -location [list [microns $x] $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }

    # A partial blockage keeps the corridor beside the record SRAMs half
    # empty, for the spare cells that a later ECO on the record write path
    # will use.
    if {$corridor > 0} {
        create_blockage -region [list [microns $corridor_llx] [expr {$ram_y - $corridor_reach}] \
            [microns $corridor_urx] $core_ury] -max_density $corridor_density
    }

    # Every pin on the south edge, each scan chain's pair in its own share
    set open_edges      bottom
    set pin_regions     {}
    set scan_pin_region [list bottom $core_llx $core_urx]

    puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, corridor %.3f um" \
        [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $die_urx $die_ury [microns $corridor]]
}

# ===========================================================================
# Top outline and shards
# ===========================================================================

if {$design eq "syncache"} {
    set shards {}
    foreach inst [find_macro $shard_pattern] {
        regexp $shard_pattern [$inst getName] -> index
        dict set shards $index $inst
    }
    if {[dict size $shards] != 8} {
        error "expected eight shards, found [dict size $shards]"
    }
    set shard_master [[dict get $shards 0] getMaster]
    set shard_width  [microns [$shard_master getWidth]]
    set shard_height [microns [$shard_master getHeight]]

    # A shard origin on a multiple of 48 nm keeps its M5 pins on the top's
    # tracks, and on a multiple of 54 nm on the site grid. The column pitch is
    # rounded down so that no channel exceeds its width.
    set shard_grid  0.432
    set column_pitch [expr {int(floor(($shard_width + $shard_channel) / $shard_grid + 1e-9)) * $shard_grid}]
    set core_llx [expr {[snap_up $core_margin $shard_grid] / double($dbu)}]
    set core_lly $core_llx

    set south_y  $core_lly
    set spine_y  [expr {$south_y + $shard_height}]
    set north_y  [expr {$spine_y + [snap_up $spine_height $row_height] / double($dbu)}]
    set core_ury [expr {$north_y + $shard_height}]
    set east_x   [expr {$core_llx + 3 * $column_pitch + $shard_width}]
    set core_urx [expr {$east_x + [snap_up $east_zone $site_width] / double($dbu)}]

    set die_urx [expr {$core_urx + $core_llx}]
    set die_ury [expr {$core_ury + $core_lly}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $die_urx $die_ury] \
        -core_area [list $core_llx $core_lly $core_urx $core_ury]
    source $platform/openRoad/make_tracks.tcl

    # Shards 0 to 3 form the north row, west to east, with their pins facing
    # the spine. The south row is mirrored about the x axis so that its pins
    # face the spine too.
    dict for {index inst} $shards {
        set x [expr {$core_llx + ($index % 4) * $column_pitch}]
        if {$index < 4} {
            place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
        } else {
            place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
        }
        $inst setPlacementStatus FIRM
    }

    # The keep-out at the southeast corner holds no cell and no signal wire.
    set keepout [list [expr {$die_urx - $keepout_size}] 0 $die_urx $keepout_size]
    create_blockage -region [list [expr {$die_urx - $keepout_size}] $core_lly $core_urx $keepout_size]
    set top_signal_level [[[$db getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
    foreach layer [[$db getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal_level} {
            odb::dbObstruction_create $block $layer {*}[lmap value $keepout {expr {round($value * $dbu)}}]
        }
    }

    # The egress registers are held to the east zone, beside their pins.
    # Left free, placement draws them to the middle of the spine, where the
    # eight result buses meet, and the egress ports then miss their budget.
    # The merge buffers stay free: held to the east end, they draw all eight
    # result buses through the 120 um spine into the zone, and global
    # routing overflows there.
    set zones [dict create east [list [expr {$east_x + $macro_halo_x}] $core_lly $core_urx $core_ury]]
    foreach {zone pattern} $zone_patterns {
        set region [odb::dbRegion_create $block ${zone}_zone]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}[lmap value [dict get $zones $zone] {expr {round($value * $dbu)}}]
        set held 0
        foreach inst [$block getInsts] {
            if {[regexp $pattern [$inst getName]]} {
                $region addInst $inst
                incr held
            }
        }
        puts "Zone $zone: $held cells"
    }

    # Rows stop short of the keep-out, so that no tap or rail lands in it.
    set keepout_x [expr {round([lindex $keepout 0] * $dbu)}]
    set keepout_y [expr {round([lindex $keepout 3] * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x} {
            continue
        }
        set name    [$row getName]
        set origin  [$row getOrigin]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        set row_site [$row getSite]
        set sites   [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
    }

    # Parser link and APB enter the spine from the west edge. The egress
    # links leave on the east edge above the keep-out.
    set open_edges  {left right}
    set pin_regions [list \
        $west_ports left $spine_y $north_y \
        $east_ports right [expr {$keepout_size + $keepout_pin_gap}] $core_ury]
    set scan_pin_region [list left $spine_y $north_y]

    puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, column pitch %.3f um, channel %.3f um" \
        [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $die_urx $die_ury \
        $column_pitch [expr {$column_pitch - $shard_width}]]
}

puts [format "Areas: cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]]

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# ===========================================================================
# Taps
# ===========================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ===========================================================================
# Power grid
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# An SRAM's M4 supply bars end 24 nm short of its signal pins, so a strap
# that crosses a bar close to the pin edge puts an M4-M5 via whose M4
# enclosure lies closer than 40 nm to a pin's wire (M4.S.2). Where
# sram_strap_clearance is set, the first stripe layer's pattern takes, of
# the offsets on a 12 nm step, the one nearest its nominal offset that keeps
# every strap of the pair that far from each SRAM's pin column.
if {[info exists sram_strap_clearance] && [llength $sram_macros]} {
    set columns {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_macros} {
            continue
        }
        set left  1e9
        set right -1e9
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set box [$iterm getBBox]
            set left  [expr {min($left, [microns [$box xMin]])}]
            set right [expr {max($right, [microns [$box xMax]])}]
        }
        lappend columns [list [$inst getName] $left $right]
    }
    set width   [lindex $stripe_widths 0]
    set spacing [lindex $stripe_spacings 0]
    set pitch   [lindex $stripe_pitches 0]
    set nominal [lindex $stripe_offsets 0]
    set step    0.012
    set chosen  ""
    for {set k 0} {$k * $step <= $pitch - 2 * $width - $spacing} {incr k} {
        set offset [expr {$k * $step}]
        set clear 1e9
        foreach column $columns {
            lassign $column name left right
            foreach shift [list 0.0 [expr {$width + $spacing}]] {
                # Strap centres sit at the core's origin plus the offset
                set first [expr {$core_llx + $offset + $shift}]
                set index [expr {floor(($left - $first) / $pitch)}]
                foreach i [list [expr {$index - 1}] $index [expr {$index + 1}] [expr {$index + 2}]] {
                    set centre [expr {$first + $i * $pitch}]
                    set gap [expr {max($left - ($centre + $width / 2), ($centre - $width / 2) - $right)}]
                    set clear [expr {min($clear, $gap)}]
                }
            }
        }
        if {$clear >= $sram_strap_clearance} {
            if {$chosen eq "" || abs($offset - $nominal) < abs($chosen - $nominal)} {
                set chosen $offset
                set chosen_clear $clear
            }
        }
    }
    if {$chosen eq ""} {
        error "no [lindex $stripe_layers 0] offset keeps the straps $sram_strap_clearance um from every SRAM pin column"
    }
    lset stripe_offsets 0 [format %.3f $chosen]
    puts [format "Grid: %s straps at offset %.3f um, %.3f um clear of every SRAM pin column" \
        [lindex $stripe_layers 0] $chosen $chosen_clear]
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer $stripe_layers width $stripe_widths spacing $stripe_spacings pitch $stripe_pitches offset $stripe_offsets {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
if {[info exists rail_cut_pitch]} {
    add_pdn_connect -grid core -layers [list M2 [lindex $stripe_layers 0]] -cut_pitch $rail_cut_pitch
} else {
    add_pdn_connect -grid core -layers [list M2 [lindex $stripe_layers 0]]
}
foreach lower [lrange $stripe_layers 0 end-1] upper [lrange $stripe_layers 1 end] {
    set cut_pitch [dict get $stripe_cut_pitches $lower]
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# The SRAM supply pins are M4 bars across each macro, reached by the M5
# stripes that cross it.
if {[llength $sram_macros]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macros \
        -halo [lrepeat 4 $sram_grid_halo]
    add_pdn_connect -grid sram -layers {M4 M5}
}

# A shard offers its supply on M6 stripes, which the top joins from M7.
# The default via arrays there break the V6 spacing rule, hence the cut
# pitch.
if {[llength $hard_blocks]} {
    define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $hard_blocks
    add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch $block_cut_pitch
    # The block's own supply analysis feeds its M6 pins where straps 10.8 um
    # apart cross them, so the top draws that pattern over each block. A
    # hardened block's current is taken, in the top's analysis, at the
    # middle of its supply pins, so a wide pair of straps also crosses every
    # pin there, one for each net on either side of the middle, and takes
    # it straight up to the grid above. The straps come in block_strap_count
    # pairs centred on the middle, each within the layer's widest rule.
    if {[info exists block_strap_width]} {
        set block_width [microns [[[ord::get_db] findMaster [lindex $hard_blocks 0]] getWidth]]
        lassign $block_grid_stripe width spacing pitch offset
        add_pdn_stripe -grid blocks -layer $block_strap_layer -width $width \
            -spacing $spacing -pitch $pitch -offset $offset
        set pair_pitch [expr {2 * ($block_strap_width + $block_strap_spacing)}]
        set middle_offset [expr {$block_width / 2 - ($block_strap_count / 2.0) * $pair_pitch + $block_strap_width / 2}]
        add_pdn_stripe -grid blocks -layer $block_strap_layer -width $block_strap_width \
            -spacing $block_strap_spacing -pitch $pair_pitch -offset $middle_offset \
            -number_of_straps $block_strap_count
        add_pdn_connect -grid blocks -layers [list $block_strap_layer [lindex $stripe_layers 1]]
    }
}

pdngen

# ===========================================================================
# Pins
# ===========================================================================

foreach {ports edge begin end} $pin_regions {
    set_io_pin_constraint -pin_names [get_ports $ports] -region $edge:[format %.3f-%.3f $begin $end]
}

# Each chain's ports sit on their own share of the scan edge, in the order
# in which placement stitches the chains. A level whose scan ports also
# serve chains that run through its blocks lists every pair, in edge order,
# in scan_pin_pairs.
if {[info exists scan_pin_pairs]} {
    set pin_pairs $scan_pin_pairs
} else {
    set pin_pairs [lmap chain $scan_chains {lrange $chain 0 1}]
}
lassign $scan_pin_region scan_edge scan_begin scan_end
set share [expr {($scan_end - $scan_begin) / [llength $pin_pairs]}]
set index 0
foreach pair $pin_pairs {
    set begin [expr {$scan_begin + $index * $share}]
    set ports [get_ports $pair]
    if {[llength $ports] != 2} {
        error "scan pin pair $pair names [llength $ports] ports"
    }
    set_io_pin_constraint -pin_names $ports \
        -region $scan_edge:[format %.3f-%.3f $begin [expr {$begin + $share}]]
    incr index
}

set closed {}
foreach edge {top bottom left right} {
    if {$edge ni $open_edges} {
        lappend closed -exclude $edge:*
    }
}
set pin_layers {}
if {[llength $pin_layers_hor]} {
    lappend pin_layers -hor_layers $pin_layers_hor
}
if {[llength $pin_layers_ver]} {
    lappend pin_layers -ver_layers $pin_layers_ver
}
place_pins {*}$pin_layers {*}$closed -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

# ===========================================================================
# Results
# ===========================================================================

write_stage floorplan
report_design_area > $build_dir/reports/floorplan_area.rpt
