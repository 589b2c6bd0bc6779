yosys -import

# the kit cells stay black boxes here and take the testbench's models
read_slang --ignore-assertions --top gre_top \
  --blackboxed-module ICGx1_ASAP7_75t_L --blackboxed-module fakeram_256x128 \
  $::env(MODELS) {*}$::env(RTL_FILES)

# no initial values, so every register starts unknown as it does in silicon
setattr -unset init
hierarchy -check -top gre_top
bwmuxmap
write_verilog -noattr $::env(NETLIST)
