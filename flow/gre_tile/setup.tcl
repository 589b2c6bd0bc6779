source flow/platform.tcl

set design gre_tile
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/gre_tile"}]
set threads 8

# libraries and constraints
# slvt cells are loaded but held back until the setup repair at global route and in the eco
set vts {L SL}
set slvt_cells {*_ASAP7_75t_SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}
set extra_libs {}
set sdc constraints/gre_tile.func.sdc
set scan_enable scan_en_in

# synthesis
set clock_period_ps 1000

# floorplan: outline in um, sized from the first scan netlist; empty to size it again
set outline {120.96 120.96}
set utilization 0.58
set growth 1.10
set size_x 4.32
set size_y 8.64
set core_inset 0.27
set pin_order flow/gre_tile/pin_order.csv
set tap_distance 25
set macro_orients {}

# power grid: width, spacing between the pair, pitch, offset of the first pair
set rail_width 0.018
set straps_m5 {0.12 0.072 4.32 0.60}
set straps_m6 {0.288 0.096 4.32 0.60}

# placement
set density 0.70

# clock tree and repair
set corners {SS FF}
# slvt clock buffers: a shorter insertion delay leaves less of the tree to the derates, here and at the top
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root BUFx12_ASAP7_75t_SL
# margins for what routing takes from the estimates: 65 ps of setup and 17 ps of hold in the first routed tile
set setup_margin 50
set hold_margin 25
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# delay cells at a register's input where repair leaves a hold miss, if the register has this much setup slack
set mend_hold_cell HB1xp67_ASAP7_75t_L
set mend_setup_floor 40
set mend_rounds 4

# routing
# each threshold voltage fills its own gaps: a row with slvt cells needs slvt fillers (DPL-0050)
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
set min_layer M2
set max_layer M6
set min_clock_layer M4
# repair margins at global route
set route_setup_margin 20
set route_hold_margin 25

# repair on the routed tile
set eco_setup_margin 5
set eco_hold_margin 8
# cells within this reach of a changed cell are routed again; the router stops after the given iterations
set eco_clear_radius 3.0
set eco_route_iterations 30
set finish_from eco
