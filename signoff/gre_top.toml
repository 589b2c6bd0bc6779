include = ["signoff/gre_top.limits.toml", "signoff/gre_top.power.toml"]
design = "design.json"

[files]
synth = "build/gre_top/synth.v"
odb = "build/gre_top/finish.odb"
gds = "build/gre_top/gre_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/gre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gre_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "gre_tile"
lef = "build/gre_tile/views/gre_tile.lef"
gds = "build/gre_tile/gre_tile.gds"
lib = { slow = "build/gre_tile/views/gre_tile_slow.lib", typical = "build/gre_tile/views/gre_tile_typical.lib", fast = "build/gre_tile/views/gre_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after placement"

# the scan ports are timed in func as well; the chains are stitched after placement
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
