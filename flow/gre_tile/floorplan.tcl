source flow/gre_tile/setup.tcl
source flow/common.tcl
set_thread_count $threads

suppress_message STA 1212
read_views $vts SS
read_verilog $build/synth.v
link_design $design

swap_scan_flops $scan_enable

# outline
set scan_area [cell_area]
if {[llength $outline]} {
  lassign $outline width height
} else {
  set core_area [expr {$scan_area * $growth / $utilization}]
  set height [expr {round(sqrt($core_area) / $size_y) * $size_y}]
  set width [snap_up [expr {$core_area / $height}] $size_x]
}
puts [format "outline %.3f x %.3f um, scan netlist %.1f um2, %.1f%% utilization" \
  $width $height $scan_area [expr {100 * $scan_area / ($width * $height)}]]

# one row of inset keeps the vias of the edge rails inside the die
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_inset $width [expr {$height - $core_inset}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# pins
set m5_keepouts [strap_keepouts 0 [lindex $straps_m5 3] [lindex $straps_m5 0] [lindex $straps_m5 1] \
  [lindex $straps_m5 2] $width 0.084]
set m6_keepouts [strap_keepouts $core_inset [lindex $straps_m6 3] [lindex $straps_m6 0] [lindex $straps_m6 1] \
  [lindex $straps_m6 2] $height 0.088]
set rows [read_pin_order $pin_order]
set south_rows [lsearch -all -inline -index 0 $rows south]
set west_rows [lsearch -all -inline -index 0 $rows west]
set south_offsets [spread [free_tracks 0.012 0.048 $width $m5_keepouts 1.0] [llength $south_rows]]
set west_offsets [spread [free_tracks 0.016 0.064 $height $m6_keepouts 1.0] [llength $west_rows]]
foreach row $south_rows offset $south_offsets {
  lassign $row edge pin partner
  place_edge_pin $pin south $offset M5 0.024 0.192
  if {$partner ne ""} {
    place_edge_pin $partner north $offset M5 0.024 0.192
  }
}
foreach row $west_rows offset $west_offsets {
  lassign $row edge pin partner
  place_edge_pin $pin west $offset M6 0.192 0.032
  place_edge_pin $partner east $offset M6 0.192 0.032
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/floorplan.odb
