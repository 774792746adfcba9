# ===========================================================================
# syncache_shard.tcl : shard partition settings by stage
# ===========================================================================

# ===========================================================================
# Libraries
# ===========================================================================

set sram_macros {fakeram_256x128 fakeram7_64x256}
set hard_blocks {}
set views_dir   $build_dir/views
set use_slvt    0

# ===========================================================================
# Floorplan
# ===========================================================================

# Outline: cell area after the scan swap plus SRAM area, over 0.52, in a
# core twice as wide as high
set core_utilization     0.52
set core_aspect          0.5
set core_margin          1.08

# SRAMs
set record_pattern       {u_record_ram(\d+)}
set tag_pattern          {u_tag_ram}
set wheel_pattern        {u_wheel_ram}
set pin_channel          12.0

# The SRAMs' M4 supply bars reach their outline, and M4 wider than 25 nm
# needs 72 nm to the next macro's obstruction, so back-to-back SRAMs keep
# this gap.
set macro_gap            0.108
set macro_halo_x         1.08
set macro_halo_y         0.54

# Spare room between ways 1 and 2, kept half empty down to 10 um below the
# SRAMs
set corridor_after_way   1
set corridor_density     50
set corridor_reach       10.0

# Taps
set tap_distance         25

# Pins
set signal_layers        {M2 M6}
set pin_layers_hor       {}
set pin_layers_ver       {M5}
set pin_corner_avoidance 2.0

# Power grid
set rail_width           0.018
set rail_pitch           0.54
set stripe_layers        {M5    M6}
set stripe_widths        {0.12  0.288}
set stripe_spacings      {0.072 0.096}
set stripe_pitches       {5.4   5.4}
set stripe_offsets       {0.3   0.513}
set stripe_cut_pitches   {M5 {}}
set supply_pin_layers    {M6}
set sram_grid_halo       0.0
# M5 straps keep this far from each SRAM's signal pin column (M4.S.2)
set sram_strap_clearance 0.2

# ===========================================================================
# Spare cells
# ===========================================================================

# About 300 spare cells for the late change (specification, late change):
# a 32-bit compare and write-enable and result logic beside the decide
# logic in the south band, where the S3 registers sit, and a cluster in
# each way's pin channel beside the record write path. Gates and scan
# flops, inputs tied low, one tie cell for every four spares.
set spare_clock      clk
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_group  4
set spare_channel_mix {
    XOR2xp5_ASAP7_75t_R   16  NAND2xp5_ASAP7_75t_R 6  NOR2xp33_ASAP7_75t_R 6
    INVx1_ASAP7_75t_R      4  AOI22xp5_ASAP7_75t_R 4  SDFHx1_ASAP7_75t_R   4
}
set spare_clusters [list \
    decide [list centroid {^u_pipeline\\?\.back_(match|insert_way|bucket|slot)}] {
        XNOR2xp5_ASAP7_75t_R 32  NAND2xp5_ASAP7_75t_R 16  NOR2xp33_ASAP7_75t_R 16
        INVx1_ASAP7_75t_R    12  NAND3xp33_ASAP7_75t_R 8  NOR3xp33_ASAP7_75t_R  8
        AOI22xp5_ASAP7_75t_R  8  OAI22xp5_ASAP7_75t_R  8  AND2x2_ASAP7_75t_R    8
        OR2x2_ASAP7_75t_R     8  SDFHx1_ASAP7_75t_R   16
    } \
    way0 {channel {u_record_ram0.u_macro u_record_ram1.u_macro}} $spare_channel_mix \
    way1 {channel {u_record_ram2.u_macro u_record_ram3.u_macro}} $spare_channel_mix \
    way2 {channel {gen_record_way2.u_record_ram4.u_macro gen_record_way2.u_record_ram5.u_macro}} $spare_channel_mix \
    way3 {channel {gen_record_way3.u_record_ram6.u_macro gen_record_way3.u_record_ram7.u_macro}} $spare_channel_mix \
]

# ===========================================================================
# Scan
# ===========================================================================

# The shard holds no synchronizer, so every flop joins a chain.
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
    {scan_in[2] scan_out[2] clk}
    {scan_in[3] scan_out[3] clk}
}
set scan_exclude_pattern    {}
set scan_last_avoid_pattern {}
set scan_band               10.0

# ===========================================================================
# Placement
# ===========================================================================

set place_density        0.60
set place_options        {}
set place_setup_margin   0

# ===========================================================================
# Clock tree
# ===========================================================================

set clock_wire_layer     M5
set clock_layers         {M2 M6}
set cts_root_buffer      BUFx12f_ASAP7_75t_R
set cts_buffers          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size     20
set cts_cluster_diameter 30
set cts_max_slew         50
set cts_max_skew         30
set cts_setup_margin     20
set cts_hold_margin      5

# ===========================================================================
# Routing
# ===========================================================================

# M5 and M6 carry no cell pins, so they keep a smaller reserve than the
# layers that pin access crowds.
set route_adjustment        0.25
set route_layer_adjustments {M5 0.15 M6 0.15}
set route_knot_rounds       3
set route_setup_margin      10
set route_slew_margin       0
set electrical_free_cases {}
set route_hold_margin       5

# Flat timing at the top reads hold inside a shard a few ps worse than the
# shard alone, so the routed shard keeps more.
set routed_hold_margin      12

# ===========================================================================
# Late change
# ===========================================================================

# The routed repair of the late change aims at 20 ps of setup: sign-off read
# the changed shard 5 to 10 ps better than the repair's last figure, and its
# target is release 1.0's +19.6 ps. At 10 ps the repair stopped at +12.0 ps
# and sign-off read +17.6 ps (run r14).
set eco_repair_rounds 3
set eco_setup_margin  20
set eco_hold_margin   5

# ===========================================================================
# Finishing
# ===========================================================================

# Each threshold flavour is filled with its own cells, so that the implant
# layers run on along the row.
set filler_cells {}
foreach flavour {R L SL} {
    foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${filler}_ASAP7_75t_$flavour
    }
}
set timing_modes  {func shift}
set picture_width 800
