source flow/gre_top/setup.tcl
source flow/common.tcl

# one corner a session, because with several loaded every view gets the slow clock-to-output
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set role [dict get {SS slow TT typical FF fast} $corner]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : ""}]

# every port 0 ps outside on its own clock, so that a slack is the share of the period left outside; the same
# delays time the netlist here and the liberty in the wrapper
set port_delays {
  set core_inputs [get_ports {rst_n cov_valid cov_data[*] eig_ready grp_ready pt_in[*] scan_in[0] scan_in[1] scan_in[2]
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set core_outputs [get_ports {cov_ready eig_valid eig_last eig_data[*] grp_valid grp_data[*] pt_out[*] scan_out[0]
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_input_delay -clock clk 0 $core_inputs
  set_output_delay -clock clk 0 $core_outputs
  set apb_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[8]}]
  set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
  set_input_delay -clock pclk 0 $apb_inputs
  set_output_delay -clock pclk 0 $apb_outputs
}

proc worst_port {kind from to} {
  if {$from eq "" && $to eq ""} {
    return "-"
  }
  set ends [expr {$from ne "" ? [list -from $from] : [list -to $to]}]
  set paths [find_timing_paths -path_delay $kind {*}$ends -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "-"
  }
  set path [lindex $paths 0]
  set port [get_full_name [get_property $path [expr {$from ne "" ? "startpoint" : "endpoint"}]]]
  return [format "%.1f ps (%s)" [get_property $path slack] $port]
}

proc report_interfaces {label} {
  global corner
  foreach {interface patterns} {
    covariance {cov_*} eigenmodes {eig_*} "group result" {grp_*} pass-through {pt_in* pt_out*}
    apb {apb_*} scan {scan_in* scan_out*} resets {rst_n presetn}
  } {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    foreach kind {max min} {
      set name [dict get {max setup min hold} $kind]
      puts "$label $corner $name $interface: inputs [worst_port $kind $inputs {}], outputs [worst_port $kind {} $outputs]"
    }
  }
}

if {$check eq ""} {
  set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "$tile_build/views"}]
  suppress_message STA 1212
  load_stage $build/finish.odb $vts $corner [list $sram_lib $tile_views/gre_tile_ROLE.lib]
  set ::clock_tree_built 1

  # write_timing_model counts the clock port's driving cell into every arc, so the views are timed without drivers
  rename set_driving_cell set_driving_cell_ignored
  proc set_driving_cell {args} {}
  read_constraints $sdc
  read_spef $build/finish.spef

  # latency of both clocks, with the tiles' insertion delay
  report_clock_latency -include_internal_latency -digits 1
  foreach clock {clk pclk} {
    puts [format "mean arrival %s %s: %.1f ps" $corner $clock [mean_clock_arrival $clock]]
  }

  # earliest and latest arrival at the strip registers, the tile clock pins and the srams
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group [expr {[string match *u_tile/* $name] ? "tile pins" : ([string match *u_ram/* $name] ? "sram pins" : "registers")}]
    set key "[get_name [lindex [get_property $pin clocks] 0]] $group"
    dict lappend early $key [get_property $pin arrival_min_rise]
    dict lappend late $key [get_property $pin arrival_max_rise]
  }
  dict for {key values} $early {
    puts [format "arrival %s %s: %.1f to %.1f ps at %d pins" $corner $key [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}[dict get $late $key]] [llength $values]]
  }

  file mkdir $views
  write_timing_model -library_name gre_top_$role $views/gre_top_$role.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/gre_top.lef
  }

  # the netlist's own port slack, for the wrapper to be compared with
  eval $port_delays
  report_interfaces netlist

} elseif {$check eq "wrapper"} {
  set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$views/gre_top.lef"}]
  set untimed [expr {[info exists ::env(UNTIMED)] ? $::env(UNTIMED) : ""}]
  set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$views/wrapper"}]
  file mkdir $work
  read_lef $tech_lef
  read_lef $lef
  read_liberty $views/gre_top_$role.lib
  set faults {}

  # pins of the abstract against the liberty
  set master [[ord::get_db] findMaster gre_top]
  set width [$master getWidth]
  set height [$master getHeight]
  set lef_pins {}
  set signals {}
  foreach mterm [$master getMTerms] {
    lappend lef_pins [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      puts "supply pin [$mterm getName]: [llength $layers] shapes on [lsort -unique $layers]"
      continue
    }
    dict set signals [$mterm getName] [$mterm getIoType]
  }
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells gre_top_$role/gre_top]] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  foreach name $lib_pins {
    if {$name ni $lef_pins} {
      lappend faults "$name is in the liberty but not in the lef"
    }
  }
  foreach name $lef_pins {
    if {$name ni $lib_pins} {
      lappend faults "$name is in the lef but not in the liberty"
    }
  }
  puts "pins: [llength $lef_pins] in the lef, [llength $lib_pins] in the liberty"

  # pin sides and layers
  set sides {}
  dict for {name direction} $signals {
    set side ""
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$box yMin] == 0} {
          set side south
        } elseif {[$box yMax] == $height} {
          set side north
        } elseif {[$box xMin] == 0} {
          set side west
        } elseif {[$box xMax] == $width} {
          set side east
        }
      }
    }
    if {$side eq ""} {
      lappend faults "$name does not reach the outline"
      continue
    }
    dict incr sides "$side $layer [string tolower $direction]"
  }
  dict for {key count} $sides {
    puts "pins $key: $count"
  }

  # blockages over every layer that the block or its grid uses
  set unit [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    lappend blocked $layer
    puts [format "blockage %s: %.3f %.3f %.3f %.3f" $layer [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
      [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} {
      lappend faults "no blockage on $layer"
    }
  }

  if {[llength $faults]} {
    foreach fault $faults {
      puts "ERROR: $fault"
    }
    error "wrapper $corner: [llength $faults] faults in the views"
  }

  # one instance in a wrapper of the same ports; the supply pins stay open
  set buses {}
  dict for {name direction} $signals {
    set bits 0
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
      set bits [expr {$bit + 1}]
      if {[dict exists $buses $name]} {
        set bits [expr {max($bits, [dict get $buses $name bits])}]
      }
    }
    dict set buses $name [dict create direction [string tolower $direction] bits $bits]
  }
  set netlist [open $work/gre_top_wrapper.v w]
  puts $netlist "module gre_top_wrapper ([join [dict keys $buses] {, }]);"
  set connections {}
  dict for {name port} $buses {
    set range [expr {[dict get $port bits] ? "\[[expr {[dict get $port bits] - 1}]:0\] " : ""}]
    puts $netlist "  [dict get $port direction] $range$name;"
    lappend connections "    .${name}(${name})"
  }
  puts $netlist "  gre_top u_top (\n[join $connections ",\n"]\n  );"
  puts $netlist "endmodule"
  close $netlist
  read_verilog $work/gre_top_wrapper.v
  link_design gre_top_wrapper

  # a die with a margin of 20 um around the block
  set block [ord::get_db_block]
  set margin [dbu 20]
  $block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  set inst [$block findInst u_top]
  $inst setOrigin $margin $margin
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "u_top placed at %.3f %.3f to %.3f %.3f in a die of %.3f x %.3f um" [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] [um [expr {$width + 2 * $margin}]] [um [expr {$height + 2 * $margin}]]]

  # clocks at their ports, propagated, so that the model's clock tree paths count as in the soc
  set constraints [open $work/gre_top_wrapper_$corner.sdc w]
  puts $constraints "create_clock -name clk -period 1000 \[get_ports clk\]"
  puts $constraints "create_clock -name pclk -period 10000 \[get_ports pclk\]"
  puts $constraints "set_propagated_clock \[all_clocks\]"
  puts $constraints "set_clock_uncertainty -setup 30 \[all_clocks\]"
  puts $constraints "set_clock_uncertainty -hold 8 \[all_clocks\]"
  puts $constraints "set_load 5 \[all_outputs\]"
  puts $constraints [join [lmap line [split [string trim $port_delays] "\n"] {string trim $line}] "\n"]
  close $constraints
  read_constraints $work/gre_top_wrapper_$corner.sdc

  # ports without an arc in the model
  set timed 0
  set unexpected {}
  dict for {name direction} $signals {
    if {[llength [get_timing_edges -to [get_pins u_top/$name]]]} {
      incr timed
    } elseif {$name ni $untimed} {
      lappend unexpected $name
    }
  }
  puts "pins with arcs: $timed of [dict size $signals]; without: [expr {[dict size $signals] - $timed}], not expected: [llength $unexpected]"
  report_clock_latency -include_internal_latency -digits 1
  report_interfaces wrapper

  if {[llength $unexpected]} {
    error "wrapper $corner: ports without an arc in the liberty: $unexpected"
  }
  puts [format "wrapper %s: %d signal pins on the outline, %d with arcs, worst setup %.1f ps, worst hold %.1f ps" $corner \
    [dict size $signals] $timed [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

} else {
  error "CHECK=$check: only wrapper is known"
}
