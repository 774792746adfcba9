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
proc load_stage {stage} {
    global build_dir platform barred_cells signal_layers clock_layers
    read_db $build_dir/$stage.odb
    read_constraints
    source $platform/setRC.tcl
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_dont_use $barred_cells
}

proc write_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
