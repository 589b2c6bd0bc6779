# Goby-GRE

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. For each candidate user it takes an interference-projected 4x4 complex Hermitian covariance, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic, rates its one or two layers, and reports group sum rates, the best group of each batch and the two dominant eigenvectors of every user. It is hardened in ASAP7 at 1.0 GHz as two levels: the tile `gre_tile`, placed twelve times as four rows of three, and the top `gre_top`, which adds the control strip with four SRAMs. **The design is not released.** The current RTL, which includes the APB crossing mend of `47ab912` and `ace72c5`, has a SIGNOFF PASS at both levels on one build, the eleventh top on the rebuilt tile (`runs/gre_top_route_11.rst`). That build came from `make -j2 -k signoff` in a clean clone at `ace72c5` with an empty build folder. The make was stopped once after the top's detailed route and went on at `cde5b54`, which gives the top's eco rounds 14 threads. The tile's sign-off gives setup +7.8 ps and hold +7.1 ps, the same figures as the fourth tile (`runs/gre_tile_route_4.rst`), and the top's, in all 29 checks, gives setup +11.1 ps, hold +4.0 ps and 0 DRC markers. On that build the project's own checks pass too: flat timing of the assembled array in both modes at SS and FF, skew (72.6 ps at SS), the hold-buffer, SLVT and utilization shares, four-state, scan shift and pin alignment. The run took 4 hours 40 minutes on this machine. No uninterrupted `make signoff` has been run yet, so the 5-hour target is not shown, no release has been made and nothing is tagged.

<img src="runs/gre_top_floorplan.png" width="300" alt="gre_top floorplan of the eleventh top: twelve tiles (blue) above the control strip with its SRAMs (orange), logic (grey) and fenced surplus (red), and the tile clock spine and row wires (green)">

| target | required | measured | run (commit) |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +7.8 ps; top +11.1 ps, every mode and corner | `runs/gre_tile_route_4.rst` (2d68d00), repeated in `runs/gre_top_route_11.rst`; `runs/gre_top_route_11.rst` (ace72c5, eco rounds at cde5b54) |
| hold at FF | met | tile +7.1 ps; top +4.0 ps at sign-off (func and shift, FF) | same |
| flat timing of the array | met at SS and FF, func and shift | passes: worst setup +7.8 ps (func SS, a row 0 scan input), worst hold +30.2 ps (func FF, into the strip's result collector); the row 3 `pt_in` paths +37.1 ps; every crossing net joined at its tile pin | `make flat-timing` on the eleventh top (ace72c5) |
| skew across tiles and top | 100 ps | SS late 72.6 ps (early 64.4 ps), FF late 64.7 ps (early 55.0 ps) | `make clock-skew` on the eleventh top (ace72c5) |
| hold buffers | under 8% of cell area | tile 6.26%, top 2.89%, 6.12% over the array | `make check-hold-share` on the eleventh top (ace72c5) |
| SLVT cells | at most 28% | tile 1.27%, top 0.13%, 1.23% over the array | `make check-vt-share` on the eleventh top (ace72c5) |
| utilization | tile 58 +- 1%, strip 52 +- 1% | tile 57.07%, strip 51.43%, routed | `make check-utilization` on the eleventh top (ace72c5) |
| outline | tile 14,650 um2, top 247,300 um2 at most | 120.96 x 120.96 um (14,631 um2), 397.44 x 622.08 um (247,239 um2) | floorplan |
| channels | at most 10 um | 8.64 um between tiles, 9.99 um from the strip to the array | `make check-utilization` |
| layers | tile M1-M6, top M1-M7, power M8-M9 | as set in the flow; the tile tree is guided on M6 and M7 | `flow/*/setup.tcl` |
| static IR drop | 0.5% tile, 2.5% top | tile VDD 0.23%; top VDD 0.78%, VSS 1.10% at sign-off | `runs/gre_top_route_11.rst` (ace72c5) |
| power | reported | tile 24.6 mW; top 339.9 mW at TT | same |
| throughput at twelve tiles | one covariance per 40 cycles | 38.0 cycles per user | top bench, workload run (ace72c5) |
| size | about 450,000 cells | about 810,000 (12 x 65,362 + 25,900 at synthesis) | synthesis; plan, Size |
| bench, coverage, mutants | pass | tile: 10 runs, lines and branches 100%, mutants 30 of 30 and 17 of 20; top: 12 runs, lines 100%, branches 99.6%, mutants 28 of 30 and 19 of 20 | `signoff run ... --only lock,design,bench,coverage,mutants` (tile a4f5916, top ace72c5) |
| scan | every chain shifts | tile 4 chains shift 256 bits on the finished tile's netlist; top 9 chains shift 256 bits on the eleventh top's netlist | `make SCAN_STAGE=finish scan-sim-tile scan-sim-top` (ace72c5) |
| four-state | no control output unknown after reset | passes | `make check-fourstate` (ace72c5) |
| assertions | each seen to fail | 22 cases fire on a patched copy of the RTL; the reset stage's own case fails all three benches | `make assertion-cases`, `make -C tests/unit/tile_chain reset-stage` (a4f5916) |
| pin alignment | partners within one track, pass-through pins on their tile pin's track | 541 pins pass on the top's placed floorplan, and on the tile and the top's floorplan in CI | `make top-checks` (ace72c5), `make ci` |
| `make signoff` from a clean checkout | within 5 hours | not shown: 4 h 40 min from a clean clone, with one stop after the top's route (top route 1 h 05 min, eco rounds 44 min and 59 min, top sign-off 32 min) | `runs/gre_top_route_11.rst` |

## Status

What is closed: the RTL and both testbenches (12 top runs and 10 tile runs pass, with coverage and the mutant bars met), the throughput goal at twelve tiles, the tile's sign-off, the top's sign-off on the eleventh top, and on that build the flat timing of the array (every crossing net joined at the tile pin), the skew across tiles and top, the hold-buffer, SLVT and utilization shares, four-state, scan shift and pin alignment; CI in parallel parts, the hand-off collection (`make handoff`, run on the eleventh top and its tile), and the review of the clock distribution and reset stage.

The eleventh top is the layout of the APB crossing mend, which changes only the strip's `cdc_handshake`: a core reset alone no longer changes the acknowledge's sequence bit and read data, and `presetn` no longer changes the request's sequence bit while the core may take it. The top bench's apbreset run sweeps `rst_n` across a read in 1 ns steps and fails on the handshake before the mend. No ECO script or patch was needed, because the whole design was routed again from the committed flow. Its first eco round pads the strip's clock leaves that arrive early against the tiles' last registers (`flow/eco_clock.tcl`), and its second turns hold buffers on port paths that hold without them into plain buffers (`runs/gre_top_route_11.rst`).

What is open:

- No uninterrupted `make signoff` has run from a clean checkout, so no release has been made and nothing is tagged. The eleventh top's run took 4 hours 40 minutes, with one stop after the top's route to give the eco rounds 14 threads. In that run the own checks ended with `own checks failed: flat-timing`, because the own checks and the flat cases stitched the parasitics side by side and the first flat timing session read a half-written SPEF. That session passed when run again alone on the same files, and `make signoff` now stitches once (`722b4cb`). `signoff/pending` holds no row.
- Each eco round's detailed route reworks the whole die (below). Holding every untouched wire as a fixed special wire while a round routes (`eco_hold_wires` in `flow/eco.tcl`) took the ninth top's two rounds, run again as the tenth top, from 2 h 38 min and 2 h 4 min to 1 h 29 min and 32 min, clean by the router, with setup 0.0 ps and hold +4.1 ps at finish (`runs/gre_top_route_10.rst`). But the tenth top's sign-off fails its `routing` check on 476 corner-spacing and end-of-line markers, nearly all between a rerouted wire and a held one, which the router does not check against held special wires, so the flow leaves the setting off.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the test plan is [doc/verification.rst](doc/verification.rst), the integration notes are [doc/integration.rst](doc/integration.rst), the flat timing method is in [doc/flat_timing.rst](doc/flat_timing.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst). Each run that decided something has a record in [runs/](runs/README.rst), beside the table of all runs.

### Known weaknesses

- The global router takes the tile tree through the vertical channels on M4 and M5, so timing at the top's global route reads the tile pins up to 200 ps late, and the top's timing repair waits for the extracted layout in the eco stage. The guides that detailed routing follows are redrawn on M6 and M7.
- Once the tile trunk is built, the clock tree stage estimates every clock net as an M5 wire, the trunk's too, so its repair reads the tile pins late. In the sixth top it put three hold buffers on each `pt_in` path into the tiles; the first eco round met their setup with SLVT cells, and the second one turned 478 of them into plain buffers (`runs/gre_top_route_6.rst`).
- The first detailed-routing pass of the top leaves about 8,100 to 8,600 violations, mostly end-of-line keep-out and rechecks on M2, in the strip's middle column (x = 160 to 240 um) and its top 20 um below the array. The eleventh top's route left 8,437 after its first pass and routed clean in five iterations, in 65 minutes.
- Each eco round's detailed route reworks the whole die: its first iteration took 19 to 25 minutes and left 2,700 to 8,200 violations whether 4,600 or 18,000 nets were freed (trial in `runs/gre_top_route_6.rst`), so a round that changes anything takes about 65 to 70 minutes, not the 15 that the stage aims at. The top runs two rounds. The second leaves out `repair_design`, which judged slews on its own estimate and made the eighth top's second round route the whole die again for one resized cell, and routes only the nets it touched. When the router stops on a pin without access point (DRT-1231) on a net it was not given, the round tries again with that net freed (`flow/eco_round.sh`), and only after three tries routes every signal net again. On the eleventh top the first round routed 35,534 nets in 44 minutes, and the second round's first try stopped on DRT-1231 after 25 minutes; its second try routed 1,786 nets clean, 59 minutes for the stage, all on 14 threads (`runs/gre_top_route_11.rst`).
- The top's sign-off runs the DRC deck on 504 of the die's 2,520 windows, as `signoff` draws them (`--seed` draws others); the rest of the die has been read by the router's own checks only. The layout is judged against the GDS's wires and cells in full.
- The narrowest crossing margin in flat timing is +7.8 ps of setup at SS on a scan input of a row 0 tile in `func` mode; inside a tile it reads +7.7 ps, against the tile's +7.8 ps at sign-off.
- The SRAM clock pins land 75 to 93 ps ahead of the register mean at the clock tree stage against 90 ps, because each takes the register-tree tap that fits best.
- The strip's port registers are padded only to within the skew allowance of the latest register, so one can sit early of the mean from which the port budgets count (review finding T9).
- The survivors of the mutant draw are argued equivalent or out of the top's reach in the verification document; top mutant 16 (an inverted clock-gate clock) is equivalent only in simulation without delays.
- A `presetn` pulse clears the request's sequence bit one `pclk` edge after it drops the request, so the mend rests on the core's request synchronizer seeing the request low within one `pclk` cycle (about 3 ns of `clk` against 10 ns). A `pclk` faster than about a third of `clk` would need the clear held until the acknowledge is seen low.
- No user of the tagerr case breaks two tag rules at once, so the rule that such a user counts once in `ERROR_COUNT` is checked by the model's test and the bench's expectation, but not exercised on the RTL.
- The step-length assertion of `tile_core` fires when a step loses its last cross-block write, but a step longer than the frame wraps past it, because the write-back is decoded modulo the half frame. Such a step is caught by the issue-window assertion when both slots run, and otherwise only by the bench results.

## Tools

The project needs the tools of the `chip` machine image: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`. Only its verdict SIGNOFF PASS counts as signed off.

## Build and test

    make tile-place top-place    # synthesis, floorplan, grid and placement of both levels
    make tile-finish tile-views tile-gds top-finish top-gds   # both levels to GDS, with the tile's hand-off views
    make signoff                 # every level from a clean checkout to GDS, signoff at both levels, and the own checks
    make ci                      # the test command: model tests, function sign-off, tile flow, early checks, unit benches
    make handoff                 # views, netlists, SPEF, SDC and a manifest of both levels, from finished builds

`make signoff` has not run from a clean checkout without a stop. For the eleventh top, `make -j2 -k signoff` from an empty build folder at `ace72c5` on this machine (15 cores, an AMD EPYC) built the tile to its views in about 50 minutes, with 32 minutes of detailed route, and signed it off beside the top's first stages. The top's detailed route took 1 h 05 min. The make was stopped there and went on at `cde5b54`, whose eco rounds take 14 threads: 44 and 59 minutes. The top's `signoff` run took 32 minutes (DRC 1,696 s), and the own checks ran beside it (flat timing 8.5 to 10.6 minutes a session, two at a time). From start to the last own check it took 4 hours 40 minutes (`runs/gre_top_route_11.rst`, `runs/stage_times.rst`). The own checks that it runs are the flat timing and skew of the assembled array (`flat-timing`, `clock-skew`), the hold-buffer, SLVT and utilization shares (`check-hold-share`, `check-vt-share`, `check-utilization`), the four-state simulation (`check-fourstate`), the scan shift simulations (`scan-sim-tile`, `scan-sim-top`), the top's floorplan and pin alignment (`top-checks`), and each of them on its bad inputs (`own-cases`).

`make ci` runs its parts side by side (`make -k -j8`): the model tests, the function sign-off of both levels, the tile flow through global placement with its placement, floorplan and pin checks, the top's floorplan on views of the tile's floorplan with the floorplan and array pin checks, an early `signoff` run on the tile's global placement and on the top's floorplan, the unit benches, and the own checks on their bad inputs. In a clean clone with an empty HOME, `.ci/run` passed in 13 minutes 27 seconds at `437011e`, beside a `signoff` run on 6 cores, and on the current, slower machine in 16 minutes 19 seconds at `0859a4a` and in 17 minutes 49 seconds at `cd8962a`, each beside an eco round on 14 threads, and in 13 minutes 57 seconds at `ae647ea` with nothing else running. On the current machine it passed in 13 minutes 20 seconds at `ace72c5`, beside the top's detailed route on 8 threads, and in 10 minutes 59 seconds at `58f53b9`, beside `make handoff`. Earlier runs on 4 threads took 20 minutes 42 seconds and 22 minutes 36 seconds while other routing and timing runs kept the 15-core machine at an average load of 20 and 25. The longest chain is the tile's synthesis (3.4 minutes of processor time), floorplan and grid (0.4 minutes), global placement (10 minutes alone at a load of 12, most of it the two repair passes of timing-driven placement) and the early run (1.5 minutes). The top's function sign-off runs beside it, and about 6 minutes of it are the proofs of the surviving mutants. Every flow stage's log ends with its wall and processor time and peak memory, which `make stage-times` collects into runs/stage_times.rst.
