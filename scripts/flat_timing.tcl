source flow/platform.tcl
source flow/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# runs a step with its messages captured; an error or any warning stops the check
proc quiet {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    error "$label: $message"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] "\n"]
    error "$label: [llength $warnings] warnings"
  }
  return $log
}

# the tile instance that holds a pin, port or instance, or top
proc owner {name} {
  global tile_names
  set name [string map {\\ {}} $name]
  set slash [string first / $name]
  if {$slash < 0} {
    return top
  }
  set head [string range $name 0 [expr {$slash - 1}]]
  return [expr {$head in $tile_names ? $head : "top"}]
}

# fillers, decaps and taps have no Liberty view and no pins
proc strip_physical {from to} {
  set input [open $from]
  set output [open $to w]
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(?:FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\);\s*$} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $dropped
}

proc elapsed {} {
  global started
  return [format "%.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

set started [clock milliseconds]
set corner [setting CORNER ""]
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not '$corner'"
}
set mode [setting MODE ""]
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not '$mode'"
}
# the skew check reuses this session, in a folder of its own
set out [setting OUT build/gre_top/flat]/$mode/$corner/[expr {[info exists flat_load_only] ? "skew" : "timing"}]
file mkdir $out
set tile_netlist [setting TILE_NETLIST build/gre_tile/finish.v]
set top_netlist [setting TOP_NETLIST build/gre_top/finish.v]
set flat_spef [setting FLAT_SPEF build/gre_top/flat/gre_top_flat.spef]
set joins [file rootname $flat_spef].joins
set inner_spef [setting TILE_INNER_SPEF build/gre_top/flat/gre_tile_inner.spef]
set sdc [setting SDC constraints/gre_top.$mode.sdc]
set patch [setting PATCH ""]
set missing {}
foreach file [concat $tile_netlist $top_netlist $flat_spef $joins $inner_spef $sdc $patch] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing: [join $missing {, }]"
}

# the stitcher's record of its sources and of the tile pins it joined
set sources {}
set joined_nets {}
set joined_pins 0
set open_pins 0
set channel [open $joins]
while {[gets $channel line] >= 0} {
  if {[regexp {^(top|tile) (\S+)$} $line -> level file]} {
    dict set sources $level $file
  } elseif {[regexp {^join \S+ (\S+) \S+$} $line -> net]} {
    dict set joined_nets $net 1
    incr joined_pins
  } elseif {[regexp {^open \S+$} $line]} {
    incr open_pins
  } else {
    close $channel
    error "$joins: unparsed line '$line'"
  }
}
close $channel
if {[dict size $sources] != 2 || !$joined_pins} {
  error "$joins names no sources or no joined pins"
}

# libraries and netlists
suppress_msg 1212
foreach lib [concat [cell_libs {L SL} $corner] [list $sram_lib]] {
  read_liberty $lib
}
set dropped [strip_physical $tile_netlist $out/gre_tile.v]
incr dropped [strip_physical $top_netlist $out/gre_top.v]
quiet link {
  read_verilog $out/gre_tile.v
  read_verilog $out/gre_top.v
  link_design gre_top
}
set tiles [get_cells -filter "ref_name == gre_tile" *]
set tile_names {}
foreach tile $tiles {
  lappend tile_names [get_full_name $tile]
}
if {[llength $tile_names] != 12} {
  error "the top holds [llength $tile_names] gre_tile instances, not 12"
}
puts "linked gre_top with 12 tiles ($dropped physical-only cells left out), [elapsed]"

# parasitics: the top's nets with the joined crossing nets, then each instance's inner nets
quiet "read_spef $flat_spef" {
  read_spef -reduce $flat_spef
}
foreach name $tile_names {
  quiet "read_spef -path $name" {
    read_spef -reduce -path $name $inner_spef
  }
}
puts "read 13 parasitics files, [elapsed]"

# every load must be annotated; a driver may go without parasitics only when nothing it drives has a Liberty view
set annotation [quiet annotation {
  report_parasitic_annotation -report_unannotated
}]
set section ""
set driver ""
set gaps {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.?$} $line -> count section]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> load] && $section eq "partially unannotated"} {
    lappend gaps "$load on the net driven by $driver"
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "unannotated"} {
      set pattern [string map {\\ {}} $driver]
      set object [get_ports -quiet $pattern]
      if {[llength $object] == 1} {
        set object [sta::get_port_pin $object]
      } else {
        set object [get_pins -quiet $pattern]
      }
      if {[llength $object] != 1} {
        error "annotation report: $driver is not in the design"
      }
      set pins [$object connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && [$pin is_load]} {
          lappend gaps "[get_full_name $pin] on the net driven by $driver, which has no parasitics"
        }
      }
      $pins finish
    }
  } elseif {[string trim $line] ne ""} {
    error "annotation report: unparsed line '$line'"
  }
}
if {[llength $gaps]} {
  puts [join [lrange $gaps 0 9] "\n"]
  error "parasitics miss [expr {[llength $gaps] == 1 ? "a load" : "[llength $gaps] loads"}], the first: [lindex $gaps 0]"
}
puts "every load is annotated, [dict size $joined_nets] nets joined at $joined_pins tile pins, [elapsed]"

# constraints, with the tree built at both levels
set sta_recovery_removal_checks_enabled 1
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
if {$patch ne ""} {
  source $patch
}
puts "read $sdc, [elapsed]"

# stop here when another script reuses the session
if {[info exists flat_load_only]} {
  return
}

# startpoints of each tile and of the top
set launch {}
foreach pin [all_registers -clock_pins] {
  dict lappend launch [owner [get_full_name $pin]] $pin
}
foreach sram [get_cells -filter "ref_name == fakeram_256x128" *] {
  dict lappend launch top [get_pins [get_full_name $sram]/clk]
}
dict lappend launch top {*}[all_inputs -no_clocks]
foreach name [concat $tile_names top] {
  if {![dict exists $launch $name]} {
    error "$name launches no path"
  }
}

# edge of every tile port, from the tile's pin order
set opposite {west east east west south north north south}
set port_edge {}
foreach row [read_pin_order flow/gre_tile/pin_order.csv] {
  lassign $row edge pin partner
  dict set port_edge $pin $edge
  if {$partner ne ""} {
    dict set port_edge $partner [dict get $opposite $edge]
  }
}

proc tile_row {name} {
  if {![regexp {g_row\[(\d+)\]} $name -> row]} {
    error "no row in $name"
  }
  return $row
}

# the port of a tile on the net of a leaf pin, in the given direction
proc tile_port {pin tile direction} {
  set found ""
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_hierarchical] && [owner [get_full_name $other]] eq $tile
        && [get_property $other direction] eq $direction} {
      set found [$other port_name]
    }
  }
  $pins finish
  if {$found eq ""} {
    error "no $direction pin of $tile on the net of [get_full_name $pin]"
  }
  return $found
}

# crossing group of a path: the edge by which it leaves its tile or enters one from the top
proc crossing_group {end} {
  global port_edge
  set pins [lreverse [[$end path] pins]]
  set index [lsearch -exact $pins [get_property $end startpoint]]
  if {$index < 0} {
    error "startpoint missing from the path to [get_full_name [$end pin]]"
  }
  set from [owner [get_full_name [lindex $pins $index]]]
  set driver ""
  set load ""
  set previous ""
  foreach pin [lrange $pins $index end] {
    if {$previous ne "" && [$previous is_driver] && [$pin is_load]} {
      # the scan loop leaves a tile and enters it again on one wire, so only the nets show the crossing there
      if {[owner [get_full_name $pin]] ne $from
          || ($from ne "top" && [get_nets -of_objects $pin] ne [get_nets -of_objects $previous])} {
        set driver $previous
        set load $pin
        break
      }
    }
    set previous $pin
  }
  if {$load eq ""} {
    error "the path to [get_full_name [$end pin]] stays in $from"
  }
  set to [owner [get_full_name [$end pin]]]
  if {$from eq "top"} {
    set tile [owner [get_full_name $load]]
    set edge [dict get $port_edge [tile_port $load $tile input]]
    return "top-to-tile $edge row [tile_row $tile]"
  }
  set edge [dict get $port_edge [tile_port $driver $from output]]
  if {$to eq "top"} {
    return "tile-to-top $edge row [tile_row $from]"
  }
  if {$to eq $from} {
    return "tile-to-tile loop"
  }
  return "tile-to-tile $edge"
}

# each group keeps its endpoint count, misses and worst path; path ends live only until the next query, so the
# worst path's report is kept as text
set results {}
proc tally {side group end} {
  global results
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $results $side $group]} {
    dict set results $side $group [dict create paths 0 failing 0 worst "" endpoint "" path ""]
  }
  set entry [dict get $results $side $group]
  dict incr entry paths
  if {$slack < 0} {
    dict incr entry failing
  }
  if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
    dict set entry worst $slack
    dict set entry endpoint [get_full_name [$end pin]]
    sta::redirect_string_begin
    sta::report_path_ends [list $end]
    dict set entry path [sta::redirect_string_end]
  }
  dict set results $side $group $entry
}

proc worst_paths {side args} {
  return [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack {*}$args]
}

# worst path to every endpoint from each tile through its output pins, and from the top into the tiles; then the
# worst path to every endpoint of the design, of which those inside one level are listed for information
foreach side {max min} {
  foreach name $tile_names {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach end [worst_paths $side -from [dict get $launch $name] -through $outputs] {
      tally $side [crossing_group $end] $end
    }
  }
  foreach end [worst_paths $side -from [dict get $launch top]] {
    if {[owner [get_full_name [$end pin]]] ne "top"} {
      tally $side [crossing_group $end] $end
    }
  }
  foreach end [worst_paths $side] {
    set from [owner [get_full_name [get_property $end startpoint]]]
    set to [owner [get_full_name [$end pin]]]
    if {$from eq $to} {
      tally $side [expr {$to eq "top" ? "inside top" : "inside a tile"}] $end
    }
  }
  puts "[dict get {max setup min hold} $side] paths found, [elapsed]"
}

# groups by kind, edge and row
proc group_order {a b} {
  set rank {tile-to-tile 0 top-to-tile 1 tile-to-top 2 inside 3}
  set key_a [list [dict get $rank [lindex $a 0]] {*}[lrange $a 1 end]]
  set key_b [list [dict get $rank [lindex $b 0]] {*}[lrange $b 1 end]]
  return [string compare $key_a $key_b]
}

# report
set report [open $out/flat_timing.rpt w]
set lines [list "flat timing of gre_top, $mode mode at $corner" \
  "netlists: $tile_netlist, $top_netlist" \
  "parasitics: $flat_spef, joined from [dict get $sources top] and [dict get $sources tile]" \
  "  with $inner_spef under each tile instance" \
  "  [dict size $joined_nets] nets joined at $joined_pins tile pins, $open_pins tile pins open at the top" \
  "constraints: $sdc" ""]
lappend lines [format "%-26s %-6s %9s %8s %10s  %s" group check endpoints failing "worst ps" "worst endpoint"]
set failed {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set groups [lsort -command group_order [dict keys [dict get $results $side]]]
  foreach kind {tile-to-tile top-to-tile tile-to-top} {
    if {![llength [lsearch -all -inline -glob $groups "$kind *"]]} {
      lappend failed "no $kind $check path"
    }
  }
  foreach group $groups {
    set entry [dict get $results $side $group]
    lappend lines [format "%-26s %-6s %9d %8d %10.1f  %s" $group $check [dict get $entry paths] \
      [dict get $entry failing] [dict get $entry worst] [dict get $entry endpoint]]
    if {[string match "inside *" $group]} {
      continue
    }
    if {[dict get $entry failing]} {
      lappend failed "$group $check misses at [dict get $entry failing] endpoints"
    }
  }
}
lappend lines "" "The inside groups count the endpoints whose worst path starts and ends in one tile or in the top; they" \
  "are listed for information and do not count."
puts $report [join $lines "\n"]
foreach side {max min} {
  dict for {group entry} [dict get $results $side] {
    if {![string match "inside *" $group]} {
      puts $report "\nworst $group [dict get {max setup min hold} $side] path\n[dict get $entry path]"
    }
  }
}
close $report
puts [join $lines "\n"]

set verdict [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "PASS"}]
puts "flat timing $mode $corner: $verdict, [elapsed]"
if {[llength $failed]} {
  exit 1
}
