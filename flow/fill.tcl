source flow/$::env(LEVEL)/setup.tcl
source flow/common.tcl

read_db $build/eco_unfilled.odb
filler_placement $fill_cells
global_connect
write_db $build/eco.odb
