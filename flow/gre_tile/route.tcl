source flow/gre_tile/setup.tcl
source flow/common.tcl
set_thread_count $threads

suppress_message STA 1212
load_stage $build/cts.odb $vts $corners $extra_libs
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use

set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# repair on the global-route parasitics: slew of long placement nets, then setup and hold
repair_design
unset_dont_use $slvt_cells
set_dont_use [lsearch -all -inline -not -exact $dont_use $slvt_cells]
repair_timing -setup -setup_margin $route_setup_margin
set_dont_use $slvt_cells
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
# repair judges a hold fix by its driver's setup slack, so it leaves the port paths whose input also feeds a
# setup-critical cone (cov_in_valid, res_in_valid); a delay cell at the register's own input mends them
mend_hold $route_hold_margin $mend_hold_cell $mend_setup_floor $mend_rounds
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_repair.congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route
puts [format "global_route: worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $build/global_route.odb

detailed_route -output_drc $build/route.drc.rpt -verbose 1
# the routed layout is kept before filler placement, which can still stop the stage
write_db $build/route_unfilled.odb
filler_placement $fill_cells
global_connect
write_db $build/route.odb

# parasitics of the routed tile for the repair that follows, extracted after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
