# Goby-GRE

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. For each candidate user it takes an interference-projected 4x4 complex Hermitian covariance, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic, rates its one or two layers, and reports group sum rates, the best group of each batch and the two dominant eigenvectors of every user. It is hardened in ASAP7 at 1.0 GHz as two levels: the tile `gre_tile`, placed twelve times as four rows of three, and the top `gre_top`, which adds the control strip with four SRAMs. **The design is not signed off**: the tile `gre_tile` has a SIGNOFF PASS (`runs/gre_tile_route_4.rst`, commit `2d68d00`, repeated at `96de837`), but the top `gre_top` has none. Its last sign-off (`runs/gre_top_route_7.rst`, seventh top, commit `1eb3c0f`) passed 28 checks and failed on routing alone, 13 M6 spacing markers beside the row 0 tile clock wire; that row and the flat timing (-3.0 ps on one endpoint) and skew (101.0 ps at SS) stand in `signoff/pending`.

<img src="runs/gre_top_floorplan.png" width="300" alt="gre_top floorplan: twelve tiles (blue) above the control strip with its SRAMs (orange), logic (grey) and fenced surplus (red), and the tile clock spine and row wires (green)">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the test plan is [doc/verification.rst](doc/verification.rst), the integration notes are [doc/integration.rst](doc/integration.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/README.rst](runs/README.rst).

## Status

What is closed: the RTL and both testbenches (12 top runs and 10 tile runs pass, with coverage and the mutant bars met), the throughput goal at twelve tiles, the flat timing method (every crossing net joined at the tile pin), CI in parallel parts, the hand-off collection (`make handoff`), and the review of the new clock distribution and reset stage.

The tile: the fourth tile, rebuilt from a clean build folder, passes `signoff run signoff/gre_tile.toml --record` with setup +7.8 ps at SS, hold +7.1 ps at FF, no slew miss and a full register match (`runs/gre_tile_route_4.rst`). The same figures came out again when this machine rebuilt it from an empty folder at `96de837`.

The top: the sixth top (`runs/gre_top_route_6.rst`) carries every fix that the fifth one's sign-off called for: `eig_last` gated with `eig_valid`, one tie cell per constant pin, the eco stage's lock of unchanged cells only, the strip's register tree padded on M5 estimates with the tile trunk as one sink, and the trunk rule at three times the minimum width. Its first sign-off passed setup (+8.9 ps), hold (+5.0 ps), port skew (36.6 ps against 50), IR (VDD 0.78%, VSS 1.13%), power (340.2 mW), every DRC rule, the register match and the gate-level simulation, and missed on the `scan_en` tree's slew (354 ps against 320, in every mode), one clock pin's slew at TT (64.1 ps against 60) and four M6 spacing markers beside the tile clock trunk. A second eco round on the routed database (`eco2`) mended both slews and the flat timing's `pt_in` misses. Its sign-off (commit `45b3168`) passed 26 of its 29 checks: setup (+14.3 ps) and hold (+4.9 ps) in both modes and at every corner, every slew and clock-pin slew (worst 55.1 ps at TT), port skew (36.2 ps), IR drop (VDD 0.78%, VSS 1.13%), power (340.2 mW), every DRC rule, the register match and the gate-level simulation. It failed on:

- one open net, the new leaf buffer's output `eco_clock_1_clk8121`, which the round made before its incremental global route started, so that the router never saw it (routing, LVS and parasitics); `flow/eco.tcl` now makes its clock repairs inside the incremental global route;
- the four M6 spacing markers between `column_res_data[88]` and the row 0 clock wire: the technology's table asks 72 nm beside a wire wider than 33 nm and the trunk rule gave 64 nm; the round raised the rule to 72 nm, but the router keeps a wire that its own check finds clean. `flow/gre_top/cts.tcl` now creates the rule with 72 nm.

The seventh top (`runs/gre_top_route_7.rst`), built from synthesis with both fixes, routed clean, and its first eco round did in one pass what the sixth needed two for (two clock pins, 11 slews, 663 port-path hold buffers made plain, setup +9.7 ps). Its detailed route then stopped with DRT-1231 on an untouched register input whose kept wire the router could no longer reach. The eco stage now routes every signal net of the top again from its guide when a round changes anything, which costs no more time, since the round's first iteration reworks the whole die anyway. With that, both eco rounds routed clean, and the seventh top's sign-off (`runs/gre_top_route_7.rst`) passed 28 checks, with setup +9.3 ps, hold +5.6 ps, no open net, LVS, IR and power 340.1 mW, and failed only on routing: 13 M6 spacing markers along the row 0 tile clock wire. Its flat timing misses on one scan input in func at SS (-3.0 ps), and its skew at SS is 101.0 ps against 100. These stand in `signoff/pending`; the other own checks were not run on it.

The own checks on this build: the hold-buffer share (6.14% over the array), the SLVT share (1.27%), the utilization (tile 57.07%, strip 51.48%), the floorplan and pin alignment (541 pins), the scan shift of all nine top chains and four tile chains on the finished netlists, and the four-state simulation pass. The flat timing and the skew do not run on it, since both fail on a load without parasitics, the open net. On the layout of the first eco round the skew passed (late spread 88.5 ps at SS) and the flat timing missed in `func` at SS on 64 endpoints (the `pt_in` paths into the west column, worst -21.1 ps, and one scan input, -5.2 ps); the second round turned 478 hold buffers on those paths into plain buffers, and its flat timing is not known. The own checks ran their make recipes by hand on the finished databases (`runs/gre_top_route_6.rst`).

| target | required | measured | run (commit) |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +7.8 ps at sign-off; top +14.3 ps after its second eco round (+8.9 ps after the first), every mode and corner | `runs/gre_tile_route_4.rst` (2d68d00); `runs/gre_top_route_6.rst` (45b3168) |
| hold at FF | met | tile +7.1 ps, top +4.9 ps at sign-off | same |
| flat timing of the array | met at SS and FF, func and shift | does not run on the final top: the open net has no parasitics. After the first eco round, joined at every tile pin: func SS missed on 64 endpoints (`pt_in` into the west column, worst -21.1 ps; one scan input, -5.2 ps), func FF and shift at SS and FF met | `make flat-timing` recipes, `runs/gre_top_route_6.rst` (45b3168) |
| skew across tiles and top | 100 ps | does not run on the final top (open net); after the first eco round, joined parasitics: SS late 88.5 ps, early 76.1 ps, FF within it | `make clock-skew` recipes, `runs/gre_top_route_6.rst` (45b3168) |
| hold buffers | under 8% of cell area | tile 6.26%, top 3.38%, 6.14% over the array | `make check-hold-share` on the sixth top (45b3168) |
| SLVT cells | at most 28% | tile 1.27%, top 1.21%, 1.27% over the array | `make check-vt-share` on the sixth top (45b3168) |
| utilization | tile 58 +- 1%, strip 52 +- 1% | tile 57.07%, strip 51.48%, routed | `make check-utilization` on the sixth top (45b3168) |
| outline | tile 14,650 um2, top 247,300 um2 at most | 120.96 x 120.96 um (14,631 um2), 397.44 x 622.08 um (247,239 um2) | floorplan |
| channels | at most 10 um | 8.64 um between tiles, 9.99 um from the strip to the array | `make check-utilization` |
| layers | tile M1-M6, top M1-M7, power M8-M9 | as set in the flow; the tile tree is guided on M6 and M7 | `flow/*/setup.tcl` |
| static IR drop | 0.5% tile, 2.5% top | tile VDD 0.23%; top VDD 0.78%, VSS 1.13% at sign-off | `runs/gre_tile_route_4.rst` (2d68d00); `runs/gre_top_route_6.rst` (45b3168) |
| throughput at twelve tiles | one covariance per 40 cycles | 38.0 cycles per user | top bench, workload run (a4f5916) |
| size | about 450,000 cells | about 810,000 (12 x 65,362 + 25,900 at synthesis) | synthesis; plan, Size |
| bench, coverage, mutants | pass | tile: 10 runs, lines and branches 100%, mutants 30 of 30 and 17 of 20; top: 12 runs, lines 100%, branches 99.6%, mutants 28 of 30 and 19 of 20 | `signoff run ... --only lock,design,bench,coverage,mutants` (a4f5916) |
| scan | every chain shifts | tile 4 chains and top 9 chains shift 256 bits on the finished netlists of the signed-off tile and the sixth top | `make SCAN_STAGE=finish scan-sim-tile scan-sim-top` (45b3168) |
| four-state | no control output unknown after reset | passes on the RTL, with `eig_last` gated by `eig_valid` | `make check-fourstate` (5329064) |
| assertions | each seen to fail | 22 cases fire on a patched copy of the RTL; the reset stage's own case fails all three benches | `make assertion-cases`, `make -C tests/unit/tile_chain reset-stage` (a4f5916) |
| pin alignment | partners within one track, pass-through pins on their tile pin's track | pass on the tile and on the top's floorplan in CI | `make ci` (8594306) |

Every open item stands in `signoff/pending` with its figure and cause: the top's M6 spacing at the row 0 tile clock wire, and the own checks `flat_timing` and `clock_skew` of the seventh top. The table's figures before the seventh top's paragraph are the sixth top's.

### Known weaknesses

- The global router takes the tile tree through the vertical channels on M4 and M5, so timing at the top's global route reads the tile pins up to 200 ps late, and the top's timing repair waits for the extracted layout in the eco stage. The guides that detailed routing follows are redrawn on M6 and M7.
- Once the tile trunk is built, the clock tree stage estimates every clock net as an M5 wire, the trunk's too, so its repair reads the tile pins late. In the sixth top it put three hold buffers on each `pt_in` path into the tiles; the first eco round met their setup with SLVT cells, and the second one turned 478 of them into plain buffers (`runs/gre_top_route_6.rst`).
- The first detailed-routing pass of the top leaves about 8,100 to 8,600 violations, mostly end-of-line keep-out and rechecks on M2, in the strip's middle column (x = 160 to 240 um) and its top 20 um below the array. The tops of this machine routed clean in 17 iterations, in 61 to 75 minutes.
- Each eco round's detailed route reworks the whole die: its first iteration took 19 to 25 minutes and left 2,700 to 8,200 violations whether 4,600 or 18,000 nets were freed (trial in `runs/gre_top_route_6.rst`), so a round that changes anything takes about 65 to 70 minutes, not the 15 that the stage aims at. The top runs two rounds; the second routes only when it changes something.
- The SRAM clock pins land 75 to 93 ps ahead of the register mean at the clock tree stage against 90 ps, because each takes the register-tree tap that fits best.
- The strip's port registers are padded only to within the skew allowance of the latest register, so one can sit early of the mean from which the port budgets count (review finding T9).
- The survivors of the mutant draw are argued equivalent or out of the top's reach in the verification document; top mutant 16 (an inverted clock-gate clock) is equivalent only in simulation without delays.
- The step-length assertion of `tile_core` fires when a step loses its last cross-block write, but a step longer than the frame wraps past it, because the write-back is decoded modulo the half frame. Such a step is caught by the issue-window assertion when both slots run, and otherwise only by the bench results.

## Tools

The project needs the tools of the `chip` machine image: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`. Only its verdict SIGNOFF PASS counts as signed off.

## Build and test

    make tile-place top-place    # synthesis, floorplan, grid and placement of both levels
    make tile-finish tile-views tile-gds top-finish top-gds   # both levels to GDS, with the tile's hand-off views
    make signoff                 # every level from a clean checkout to GDS, signoff at both levels, and the own checks
    make ci                      # the test command: model tests, function sign-off, tile flow, early checks, unit benches
    make handoff                 # views, netlists, SPEF, SDC and a manifest of both levels, from finished builds

`make signoff` has not passed from a clean checkout in one go. On this machine `make -j2 -k signoff` from an empty build folder at `96de837` built the tile to its views in about 62 minutes and signed it off 14 minutes later, beside the top's first stages. The sixth top's stages took about 3 hours 32 minutes alone on the machine: synthesis to the clock tree 8 minutes, route 67 minutes, the eco round 68 minutes, the second eco round 67 minutes and finish and GDS 1 minute; its `signoff` run took 44 minutes on 11 cores beside the flat timing, and the own checks about 20 minutes. With the tile's part before it, one pass adds up to about 5 hours 20 minutes, over the 5 hours aimed at; each eco round that changes anything costs a detailed route of the whole die (`runs/gre_top_route_6.rst`, `runs/stage_times.rst`). The own checks that it runs are the flat timing and skew of the assembled array (`flat-timing`, `clock-skew`), the hold-buffer, SLVT and utilization shares (`check-hold-share`, `check-vt-share`, `check-utilization`), the four-state simulation (`check-fourstate`), the scan shift simulations (`scan-sim-tile`, `scan-sim-top`), the top's floorplan and pin alignment (`top-checks`), and each of them on its bad inputs (`own-cases`).

`make ci` runs its parts side by side (`make -k -j8`): the model tests, the function sign-off of both levels, the tile flow through global placement with its placement, floorplan and pin checks, the top's floorplan on views of the tile's floorplan with the floorplan and array pin checks, an early `signoff` run on the tile's global placement and on the top's floorplan, the unit benches, and the own checks on their bad inputs. In a clean clone with an empty HOME, `.ci/run` passed in 13 minutes 9 seconds at `8cc34f2`. Earlier runs on 4 threads took 20 minutes 42 seconds and 22 minutes 36 seconds while other routing and timing runs kept the 15-core machine at an average load of 20 and 25. The longest chain is the tile's synthesis (3.4 minutes of processor time), floorplan and grid (0.4 minutes), global placement (10 minutes alone at a load of 12, most of it the two repair passes of timing-driven placement) and the early run (1.5 minutes). The top's function sign-off runs beside it, and about 6 minutes of it are the proofs of the surviving mutants. Every flow stage's log ends with its wall and processor time and peak memory, which `make stage-times` collects into runs/stage_times.rst.
