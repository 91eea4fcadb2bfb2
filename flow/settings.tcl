# PLATFORM
set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.27
set macro_master     fakeram_256x64
set tap_master       TAPCELL_ASAP7_75t_R
set scan_pattern     {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$}
set scan_target      SDFHx%s_ASAP7_75t_%s

# FLOORPLAN
set core_margin      2.16               ;# die to core on every side

# The core is sized for 63% from the placed area at LAGS 72 (22,925 um2 of
# cells, taps and macros). Its height is the 85.32 um of the two macro rows
# plus 25 steps of 2.16 um, so the north macros stay on their grid and end
# 0.12 um below the core edge, and the width takes up the rest.
set core_sites       4837               ;# 261.198 um
set core_rows        516                ;# 139.32 um
set target_util      63.0               ;# cells, taps and macros over the core, percent
set util_tolerance   1.0

# Macros stand on a 0.432 x 2.16 um grid, where sites, rows and the M4 and M5
# tracks all line up. The row pitch of 43.2 um leaves 1.2 um between the
# macro rows, and the pair pitch of 26.784 um leaves a 10.064 um pin channel.
set macro_grid_x     0.432
set macro_grid_y     2.16
set macro_pair_pitch 26.784             ;# MY origin to R0 origin
set macro_pair_step  44.064             ;# first pair to second pair
set macro_row_pitch  43.2
set macro_halo_x     1.08
set macro_halo_y     1.08

# TAPS
set tap_distance     25                 ;# tapcell step, as the platform's own script
set tap_reach        30                 ;# kit limit from any cell to a tap along each well

# PINS
set pin_layer_south  M5
set pin_layer_west   M4
set pin_depth        0.6                ;# pin shape length into the die
set pin_corner_keep  12.0               ;# no pin closer to a die corner
set west_pin_pitch   1.2

# ROUTING
set signal_layers    M2-M7
set clock_layers     M4-M7
set top_signal_layer M7

# POWER GRID
set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         2.16
set m5_offset        0.3
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m6_offset        0.513
set m7_width         0.544              ;# odd multiple of 32 nm, under the 0.64 um M7 limit
set mesh_width       1.6                ;# M8 and M9
set m8_pitch         10.8
set m8_spacing       3.8
set m8_offset        2.75
set m9_pitch         10.8
set m9_spacing       3.8
set m9_offset        5.4
set v6_cut_pitch     0.078              ;# the stock pitch breaks the 45 nm V6 spacing
set v8_cut_pitch     0.114
set supply_voltage   0.63               ;# SS corner
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# PLACEMENT
set place_density    0.70
set setup_margin     0
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SPARE CELLS
# Groups stand on a square grid over the standard-cell area, at half the pitch
# in x behind the packet pins. A point is added wherever a register is still
# farther than spare_cover from every group, which leaves room under the 20 um
# reach for the legalizer's moves.
set spare_pitch      20.0
set spare_dense_box  {158 0 254 44}     ;# um, twice the density
set spare_cover      17.0
set spare_flavours   {SL L}
set spare_cells {
    nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 inv INVx1 inv INVx1
    aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x2 buf BUFx4 flop SDFHx1 tie TIELOx1
}
set revision_pattern {u_control.u_revision_id.g_bit*}

# SCAN
# The chains follow one path through the clock gates, taken in strips from
# south to north, and are cut into equal lengths. A link across gates or tree
# leaves costs as much wire as the penalties below when a spare flop is put in.
set scan_chains      16
set scan_strip       20.0               ;# um
set scan_gate_penalty 30.0              ;# um
set scan_leaf_penalty 10.0              ;# um
set scan_enable_delay HB4xp67_ASAP7_75t_L
set scan_enable_cells 12                ;# most delay cells at the enable's root

# CLOCK TREE
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew   40                 ;# ps, under the 60 ps target to leave room for routing
set clock_estimate_layer M5
set clock_ndr_width  {M4:M7 *2}
set clock_ndr_spacing {M4:M7 *2}
set clock_gate_cells ICG*
# Sign-off's fast corner read hold 0.4 to 1.6 ps below the flow's extraction
# on the routed layouts of releases 1.1 and 1.2 (runs 15 and 21). The margin
# over the SDC's 8 ps uncertainty is twice the largest of those differences,
# rounded up, and the final stage repairs every endpoint under it.
set hold_margin      4                  ;# ps, at both corners
# The delay cells are freed for hold repair alone. Setup repair and its
# sizing took HB1 as the smallest buffer wherever slack allowed (1,359 cells in
# release 1.3), which hid the hold buffers among them.
set hold_cells       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# FILL
# Each threshold flavour has its own implant layer, so every flavour needs
# its own fillers.
set filler_cells     {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
