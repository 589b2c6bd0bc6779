source flow/gre_top/setup.tcl
source flow/common.tcl

suppress_message STA 1212
load_stage $build/$finish_from.odb $vts $corners $extra_libs
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl

# extract_parasitics drops the router's patches, so the layout is written first
write_db $build/finish.odb
write_def $build/finish.def
write_verilog $build/finish.v

# the timer sees extracted parasitics only once they are read back as spef, at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish.spef
foreach corner $corners {
  read_spef -corner $corner $build/finish.spef
}
report_stage finish
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $build/finish.hold.rpt
report_clock_skew > $build/finish.skew.rpt
report_clock_skew -include_internal_latency >> $build/finish.skew.rpt
puts [format "finish: worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
