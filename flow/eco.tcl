source flow/$::env(LEVEL)/setup.tcl
source flow/common.tcl

# the top's rounds run with nothing beside them, so make gives them more threads
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
}
set_thread_count $threads

suppress_message STA 1212
# the routed layout before its fill: a database whose fillers were removed keeps an instance name table in
# which every later filler_placement spends its time (dbInst::create, hasMember), in this session and in any
# session that reads the database again, so the stage never removes fillers. A second round starts from the
# first one's unfilled database and the extraction of its layout (ECO_FROM, ECO_SPEF, ECO_OUT)
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route_unfilled"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco_unfilled"}]
# a later round works on the extraction of the layout that the first one routed and mends only what misses
# sign-off's own limits, since any change there routes every signal net again
set later_round [expr {$eco_from ne "route_unfilled"}]
load_stage $build/$eco_from.odb $vts $corners $extra_libs
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use

# the routed layout as the finish stage extracted it, at both corners; extracting here would drop the
# router's patches from the database that this stage writes
foreach corner $corners {
  read_spef -corner $corner $build/$eco_spef.spef
}
report_stage eco_start

# nets to route again besides those of changed cells, and unchanged cells that legalization may move
set rerouted {}
set movable {}

# the tile tree's rule keeps the spacing that the technology asks for its width
set rule_changed 0
if {[info exists trunk_spacing]} {
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  if {$rule ne "NULL"} {
    foreach name {M6 M7} {
      set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $name]]
      if {$layer_rule ne "NULL" && [$layer_rule getSpacing] < [dbu $trunk_spacing]} {
        puts "eco: clock_trunk spacing on $name from [um [$layer_rule getSpacing]] to $trunk_spacing um"
        $layer_rule setSpacing [dbu $trunk_spacing]
        set rule_changed 1
      }
    }
  }
}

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
# a register clock pin whose slew is over the limit at SS, which is what a long leaf wire gives, moves to the
# nearest leaf of the same clock source that arrives within the skew allowance, or else gets a leaf buffer of
# its own beside it, fed from its leaf; sign-off's clock-pin limit at TT lies about 10% below SS. This runs
# inside the incremental global route, which otherwise gives a net made here no guide, so that detailed
# routing leaves it open (the sixth top's first second round)
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
if {[info exists eco_clock_pin_slew]} {
  set leaves {}
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend leaves [$net getName] $iterm
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $eco_clock_pin_slew} {
      lappend slow $iterm
    }
  }
  set moved 0
  set buffered 0
  foreach iterm $slow {
    set net [$iterm getNet]
    set name [$net getName]
    set driver [$net getFirstOutput]
    set source [clock_source $net]
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lassign [$iterm getAvgXY] -> x y
    set best ""
    set best_distance 1e9
    dict for {other -} $leaves {
      if {$other eq $name} continue
      set other_net [[ord::get_db_block] findNet $other]
      set other_driver [$other_net getFirstOutput]
      lassign [$other_driver getAvgXY] -> ox oy
      set distance [expr {abs([um $x] - [um $ox]) + abs([um $y] - [um $oy])}]
      if {$distance >= $best_distance || $distance > $eco_clock_reach} continue
      set other_arrival [get_property [get_pins [[$other_driver getInst] getName]/Y] arrival_max_rise]
      if {abs($other_arrival - $arrival) > $skew_allowance || [clock_source $other_net] ne $source} continue
      set best $other_net
      set best_distance $distance
    }
    set flop [[$iterm getInst] getName]
    if {$best ne ""} {
      puts [format "eco: %s from %s to %s, %.1f um from its driver" $flop $name [$best getName] $best_distance]
      $iterm disconnect
      $iterm connect $best
      dict set rerouted $name $net
      dict set rerouted [$best getName] $best
      incr moved
    } else {
      set buffer eco_clock_[incr buffered]
      set load [sta::find_pin "$flop/[[$iterm getMTerm] getName]"]
      insert_buffer -buffer_cell $eco_clock_buffer -load_pins [list $load] -buffer_name $buffer -net_name ${buffer}_clk
      # the tool appends a number to the names it is given, so the buffer is found as the pin's new driver
      set inst [[[$iterm getNet] getFirstOutput] getInst]
      $inst setLocation {*}[[$iterm getInst] getLocation]
      $inst setPlacementStatus PLACED
      puts "eco: $flop gets [$inst getName] ([[$inst getMaster] getName]) on $name"
      # the register stays free in legalization, so that its new buffer finds room beside it
      dict set movable $flop 1
      dict set movable [$inst getName] 1
      dict set rerouted [[$iterm getNet] getName] [$iterm getNet]
      dict set rerouted $name $net
    }
  }
  puts "eco: [llength $slow] register clock pins over [format %.0f $eco_clock_pin_slew] ps at SS, $moved moved to a nearer leaf, $buffered given a buffer"
}

# strip clock leaves that arrive early against the tiles' last registers are padded on the extracted layout
# (flow/eco_clock.tcl), inside the incremental global route so that the new nets get guides
if {[info exists eco_clock_floor_margin] && !$later_round} {
  source flow/eco_clock.tcl
  set latest [tile_latest $eco_block_pin_masters [corner_libs $tile_build/views/gre_tile_ROLE.lib SS]]
  set floor [expr {$latest - $eco_clock_floor_margin}]
  puts [format "eco: the tiles' last registers at %.1f ps at SS; strip clock leaves padded towards %.1f ps" $latest $floor]
  lassign [pad_early_leaves $floor $pad_buffer $pad_step] padded nets
  foreach name $nets {
    dict set rerouted $name [[ord::get_db_block] findNet $name]
  }
  puts "eco: [llength $padded] clock pad buffers"
}

# repair_design judges slews on its own estimate of the nets it works on, not on the extraction: in the eighth
# top's second round it found one slew that the round's own check on the extraction (below) did not, resized one
# cell and so routed the whole die again for 97 minutes. A later round mends only what misses on the extraction
if {!$later_round} {
  repair_design
}

# slews within a margin of Liberty's limit, read on the extraction: repair_design leaves a net that a mode
# holds constant (the scan enable in func) and a net that its own estimate finds short enough. A driver of
# its own overloaded output, or of a load near it, is upsized; a load far from its driver gets a buffer
# halfway along. Scan controls are released for this, since sign-off checks slews in every mode.
proc upsized {master} {
  global dont_use
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem size flavour suffix]} {
    return ""
  }
  foreach bigger [list [expr {$size + 1}] [expr {$size + 2}] [expr {$size * 2}]] {
    foreach tail [list $flavour f ""] {
      set name $stem$bigger$tail$suffix
      if {[[ord::get_db] findMaster $name] eq "NULL"} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        return $name
      }
    }
  }
  return ""
}

# a slow pin is mended at its driver: upsized when the pin is near it or is its own output, else a buffer
# halfway between them
proc mend_slew {iterm name slew} {
  global eco_slew_reach eco_slew_buffer movable rerouted
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] -> dx dy
  lassign [$iterm getAvgXY] -> x y
  set distance [expr {abs([um $x] - [um $dx]) + abs([um $y] - [um $dy])}]
  set inst [$driver getInst]
  if {$iterm eq $driver || $distance < $eco_slew_reach} {
    set master [[$inst getMaster] getName]
    set bigger [upsized $master]
    if {$bigger eq ""} {
      puts "eco: $name at $slew ps, no larger cell than $master"
      return 0
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    puts "eco: $name at $slew ps, [$inst getName] from $master to $bigger"
  } else {
    set load [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $eco_slew_buffer -load_pins [list $load] -buffer_name eco_slew -net_name eco_slew_net
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    $buffer setLocation [dbu [expr {([um $x] + [um $dx]) / 2}]] [dbu [expr {([um $y] + [um $dy]) / 2}]]
    $buffer setPlacementStatus PLACED
    dict set movable [$buffer getName] 1
    dict set rerouted [$net getName] $net
    dict set rerouted [[$iterm getNet] getName] [$iterm getNet]
    puts [format "eco: %s at %s ps, %.1f um from %s, gets %s halfway" $name $slew $distance [$inst getName] [$buffer getName]]
  }
  return 1
}

if {[info exists eco_slew_limit]} {
  foreach port $eco_scan_controls {
    unset_case_analysis [get_ports $port]
  }
  set slew_bar [expr {$later_round ? 320 : $eco_slew_limit}]
  set_max_transition $slew_bar [current_design]
  set text [sta::redirect_string_begin]
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set fixes 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[mend_slew $iterm $name $slew]} {
      incr fixes
    }
  }
  puts "eco: $fixes slews over $slew_bar ps mended"
  set_max_transition 320 [current_design]
  foreach port $eco_scan_controls {
    set_case_analysis 0 [get_ports $port]
  }
}
# hold buffers on the paths from the given input ports, which the clock tree stage put in against its estimate
# of the tile tree, give way to plain buffers, the slowest first, for as long as the path still holds by more
# than the given excess without them; the hold repair below puts back what the extracted layout needs. Taken
# chain by chain, the ninth top kept all three of a pass-through input's hold buffers at 101.6 ps of hold slack
# at FF, and that input missed flat timing at SS by 4.4 ps. Later rounds repeat it on their own extraction
if {[info exists eco_port_hold_inputs]} {
  set names {}
  foreach port [get_ports $eco_port_hold_inputs] {
    # the slack query brings arrivals up to date after the edits above, which a pin's arrival query does not
    set slack [get_property $port slack_min]
    set chain {}
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    while {$net ne "NULL"} {
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} break
      if {[string match HB* $master]} {
        set name [$inst getName]
        # a delay that cannot be read keeps its buffer
        if {![catch {expr {[get_property [get_pins $name/Y] arrival_min_rise] -
            [get_property [get_pins $name/A] arrival_min_rise]}} delay]} {
          lappend chain [list $name $delay]
        }
      }
      set net [[$inst findITerm Y] getNet]
    }
    if {![llength $chain] || $net eq "NULL"} continue
    # a path that is not timed keeps its buffers
    if {[catch {expr {$slack < 1e6}} timed] || !$timed} continue
    set removed 0.0
    foreach link [lsort -real -decreasing -index 1 $chain] {
      lassign $link name delay
      if {$slack - $removed - $delay <= $eco_port_hold_excess} continue
      set removed [expr {$removed + $delay}]
      lappend names $name
    }
  }
  # each becomes a plain buffer in its place, since removing buffers breaks the incremental global route
  # (GRT-0703) and, given no names, would take out every buffer
  foreach name $names {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$eco_hold_replacement] 0]
  }
  puts "eco: [llength $names] hold buffers on port paths that hold without them become $eco_hold_replacement"
}

# a hardened block's Liberty view holds a scalar setup and hold time at each input, taken at a sharp edge, so
# the top drives those inputs hard. On the seventh top a tile's first hold buffer behind a scan input took 23 ps
# more at 114 ps of slew than at the view's edge, and flat timing missed by 3.0 ps there
if {[info exists eco_block_pin_slew] && !$later_round} {
  set fixes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $eco_block_pin_masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $eco_block_pin_slew && [mend_slew $iterm $name [format %.1f $slew]]} {
        incr fixes
      }
    }
  }
  puts "eco: $fixes block input slews over $eco_block_pin_slew ps mended"
}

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
  if {[dict exists $fixed $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0] &&
      ![dict exists $movable $name]} {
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
dict for {name net} $rerouted {
  dict set touched $name $net
}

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

# rectangles of one rectangle less another, each {xl yl xh yh}
proc box_minus {box hole} {
  lassign $box xl yl xh yh
  lassign $hole hxl hyl hxh hyh
  if {$hxl >= $xh || $hxh <= $xl || $hyl >= $yh || $hyh <= $yl} {
    return [list $box]
  }
  set pieces {}
  if {$hyl > $yl} { lappend pieces [list $xl $yl $xh $hyl] }
  if {$hyh < $yh} { lappend pieces [list $xl $hyh $xh $yh] }
  set low [expr {max($yl, $hyl)}]
  set high [expr {min($yh, $hyh)}]
  if {$hxl > $xl} { lappend pieces [list $xl $low $hxl $high] }
  if {$hxh < $xh} { lappend pieces [list $hxh $low $xh $high] }
  return $pieces
}

# shapes of a net's wire on the given layers, each {layer xl yl xh yh}, via enclosures included
proc wire_shapes {net layers} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        if {[$layer getName] in $layers} {
          lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  odb::delete_dbWirePathShape $item
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $shapes
}

# obstructions in a ring from near to far beside every wide wire of the nets under a non-default rule, cut back
# wherever they would come nearer than near to any shape of those nets
proc trunk_keepout {rule layers near far} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set shapes {}
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr eq "NULL" || [$ndr getName] ne $rule} continue
    lappend shapes {*}[wire_shapes $net $layers]
  }
  set pieces {}
  foreach shape $shapes {
    lassign $shape layer xl yl xh yh
    set min_width [[$tech findLayer $layer] getWidth]
    if {min($xh - $xl, $yh - $yl) <= $min_width} continue
    foreach box [list \
        [list [expr {$xl - $far}] [expr {$yl - $far}] [expr {$xh + $far}] [expr {$yl - $near}]] \
        [list [expr {$xl - $far}] [expr {$yh + $near}] [expr {$xh + $far}] [expr {$yh + $far}]] \
        [list [expr {$xl - $far}] [expr {$yl - $near}] [expr {$xl - $near}] [expr {$yh + $near}]] \
        [list [expr {$xh + $near}] [expr {$yl - $near}] [expr {$xh + $far}] [expr {$yh + $near}]]] {
      lappend pieces [list $layer $box]
    }
  }
  set obstructions {}
  foreach piece $pieces {
    lassign $piece layer box
    set kept [list $box]
    foreach shape $shapes {
      lassign $shape other xl yl xh yh
      if {$other ne $layer} continue
      set hole [list [expr {$xl - $near}] [expr {$yl - $near}] [expr {$xh + $near}] [expr {$yh + $near}]]
      set cut {}
      foreach rect $kept {
        lappend cut {*}[box_minus $rect $hole]
      }
      set kept $cut
    }
    foreach rect $kept {
      lassign $rect xl yl xh yh
      if {$xh > $xl && $yh > $yl} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh]
      }
    }
  }
  return $obstructions
}

# while this round routes, obstructions 80 to 112 nm beside the tile tree's wide wires, plus the router's own
# 32 nm from an obstruction, keep every other wire at least 144 nm from them. The router checks a wire drawn
# under a non-default rule as if it were narrow: on the seventh top, check_drc found nothing where signal wires
# ran 64 nm beside the 96 nm trunk, and 12 markers once the same wires were read back as plain rectangles, as
# sign-off reads them (72 nm asked beside a wire wider than 33 nm). Against an obstruction the trunk keeps its
# rule's 72 nm: with obstructions from 32 nm the first round rerouted three of the four row wires on narrow M4.
# A round that changes nothing still routes again any signal net with a wire that the obstructions now reach
set keepouts {}
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] ne "NULL"} {
  set keepout_near [dbu 0.080]
  set keepouts [trunk_keepout clock_trunk {M6 M7} $keepout_near [dbu 0.112]]
  puts "eco: [llength $keepouts] obstructions beside the clock_trunk wires"
  if {![dict size $touched]} {
    set reach [dbu 0.032]
    set zones [lmap obstruction $keepouts {
      set box [$obstruction getBBox]
      list [[$box getTechLayer] getName] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
    }]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      foreach shape [wire_shapes $net {M6 M7}] {
        lassign $shape layer xl yl xh yh
        foreach zone $zones {
          lassign $zone zone_layer zxl zyl zxh zyh
          if {$layer eq $zone_layer && $xl < $zxh && $xh > $zxl && $yl < $zyh && $yh > $zyl} {
            dict set touched [$net getName] $net
            break
          }
        }
      }
    }
    puts "eco: [dict size $touched] signal nets with wires in reach of the obstructions"
  }
}

# a kept wire can end on an access point that this session's pin access no longer gives its pin, and the router
# stops with DRT-1231 once it rips that net up (the seventh top, on an untouched register input). Its first
# iteration reworks the whole die anyway, so with eco_reroute_all every signal net goes back to its guide and
# only the clock nets keep their wires
# A later round's changes are few, so it routes only what it touched, unless ECO_REROUTE_ALL is set in the
# environment: the make target runs the round again so when its incremental route fails
# a pin that lost its access point in an earlier try of this round (DRT-1231, ECO_FREE_PINS) frees its net too
if {[info exists ::env(ECO_FREE_PINS)]} {
  # names as the router prints them, brackets escaped as in the database; split keeps the backslashes
  foreach name [lsearch -all -inline -not -exact [split $::env(ECO_FREE_PINS)] {}] {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on pin $name"
    }
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
}
set reroute_all [expr {[info exists eco_reroute_all] && $eco_reroute_all}]
if {$later_round} {
  set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
}
if {[dict size $touched] && $reroute_all} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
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
if {[dict size $touched] || $rule_changed} {
  # with eco_hold_wires, every net that keeps its wire is held while the router runs, so that it routes only
  # the touched nets: without it, the router's first iteration reworked every wire of the die, guides and all
  # (40 minutes an iteration on the ninth top for 1,177 touched nets). A held net is marked special, with its
  # shapes copied as special wires: the router ignores a special net's plain wire as an obstacle (41 nets
  # rerouted on the tile then shorted with their neighbours) and drops it on writing back, so the wire is
  # detached while the router runs and put back after. Its guides are set aside in a file, since the router
  # reads a special net's guides too and stops on them (DRT-0218), and the access points that the last route
  # stored on the pins are cleared, since with held nets the router crashed writing its own over them
  # (signal 11 in updateDbAccessPoints). On the tenth top the two rounds routed so in 2 hours instead of
  # 4 hours 41, but sign-off's routing check found 476 corner-spacing and end-of-line markers between new
  # and held wires, which the router does not check against special wires, so both levels leave it off
  # (runs/gre_top_route_10.rst)
  set held {}
  if {[info exists eco_hold_wires] && $eco_hold_wires} {
    set guide_file $build/$eco_out.guide
    write_guides $guide_file
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      if {[dict exists $touched [$net getName]]} continue
      set wire [$net getWire]
      set swire [odb::dbSWire_create $net ROUTED]
      $path_itr begin $wire
      while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
        }
      }
      $wire detach
      $net setSpecial
      $net clearGuides
      lappend held $net $wire $swire
    }
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
      dict set masters [list [$inst getMaster] [$inst getPinAccessIdx]] 1
    }
    foreach key [dict keys $masters] {
      lassign $key master index
      $master clearPinAccess $index
    }
    puts "eco: [expr {[llength $held] / 3}] nets hold their wires while [dict size $touched] are routed"
  }
  set drc_report $build/[expr {$eco_out eq "eco_unfilled" ? "eco" : $eco_out}].drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter $eco_route_iterations -verbose 1
  foreach {net wire swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  if {[llength $held]} {
    puts "eco: [expr {[llength $held] / 3}] held wires put back"
    foreach net [[ord::get_db_block] getNets] {
      $net clearGuides
    }
    read_guides $guide_file
    file delete $guide_file
  }
  # a route that ends with violations fails the stage, which the make target then runs again in full
  set markers 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  if {$markers} {
    error "eco: the detailed route ends with $markers violations ($drc_report)"
  }
}
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# the fill is placed by flow/fill.tcl in a session of its own
write_db $build/$eco_out.odb
