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

# reserved bits of the group result word are 0 (interface, Group result output)
[[allow]]
what = "constant_output"
names = ["grp_data[23]", "grp_data[28]", "grp_data[29]", "grp_data[30]", "grp_data[31]", "grp_data[47]", "grp_data[48]", "grp_data[49]", "grp_data[50]", "grp_data[51]", "grp_data[52]", "grp_data[53]", "grp_data[54]", "grp_data[55]", "grp_data[56]", "grp_data[57]", "grp_data[58]", "grp_data[59]", "grp_data[60]", "grp_data[61]"]
reason = "bits 23, 31:28 and 61:47 of a group or best-group word are reserved and always 0"

# no APB register is wider than 16 bits (interface, APB registers)
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB registers hold at most 16 bits, so write data bits 31:16 are ignored"

# clock-domain crossings between clk and pclk, and the asynchronous resets (doc/plan.rst, Clocks and reset)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_handshake.ack", "u_apb_regs.u_handshake.request"]
reason = "the four-phase handshake levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_handshake.request_data", "u_apb_regs.u_handshake.request_sequence"]
reason = "held by the APB side from a request until its acknowledge returns; presetn clears the sequence bit only at the pclk edge after the one that drops the request, when the core has seen the request low; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_handshake.response_data", "u_apb_regs.u_handshake.ack_sequence"]
reason = "loaded by the core only when it takes a request out of reset and never cleared, so held from an acknowledge until the next request; the APB side takes them on the synchronized acknowledge"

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
