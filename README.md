# Goby-GRE

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. For each candidate user it takes an interference-projected 4x4 complex Hermitian covariance, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic, rates its one or two layers, and reports group sum rates, the best group of each batch and the two dominant eigenvectors of every user. It is hardened in ASAP7 at 1.0 GHz as two levels: the tile `gre_tile`, placed twelve times as four rows of three, and the top `gre_top`, which adds the control strip with four SRAMs. **The design is not released.** Both levels have a SIGNOFF PASS on the same build, the ninth top on the signed-off tile (`runs/gre_top_route_9.rst`, flow of commit `d691e7a`): the tile's with setup +7.8 ps and hold +7.1 ps (`runs/gre_tile_route_4.rst`, commit `2d68d00`), the top's, in all 29 checks, with setup +10.7 ps, hold +5.4 ps and 0 DRC markers. On that build the project's own checks pass too: flat timing of the assembled array in both modes at SS and FF, skew (87.1 ps at SS), the hold-buffer, SLVT and utilization shares, four-state, scan shift and pin alignment. What is missing is one `make signoff` run from a clean checkout that does all of it: on this machine its stages add up to about 10 hours, against the 5 aimed at and a working session of 8, so no release has been made and nothing is tagged.

<img src="runs/gre_top_floorplan.png" width="300" alt="gre_top floorplan: twelve tiles (blue) above the control strip with its SRAMs (orange), logic (grey) and fenced surplus (red), and the tile clock spine and row wires (green)">

| target | required | measured | run (commit) |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +7.8 ps; top +10.7 ps, every mode and corner | `runs/gre_tile_route_4.rst` (2d68d00); `runs/gre_top_route_9.rst` (d691e7a) |
| hold at FF | met | tile +7.1 ps; top +5.4 ps at sign-off (func and shift, FF) | same |
| flat timing of the array | met at SS and FF, func and shift | passes: worst setup +4.1 ps (func SS, a row 0 scan input), worst hold +45.5 ps (shift FF); the row 3 `pt_in` paths +34.5 ps; every crossing net joined at its tile pin | `make flat-timing` on the ninth top (d691e7a) |
| skew across tiles and top | 100 ps | SS late 87.1 ps (early 74.1 ps), FF late 90.8 ps (early 79.0 ps) | `make clock-skew` on the ninth top (d691e7a) |
| hold buffers | under 8% of cell area | tile 6.26%, top 3.21%, 6.13% over the array | `make check-hold-share` on the ninth top (d691e7a) |
| SLVT cells | at most 28% | tile 1.27%, top 0.41%, 1.24% over the array | `make check-vt-share` on the ninth top (d691e7a) |
| utilization | tile 58 +- 1%, strip 52 +- 1% | tile 57.07%, strip 51.49%, routed | `make check-utilization` on the ninth top (d691e7a) |
| outline | tile 14,650 um2, top 247,300 um2 at most | 120.96 x 120.96 um (14,631 um2), 397.44 x 622.08 um (247,239 um2) | floorplan |
| channels | at most 10 um | 8.64 um between tiles, 9.99 um from the strip to the array | `make check-utilization` |
| layers | tile M1-M6, top M1-M7, power M8-M9 | as set in the flow; the tile tree is guided on M6 and M7 | `flow/*/setup.tcl` |
| static IR drop | 0.5% tile, 2.5% top | tile VDD 0.23%; top VDD 0.78%, VSS 1.13% at sign-off | `runs/gre_tile_route_4.rst` (2d68d00); `runs/gre_top_route_9.rst` (d691e7a) |
| power | reported | tile 24.6 mW; top 340.1 mW at TT | same |
| throughput at twelve tiles | one covariance per 40 cycles | 38.0 cycles per user | top bench, workload run (a4f5916) |
| size | about 450,000 cells | about 810,000 (12 x 65,362 + 25,900 at synthesis) | synthesis; plan, Size |
| bench, coverage, mutants | pass | tile: 10 runs, lines and branches 100%, mutants 30 of 30 and 17 of 20; top: 12 runs, lines 100%, branches 99.6%, mutants 28 of 30 and 19 of 20 | `signoff run ... --only lock,design,bench,coverage,mutants` (a4f5916) |
| scan | every chain shifts | tile 4 chains shift 256 bits on the finished tile's netlist; top 9 chains shift 256 bits on the ninth top's netlist | `make SCAN_STAGE=finish scan-sim-tile scan-sim-top` (d691e7a) |
| four-state | no control output unknown after reset | passes | `make check-fourstate` (d691e7a) |
| assertions | each seen to fail | 22 cases fire on a patched copy of the RTL; the reset stage's own case fails all three benches | `make assertion-cases`, `make -C tests/unit/tile_chain reset-stage` (a4f5916) |
| pin alignment | partners within one track, pass-through pins on their tile pin's track | 541 pins pass on the top's placed floorplan, and on the tile and the top's floorplan in CI | `make top-checks` (d691e7a), `make ci` |
| `make signoff` from a clean checkout | within 5 hours | not run in one go; its stages add up to about 10 hours here (top detailed route 2 h 10 min, eco rounds 2 h 38 min and 2 h 4 min, top sign-off 1 h 33 min) | `runs/gre_top_route_9.rst` |

## Status

What is closed: the RTL and both testbenches (12 top runs and 10 tile runs pass, with coverage and the mutant bars met), the throughput goal at twelve tiles, the tile's sign-off, the top's sign-off on the ninth top, and on that build the flat timing of the array (every crossing net joined at the tile pin), the skew across tiles and top, the hold-buffer, SLVT and utilization shares, four-state, scan shift and pin alignment; CI in parallel parts, the hand-off collection (`make handoff`, run on the ninth top and the signed-off tile), and the review of the clock distribution and reset stage.

The ninth top closes the two rows that the eighth left in `signoff/pending`. Its first eco round pads the strip's clock leaves that arrive early against the tiles' last registers (`flow/eco_clock.tcl`), which took the late spread at SS from 105.9 ps to 87.1 ps. Its second round turns hold buffers on pass-through and scan-input paths into plain buffers one at a time, slowest first, while each path keeps 40 ps of hold slack over them; 58 such buffers went, and the row 3 `pt_in` paths that missed flat timing by 4.6 ps now hold +34.5 ps (`runs/gre_top_route_9.rst`).

What is open:

- `make signoff` has not run from a clean checkout in one go, so no release has been made and nothing is tagged. On this machine, which runs every stage 1.4 to 2.5 times slower than the one before, its stages add up to about 10 hours against the 5 aimed at: the tile to its views in about 1.5 hours, the top's detailed route 2 h 10 min, its two eco rounds 2 h 38 min and 2 h 4 min, and the top's sign-off 1 h 33 min on 8 cores, most of it DRC. `signoff/pending` holds no row.
- Each eco round's detailed route reworks the whole die (below). Holding every untouched wire as a fixed special wire while a round routes (`eco_hold_wires` in `flow/eco.tcl`) took the ninth top's two rounds, run again as the tenth top, from 2 h 38 min and 2 h 4 min to 1 h 29 min and 32 min, clean by the router, with setup 0.0 ps and hold +4.1 ps at finish (`runs/gre_top_route_10.rst`). That would bring `make signoff` to about 7.3 hours, still over the 5. But the tenth top's sign-off fails its `routing` check on 476 corner-spacing and end-of-line markers, nearly all between a rerouted wire and a held one, which the router does not check against held special wires, so the flow leaves the setting off and the ninth top stays the signed-off one.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the test plan is [doc/verification.rst](doc/verification.rst), the integration notes are [doc/integration.rst](doc/integration.rst), the flat timing method is in [doc/flat_timing.rst](doc/flat_timing.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst). Each run that decided something has a record in [runs/](runs/README.rst), beside the table of all runs.

### Known weaknesses

- The global router takes the tile tree through the vertical channels on M4 and M5, so timing at the top's global route reads the tile pins up to 200 ps late, and the top's timing repair waits for the extracted layout in the eco stage. The guides that detailed routing follows are redrawn on M6 and M7.
- Once the tile trunk is built, the clock tree stage estimates every clock net as an M5 wire, the trunk's too, so its repair reads the tile pins late. In the sixth top it put three hold buffers on each `pt_in` path into the tiles; the first eco round met their setup with SLVT cells, and the second one turned 478 of them into plain buffers (`runs/gre_top_route_6.rst`).
- The first detailed-routing pass of the top leaves about 8,100 to 8,600 violations, mostly end-of-line keep-out and rechecks on M2, in the strip's middle column (x = 160 to 240 um) and its top 20 um below the array. The tops of this machine routed clean in 17 iterations, in 61 to 75 minutes.
- Each eco round's detailed route reworks the whole die: its first iteration took 19 to 25 minutes and left 2,700 to 8,200 violations whether 4,600 or 18,000 nets were freed (trial in `runs/gre_top_route_6.rst`), so a round that changes anything takes about 65 to 70 minutes, not the 15 that the stage aims at. The top runs two rounds. The second leaves out `repair_design`, which judged slews on its own estimate and made the eighth top's second round route the whole die again for one resized cell, and routes only the nets it touched. When the router stops on a pin without access point (DRT-1231) on a net it was not given, the round tries again with that net freed (`flow/eco_round.sh`), and only after three tries routes every signal net again. On the ninth top the second try routed 1,177 nets clean in 2 hours 4 minutes on 14 threads (`runs/gre_top_route_9.rst`).
- The top's sign-off runs the DRC deck on 504 of the die's 2,520 windows, as `signoff` draws them (`--seed` draws others); the rest of the die has been read by the router's own checks only. The layout is judged against the GDS's wires and cells in full.
- The narrowest crossing margin in flat timing is +4.1 ps of setup at SS on a scan input of a row 0 tile in `func` mode; inside a tile it reads +7.7 ps, against the tile's +7.8 ps at sign-off.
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

`make signoff` has not passed from a clean checkout in one go. On the earlier machine `make -j2 -k signoff` from an empty build folder at `96de837` built the tile to its views in about 62 minutes and signed it off 14 minutes later, beside the top's first stages, and its stages added up to about 6 hours 50 minutes. The current machine runs every stage 1.4 to 2.5 times slower. For the ninth top it took 1 h 03 min for the tile's detailed route, 2 h 10 min for the top's, 2 h 38 min and 2 h 4 min for the two eco rounds, and 1 h 33 min for the top's `signoff` run on 8 cores (DRC 5,564 s) beside the flat timing and skew checks (10.5 to 19 minutes each, three at a time), about 10 hours in all against the 5 aimed at (`runs/gre_top_route_9.rst`, `runs/stage_times.rst`). The own checks that it runs are the flat timing and skew of the assembled array (`flat-timing`, `clock-skew`), the hold-buffer, SLVT and utilization shares (`check-hold-share`, `check-vt-share`, `check-utilization`), the four-state simulation (`check-fourstate`), the scan shift simulations (`scan-sim-tile`, `scan-sim-top`), the top's floorplan and pin alignment (`top-checks`), and each of them on its bad inputs (`own-cases`).

`make ci` runs its parts side by side (`make -k -j8`): the model tests, the function sign-off of both levels, the tile flow through global placement with its placement, floorplan and pin checks, the top's floorplan on views of the tile's floorplan with the floorplan and array pin checks, an early `signoff` run on the tile's global placement and on the top's floorplan, the unit benches, and the own checks on their bad inputs. In a clean clone with an empty HOME, `.ci/run` passed in 13 minutes 27 seconds at `437011e`, beside a `signoff` run on 6 cores, and on the current, slower machine in 16 minutes 19 seconds at `0859a4a` and in 17 minutes 49 seconds at `cd8962a`, each beside an eco round on 14 threads, and in 13 minutes 57 seconds at `ae647ea` with nothing else running. Earlier runs on 4 threads took 20 minutes 42 seconds and 22 minutes 36 seconds while other routing and timing runs kept the 15-core machine at an average load of 20 and 25. The longest chain is the tile's synthesis (3.4 minutes of processor time), floorplan and grid (0.4 minutes), global placement (10 minutes alone at a load of 12, most of it the two repair passes of timing-driven placement) and the early run (1.5 minutes). The top's function sign-off runs beside it, and about 6 minutes of it are the proofs of the surviving mutants. Every flow stage's log ends with its wall and processor time and peak memory, which `make stage-times` collects into runs/stage_times.rst.
