source flow/$::env(LEVEL)/setup.tcl
source flow/common.tcl

read_db $::env(ODB)
if {[info exists ::env(PATCH)] && $::env(PATCH) ne ""} {
  source $::env(PATCH)
}
# fillers and decaps have no behaviour to simulate
write_verilog -remove_cells $fill_cells $::env(NETLIST)
