source flow/gre_tile/setup.tcl
source flow/common.tcl
set_thread_count $threads

# one corner a session, because with several loaded every view gets the slow clock-to-output
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "finish"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
suppress_message STA 1212
load_stage $build/$stage.odb $vts $corner

# views after the tree count from its insertion delay
if {$stage ne "place"} {
  set ::clock_tree_built 1
}

# write_timing_model counts the clock port's driving cell into every arc, so the views are timed without drivers
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_constraints $sdc
source $platform/setRC.tcl
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

set role [dict get {SS slow TT typical FF fast} $corner]
file mkdir $views
write_timing_model -library_name gre_tile_$role $views/gre_tile_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/gre_tile.lef
}
