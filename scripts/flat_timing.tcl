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
# whether the net of a driver passes a tile's edge, to another level or back into its own tile (the scan loop)
proc crosses_edge {driver} {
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
  set crosses 0
  set pins [$object connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || [owner [get_full_name $pin]] ne [owner $driver]} {
      set crosses 1
    }
  }
  $pins finish
  return $crosses
}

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
# the skew check reuses this session, in a folder of its own
set out [setting OUT build/gre_top/flat]/$corner/[expr {[info exists flat_load_only] ? "skew" : "timing"}]
file mkdir $out
set tile_netlist [setting TILE_NETLIST build/gre_tile/finish.v]
set tile_spef [setting TILE_SPEF build/gre_tile/finish.spef]
set sdc [setting SDC constraints/gre_top.func.sdc]
set patch [setting PATCH ""]

# development only: the top's netlist and wires from its placement, in place of its final files
set estimate [setting TOP_ESTIMATE ""]
if {$estimate ne ""} {
  if {![file readable $estimate]} {
    error "$estimate is missing"
  }
  set top_netlist $out/gre_top_placed.v
  set top_spef $out/gre_top_placed.spef
  set channel [open $out/estimate.tcl w]
  puts $channel "source flow/platform.tcl
read_db $estimate
foreach lib \[concat \[cell_libs L $corner\] \[list \$sram_lib\]\] { read_liberty \$lib }
source \$platform/setRC.tcl
set_wire_rc -clock -layer M5
write_verilog $top_netlist
estimate_parasitics -placement -spef_file $top_spef"
  close $channel
  exec {*}[setting OPENROAD "openroad -threads 4 -exit -no_init"] $out/estimate.tcl >& $out/estimate.log
  puts "note: development run, the top's parasitics are estimated from $estimate"
  # the placed top has no clock tree, so its clock arrivals spread over nanoseconds; reconvergence pessimism removal
  # then keeps every launch apart and passed 12 GB, so development runs are timed without it
  set sta_crpr_enabled 0
  puts "note: development run, clock reconvergence pessimism is not removed"
} else {
  set top_netlist [setting TOP_NETLIST build/gre_top/finish.v]
  set top_spef [setting TOP_SPEF build/gre_top/finish.spef]
}
set missing {}
foreach file [concat $tile_netlist $tile_spef $top_netlist $top_spef $sdc $patch] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing: [join $missing {, }]"
}

# libraries and netlists
suppress_msg 1212
foreach lib [concat [cell_libs L $corner] [list $sram_lib]] {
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

# parasitics: the top's own, then the tile's for each instance
quiet "read_spef $top_spef" {
  read_spef -reduce $top_spef
}
foreach name $tile_names {
  quiet "read_spef -path $name" {
    read_spef -reduce -path $name $tile_spef
  }
}
puts "read 13 parasitics files, [elapsed]"

# an unannotated driver may only be a port or pin without loads; a net that crosses a tile's edge is split between
# two files and its driver's network misses the far side, and the timer then leaves loads on the near side
# unannotated too, so those nets are counted and any other gap stops the check
set annotation [quiet annotation {
  report_parasitic_annotation -report_unannotated
}]
set section ""
set driver ""
set split {}
set gaps {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> load] && $section eq "partially unannotated"} {
    if {[owner $driver] ne [owner $load] || [crosses_edge $driver]} {
      dict set split $driver 1
    } elseif {$estimate ne ""} {
      dict set gaps $driver 1
    } else {
      error "parasitics miss $load of the net driven by $driver"
    }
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
          error "$driver drives [get_full_name $pin] without parasitics"
        }
      }
      $pins finish
    }
  } elseif {[string trim $line] ne ""} {
    error "annotation report: unparsed line '$line'"
  }
}
puts "note: [dict size $split] nets cross a tile edge and are timed from the driver's side of the edge only"
if {[dict size $gaps]} {
  puts "note: development run, the estimated parasitics miss loads of [dict size $gaps] nets"
}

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

# worst path to every endpoint, from each tile's registers and from the top's; a path leaves a tile through one of
# its output pins, so a tile's own endpoints count as inside only in the query without -through
# path ends live only until the next query, so the worst path's report is kept as text
set groups {tile-to-tile tile-to-top top-to-tile inside-tile inside-top}
set results {}
foreach side {max min} {
  foreach group $groups {
    dict set results $side $group [dict create paths 0 failing 0 worst "" endpoint "" path ""]
  }
}

proc tally {side group end} {
  global results
  set slack [sta::time_sta_ui [$end slack]]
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

foreach side {max min} {
  foreach name $tile_names {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach end [worst_paths $side -from [dict get $launch $name] -through $outputs] {
      tally $side [expr {[owner [get_full_name [$end pin]]] eq "top" ? "tile-to-top" : "tile-to-tile"}] $end
    }
    foreach end [worst_paths $side -from [dict get $launch $name]] {
      if {[owner [get_full_name [$end pin]]] eq $name} {
        tally $side inside-tile $end
      }
    }
  }
  foreach end [worst_paths $side -from [dict get $launch top]] {
    tally $side [expr {[owner [get_full_name [$end pin]]] eq "top" ? "inside-top" : "top-to-tile"}] $end
  }
  puts "[dict get {max setup min hold} $side] paths found, [elapsed]"
}

# report
set report [open $out/flat_timing.rpt w]
set lines [list "flat timing of gre_top at $corner" \
  "tile: $tile_netlist, $tile_spef" "top: $top_netlist, $top_spef" "constraints: $sdc" ""]
if {$estimate ne ""} {
  lappend lines "development run: the top's parasitics are estimated from its placement, not signed off" ""
}
lappend lines [format "%-13s %-6s %8s %8s %10s  %s" group check paths failing "worst ps" "worst endpoint"]
set failed {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach group $groups {
    set entry [dict get $results $side $group]
    set worst [dict get $entry worst]
    lappend lines [format "%-13s %-6s %8d %8d %10s  %s" $group $check [dict get $entry paths] \
      [dict get $entry failing] [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [dict get $entry endpoint]]
    if {$group in {inside-tile inside-top}} {
      continue
    }
    if {![dict get $entry paths]} {
      lappend failed "no $group $check path"
    } elseif {[dict get $entry failing]} {
      lappend failed "$group $check misses at [dict get $entry failing] endpoints"
    }
  }
}
lappend lines "" "inside-tile and inside-top are listed for information and do not count."
puts $report [join $lines "\n"]
foreach side {max min} {
  foreach group {tile-to-tile tile-to-top top-to-tile} {
    set path [dict get $results $side $group path]
    if {$path ne ""} {
      puts $report "\nworst $group [dict get {max setup min hold} $side] path\n$path"
    }
  }
}
close $report
puts [join $lines "\n"]

set verdict [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "PASS"}]
puts "flat timing $corner: $verdict, [elapsed]"
if {[llength $failed]} {
  exit 1
}
