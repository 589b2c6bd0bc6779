source flow/$::env(LEVEL)/setup.tcl
source flow/common.tcl

read_db $::env(ODB)
if {[info exists ::env(PATCH)] && $::env(PATCH) ne ""} {
  source $::env(PATCH)
}
write_verilog $::env(NETLIST)
