# ===========================================================================
# synth.tcl : gatesyn synthesis of one level
# ===========================================================================

# The sources come as words after the script, in dependency order, and the
# rest from the environment that make sets.
set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set sdc_file  $::env(SYNTH_SDC)
set out_dir   $build_dir/synth
set sources   $argv

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set blackboxes $::env(SYNTH_BLACKBOXES)
}

file mkdir $out_dir
set_thread_count $::env(THREADS)

# ===========================================================================
# Libraries
# ===========================================================================

# Slow corner for every threshold flavour. SLVT is capped at 28% of cells,
# so it is read but barred below unless SYNTH_SLVT is 1.
set lib_dir $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}

# Macros last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# ===========================================================================
# Cell choice
# ===========================================================================

# Layout swaps every flop for its scan twin, so flops without one are barred,
# and so are the scan flops themselves. DFFASRHQNx1 stays for the reset
# synchronizers, which are left out of the chains.
set barred {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    SDFHx*_ASAP7_75t_*
    SDFLx*_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
}
if {![info exists ::env(SYNTH_SLVT)] || !$::env(SYNTH_SLVT)} {
    lappend barred *_ASAP7_75t_SL
}
set_dont_use $barred

# ===========================================================================
# Register policy
# ===========================================================================

# Registers keep their names, values and polarity, so that sign-off and the
# equivalence checker can pair them with the RTL.
set_register_policy keep
set_keep_registers

# The last stages of the reset synchronizers have no reset. Without
# -needed_arms, synthesis found x at promo_valid and 13 more outputs in its
# own four-state runs from power-up, where the RTL has a value.
set_design_rules -same_polarity -needed_arms

# ===========================================================================
# Design and constraints
# ===========================================================================

foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $design {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ===========================================================================
# Synthesis and results
# ===========================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/$design.v
report_cell_usage           > $out_dir/cells.rpt
report_results              > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
