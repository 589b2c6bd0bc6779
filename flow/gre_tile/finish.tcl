source flow/gre_tile/setup.tcl
source flow/common.tcl
set_thread_count $threads

suppress_message STA 1212
load_stage $build/route.odb $vts SS $extra_libs
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl

# the timer sees extracted parasitics only once they are read back as spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish.spef
read_spef $build/finish.spef
report_stage finish

write_db $build/finish.odb
write_def $build/finish.def
write_verilog $build/finish.v
