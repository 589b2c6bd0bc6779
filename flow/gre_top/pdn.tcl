source flow/gre_top/setup.tcl
source flow/common.tcl
set_thread_count $threads

suppress_message STA 1212
load_stage $build/floorplan.odb $vts SS $extra_libs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails and m5/m6 straps in phase with the tiles' own, so tile pins keep clear of them in the channels
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set straps_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default v6 and v8 arrays break the cut spacing of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: m7 straps land on the tile supply pins on m6
define_pdn_grid -name tiles -macro -cells gre_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# srams: m5 straps cross the supply rails on m4
define_pdn_grid -name srams -macro -cells fakeram_256x128 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $build/pdn.odb
