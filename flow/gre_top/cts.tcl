source flow/gre_top/setup.tcl
source flow/common.tcl

suppress_message STA 1212
load_stage $build/scan.odb $vts $corners $extra_libs
read_constraints $sdc
source $platform/setRC.tcl
# clock nets are estimated as routed on m5 rather than at the platform's average while the tree builder runs
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# the tree builder would put tiles and srams on one macro tree, so both wait until the register tree is built
set tile_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    gre_tile { lappend tile_pins [$inst findITerm clk] }
    fakeram_256x128 { lappend sram_pins [$inst findITerm clk] }
    default continue
  }
}
foreach iterm [concat $tile_pins $sram_pins] {
  $iterm disconnect
}

# with two corners loaded the tree builder finds no master for its dummy loads (CTS-0118)
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_enable -balance_levels \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

proc clock_buffer {name master x y input} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# tile tree: a spine of wide m7 over the middle tile column with a buffer in each horizontal channel; each
# spine buffer feeds the next one and its row's driver, whose wide m6 wire in the channel reaches the row's
# clock pins. rows nearer the strip get delay buffers ahead of their driver until every row's pins are reached
# at the same time. these nets keep the clock_trunk rule and the clock layers, m6 and m7. the rule's width is
# three times the minimum: the deck forbids an even multiple across the layer's direction (M6.W.3, M7.W.3),
# which a jog of a wire twice as wide broke in the fifth top
create_ndr -name clock_trunk -spacing [list M6:M7 $trunk_spacing] -width {M6:M7 *3}
# from here clock nets are estimated as the trunk's wide m7; the register tree's leaves are too short to mind
set_wire_rc -clock -resistance $trunk_wire_r -capacitance $trunk_wire_c
set trunk_nets {}
proc trunk_buffer {name master x y input} {
  global trunk_nets
  set net [clock_buffer $name $master $x $y $input]
  lappend trunk_nets [$net getName]
  return $net
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set point [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [expr {[um [$port_box yMax]] + 2.0}]]
set feed [trunk_buffer tile_clock_root $trunk_buffer {*}$point $clock_net]
set rows {}
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] -> x y
  dict lappend rows [um $y] [list [um $x] $iterm]
}
set row_ys [lsort -real [dict keys $rows]]
set first_row [lsort -real -index 0 [dict get $rows [lindex $row_ys 0]]]
set spine_x [lindex $first_row [expr {[llength $first_row] / 2}] 0]
set drivers {}
set index 0
foreach pin_y $row_ys {
  set y [expr {$pin_y - $leaf_offset}]
  set feed [trunk_buffer tile_spine_$index $trunk_buffer $spine_x $y $feed]
  set row_net [trunk_buffer tile_row_$index $trunk_buffer [expr {$spine_x + 1.0}] $y $feed]
  foreach item [dict get $rows $pin_y] {
    [lindex $item 1] connect $row_net
  }
  lappend drivers [$block findInst tile_row_$index]
  incr index
}
detailed_placement -max_displacement $max_displacement

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# mean arrival of each row's clock pins at SS
proc row_arrivals {} {
  global rows row_ys
  set arrivals {}
  foreach pin_y $row_ys {
    set values [lmap item [dict get $rows $pin_y] {get_property [sta_pin [lindex $item 1]] arrival_max_rise}]
    lappend arrivals [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $arrivals
}

# delay buffers in front of each lower row's driver bring its pins to the top row's arrival, which has none;
# each round sets a row's count from its lag and the measured delay of a buffer, adding or taking away
set row_pads 0
set pad_delay $tile_pad_guess
proc row_pad_chain {driver} {
  set chain {}
  set input [$driver findITerm A]
  while {1} {
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match tile_pad_* [[$source getInst] getName]]} break
    lappend chain [$source getInst]
    set input [[$source getInst] findITerm A]
  }
  return $chain
}
for {set round 1} {$round <= $tile_pad_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [row_arrivals]
  set target [lindex $arrivals end]
  puts [format "tile pads round %d: rows at %s ps, %.1f ps a delay buffer" $round \
    [join [lmap value $arrivals {format %.1f $value}] " "] $pad_delay]
  set changed 0
  foreach driver [lrange $drivers 0 end-1] arrival [lrange $arrivals 0 end-1] {
    set chain [row_pad_chain $driver]
    set count [expr {max(0, [llength $chain] + int(round(($target - $arrival) / $pad_delay)))}]
    while {[llength $chain] > $count} {
      set pad [lindex $chain end]
      set feed [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $pad} {
          $iterm disconnect
          $iterm connect $feed
        }
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      set chain [lrange $chain 0 end-1]
      incr changed
    }
    while {[llength $chain] < $count} {
      set input [$driver findITerm A]
      set net [$input getNet]
      lassign [$driver getLocation] x y
      set output [trunk_buffer tile_pad_[incr row_pads] $tile_pad_buffer [expr {[um $x] - 1.0}] [um $y] $net]
      $input disconnect
      $input connect $output
      set chain [linsert $chain 0 [$block findInst tile_pad_$row_pads]]
      incr changed
    }
  }
  if {!$changed} break
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
  set delays {}
  foreach driver $drivers {
    foreach pad [row_pad_chain $driver] {
      set name [$pad getName]
      lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
  }
  if {[llength $delays]} {
    set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}
set arrivals [row_arrivals]
set pin_values {}
foreach pin_y $row_ys {
  foreach item [dict get $rows $pin_y] {
    lappend pin_values [get_property [sta_pin [lindex $item 1]] arrival_max_rise]
  }
}
puts [format "tile clock pins: %.1f to %.1f ps at SS, %d delay buffers of %.1f ps" [tcl::mathfunc::min {*}$pin_values] \
  [tcl::mathfunc::max {*}$pin_values] [llength [concat {*}[lmap driver $drivers {row_pad_chain $driver}]]] $pad_delay]

foreach name $trunk_nets {
  if {[$block findNet $name] ne "NULL"} {
    assign_ndr -ndr clock_trunk -net $name
  }
}

# the trunk's delay from its root's input to the tile pins, read on its own wide wires. from here clock nets
# are estimated on m5 again, as the register tree is routed on m4 to m7: under the trunk's rc a 150 um wire of
# the register tree read about 50 ps early in the fifth top, so the covariance input stage behind it was
# clocked 54.5 ps after the register mean at sign-off. the trunk then counts as one sink at its root, so
# that delay buffers go in front of it and never between a row's tiles
estimate_parasitics -placement
set trunk_input [[$block findInst tile_clock_root] findITerm A]
set root_arrival [get_property [sta_pin $trunk_input] arrival_max_rise]
set trunk_delays [lmap iterm $tile_pins {expr {[get_property [sta_pin $iterm] arrival_max_rise] - $root_arrival}}]
set trunk_delay [expr {[tcl::mathop::+ {*}$trunk_delays] / [llength $trunk_delays]}]
puts [format "tile trunk: %.1f to %.1f ps from its root to the tile pins, mean %.1f ps" \
  [tcl::mathfunc::min {*}$trunk_delays] [tcl::mathfunc::max {*}$trunk_delays] $trunk_delay]
set_wire_rc -clock -layer M5

# the tiles' registers follow their clock pins by the insertion delay of their view
proc view_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set values {}
  set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
      error "$lib: no $type on the clock pin"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
set tile_insertion [view_insertion [corner_libs $tile_build/views/gre_tile_ROLE.lib SS]]
puts [format "tile insertion delay %.1f ps at SS" $tile_insertion]

# register arrival of each sink at SS: registers at their clock pin, the tiles as one sink at the trunk's
# root, which reaches their registers after the trunk's mean delay and the insertion delay of their view
proc sink_arrivals {} {
  global tile_pins tile_insertion trunk_input trunk_delay
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ni $tile_pins} {
      dict set arrivals $iterm [get_property $pin arrival_max_rise]
    }
  }
  dict set arrivals $trunk_input \
    [expr {[get_property [sta_pin $trunk_input] arrival_max_rise] + $trunk_delay + $tile_insertion}]
  return $arrivals
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_outputs {iterm} {
  set nets {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# latest sink below each net of the tree
proc latest_below {net arrivals memo_name} {
  upvar $memo_name memo
  if {[dict exists $memo $net]} {
    return [dict get $memo $net]
  }
  set latest -1e9
  foreach iterm [clock_loads $net] {
    if {[dict exists $arrivals $iterm]} {
      set latest [expr {max($latest, [dict get $arrivals $iterm])}]
      continue
    }
    foreach output [clock_outputs $iterm] {
      set latest [expr {max($latest, [latest_below $output $arrivals memo])}]
    }
  }
  dict set memo $net $latest
  return $latest
}

# early loads of a net share one string of delay buffers, as high up the tree as they are all early, so that
# the pads are common to their branches and bring no derate pessimism between them; the padded group is then
# searched again for loads that need more
set pads 0
proc pad_branch {net target arrivals memo_name} {
  global pad_buffer pad_step pads
  upvar $memo_name memo
  set early {}
  set least 1e9
  set children {}
  foreach iterm [clock_loads $net] {
    if {[dict exists $arrivals $iterm]} {
      set latest [dict get $arrivals $iterm]
    } else {
      set latest -1e9
      foreach output [clock_outputs $iterm] {
        set latest [expr {max($latest, [latest_below $output $arrivals memo])}]
      }
      lappend children $iterm
    }
    if {$latest < -1e8} continue
    set deficit [expr {$target - $latest}]
    if {$deficit >= $pad_step} {
      lappend early $iterm
      set least [expr {min($least, $deficit)}]
    }
  }
  if {[llength $early]} {
    set count [expr {int($least / $pad_step)}]
    set pins [lmap iterm $early {sta_pin $iterm}]
    set pad_net [$net getName]
    for {set step 0} {$step < $count} {incr step} {
      set name clock_pad_[incr pads]
      set net_args [expr {[llength $pins] > 1 ? [list -net $pad_net] : {}}]
      insert_buffer -buffer_cell $pad_buffer {*}$net_args -load_pins $pins -buffer_name $name -net_name ${name}_clk
      set pad_net [[[lindex $early 0] getNet] getName]
    }
    pad_branch [[lindex $early 0] getNet] [expr {$target - $count * $pad_step}] $arrivals memo
  }
  foreach iterm $children {
    if {$iterm in $early} continue
    foreach output [clock_outputs $iterm] {
      pad_branch $output $target $arrivals memo
    }
  }
}

for {set round 1} {$round <= $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  set values [lsort -real [dict values $arrivals]]
  set target [expr {[lindex $values end] - $skew_allowance}]
  puts [format "pad round %d: sinks %.1f to %.1f ps, target %.1f ps" $round [lindex $values 0] [lindex $values end] $target]
  if {[lindex $values 0] >= $target - $pad_tolerance} break
  set memo {}
  pad_branch $clock_net $target $arrivals memo
}
estimate_parasitics -placement
set arrivals [sink_arrivals]
set values [lsort -real [dict values $arrivals]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "clock sinks after %d pads: %.1f to %.1f ps, mean %.1f ps at SS" $pads [lindex $values 0] [lindex $values end] $mean]

# srams: a buffer at each clock pin, fed from the branch of the register tree that brings it the
# lead ahead of the registers; their read paths have the slack and their inputs need the hold
proc buffer_taps {net} {
  set taps {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match tile_* [$inst getName]]} continue
    foreach output [clock_outputs $iterm] {
      lappend taps [list $output [$inst findITerm Y]] {*}[buffer_taps $output]
    }
  }
  return $taps
}
set taps [buffer_taps $clock_net]
puts "[llength $taps] ungated nets of the register tree"
set sram_buffer_delay 0.0
for {set round 0} {$round < $sram_rounds} {incr round} {
  foreach iterm $sram_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] -> sram_x sram_y
    set target [expr {$mean - $sram_lead - $sram_buffer_delay}]
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net driver
      set arrival [get_property [sta_pin $driver] arrival_max_rise]
      lassign [$driver getAvgXY] -> x y
      set distance [expr {abs([um $x] - [um $sram_x]) + abs([um $y] - [um $sram_y])}]
      set cost [expr {abs($arrival + $distance * $sram_wire_delay - $target) + $distance * $sram_wire_delay}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    set name sram_clock_[string map {\\ {} [ {} ] {} . _} [$inst getName]]
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      $iterm connect [clock_buffer $name $sram_clock_buffer [um $sram_x] [um $sram_y] $best]
    } else {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
    }
  }
  estimate_parasitics -placement
  set delays {}
  foreach iterm $sram_pins {
    set name sram_clock_[string map {\\ {} [ {} ] {} . _} [[$iterm getInst] getName]]
    set input [get_property [get_pins $name/A] arrival_max_rise]
    set output [get_property [sta_pin $iterm] arrival_max_rise]
    lappend delays [expr {$output - $input}]
    puts [format "%s: clock at %.1f ps, %.1f ps ahead of the register mean" [[$iterm getInst] getName] $output \
      [expr {$mean - $output}]]
  }
  set sram_buffer_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# the strip chains now visit one clock leaf at a time, so that their hops need few hold buffers
source flow/scan.tcl
foreach input $strip_scan_inputs {
  lassign [restitch_by_leaf $input] length first last leaves
  puts "restitched $input: $length flops on $leaves clock nets"
}
detailed_placement -max_displacement $max_displacement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc

estimate_parasitics -placement
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
# routing takes about 17 ps of hold from the estimate on neighbour paths; the platform's hold buffers give
# several times the delay of a plain buffer for their area, which the scan hops need
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_clock_skew > $build/cts.skew.rpt
report_clock_skew -include_internal_latency >> $build/cts.skew.rpt
report_clock_latency -include_internal_latency > $build/cts.latency.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $build/cts.hold.rpt

global_connect
write_db $build/cts.odb
