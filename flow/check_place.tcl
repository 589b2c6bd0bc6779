source flow/$::env(LEVEL)/setup.tcl
source flow/common.tcl
# ci shares the machine, so make gives the thread count
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/place.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc}]
suppress_message STA 1212
load_stage $odb $vts SS $extra_libs
if {[info exists ::env(PATCH)] && $::env(PATCH) ne ""} {
  source $::env(PATCH)
}
set block [ord::get_db_block]
set failures {}

# constraints
if {[catch {read_constraints $sdc} message]} {
  lappend failures $message
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [sta::redirect_string_end]

# scan inputs stay open until the chains are stitched, so an open pin is counted apart;
# check_setup also lists endpoints that only a set_max_delay from an unclocked port bounds
set open_pins 0
set findings {}
foreach line [split $log "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {[string match */SI $name] && $pin ne "NULL" && [$pin net] eq "NULL"} {
      incr open_pins
      continue
    }
    if {$pin ne "NULL"} {
      sta::redirect_string_begin
      report_checks -to $pin -path_delay max -format end
      set bound [sta::redirect_string_end]
      if {[regexp {max_delay/setup group path delay} $bound]} {
        continue
      }
    }
  }
  lappend findings $line
}
puts "$open_pins open scan inputs left for stitching"
set findings [lsearch -all -inline -not -regexp $findings {^Warning: There (is|are) \d+ unconstrained endpoints?\.$|^$}]
if {[llength $findings]} {
  puts [join $findings "\n"]
  lappend failures "check_setup: [llength $findings] unconstrained or unclocked items"
}

# macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_orients $master] || [$inst getOrient] ni [dict get $macro_orients $master]} {
    lappend failures "macro $name ($master) may not be placed in [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are not on a supply net of their kind"
}
# cells sit on the rails only once they are legalized, so before that the grid is checked without them
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set grid_options [expr {$stage in {pdn global_place} ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "$net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "placement checks passed"
