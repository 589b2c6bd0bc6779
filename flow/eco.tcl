source flow/$::env(LEVEL)/setup.tcl
source flow/common.tcl
set_thread_count $threads

suppress_message STA 1212
# the routed layout before its fill: a database whose fillers were removed keeps an instance name table in
# which every later filler_placement spends its time (dbInst::create, hasMember), in this session and in any
# session that reads the database again, so the stage never removes fillers
load_stage $build/route_unfilled.odb $vts $corners $extra_libs
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use

# the routed layout as the finish stage extracted it, at both corners; extracting here would drop the
# router's patches from the database that this stage writes
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
report_stage eco_start

# placed cells stay where they are; only new and resized cells move
set fixed {}
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set fixed [$inst getName] 1
  }
}
global_route -start_incremental
repair_design
# slvt cells are allowed for the last setup paths
unset_dont_use $slvt_cells
set_dont_use [lsearch -all -inline -not -exact $dont_use $slvt_cells]
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
set_dont_use $slvt_cells
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set mended [mend_hold $eco_hold_margin HB1xp67_ASAP7_75t_L 40 5]
puts "eco: $mended delay cells in front of registers"
set_dont_use $hold_cells

# a resized cell can grow into its neighbour, so only cells that kept their master are locked
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $fixed $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose


# nets of new, resized or moved cells are routed again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed [dict size $touched]

# the wires of every net within reach of a new, resized or moved cell go too: with only the changed nets free,
# the router kept shorting a new pin against untouched m2 wires beside it, round after round
set reach [dbu $eco_clear_radius]
set bin [dbu 5.0]
set near {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
      dict set near $x,$y 1
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $near [expr {$x / $bin}],[expr {$y / $bin}]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed nets of changed cells and [expr {[dict size $touched] - $changed}] nets around them to route again"
global_route -end_incremental
# with nothing changed the router would still assign every track again
if {[dict size $touched]} {
  detailed_route -output_drc $build/eco.drc.rpt -drc_report_iter_step 4 -droute_end_iter $eco_route_iterations -verbose 1
}

# the fill is placed by flow/fill.tcl in a session of its own
write_db $build/eco_unfilled.odb
