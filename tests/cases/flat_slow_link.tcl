# 2 ns on the wire from the lower left tile's cov_out_data[0] to the tile above it, so a tile-to-tile path must miss setup
set boundary [get_pins {g_row[0].g_col[0].u_tile/cov_out_data[0]}]
set driver ""
set load ""
set pins [$boundary connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {![$pin is_leaf]} continue
  set name [get_full_name $pin]
  if {[$pin is_driver] && [owner $name] eq "g_row\[0\].g_col\[0\].u_tile"} {
    set driver $pin
  } elseif {[$pin is_load] && [owner $name] eq "g_row\[1\].g_col\[0\].u_tile"} {
    set load $pin
  }
}
$pins finish
if {$driver eq "" || $load eq ""} {
  error "no tile-to-tile wire at [get_full_name $boundary]"
}
set_assigned_delay -net -from $driver -to $load 2000
puts "case: 2000 ps from [get_full_name $driver] to [get_full_name $load]"
