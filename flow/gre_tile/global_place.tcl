source flow/gre_tile/setup.tcl
source flow/common.tcl
# ci shares the machine, so make gives the thread count
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

suppress_message STA 1212
load_stage $build/pdn.odb $vts SS
read_constraints $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use

buffer_ports -inputs -outputs

global_placement -density $density -timing_driven
estimate_parasitics -placement
report_stage global_place

global_connect
write_db $build/global_place.odb
write_def $build/global_place.def
