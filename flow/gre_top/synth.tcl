yosys -import
source flow/gre_top/setup.tcl

set libs [cell_libs $vts SS]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# the tile is a hardened macro here
set blackbox_args {}
foreach module $blackboxes {
  lappend blackbox_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$blackbox_args {*}$::env(SYNTH_INCLUDES) {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $design

# read_slang hands the tile's local parameters to its instances, which the netlist readers refuse
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $dump] {
    setparam -unset $name t:$module
  }
}

# register arrays become one register a word here, so that their flops keep the names of the rtl's words
yosys proc
yosys memory_collect
yosys memory_map

# registers that load the same value on the same enable would be merged into one and lose their rtl names;
# column and last_column agree only in bit 0, where their reset values match, so that bit alone would merge
foreach register {u_dispatch.user_batch u_dispatch.end_batch u_dispatch.column u_dispatch.last_column u_eig_egress.slot_free u_eig_egress.user_taken} {
  setattr -set keep 1 w:$register %ci1 c:* %i
}

# -nordff keeps the registers in front of the constant tables: merged into a rom's read port, the segment
# register of the rate table would come out as a register of the table's output (segment_base); -nofsm keeps
# the state encodings of the rtl, which the register match compares
synth -top $design -flatten -noabc -booth -nordff -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
opt -purge

techmap -map $platform/yoSys/cells_latch_L.v
dfflibmap -liberty [lindex [lsearch -all -inline $libs *SEQ*] 0] {*}$dont_use_args
opt
setundef -zero

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge
# one tie cell per constant pin: a single TIELO drove 219 loads and broke the slew limit in shift, where the
# net is not held constant
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
