source flow/platform.tcl

set design gre_top
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/gre_top"}]
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/gre_tile"}]
set threads 8

# libraries and constraints
# slvt cells are loaded for the tile clock tree and held back elsewhere until the setup repair at global route
set vts {L SL}
set slvt_cells {*_ASAP7_75t_SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}
set extra_lefs [list $sram_lef $tile_build/views/gre_tile.lef]
set extra_libs [list $sram_lib $tile_build/views/gre_tile_ROLE.lib]
set sdc constraints/gre_top.func.sdc
set scan_enable scan_en

# synthesis
set clock_period_ps 1000
set blackboxes {gre_tile}

# floorplan
set utilization 0.52
# routed strip cells over synthesized cells (0.85 in the second routed top), so that the routed strip lands on
# the target; synthesis buffers that placement removes outweigh the clock tree and repair
set strip_growth 0.85
set core_inset 0.27
set channel 8.64
set strip_channel 10.0
set array_margin 8.64
set tap_distance 25
set macro_halo 2.16
set macro_orients {fakeram_256x128 {R0 R180 MX MY} gre_tile R0}

# srams: name pattern of each pair, west pair first; outer copy at the die edge
set sram_pairs {*cov* *eig*}
set sram_base 4.32
set sram_edge 8.64
set sram_gap 30.24
set min_column 20.736

# south pins, west to east
set south_groups {
  {cov_valid cov_ready cov_data*}
  {clk rst_n pclk presetn scan_en scan_mode scan_in* scan_out* apb_*}
  {grp_*}
  {eig_valid eig_ready eig_last eig_data*}
}

# power grid, continued from the tiles: width, spacing between the pair, pitch, offset of the first pair
set rail_width 0.018
set straps_m5 {0.12 0.072 4.32 0.60}
set straps_m6 {0.288 0.096 4.32 0.60}
set straps_m7 {0.544 0.256 8.64 2.00}
set straps_m8 {1.6 0.8 17.28 4.00}
set straps_m9 {1.6 0.8 17.28 4.00}

# placement
set density 0.60
set max_displacement {120 120}
set repair_tns 20

# clock tree and repair
set corners {SS FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L
# tile tree: slvt drivers on wide m6 and m7, sized in the plan's clocking section; its buffers sit this far
# below the clock pins
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_wire_r 0.0042
set trunk_wire_c 0.19
set leaf_offset 2.0
set tile_pad_buffer BUFx4_ASAP7_75t_L
set tile_pad_guess 20
set tile_pad_rounds 4
set sram_clock_buffer BUFx12_ASAP7_75t_L
set pad_buffer BUFx8_ASAP7_75t_L
set pad_step 20
set pad_tolerance 10
set pad_rounds 4
set skew_allowance 20
# sram clock lead at ss, so that about 55 ps remain at ff (plan, clocking)
set sram_lead 90
set sram_wire_delay 0.3
set sram_rounds 3
set strip_scan_inputs {scan_in[6] scan_in[7] scan_in[8]}
set setup_margin 40
# scan hops inside one clock leaf have about 20 ps of hold slack, so a larger margin would buffer every one;
# the eco stage can repair the routed top again
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set min_layer M2
set max_layer M7
set min_clock_layer M4
# tile-tree nets longer than this keep the clock_trunk rule and are guided on m6 and m7 only
set trunk_min_span 20
# the rule's spacing on m6 and m7: the technology's spacing table asks 72 nm beside any wire wider than 33 nm
set trunk_spacing 0.072
set layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_setup_margin 20
# each threshold voltage fills its own gaps: a row with slvt cells needs slvt fillers (DPL-0050)
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}

# repair on the routed top
set eco_setup_margin 5
set eco_hold_margin 5
# cells within this reach of a changed cell are routed again; the router stops after the given iterations
set eco_clear_radius 3.0
set eco_route_iterations 30
# every signal net is routed again from its guide, not only those near a change
set eco_reroute_all 1
# the top finishes from a second eco round on the first one's extracted layout (flow/eco.tcl with ECO_FROM),
# which mends only misses of sign-off's limits. The first round holds slews 5% inside Liberty's 320 ps in every
# mode, and moves a register clock pin over 60 ps at SS to a nearer leaf within 40 um or gives it a leaf buffer
set finish_from eco2
set eco_slew_limit 304
set eco_slew_reach 20
set eco_slew_buffer BUFx12_ASAP7_75t_L
# slew bar at tile inputs driven from the top, since the tile's views were written at a sharp edge
set eco_block_pin_slew 60
set eco_block_pin_masters gre_tile
set eco_scan_controls {scan_en scan_mode}
# hold buffers on these inputs' paths become plain buffers where the path holds by 40 ps more than they give
set eco_port_hold_inputs {pt_in* scan_in*}
set eco_port_hold_excess 40
set eco_hold_replacement BUFx2_ASAP7_75t_L
set eco_clock_pin_slew 60
set eco_clock_reach 40
set eco_clock_buffer BUFx8_ASAP7_75t_L
# strip clock leaves whose first register arrives more than half a pad step below this margin under the tiles'
# last registers, as the tile pins and the view's longest tree path give them, get pads of the clock tree
# stage's buffer in the first eco round. That estimate read the tiles' last registers 33 ps below the flat
# check on the eighth top (507 against 540.4 ps at SS: the row 0 tile pins see a 100 ps edge, the view a sharp
# one, and the joined pin wire adds about 10 ps), so a margin of 45 ps is about 80 ps in the flat check, with
# 20 ps of the 100 ps skew limit left for the route that follows
set eco_clock_floor_margin 45
