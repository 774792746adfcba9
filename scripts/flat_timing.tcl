# ===========================================================================
# flat_timing.tcl : flat timing of the top and its eight shards
# ===========================================================================

if {[info exists ::env(BUILD_ROOT)]} {
    set build_root $::env(BUILD_ROOT)
} else {
    set build_root build
}
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

set top       syncache
set shard     syncache_shard
set instances {u_shard0 u_shard1 u_shard2 u_shard3 u_shard4 u_shard5 u_shard6 u_shard7}
set modes     {func shift}
set corners   {slow fast}
set reports   $build_root/flat_timing
file mkdir $reports

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

# ===========================================================================
# Inputs
# ===========================================================================

set top_netlist   $build_root/$top/finish.v
set top_spef      $build_root/$top/finish.spef

# The top is timed with the shard that it was built on, whose folder only
# SHARD_DIR names.
if {![info exists ::env(SHARD_DIR)]} {
    error "flat timing needs SHARD_DIR, the folder of the shard that the top is built on"
}
set shard_dir $::env(SHARD_DIR)
set shard_netlist $shard_dir/finish.v
set shard_spef    $shard_dir/finish.spef

if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
} else {
    set sdc_file constraints/$top.sdc
}
foreach file [list $top_netlist $top_spef $shard_netlist $shard_spef $sdc_file] {
    if {![file exists $file]} {
        fail "no $file"
    }
}

# ===========================================================================
# Libraries
# ===========================================================================

# No physical view is read, so that the shards link as their netlists and
# not as their abstracts.
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
set corner_code {slow SS fast FF}
set cell_families {
    AO     211120.lib.gz
    INVBUF 220122.lib.gz
    OA     211120.lib.gz
    SEQ    220123.lib
    SIMPLE 211120.lib.gz
}
set sram_macros {fakeram_256x128 fakeram7_64x256}

foreach corner $corners {
    set code [dict get $corner_code $corner]
    foreach flavour {LVT RVT SLVT} {
        foreach {family release} $cell_families {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${flavour}_${code}_nldm_$release
        }
    }
    foreach macro $sram_macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ===========================================================================
# Netlists
# ===========================================================================

set failures {}

# Every cell must be a library cell or the shard, since an unknown one would
# link as an empty box. Taps and fill have no timing view and are left out.
set known_masters [list $shard module input output inout wire assign]
set unknown_masters {}
foreach netlist [list $shard_netlist $top_netlist] {
    set channel [open $netlist]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$]+)\s*\(} $line -> master]
            || $master in $known_masters || [dict exists $unknown_masters $master]} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [get_lib_cells -quiet */$master] ne ""} {
            lappend known_masters $master
        } else {
            dict set unknown_masters $master $netlist
        }
    }
    close $channel
}
dict for {master netlist} $unknown_masters {
    lappend failures "$master of $netlist is in no library"
}
if {[dict size $unknown_masters]} {
    fail [join [lrange $failures 0 9] "; "]
}

# ===========================================================================
# Each mode at both corners
# ===========================================================================

set summary {}
foreach mode $modes {

    # Each mode reads and links the netlists afresh, which clears the
    # constraints and parasitics of the last one.
    read_verilog $shard_netlist
    read_verilog $top_netlist
    if {![link_design $top]} {
        fail "$top does not link"
    }
    foreach instance $instances {
        if {[get_cells -quiet $instance] eq ""} {
            fail "no instance $instance in $top_netlist"
        }
    }

    # Parasitics, each corner on its own
    foreach corner $corners {
        read_spef -corner $corner $top_spef
        foreach instance $instances {
            read_spef -corner $corner -path $instance $shard_spef
        }
    }

    # A driver without parasitics counts only where its net has a load.
    # Unused outputs and reserved input bits have none.
    set annotation_file $reports/annotation_$mode.rpt
    report_parasitic_annotation -report_unannotated > $annotation_file
    set annotation_channel [open $annotation_file]
    set annotation [split [read $annotation_channel] "\n"]
    close $annotation_channel
    set list_kind ""
    set loaded_drivers {}
    set partial_drivers {}
    foreach line $annotation {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
            set list_kind [expr {$partially eq "" ? "unannotated" : "partial"}]
            continue
        }
        set driver [string trim $line]
        if {$driver eq "" || $list_kind eq ""} {
            continue
        }
        if {[string first / $driver] < 0} {
            set net [get_nets -quiet $driver]
        } else {
            set net [get_nets -quiet -of_objects [get_pins $driver]]
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {$list_kind eq "partial"} {
            lappend partial_drivers $driver
        } elseif {[llength $loads] > 0} {
            lappend loaded_drivers $driver
        }
    }
    if {$list_kind eq ""} {
        fail "cannot read $annotation_file"
    }
    if {[llength $loaded_drivers]} {
        set missing_file $reports/unannotated_$mode.rpt
        set missing_channel [open $missing_file w]
        puts $missing_channel [join $loaded_drivers "\n"]
        close $missing_channel
        lappend failures "$mode: [llength $loaded_drivers] loaded nets without parasitics, see $missing_file"
    }
    if {[llength $partial_drivers]} {
        lappend failures "$mode: nets annotated in part: [join [lrange $partial_drivers 0 9] {, }]"
    }

    # Constraints of the top
    set ::env(SDC_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    # The shards' SRAMs have a typical view alone and take 10% either way,
    # as in the shard's own constraints.
    set sram_cells [get_lib_cells [lmap macro $sram_macros {string cat */ $macro}]]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells

    foreach corner $corners {
        report_checks -path_delay max -corner $corner -group_path_count 20 -format full_clock_expanded \
            -fields {slew capacitance input_pins fanout} -digits 1 > $reports/${mode}_${corner}_setup.rpt
        report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
            -digits 1 > $reports/${mode}_${corner}_hold.rpt
        set setup_wns [worst_slack -max -corner $corner]
        set setup_tns [total_negative_slack -max -corner $corner]
        set hold_wns  [worst_slack -min -corner $corner]
        set hold_tns  [total_negative_slack -min -corner $corner]
        lappend summary [format "%-6s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
            $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

        # A slack beyond a microsecond means that no path was timed.
        foreach {side slack} [list setup $setup_wns hold $hold_wns] {
            if {abs($slack) > 1e6} {
                lappend failures "$mode $corner: no $side path timed"
            } elseif {$slack < 0} {
                lappend failures [format "%s %s: %s slack %.1f ps" $mode $corner $side $slack]
            }
        }
    }
}

# ===========================================================================
# Verdict
# ===========================================================================

foreach line $summary {
    puts $line
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "flat_timing: [llength $failures] failures, reports in $reports"
    exit 1
}
puts "flat_timing: pass, reports in $reports"
exit 0
