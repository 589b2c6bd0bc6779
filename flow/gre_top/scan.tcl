source flow/gre_top/setup.tcl
source flow/common.tcl
source flow/scan.tcl

suppress_message STA 1212
load_stage $build/place.odb $vts SS $extra_libs
read_constraints $sdc
source $platform/setRC.tcl
# clock nets are estimated as routed on m5 rather than at the platform's average
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# synchronizer stages stay off the chains and shift their own data, so that no chain feeds a first stage
set synchronizers {*_sync.stage1$* *_sync.sync_out$*}
set domains {}
set held {}
foreach flop [open_scan_flops] {
  set stage ""
  foreach pattern $synchronizers {
    if {[string match $pattern [$flop getName]]} {
      set stage $pattern
    }
  }
  if {$stage ne ""} {
    [$flop findITerm SI] connect [[$flop findITerm D] getNet]
    dict lappend held $stage [$flop getName]
    continue
  }
  dict lappend domains [clock_port [$flop findITerm CLK]] $flop
}
foreach pattern $synchronizers {
  if {![dict exists $held $pattern]} {
    error "no synchronizer stage matches $pattern"
  }
  puts "held off the chains: [join [dict get $held $pattern] { }]"
}
if {[lsort [dict keys $domains]] ne {clk pclk}} {
  error "scan flops in the clock domains [dict keys $domains], not clk and pclk"
}

# the loads of a net, through buffers
proc terminal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[terminal_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# each tile chain runs up its column on scan_up, across the top tile's loop and down on scan_dn to its scan_out bit
set segments [read_chains $tile_build/scan_chains.txt]
set chains {}
foreach bit {0 1 2 3 4 5} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set path {}
  while {[llength [set loads [terminal_loads $net]]]} {
    set load [lindex $loads 0]
    set tile [$load getInst]
    if {[llength $loads] != 1 || [[$tile getMaster] getName] ne "gre_tile"
        || ![regexp {^scan_(up|dn)_in\[(\d)\]$} [[$load getMTerm] getName] -> way index] || [llength $path] > 64} {
      error "scan_in\[$bit\] does not lead through the tiles"
    }
    lassign [dict get $segments $way$index] count head tail
    incr length $count
    lappend path [list [$tile getName] $head $tail]
    set net [[$tile findITerm "scan_${way}_out\[$index\]"] getNet]
  }
  connect_sink [port_sink "scan_out\[$bit\]"] $net
  puts "chain scan$bit: $length flops through [llength $path] tile segments"
  lappend chains [list scan$bit $length "[lindex $path 0 0]/[lindex $path 0 1]" "[lindex $path end 0]/[lindex $path end 2]"]
}

# the strip's core registers split west and east and its apb registers in one chain, each out and back from its pins
foreach {domain bits} {clk {6 7} pclk {8}} {
  foreach bit $bits group [split_by_x [dict get $domains $domain] [llength $bits]] {
    set input "scan_in\[$bit\]"
    set output "scan_out\[$bit\]"
    set guide [loop_guide [port_center $input] [port_center $output] $group]
    lassign [scan_order $group $guide] order wire
    scan_stitch $order [[$block findBTerm $input] getNet] [port_sink $output]
    puts [format "chain scan%d: %d %s flops, %.0f um" $bit [llength $order] $domain $wire]
    lappend chains [list scan$bit [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
check_stitched
write_chains $build/scan_chains.txt $chains

# the hops to the pins are long
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
report_stage scan

global_connect
write_db $build/scan.odb
write_def $build/scan.def
