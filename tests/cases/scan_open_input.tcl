# a flop halfway down the instance list loses its scan input, which breaks one chain
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]
[$flop findITerm SI] disconnect
puts "opened [$flop getName]/SI"
