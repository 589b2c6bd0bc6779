source flow/gre_tile/setup.tcl
source flow/common.tcl
set_thread_count $threads

suppress_message STA 1212
load_stage $build/pdn.odb $vts SS
read_constraints $sdc
source $platform/setRC.tcl
# clock nets are estimated as routed on m5 rather than at the platform's average
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use

buffer_ports -inputs -outputs

global_placement -density $density -timing_driven
estimate_parasitics -placement
report_stage global_place

# case analysis hides the scan enable's load from repair_design, so lift it while the tree is buffered
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage place

global_connect
write_db $build/place.odb
write_def $build/place.def
