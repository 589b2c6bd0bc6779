source flow/gre_tile/setup.tcl
source flow/common.tcl
set_thread_count $threads

suppress_message STA 1212
load_stage $build/scan.odb $vts $corners $extra_libs
read_constraints $sdc
source $platform/setRC.tcl
# clock nets are estimated as routed on m5 rather than at the platform's average
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use

# with two corners loaded the tree builder finds no master for its dummy loads (CTS-0118)
unset_dont_use $clock_buffers
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load
set_dont_use $clock_buffers
set_propagated_clock [all_clocks]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# a tile in the array sees a few ps less hold than alone, and routing takes some more; the hold
# buffers of the platform's dont-use list give several times the delay of a plain buffer for their area,
# which the short hops of the scan chains need
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
# repair judges a hold fix by its driver's setup slack, so it leaves the port paths whose input also feeds a
# setup-critical cone (cov_in_valid, res_in_valid); a delay cell at the register's own input mends them
mend_hold $hold_margin $mend_hold_cell $mend_setup_floor $mend_rounds
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_clock_skew > $build/cts.skew.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $build/cts.hold.rpt

global_connect
write_db $build/cts.odb
