source flow/gre_tile/setup.tcl
source flow/common.tcl
source flow/scan.tcl

suppress_message STA 1212
load_stage $build/place.odb $vts SS
read_constraints $sdc
source $platform/setRC.tcl
# clock nets are estimated as routed on m5 rather than at the platform's average
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# four segments of equal length in columns side by side, west to east in the order of their pins
set segments {
  up0 {scan_up_in[0] scan_up_out[0]}
  up1 {scan_up_in[1] scan_up_out[1]}
  dn0 {scan_dn_in[0] scan_dn_out[0]}
  dn1 {scan_dn_in[1] scan_dn_out[1]}
}
set by_pin [lsort -real -index 0 [lmap {name ports} $segments {list [lindex [port_center [lindex $ports 0]] 0] $name}]]
foreach item $by_pin group [split_by_x [open_scan_flops] [llength $by_pin]] {
  dict set columns [lindex $item 1] $group
}

# each from its input pin across the tile to its output pin
set chains {}
dict for {name ports} $segments {
  lassign $ports input output
  set members [dict get $columns $name]
  set start [port_center $input]
  set end [port_center $output]
  set middle [expr {([lindex [center [lindex $members 0]] 0] + [lindex [center [lindex $members end]] 0]) / 2}]
  set guide [list $start [list $middle [lindex $start 1]] [list $middle [lindex $end 1]] $end]
  lassign [scan_order $members $guide] order wire
  scan_stitch $order [[$block findBTerm $input] getNet] [port_sink $output]
  puts [format "chain %s: %d flops, %.0f um from %s to %s" $name [llength $order] $wire $input $output]
  lappend chains [list $name [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
check_stitched
write_chains $build/scan_chains.txt $chains

# the hops to the output pins are long
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage scan

global_connect
write_db $build/scan.odb
write_def $build/scan.def
