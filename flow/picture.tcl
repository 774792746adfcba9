# ===========================================================================
# picture.tcl : layout picture of one stage from its DEF
# ===========================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set stage     $::env(STAGE)

if {[info exists ::env(IMAGE)]} {
    set image $::env(IMAGE)
} else {
    set image $build_dir/reports/$stage.png
}
if {[info exists ::env(IMAGE_WIDTH)]} {
    set image_width $::env(IMAGE_WIDTH)
} else {
    set image_width 1600
}

# ===========================================================================
# Views
# ===========================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
# The top's picture takes the shard abstract from the same folder as the
# top's flow (SHARD_DIR), never from one that another build wrote.
if {$design ne "syncache_shard"} {
    if {![info exists ::env(SHARD_DIR)]} {
        error "the top's picture needs SHARD_DIR, the folder of the shard that it is built on"
    }
    read_lef $::env(SHARD_DIR)/views/syncache_shard.lef
}
read_def $build_dir/$stage.def

# ===========================================================================
# Picture
# ===========================================================================

# Supply wires hide the cells at this scale, so they are left out.
set options {}
foreach kind {Power Ground} {
    lappend options -display_option [list Nets/$kind false]
}

save_image -width $image_width {*}$options $image
