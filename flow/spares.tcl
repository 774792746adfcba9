# ===========================================================================
# spares.tcl : spare cells for the late change
# ===========================================================================

# The late change lands as an ECO on the routed shard (specification, late
# change), so its cells are placed now: clusters of gates and scan flops
# beside the decide logic in the south band and in each way's pin channel
# beside the record write path. Every input is tied low, by one tie cell
# for each group of spare_tie_group cells, and the flops' clock pins join
# the clock net, so that the tree already reaches them. Outputs stay open.
# Each spare and each of their tie cells is named spare_*, and each tie net
# spare_*_low_*; all are marked dont-touch and counted apart in the cell
# table.
#
# Sourced by place.tcl after global placement, scan stitching and tie
# repair, so that the stitching leaves the spare flops out of the chains and
# tie repair leaves their ties shared. Detailed placement then legalises
# them beside their targets.

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell master $name is not in the libraries"
    }
    return $master
}

# Centre of the instances whose names match a pattern
proc spare_centroid {pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lassign [$inst getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
            incr count
        }
    }
    if {$count == 0} {
        error "no instance matches the spare target pattern $pattern"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Centre of the cells that drive a macro's pins of the given name
proc spare_driver_centroid {macro pin_pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {![regexp $pin_pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lassign [[$other getInst] getLocation] ix iy
                set x [expr {$x + $ix}]
                set y [expr {$y + $iy}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "no driver of [$macro getName] pins $pin_pattern"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Place one cluster of spares around a target point (database units).
# mix is a list of master and count pairs.
proc place_spare_cluster {cluster mix target clock_net} {
    global spare_tie_master spare_tie_group
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign $target tx ty

    set cells {}
    foreach {name count} $mix {
        for {set i 0} {$i < $count} {incr i} {
            lappend cells $name
        }
    }
    # The cluster is a block of rows of eight cells about 1.2 um apart
    set per_row 8
    set step    [expr {round(1.2 * [$block getDbUnitsPerMicron])}]
    set rows    [expr {([llength $cells] + $per_row - 1) / $per_row}]
    set x0 [expr {round($tx - ($per_row - 1) * $step / 2.0)}]
    set y0 [expr {round($ty - ($rows - 1) * $row_height / 2.0)}]

    set index 0
    set tie_net ""
    set placed {}
    foreach name $cells {
        set x [expr {max([$core xMin], min([$core xMax] - $step, $x0 + ($index % $per_row) * $step))}]
        set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y0 + ($index / $per_row) * $row_height))}]
        if {$index % $spare_tie_group == 0} {
            set tie [odb::dbInst_create $block [spare_master $spare_tie_master] spare_${cluster}_tie_[expr {$index / $spare_tie_group}]]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block spare_${cluster}_low_[expr {$index / $spare_tie_group}]]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend placed [$tie getName]
        }
        set inst [odb::dbInst_create $block [spare_master $name] spare_${cluster}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
                continue
            }
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        lappend placed [$inst getName]
        incr index
    }
    return $placed
}

proc insert_spares {} {
    global spare_clusters spare_clock
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $spare_clock] getNet]
    set names {}
    set counts {}
    foreach {cluster how mix} $spare_clusters {
        lassign $how kind argument
        switch -- $kind {
            centroid {
                set target [spare_centroid $argument]
            }
            channel {
                # argument: the two SRAM instances that face the channel
                lassign $argument west east
                set west [$block findInst $west]
                set east [$block findInst $east]
                if {$west eq "NULL" || $east eq "NULL"} {
                    error "spare cluster $cluster: SRAM not found"
                }
                set left  [[$west getBBox] xMax]
                set right [[$east getBBox] xMin]
                lassign [spare_driver_centroid $west {^wd_in}] wx wy
                lassign [spare_driver_centroid $east {^wd_in}] ex ey
                set low  [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
                set high [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
                set y    [expr {round(($wy + $ey) / 2)}]
                set y    [expr {max($low + ($high - $low) / 8, min($high - ($high - $low) / 8, $y))}]
                set target [list [expr {($left + $right) / 2}] $y]
            }
            default {
                error "spare cluster $cluster: unknown target $kind"
            }
        }
        set placed [place_spare_cluster $cluster $mix $target $clock_net]
        lappend names {*}$placed
        lappend counts $cluster [llength $placed]
    }
    foreach name $names {
        [$block findInst $name] setDoNotTouch 1
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts "Spares: $counts"
    return $names
}
