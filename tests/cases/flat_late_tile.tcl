# 10 ns on the root clock buffer of the middle tile of the second row, so its registers must be the last by far
set tile {g_row[1].g_col[1].u_tile}
set root ""
set pins [[get_pins $tile/clk] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_leaf] && [$pin is_load] && [owner [get_full_name $pin]] eq $tile} {
    set root $pin
  }
}
$pins finish
if {$root eq ""} {
  error "no clock buffer behind $tile/clk"
}
set output [get_pins -of_objects [$root instance] -filter "direction == output"]
set_assigned_delay -cell -from $root -to $output 10000
puts "case: 10000 ps from [get_full_name $root] to [get_full_name $output]"
