# clock leaves of the top's register tree that arrive early against the tiles' latest registers, padded on the
# extracted layout. The clock tree stage pads the strip's registers to the tiles' mean insertion delay on its
# own estimate of the wires; the flat skew check counts the late arrival of every flip-flop, and on the eighth
# top the covariance input stage's leaves arrived 105.9 ps before the lower left tile's last register at SS.

# the longest clock tree path inside a tile, from its view
proc view_tree_max {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
  if {![regexp $pattern $text -> value]} {
    error "$lib: no max_clock_tree_path on the clock pin"
  }
  return $value
}

# late arrival at SS of the tiles' last registers: the latest tile clock pin plus the view's longest path
proc tile_latest {masters lib} {
  set latest -1e9
  set tree [view_tree_max $lib]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set pin [get_pins [$inst getName]/clk]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $tree)}]
  }
  return $latest
}

# earliest register of each leaf net of the strip's tree: a buffer-driven net with register clock pins on it
proc leaf_arrivals {} {
  set leaves {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set name [$net getName]
    if {![dict exists $leaves $name] || $arrival < [lindex [dict get $leaves $name] 0]} {
      dict set leaves $name [list $arrival [[$driver getInst] getName]]
    }
  }
  return $leaves
}

# each leaf whose earliest register lies more than step/2 below the floor gets the nearest whole number of pad
# buffers of about step ps each, in front of its leaf buffer and beside it; returns the new buffers and the
# nets whose pins changed
proc pad_early_leaves {floor buffer step} {
  set padded {}
  set nets {}
  dict for {name entry} [leaf_arrivals] {
    lassign $entry least leaf
    set count [expr {int(round(($floor - $least) / double($step)))}]
    if {$count < 1} continue
    set leaf_inst [[ord::get_db_block] findInst $leaf]
    set input [$leaf_inst findITerm A]
    lappend nets [[$input getNet] getName]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $buffer -load_pins [list [get_pins $leaf/A]] -buffer_name eco_clock_pad \
        -net_name eco_clock_pad_net
      set pad [[[$input getNet] getFirstOutput] getInst]
      $pad setLocation {*}[$leaf_inst getLocation]
      $pad setPlacementStatus PLACED
      lappend padded [$pad getName]
      lappend nets [[$input getNet] getName]
    }
    puts [format "eco: leaf %s from %.1f ps, %d pad buffers in front of %s" $name $least $count $leaf]
  }
  return [list $padded $nets]
}
