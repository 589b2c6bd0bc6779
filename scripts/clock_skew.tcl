set flat_load_only 1
source scripts/flat_timing.tcl

# a path search finds the arrivals that the queries below only read
sta::worst_slack_cmd max

set limit 100.0
set clock [get_clocks clk]
set period [sta::time_sta_ui [$clock period]]

# clock edge at a flip-flop's pin that launches its output; latches and clock gates have none
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# early and late arrival of the active edge after the clock's source edge, in ps; empty off clk
proc arrival {pin edge} {
  global period
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark] || $name ne "clk"} {
      return {}
    }
    lappend times [expr {[sta::time_sta_ui [$path arrival]] - ($mark eq "^" ? 0.0 : $period / 2)}]
  }
  return $times
}

# registers on clk, by tile and strip
set arrivals {}
set skipped 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
    continue
  }
  set edge [active_edge $pin]
  if {$edge eq ""} {
    incr skipped
    continue
  }
  set times [arrival $pin $edge]
  if {![llength $times]} {
    continue
  }
  set group [owner [get_full_name $pin]]
  dict lappend arrivals [expr {$group eq "top" ? "strip" : $group}] [list [get_full_name $pin] {*}$times]
}
foreach name [concat $tile_names strip] {
  if {![dict exists $arrivals $name]} {
    error "no register of $name is clocked by clk"
  }
}

# srams, listed apart
set sram_lines {}
foreach sram [get_cells -filter "ref_name == fakeram_256x128" *] {
  set pin [get_pins [get_full_name $sram]/clk]
  set times [arrival $pin rise]
  if {![llength $times]} {
    error "[get_full_name $pin] is not clocked by clk"
  }
  lappend sram_lines [format "%-40s %8.1f %8.1f" [get_full_name $pin] {*}$times]
}

set lines [list "clock skew on clk at $corner, ps after the clock edge at the clk port" \
  "parasitics: $flat_spef with $inner_spef under each tile instance" "" \
  [format "%-28s %8s %10s %10s %10s %10s" group registers "early min" "early max" "late min" "late max"]]
set all {}
foreach name [concat $tile_names strip] {
  set early {}
  set late {}
  foreach row [dict get $arrivals $name] {
    lappend early [lindex $row 1]
    lappend late [lindex $row 2]
    lappend all $row
  }
  lappend lines [format "%-28s %8d %10.1f %10.1f %10.1f %10.1f" $name [llength $early] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

set failed {}
foreach column {1 2} side {early late} {
  set sorted [lsort -real -index $column $all]
  lassign [lindex $sorted 0] first_pin
  lassign [lindex $sorted end] last_pin
  set spread [expr {[lindex $sorted end $column] - [lindex $sorted 0 $column]}]
  lappend lines "" [format "%s arrivals: %.1f to %.1f ps, spread %.1f ps against %.0f ps" $side \
    [lindex $sorted 0 $column] [lindex $sorted end $column] $spread $limit] "  first: $first_pin" "  last: $last_pin"
  if {$spread > $limit} {
    lappend failed [format "%s spread %.1f ps" $side $spread]
  }
}
lappend lines "" "[llength $all] flip-flops counted; $skipped latch and clock-gate pins left out." \
  "The SRAM clock pins are clocked about 50 ps early on purpose and are not counted in the spread:" \
  [format "%-40s %8s %8s" pin early late] {*}$sram_lines

set report [open $out/clock_skew.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

set verdict [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "PASS"}]
puts "clock skew $corner: $verdict, [elapsed]"
if {[llength $failed]} {
  exit 1
}
