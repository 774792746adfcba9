# ===========================================================================
# finish.tcl : filler cells, final checks, extraction, timing and GDS
# ===========================================================================

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build_dir/reports
set logs    $build_dir/logs
set failures {}

# ===========================================================================
# Filler cells
# ===========================================================================

filler_placement $filler_cells
global_connect

if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# ===========================================================================
# Final check
# ===========================================================================

drt::check_drc -output_file $reports/finish_check_drc.rpt
set check_file [open $reports/finish_check_drc.rpt]
set check_markers [regexp -all {violation type} [read $check_file]]
close $check_file
if {$check_markers > 0} {
    lappend failures "$check_markers routing markers"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_stage finish
write_verilog $build_dir/finish.v

# ===========================================================================
# Extraction
# ===========================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/finish.spef

# ===========================================================================
# Final timing, each mode at the slow and the fast corner
# ===========================================================================

# Each corner reads the parasitics on its own, so that the fast corner's
# hold is timed on them as well as the slow corner's setup.
set library_names [lmap library [get_libs *] {get_name $library}]
read_spef -name final $build_dir/finish.spef

set summary {}
foreach mode $timing_modes {
    set ::env(SDC_MODE) $mode
    set_mode $mode
    read_constraints
    set_propagated_clock [all_clocks]

    # The session's corners serve the first mode. Each later one gets
    # scenes of its own on the same libraries and parasitics.
    if {$mode eq [lindex $timing_modes 0]} {
        foreach corner $corners {
            read_spef -corner $corner $build_dir/finish.spef
            dict set scenes $mode $corner $corner
        }
    } else {
        foreach corner $corners {
            set code [dict get $corner_code $corner]
            set libraries [lsearch -all -inline $library_names *_${code}_*]
            lappend libraries {*}$sram_macros
            foreach hard_block $hard_blocks {
                lappend libraries ${hard_block}_$corner
            }
            define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef final
            dict set scenes $mode $corner ${mode}_$corner
        }
    }

    foreach corner $corners {
        set scene [dict get $scenes $mode $corner]
        report_checks -path_delay max -corner $scene -group_path_count 20 -format full_clock_expanded \
            -fields {slew capacitance input_pins fanout} -digits 1 > $reports/final_${mode}_${corner}_setup.rpt
        report_checks -path_delay min -corner $scene -group_path_count 20 -format full_clock_expanded \
            -digits 1 > $reports/final_${mode}_${corner}_hold.rpt
        set line [format "%-6s %-5s setup WNS %7.1f ps, TNS %9.1f ps; hold WNS %6.1f ps" $mode $corner \
            [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
            [worst_slack -min -corner $scene]]
        puts "Final: $line"
        lappend summary $line
    }
    report_clock_skew -digits 1 > $reports/final_${mode}_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.rpt
}
report_design_area > $reports/final_area.rpt

# ===========================================================================
# GDS and picture
# ===========================================================================

# The standard cells' layouts replace their abstracts. The SRAMs have no
# layout and stay as their LEF pins.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set layout_files {}
foreach flavour {R L SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    lappend layout_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
foreach macro $sram_macros {
    lappend lef_files $platform/lef/$macro.lef
}
foreach hard_block $hard_blocks {
    lappend lef_files $views_dir/$hard_block.lef
    lappend layout_files [file dirname $views_dir]/$hard_block.gds
}
# Cells that have no layout anywhere, the SRAMs of this level and of the
# hard blocks below it, stay empty; any other cell without a layout fails
# the merge.
if {![info exists layout_black_boxes]} {
    set layout_black_boxes $sram_macros
}
file delete -force $build_dir/$design.gds
set gds_status [catch {exec klayout -zz -r [file dirname [info script]]/gds.py \
    -rd design=$design \
    -rd def_file=$build_dir/finish.def \
    -rd gds_file=$build_dir/$design.gds \
    -rd tech_file=$platform/KLayout/asap7.lyt \
    -rd lef_files=[join $lef_files ,] \
    -rd layout_files=[join $layout_files ,] \
    -rd black_boxes=[join $layout_black_boxes ,] \
    > $logs/gds.log 2>@1} gds_message]
# The merge must have written the file and said so; a missing cell layout,
# a crash or an early end fails the stage.
set gds_log [open $logs/gds.log]
set gds_written [regexp "gds.py: wrote " [read $gds_log]]
close $gds_log
if {$gds_status != 0 || !$gds_written || ![file exists $build_dir/$design.gds]} {
    lappend failures "GDS merge wrote no $build_dir/$design.gds (status $gds_status $gds_message), see $logs/gds.log"
}

set env(STAGE)           finish
set env(IMAGE)           $reports/$design.png
set env(IMAGE_WIDTH)     $picture_width
set env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -no_splash -exit [file dirname [info script]]/picture.tcl > $logs/picture.log 2>@1

# ===========================================================================
# Results
# ===========================================================================

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILL* [$inst getName]]} {
        continue
    }
    incr cells
}
set report [open $reports/finish_checks.rpt w]
puts $report "$cells cells, taps, fill and macros aside"
puts $report "full routing check: $check_markers markers"
foreach line $summary {
    puts $report $line
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report

if {[llength $failures]} {
    error "final checks failed: [join $failures {; }]"
}
