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

# clock-domain crossings between clk and pclk, and the asynchronous resets (doc/plan.rst, Clocks and reset)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_handshake.ack", "u_apb_regs.u_handshake.request"]
reason = "the four-phase handshake levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_handshake.request_data", "u_apb_regs.u_handshake.request_sequence"]
reason = "held by the APB side from a request until its acknowledge returns; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_handshake.response_data", "u_apb_regs.u_handshake.ack_sequence"]
reason = "held by the core from an acknowledge until the next request; the APB side takes them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.stage", "u_apb_regs.u_core_reset_sync.stage1"]
reason = "rst_n asserts at once and is released through the core reset synchronizer; the APB side sees it through its own two-flop pclk synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_rst_sync.stage"]
reason = "presetn asserts at once and is released through the APB reset synchronizer"
