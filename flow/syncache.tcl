# ===========================================================================
# syncache.tcl : top level settings by stage
# ===========================================================================

# ===========================================================================
# Libraries
# ===========================================================================

set sram_macros {}
set hard_blocks {syncache_shard}
# The shards' SRAMs have no drawn layout and stay empty cells in the GDS
set layout_black_boxes {fakeram_256x128 fakeram7_64x256}
# The top takes its shard's views from the folder in SHARD_DIR, the one
# that the build writes them to; no other folder is read.
if {![info exists ::env(SHARD_DIR)]} {
    error "the top needs SHARD_DIR, the folder of the shard that it is built on"
}
set views_dir $::env(SHARD_DIR)/views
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
    east {^u_(promo|synack)_egress\.(u_)?(output_|entry[01]_|read_pointer|write_pointer)}
}
# The buffers of the ports on the zone's edge join it too, beside their
# pins (flow/common.tcl, hold_port_buffers_in_zones).
set zone_ports {
    east {promo_* synack_*}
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

# Power grid: M8 and M9 carry supply alone, M8 at 5.4 um and M9 at 10.8 um.
# Cut pitches keep the via arrays to the V6 and V8 spacing rules. Over each
# shard the M7 pairs keep the 10.8 um pattern that the shard's own drop
# analysis assumes, and a pair of 2 um straps astride the shard's middle
# takes its current, which the top's analysis draws there, straight up
# (specification, power grid; run r08). M7 is at most 0.64 um wide, so the
# middle takes two pairs of 0.64 um straps rather than one wide pair. The
# rail connection from M2 up to M7 gets a cut pitch, since the default via
# arrays stand 34 nm apart and V6 wants 45 nm.
set rail_width           0.018
set rail_pitch           0.54
set stripe_layers        {M7    M8    M9}
set stripe_widths        {0.544 1.6   1.6}
set stripe_spacings      {0.544 1.1   1.6}
set stripe_pitches       {10.8  5.4   10.8}
set stripe_offsets       {2.0   4.0   4.0}
set stripe_cut_pitches   {M7 {} M8 0.114}
set rail_cut_pitch       {0.34 0.08}
set supply_pin_layers    {M9}
set block_cut_pitch      0.078
set block_strap_layer    M7
set block_grid_stripe    {0.544 0.544 10.8 5.4}
set block_strap_width    0.64
set block_strap_spacing  0.3
set block_strap_count    2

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
# Every scan port sits on the west edge of the spine, as the interface
# places it: from south to north the chains through the south row of
# shards (4 to 7), the top's own chains (8 to 11), and the chains through
# the north row (0 to 3), so that each row's chains leave the edge on its
# side of the spine. Left out, ports 0 to 7 were free to take either open
# edge, and six of them went east.
set scan_pin_pairs {}
foreach chain {4 5 6 7 8 9 10 11 0 1 2 3} {
    lappend scan_pin_pairs [list scan_in\[$chain\] scan_out\[$chain\]]
}
set scan_exclude_pattern    {^u_(core|apb)_reset\.}
set scan_last_avoid_pattern {_sync\.meta}
set scan_band               10.0

# ===========================================================================
# Placement
# ===========================================================================

# The spine is about 128,000 um2 and holds about 8,000 um2 of cells, so the
# density target alone sets how tight its clusters pack. At 0.60 the eight
# merge buffers filled 110 x 100 um where the result buses meet, and global
# routing found 1,194 edges over capacity there (run r16). At 0.40 they
# spread over about half as much again; at 0.30 the longer wires cost setup
# and the east zone's edge overflowed more.
set place_density        0.40
set place_options        {}
set place_setup_margin   0

# ===========================================================================
# Clock tree
# ===========================================================================

# The shards' timing views give the tree builder their insertion delay, so
# it drives each shard's clock pin that much ahead of the top's registers,
# and the shard's port registers line up with the top's facing registers.
#
# The tree spans 1,150 um from the clock pin on the west edge. With RVT
# buffers and wires priced on M5 it reached 1.28 ns at the top's registers,
# and the 5% derate on that latency took about 150 ps from every port path.
# LVT buffers and trunks on M5 to M7 brought it to about 0.8 ns.
set clock_wire_layer     M7

# Signal wires are priced before global routing at the platform's 32 ohm
# and 0.173 fF a micron, a mix near M2 and M3. The top's nets longer than
# 100 um, whose repeaters that price sets, came out of routing in run r14's
# first build 17% on M2, 6% on M3, 25% on M4, 13% on M5, 26% on M6 and 12%
# on M7, which by the platform's layer values is 22.4 ohm and 0.175 fF a
# micron. Priced at 32 ohm, placement buffered them for a resistance that
# routing does not give (19,664 repair buffers at placement).
set signal_wire_rc       {2.24e-02 1.755e-01}
set clock_layers         {M5 M7}
set cts_root_buffer      BUFx24_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size     20
set cts_cluster_diameter 30
set cts_max_slew         50
set cts_max_skew         30
set cts_setup_margin     20
set cts_hold_margin      5
# Delay in front of each shard's clock pin (flow/cts.tcl), while the flat
# mean clock arrival at the fast corner lies more than this many ps before
# the top's, and the slow corner's not more than this many ps after it
set block_clock_delay_cell   BUFx4_ASAP7_75t_L
set block_clock_offset_limit 12
# Clock gates whose enable setup is short take this cell (flow/common.tcl,
# speed_clock_gates): the shortest enable setup of the LVT gates, with the
# drive of the largest gate that is not dual-clock
set fast_clock_gate          ICGx5_ASAP7_75t_L

# ===========================================================================
# Routing
# ===========================================================================

# M5 and M6 carry no cell pins, so they keep a smaller reserve than the
# layers that pin access crowds. M7 takes the spine's long buses beside the
# supply stripes.
#
# The first sign-off at the top read hold 11 ps below the flow's own figure
# at the fast corner, on the parser ports' paths; the hold margins cover
# that. It also read 24 pins over the 320 ps slew limit, all on nets that
# the layout mode holds constant: the reserved output bits, driven from tie
# cells, and the scan links to the ports, which scan_mode = 0 gates off.
# Placement moves the reserved bits' drivers beside their pins as port
# buffers, and slew
# repair runs once more with scan_mode free, with 20% of the limit in hand.
set route_adjustment        0.25
set route_layer_adjustments {M5 0.15 M6 0.15}
set route_knot_rounds       3
# Setup is repaired to 50 ps on global routes and on extracted wires, so
# that sign-off keeps release 1.0's +40.9 ps: it read the worst path, an
# input into a clock gate's enable, about 5 ps below the flow's own figure,
# and the flow's 10 ps aim left +12.2 ps (run r14). Only about 80 ends lie
# below 50 ps there, all on the links.
set route_setup_margin      50
set route_slew_margin       20
set electrical_free_cases {scan_mode 0}
set route_hold_margin       15
set routed_hold_margin      20
set routed_setup_margin     50
# The link pass (flow/route.tcl) moves the links' budgets by the modelled
# offset of the flat mean clock arrival, and by this guard (setup, hold in
# ps): the flat reference is one register near the mean at both corners,
# not the mean itself, and setup keeps the flat margin of release 1.0.
set link_reference_guard    {20 10}
# Inputs whose hold the link pass pads behind the port where needed: the
# links' and the core scan inputs, whose flat reference moves alike
set link_input_ports        {rx_valid rx_data[*] promo_ready synack_ready scan_in[0] scan_in[1] scan_in[2]
                             scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
set port_hold_cell          HB1xp67_ASAP7_75t_R
set port_hold_setup_reserve 40

# ===========================================================================
# Finishing
# ===========================================================================

set filler_cells {}
foreach flavour {R L SL} {
    foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${filler}_ASAP7_75t_$flavour
    }
}
set timing_modes  {func shift}
set picture_width 800
