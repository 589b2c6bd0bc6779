yosys -import
source flow/gre_tile/setup.tcl

set libs [cell_libs $vts SS]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(SYNTH_INCLUDES) {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $design

# register arrays become one register a word here, so that their flops keep the names of the rtl's words;
# the memory passes in synth would pack words into wide ports and name the flops after the first word
yosys proc
yosys memory_collect
yosys memory_map

# the per-lane copies of the rotation unit's issue controls, and the originals that the block operand reads,
# must survive register merging
setattr -set keep 1 w:*_copy %ci1 c:* %i
foreach control {kind slot step imaginary} {
  setattr -set keep 1 w:u_core.u_rotation.$control %ci1 c:* %i
}

# fsm extraction of the issue kind and its copies overflows the stack of yosys once all three are kept
setattr -set fsm_encoding {"none"} w:u_core.u_rotation.kind w:*.kind_copy

# adders are left to the kogge-stone carry map and abc, because the kit's full adder cells are slow at ss
synth -top $design -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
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
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
