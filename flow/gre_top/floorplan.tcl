source flow/gre_top/setup.tcl
source flow/common.tcl
set_thread_count $threads

suppress_message STA 1212
read_views $vts SS $extra_lefs $extra_libs
read_verilog $build/synth.v
link_design $design

swap_scan_flops $scan_enable

set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster gre_tile]
set sram_master [$db findMaster fakeram_256x128]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# tiles by row and column, row 0 next to the strip
set tiles {}
set rows 0
set cols 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gre_tile"} continue
  set name [$inst getName]
  if {![regexp {r(\d+)_c(\d+)} $name -> row col] && ![regexp {\[(\d+)\\?\].*?\[(\d+)\\?\]} $name -> row col]} {
    error "no row and column in tile name $name"
  }
  dict set tiles $row,$col $inst
  set rows [expr {max($rows, $row + 1)}]
  set cols [expr {max($cols, $col + 1)}]
}

# outline: the array sits on the 8.64 um grid, a strip channel above the srams
set array_y [snap_up [expr {$sram_base + $sram_height + $macro_halo + $strip_channel}] 8.64]
# the strip ends on a row edge, so that no channel to the array is wider than strip_channel
set strip_top [snap_up [expr {$array_y - $strip_channel}] 0.27]
set pitch_x [expr {$tile_width + $channel}]
set pitch_y [expr {$tile_height + $channel}]
set die_width [expr {2 * $array_margin + $cols * $pitch_x - $channel}]
set die_height [expr {$array_y + $rows * $pitch_y - $channel + $array_margin}]
puts [format "die %.3f x %.3f um, %d x %d tiles, strip %.3f um tall" $die_width $die_height $rows $cols $strip_top]

# one row of inset keeps the vias of the edge rails inside the die
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# tiles
dict for {key inst} $tiles {
  lassign [split $key ,] row col
  set x [expr {$array_margin + $col * $pitch_x}]
  set y [expr {$array_y + $row * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# srams: each pair faces the logic between its two copies
set west_inner [snap_up [expr {$sram_edge + $sram_width + $sram_gap}] 0.432]
set east_outer [snap_down [expr {$die_width - $sram_edge - $sram_width}] 0.432]
set east_inner [snap_down [expr {$east_outer - $sram_gap - $sram_width}] 0.432]
set slots [list \
  [list [lindex $sram_pairs 0] $sram_edge MY $west_inner R0] \
  [list [lindex $sram_pairs 1] $east_outer R0 $east_inner MY]]
foreach slot $slots {
  lassign $slot pattern outer_x outer_orient inner_x inner_orient
  set names {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != 2} {
    error "expected two srams matching $pattern, found [llength $names]"
  }
  lassign [lsort $names] outer inner
  place_macro -macro_name $outer -location [list $outer_x $sram_base] -orientation $outer_orient -exact
  place_macro -macro_name $inner -location [list $inner_x $sram_base] -orientation $inner_orient -exact
}

# no rows below an sram and its halo, whose rails the macro cuts off from the straps above
set sram_clearances {}
set cleared 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  set box [$inst getBBox]
  set clearance [list [expr {[um [$box xMin]] - $macro_halo}] $core_inset [expr {[um [$box xMax]] + $macro_halo}] \
    [expr {[um [$box yMin]] + $macro_halo}]]
  lappend sram_clearances $clearance
  lassign $clearance x0 y0 x1 y1
  set cleared [expr {$cleared + ($x1 - $x0) * ($y1 - $y0)}]
}

# strip: the sram pairs and a middle column keep the full height, the rest between them is fenced off
set west_end [expr {$west_inner + $sram_width + $macro_halo}]
set east_start [expr {$east_inner - $macro_halo}]
set strip_height [expr {$strip_top - $core_inset}]
set top_area [expr {$strip_growth * [cell_area] + 4 * $sram_width * $sram_height}]
set usable [expr {$top_area / $utilization}]
set sandwiches [expr {($west_end + $die_width - $east_start) * $strip_height}]
set column [snap_up [expr {max($min_column, ($usable - $sandwiches + $cleared) / $strip_height)}] 0.432]
set column_x0 [snap_down [expr {($die_width - $column) / 2}] 0.432]
set column_x1 [expr {$column_x0 + $column}]
set fence_top [expr {$core_inset + [snap_down $strip_height 0.27]}]
set fences {}
if {$column_x0 > $west_end && $column_x1 < $east_start} {
  lappend fences [list $west_end $core_inset $column_x0 $fence_top] [list $column_x1 $core_inset $east_start $fence_top]
  set usable [expr {$sandwiches + $column * $strip_height - $cleared}]
} else {
  set column_x0 $west_end
  set column_x1 $east_start
  set usable [expr {$die_width * $strip_height - $cleared}]
}
puts [format "strip: %.1f um2 of cells and srams on %.1f um2, %.1f%% utilization, middle column %.3f um wide" \
  $top_area $usable [expr {100 * $top_area / $usable}] $column]

# rows under a fence go too, or the taps placed there would sit inside the blockage
foreach fence [concat $fences $sram_clearances] {
  create_blockage -region $fence
  lassign [lmap value $fence {dbu $value}] fence_x0 fence_y0 fence_x1 fence_y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $fence_y0 || [$box yMax] > $fence_y1 || [$box xMax] <= $fence_x0 || [$box xMin] >= $fence_x1} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [list [$box xMin] [$box yMin] [$box xMax]] row_x0 row_y row_x1
    odb::dbRow_destroy $row
    if {$fence_x0 - $row_x0 >= $step} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL [expr {($fence_x0 - $row_x0) / $step}] $step
    }
    set east_x [expr {$row_x0 + (($fence_x1 - $row_x0 + $step - 1) / $step) * $step}]
    if {$row_x1 - $east_x >= $step} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL [expr {($row_x1 - $east_x) / $step}] $step
    }
  }
}

# the strip logic stays out of the channels between tiles during global placement; a soft blockage
# still lets repair and clock buffers be legalized there
create_blockage -soft -region [list $array_margin $array_y [expr {$die_width - $array_margin}] $die_height]

# west and east pins line up with the tile pins that they feed
set m5_keepouts [strap_keepouts 0 [lindex $straps_m5 3] [lindex $straps_m5 0] [lindex $straps_m5 1] \
  [lindex $straps_m5 2] $die_width 0.084]
set edges {}
dict for {key inst} $tiles {
  lassign [split $key ,] row col
  if {$col == 0} {
    dict set edges [$inst getName] west
  }
  if {$col == $cols - 1} {
    dict set edges [$inst getName] east
  }
}
set placed {}
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $edges [$inst getName]]} continue
    set box [[$iterm getMTerm] getBBox]
    set edge [dict get $edges [$inst getName]]
    if {($edge eq "west" && [$box xMin] == 0) || ($edge eq "east" && [$box xMax] == [$tile_master getWidth])} {
      set offset [um [expr {[lindex [$inst getLocation] 1] + ([$box yMin] + [$box yMax]) / 2}]]
      place_edge_pin [$bterm getName] $edge $offset M6 0.192 0.032
      lappend placed [$bterm getName]
    }
  }
}

# each tile chain's scan pins sit on the free track nearest the chain pins of its column's row 0 tile. From
# the middle of the strip the scan_in wire to the east column took about 190 ps at SS, more than the
# 500 ps budget leaves for a tile input pin in func
set tracks [free_tracks 0.012 0.048 $die_width $m5_keepouts 1.0]
set chain_tracks {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set tile [$iterm getInst]
    if {[[$tile getMaster] getName] ne "gre_tile"} continue
    if {![regexp {^scan_up_in\[(\d)\]$} [[$iterm getMTerm] getName] -> index]} {
      error "scan_in\[$bit\] reaches [$tile getName]/[[$iterm getMTerm] getName], not a chain input"
    }
    foreach {name pin} [list "scan_in\[$bit\]" $iterm "scan_out\[$bit\]" [$tile findITerm "scan_dn_out\[$index\]"]] {
      set box [$pin getBBox]
      set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set nearest ""
      foreach track $tracks {
        if {$track ni $chain_tracks && ($nearest eq "" || abs($track - $pin_x) < abs($nearest - $pin_x))} {
          set nearest $track
        }
      }
      place_edge_pin $name south $nearest M5 0.024 0.192
      lappend chain_tracks $nearest
      lappend placed $name
    }
  }
}
if {[llength $chain_tracks] != 4 * $cols} {
  error "[llength $chain_tracks] tile chain scan pins placed, not [expr {4 * $cols}]"
}

# south pins in groups, each group spread over its own span
set names {}
foreach bterm [$block getBTerms] {
  lappend names [$bterm getName]
}
set groups {}
foreach patterns $south_groups {
  set group {}
  foreach pattern $patterns {
    foreach name [natural_sort [lsearch -all -inline -glob $names $pattern]] {
      if {$name ni $placed && $name ni $group} {
        lappend group $name
      }
    }
  }
  lappend groups $group
  lappend placed {*}$group
}
set middle [expr {[llength [lindex $groups 1]] + [llength [lindex $groups 2]]}]
set split [expr {$column_x0 + ($column_x1 - $column_x0) * [llength [lindex $groups 1]] / double($middle)}]
set spans [list [list 1.0 $west_end] [list $column_x0 $split] [list $split $column_x1] [list $east_start [expr {$die_width - 1.0}]]]
foreach group $groups span $spans {
  lassign $span low high
  set span_tracks {}
  foreach track $tracks {
    if {$track > $low && $track < $high && $track ni $chain_tracks} {
      lappend span_tracks $track
    }
  }
  foreach name $group offset [spread $span_tracks [llength $group]] {
    place_edge_pin $name south $offset M5 0.024 0.192
  }
}
set missing {}
foreach name $names {
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "ports without a place: $missing"
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/floorplan.odb
