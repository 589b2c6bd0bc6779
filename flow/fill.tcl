source flow/$::env(LEVEL)/setup.tcl
source flow/common.tcl

# a second eco round fills its own database (FILL_FROM, FILL_TO)
read_db $build/[expr {[info exists ::env(FILL_FROM)] ? $::env(FILL_FROM) : "eco_unfilled"}].odb
filler_placement $fill_cells
global_connect
write_db $build/[expr {[info exists ::env(FILL_TO)] ? $::env(FILL_TO) : "eco"}].odb
