source flow/gre_top/setup.tcl
source flow/common.tcl

suppress_message STA 1212
load_stage $build/cts.odb $vts $corners $extra_libs
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use

# global_route stops on any overflow that it cannot resolve; M2 is derated most, since the first detailed
# route of the top left most of its violations there (end-of-line keep-out, shorts)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair
puts [format "global_route_before_repair: worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# repair on the global-route parasitics: slew and capacitance of long nets only. The global router takes the
# tile tree through the channels on m4 and m5, about 100 ps a spine stage slower than the m7 trunk that its
# guides are redrawn to below, so timing repair waits for the extracted layout in the eco stage
repair_design
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $build/route_repair.congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route
puts "global_route: [trunk_guides clock_trunk M6 M7 $trunk_min_span 1] tile-tree nets guided on m6 and m7"
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $build/global_route.hold.rpt
puts [format "global_route: worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $build/global_route.odb

# a report after every iteration shows where the first passes leave their violations
detailed_route -output_drc $build/route.drc.rpt -drc_report_iter_step 1 -verbose 1
# the routed layout is kept before filler placement, which can still stop the stage
write_db $build/route_unfilled.odb
filler_placement $fill_cells
global_connect
write_db $build/route.odb

# parasitics of the routed top for the repair that follows, extracted after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
