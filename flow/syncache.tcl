# ===========================================================================
# syncache.tcl : top level settings by stage
# ===========================================================================

# ===========================================================================
# Libraries
# ===========================================================================

set sram_macros {}
set hard_blocks {syncache_shard}
set views_dir   [file dirname $build_dir]/syncache_shard/views
set use_slvt    0

# ===========================================================================
# Floorplan
# ===========================================================================

# Outline: two rows of four shards around the spine, and the east zone
set core_margin          2.16
set shard_pattern        {^u_shard(\d+)$}
set shard_channel        12.0
set spine_height         120.0
set east_zone            60.0
set macro_halo_x         1.08
set macro_halo_y         1.08

# Keep-out at the southeast corner of the die
set keepout_size         50.0
set keepout_pin_gap      2.0

# Only each link's output buffer is held to the east zone, beside its pins.
# Its arbiter and link register stay free and settle beside the merge
# buffers in the spine, whose result buses would overflow the spine if they
# were drawn into the zone.
set zone_patterns {
    east {^u_(promo|synack)_egress\.(u_)?(output|skid)_}
}

# Taps
set tap_distance         25

# Pins
set signal_layers        {M2 M7}
set pin_layers_hor       {M4 M6}
set pin_layers_ver       {}
set west_ports           {rx_* apb_* clk rst_n pclk presetn scan_en scan_mode}
set east_ports           {promo_* synack_*}
set pin_corner_avoidance 2.0

# Power grid: M8 and M9 carry supply alone. Cut pitches keep the via arrays
# to the V6 and V8 spacing rules.
set rail_width           0.018
set rail_pitch           0.54
set stripe_layers        {M7    M8    M9}
set stripe_widths        {0.544 1.6   1.6}
set stripe_spacings      {0.544 1.6   1.6}
set stripe_pitches       {10.8  21.6  21.6}
set stripe_offsets       {2.0   4.0   4.0}
set stripe_cut_pitches   {M7 {} M8 0.114}
set supply_pin_layers    {M9}
set block_cut_pitch      0.078

# ===========================================================================
# Scan
# ===========================================================================

# The APB flops run on pclk and get a chain of their own. The reset
# synchronizers stay out of every chain.
set scan_chains {
    {scan_in[8]  scan_out[8]  clk}
    {scan_in[9]  scan_out[9]  clk}
    {scan_in[10] scan_out[10] clk}
    {scan_in[11] scan_out[11] pclk}
}
set scan_exclude_pattern    {^u_(core|apb)_reset\.}
set scan_last_avoid_pattern {_sync\.meta}
set scan_band               10.0

# ===========================================================================
# Placement
# ===========================================================================

set place_density        0.60
set place_options        {}
set place_setup_margin   0
