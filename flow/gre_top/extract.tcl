source flow/gre_top/setup.tcl
source flow/common.tcl

# the extraction of the eco stage's layout, for a second eco round; the database is not written again, since
# extract_parasitics drops the router's patches from it
suppress_message STA 1212
load_stage $build/eco.odb $vts SS $extra_libs
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
