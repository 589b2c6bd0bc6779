yosys -import
source flow/$::env(LEVEL)/setup.tcl

# behaviour from the liberty functions; the clock gate has none and is modelled beside
foreach lib [cell_libs $vts TT] {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $::env(MODELS)
