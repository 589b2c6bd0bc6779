proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# extra libraries name their corner's role (slow, typical, fast) as ROLE
proc corner_libs {libs corner} {
  return [string map [list ROLE [dict get {SS slow TT typical FF fast} $corner]] $libs]
}

proc read_views {vts corner {extra_lefs {}} {extra_libs {}}} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $vts] $extra_lefs] {
    read_lef $lef
  }
  foreach lib [concat [cell_libs $vts $corner] [corner_libs $extra_libs $corner]] {
    read_liberty $lib
  }
}

# standard cells and taps, without macros, fill or decap
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# scan flops go in before placement so that placed timing sees them; chains are stitched later
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "swapped $count flops for scan flops"
  return $count
}

proc expand_bus {name} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
    return [list $name]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# rows of {edge pin partner} in order along the edge
proc read_pin_order {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set rows {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] edge pin partner
    set pins [expand_bus $pin]
    set partners [expand_bus $partner]
    foreach name $pins other [expr {$partner eq "" ? [lrepeat [llength $pins] ""] : $partners}] {
      lappend rows [list $edge $name $other]
    }
  }
  return $rows
}

# track centres along an edge that keep clear of the supply straps of the pin layer
proc free_tracks {start pitch length keepouts margin} {
  set tracks {}
  for {set centre $start} {$centre < $length - $margin} {set centre [expr {$centre + $pitch}]} {
    if {$centre < $margin} continue
    set clear 1
    foreach band $keepouts {
      lassign $band low high
      if {$centre > $low && $centre < $high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks [expr {round($centre * 1000) / 1000.0}]
    }
  }
  return $tracks
}

# keep-out bands of a strap pair repeated at a pitch, widened by the wide-wire spacing and half a pin;
# pdngen takes the offset to the centre of the first strap
proc strap_keepouts {origin offset width spacing pitch length clearance} {
  set bands {}
  for {set low [expr {$origin + $offset - $width / 2}]} {$low < $length} {set low [expr {$low + $pitch}]} {
    set high [expr {$low + 2 * $width + $spacing}]
    lappend bands [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
  }
  return $bands
}

# spread count slots over the tracks, ends included
proc spread {tracks count} {
  set available [llength $tracks]
  if {$count > $available} {
    error "$count pins need more than the $available free tracks"
  }
  set picked {}
  for {set slot 0} {$slot < $count} {incr slot} {
    set index [expr {$count == 1 ? $available / 2 : round(double($slot) * ($available - 1) / ($count - 1))}]
    lappend picked [lindex $tracks $index]
  }
  return $picked
}

proc place_edge_pin {name edge offset layer width height} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [um [$die xMax]]
  set die_height [um [$die yMax]]
  switch $edge {
    south { set location [list $offset [expr {$height / 2}]] }
    north { set location [list $offset [expr {$die_height - $height / 2}]] }
    west { set location [list [expr {$width / 2}] $offset] }
    east { set location [list [expr {$die_width - $width / 2}] $offset] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
}

# one corner, or several defined by name
proc load_stage {odb vts corners {extra_libs {}}} {
  read_db $odb
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [cell_libs $vts $corner] [corner_libs $extra_libs $corner]] {
      read_liberty {*}$corner_args $lib
    }
  }
}

# a constraint that names nothing stops the flow
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$sdc: $message"
  }
  set unmatched [regexp -all -line {not found} $log]
  if {$unmatched} {
    error "$sdc: names that match nothing ($unmatched)"
  }
}

proc report_stage {name} {
  global build
  set slack [sta::worst_slack_cmd max]
  puts [format "%s: wns %.1f ps, tns %.1f ps, cell area %.1f um2, %d instances" $name \
    [sta::time_sta_ui [expr {min(0, $slack)}]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [cell_area] [llength [[ord::get_db_block] getInsts]]]
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/$name.timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$name.drv.rpt
}

# bus bits in index order, scalars as they come
proc natural_sort {names} {
  return [lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
  }}} $names]
}

# delay cells in front of the registers that hold repair leaves below its margin (RSZ-0064), one a round,
# where the register's setup slack can pay for them; endpoint names are taken first, because a later timing
# search frees the path objects of the one before
proc mend_hold {margin cell setup_floor rounds} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
    set inserted 0
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set setup_paths [find_timing_paths -to $pin -path_delay max]
      if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < $setup_floor} continue
      incr count
      insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name mend_hold_$count -net_name mend_hold_net_$count
      incr inserted
    }
    puts "mend_hold: $inserted delay cells in round [expr {$round + 1}]"
    if {!$inserted} break
  }
  return $count
}

# guides of the nets under a non-default rule, drawn on the trunk layers in place of the global router's: a
# stack from each pin up to them, the horizontal layer along the driver's row and the vertical layer along
# each load's column; a load pin on a block is reached on its own layer from the driver's row. nets shorter
# than min_span lose the rule and keep the router's guides
proc trunk_guides {rule horizontal vertical min_span margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set top_level [[$tech findLayer $vertical] getRoutingLevel]
  set nets 0
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr eq "NULL" || [$ndr getName] ne $rule} continue
    set pins {}
    set driver ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] -> x y
      set level 1
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      set pin [list [expr {$x / $step_x}] [expr {$y / $step_y}] $level $iterm]
      if {[$iterm isOutputSignal]} {
        set driver $pin
      } else {
        lappend pins $pin
      }
    }
    set xs [lmap pin [concat [list $driver] $pins] {lindex $pin 0}]
    set ys [lmap pin [concat [list $driver] $pins] {lindex $pin 1}]
    if {$driver eq "" || max(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * $step_x,
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) * $step_y) < [dbu $min_span]} {
      $net setNonDefaultRule NULL
      continue
    }
    $net clearGuides
    lassign $driver driver_x driver_y
    set boxes {}
    lappend boxes [list $driver_x $driver_y 1 $top_level]
    foreach pin $pins {
      lassign $pin x y level
      lappend boxes [list [expr {min($x, $driver_x)}] $driver_y [expr {max($x, $driver_x)}] $driver_y $horizontal]
      if {$level > 1} {
        lappend boxes [list $x [expr {min($y, $driver_y)}] $x [expr {max($y, $driver_y)}] [$tech findRoutingLayer $level]]
        lappend boxes [list $x $driver_y $level [[$tech findLayer $horizontal] getRoutingLevel]]
      } else {
        lappend boxes [list $x [expr {min($y, $driver_y)}] $x [expr {max($y, $driver_y)}] $vertical]
        lappend boxes [list $x $driver_y [[$tech findLayer $horizontal] getRoutingLevel] $top_level]
        lappend boxes [list $x $y 1 $top_level]
      }
    }
    foreach box $boxes {
      if {[llength $box] == 4} {
        # a stack of vias in one gcell, between two routing levels
        lassign $box x y low high
        for {set level $low} {$level < $high} {incr level} {
          set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
            [gcell_box $x $y $x $y $step_x $step_y $margin] 0]
          if {$level == $low && $low == 1} {
            $guide setIsConnectedToTerm 1
          }
        }
        odb::dbGuide_create $net [$tech findRoutingLayer $high] [$tech findRoutingLayer $high] \
          [gcell_box $x $y $x $y $step_x $step_y $margin] 0
      } else {
        lassign $box x0 y0 x1 y1 layer
        if {![string is integer $layer] && [string match M* $layer]} {
          set layer [$tech findLayer $layer]
        }
        odb::dbGuide_create $net $layer $layer [gcell_box $x0 $y0 $x1 $y1 $step_x $step_y $margin] 0
      }
    }
    incr nets
  }
  return $nets
}

proc gcell_box {x0 y0 x1 y1 step_x step_y margin} {
  return [odb::new_Rect [expr {($x0 - $margin) * $step_x}] [expr {($y0 - $margin) * $step_y}] \
    [expr {($x1 + $margin + 1) * $step_x}] [expr {($y1 + $margin + 1) * $step_y}]]
}

