include = ["signoff/gre_tile.limits.toml", "signoff/gre_tile.power.toml"]
design = "designs/gre_tile.json"

[files]
synth = "build/gre_tile/synth.v"
odb = "build/gre_tile/finish.odb"
gds = "build/gre_tile/gre_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/gre_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gre_tile.shift.sdc"]

# tile port budgets, derived in doc/plan/constraints.rst
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.05, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_up_out*", "scan_dn_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after placement"
