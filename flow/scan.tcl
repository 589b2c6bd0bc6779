# scan flops whose SI is still open
proc open_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "[$inst getName]/SI is connected before stitching"
    }
    lappend flops $inst
  }
  return $flops
}

# every scan flop must end up on a chain or be held
proc check_stitched {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open} {
    error "$open scan inputs are still open"
  }
}

proc center {object} {
  set box [$object getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_center {name} {
  return [center [[ord::get_db_block] findBTerm $name]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} break
    set inst [$source getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* { set net [[$inst findITerm A] getNet] }
      default { break }
    }
  }
  error "no clock port found behind [[$iterm getInst] getName]"
}

# flops split into groups of equal size, west to east
proc split_by_x {flops count} {
  set sorted [lsort -real -index 0 [lmap flop $flops {list [lindex [center $flop] 0] $flop}]]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $sorted] / $count}]
    set last [expr {($group + 1) * [llength $sorted] / $count - 1}]
    lappend groups [lmap item [lrange $sorted $first $last] {lindex $item 1}]
  }
  return $groups
}

# the value a fraction of the way up the sorted values
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# out along one side of the flops' area and back along the other, for chains whose two pins sit side by side
proc loop_guide {start end flops} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set near [lindex $start 0]
  set far [expr {[quantile $xs 0.5] < $near ? [quantile $xs 0.02] : [quantile $xs 0.98]}]
  set low [quantile $ys 0.25]
  set high [quantile $ys 0.75]
  return [list $start [list $near $low] [list $far $low] [list $far $high] [list $near $high] $end]
}

# distance along the guide of its point nearest to xy
proc guide_position {guide xy} {
  lassign $xy x y
  set best 0.0
  set best_distance 1e300
  set walked 0.0
  foreach a [lrange $guide 0 end-1] b [lrange $guide 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set dx [expr {$bx - $ax}]
    set dy [expr {$by - $ay}]
    set length [expr {hypot($dx, $dy)}]
    set t 0.0
    if {$length > 0} {
      set t [expr {max(0.0, min(1.0, (($x - $ax) * $dx + ($y - $ay) * $dy) / ($length * $length)))}]
    }
    set distance [expr {hypot($ax + $t * $dx - $x, $ay + $t * $dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [expr {$walked + $t * $length}]
    }
    set walked [expr {$walked + $length}]
  }
  return $best
}

# nearest neighbour from the guide's start among the next few flops along the guide only, so that the chain
# keeps moving towards its end and leaves no stragglers behind
proc scan_order {flops guide {window 24}} {
  set keyed {}
  foreach flop $flops {
    set xy [center $flop]
    lappend keyed [list [guide_position $guide $xy] {*}$xy $flop]
  }
  set pending [lsort -real -index 0 $keyed]
  lassign [lindex $guide 0] x y
  set order {}
  set wire 0.0
  while {[llength $pending]} {
    set best 0
    set best_distance 1e300
    set index 0
    foreach item [lrange $pending 0 [expr {$window - 1}]] {
      lassign $item position flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $pending $best] position x y flop
    lappend order $flop
    set wire [expr {$wire + $best_distance}]
    set pending [lreplace $pending[set pending {}] $best $best]
  }
  lassign [lindex $guide end] end_x end_y
  set wire [expr {$wire + abs($end_x - $x) + abs($end_y - $y)}]
  return [list $order $wire]
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# an output port's buffer input, which the flow ties low until the chain reaches it
proc port_sink {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set source [driver $net]
  if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
    error "$name is not driven by a buffer"
  }
  return [[$source getInst] findITerm A]
}

# a tie cell whose last load has gone is removed with its net
proc connect_sink {sink net} {
  set old [$sink getNet]
  if {$old ne "NULL"} {
    $sink disconnect
    set source [driver $old]
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 && $source ne "NULL"
        && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$source getInst]
      odb::dbNet_destroy $old
    }
  }
  $sink connect $net
}

# SI of each flop from the QN of the one before, the first from the source net, the sink from the last
proc scan_stitch {flops source sink} {
  set previous $source
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  connect_sink $sink $previous
}

proc write_chains {file chains} {
  set channel [open $file w]
  foreach chain $chains {
    puts $channel [join $chain " "]
  }
  close $channel
}

proc read_chains {file} {
  set channel [open $file]
  set chains {}
  foreach line [split [string trim [read $channel]] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 1]]} {
      close $channel
      error "$file: cannot read '$line'"
    }
    dict set chains [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $chains
}

# the next scan input or output port along a chain, through buffers
proc next_on_chain {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  error "chain ends without a port at [$net getName]"
}

# the flops of the chain from an input port to its output port, and that port's buffer input
proc trace_chain {input} {
  set net [[[ord::get_db_block] findBTerm $input] getNet]
  set flops {}
  while 1 {
    lassign [next_on_chain $net] kind object
    if {$kind eq "port"} break
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  set port_net [$object getNet]
  set sink [[[driver $port_net] getInst] findITerm A]
  return [list $flops $sink [[[lindex $flops 0] findITerm SI] getNet]]
}

# once the tree is built, a chain visits the registers of one clock leaf together, so that a hop sees
# almost no skew; leaves follow in the chain's old direction and keep its length
proc restitch_by_leaf {input} {
  lassign [trace_chain $input] flops sink source
  set leaves {}
  set index 0
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  # the leaves of the first and last flops stay at the ends, next to the ports
  set first_leaf [[[[lindex $flops 0] findITerm CLK] getNet] getName]
  set last_leaf [[[[lindex $flops end] findITerm CLK] getNet] getName]
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    set key [expr {$sum / [llength $members]}]
    if {$leaf eq $first_leaf} {
      set key -1.0
    } elseif {$leaf eq $last_leaf} {
      set key [expr {[llength $flops] + 1.0}]
    }
    lappend keyed [list $key [lmap member $members {lindex $member 1}]]
  }
  set order {}
  lassign [center [lindex $flops 0]] x y
  foreach group [lsort -real -index 0 $keyed] {
    set pending [lindex $group 1]
    while {[llength $pending]} {
      set best 0
      set best_distance 1e300
      set position 0
      foreach flop $pending {
        lassign [center $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set flop [lindex $pending $best]
      lassign [center $flop] x y
      lappend order $flop
      set pending [lreplace $pending $best $best]
    }
  }

  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $sink disconnect
  scan_stitch $order $source $sink
  remove_dead_buffers
  lassign [trace_chain $input] check
  if {[llength $check] != [llength $flops]} {
    error "$input: chain of [llength $flops] flops has [llength $check] after restitching"
  }
  return [list [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] [llength $leaves]]
}

# buffers that drive nothing any more, left behind by a restitch
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}
