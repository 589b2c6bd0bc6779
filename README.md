# Goby-GRE

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. For each candidate user it takes an interference-projected 4x4 complex Hermitian covariance, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic, rates its one or two layers, and reports group sum rates, the best group of each batch and the two dominant eigenvectors of every user. It is hardened in ASAP7 at 1.0 GHz as two levels: the tile `gre_tile`, placed twelve times as four rows of three, and the top `gre_top`, which adds the control strip with four SRAMs. **The design is not signed off.** The tile has a SIGNOFF PASS (`runs/gre_tile_route_4.rst`, commit `2d68d00`, repeated at `510db24`). The top has one too: the eighth top (`runs/gre_top_route_8.rst`) passed all 29 sign-off checks on the build of `c986fac`, with the pending rows of `256e652`, with setup +11.4 ps, hold +4.3 ps and 0 DRC and router violations. The project's own flat timing (-4.6 ps on 22 `pt_in` endpoints in func at SS) and skew (105.9 ps at SS) miss, and stand in `signoff/pending`. No release has been made: `make signoff` has not run from a clean checkout in one go, and on the current machine, about half as fast as the one before, its stages take about twice the 6 hours 50 minutes that they added up to there (`runs/gre_top_route_9.rst`).

<img src="runs/gre_top_floorplan.png" width="300" alt="gre_top floorplan: twelve tiles (blue) above the control strip with its SRAMs (orange), logic (grey) and fenced surplus (red), and the tile clock spine and row wires (green)">

| target | required | measured | run (commit) |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +7.8 ps; top +11.4 ps, every mode and corner | `runs/gre_tile_route_4.rst` (2d68d00); `runs/gre_top_route_8.rst` (c986fac) |
| hold at FF | met | tile +7.1 ps; top +4.3 ps at sign-off (func and shift, FF) | same |
| flat timing of the array | met at SS and FF, func and shift | func SS misses on 22 endpoints, `pt_in` into the row 3 west tile, worst -4.6 ps; func FF, shift SS and shift FF pass; every crossing net joined at its tile pin | `make flat-timing` on the eighth top (c986fac) |
| skew across tiles and top | 100 ps | SS late 105.9 ps (early 92.1 ps), FF late 91.4 ps | `make clock-skew` on the eighth top (c986fac) |
| hold buffers | under 8% of cell area | tile 6.26%, top 3.25%, 6.13% over the array | `make check-hold-share` on the eighth top (c986fac) |
| SLVT cells | at most 28% | tile 1.27%, top 0.41%, 1.24% over the array | `make check-vt-share` on the eighth top (c986fac) |
| utilization | tile 58 +- 1%, strip 52 +- 1% | tile 57.07%, strip 51.48%, routed | `make check-utilization` on the eighth top (c986fac) |
| outline | tile 14,650 um2, top 247,300 um2 at most | 120.96 x 120.96 um (14,631 um2), 397.44 x 622.08 um (247,239 um2) | floorplan |
| channels | at most 10 um | 8.64 um between tiles, 9.99 um from the strip to the array | `make check-utilization` |
| layers | tile M1-M6, top M1-M7, power M8-M9 | as set in the flow; the tile tree is guided on M6 and M7 | `flow/*/setup.tcl` |
| static IR drop | 0.5% tile, 2.5% top | tile VDD 0.23%; top VDD 0.78%, VSS 1.13% at sign-off | `runs/gre_tile_route_4.rst` (2d68d00); `runs/gre_top_route_8.rst` (c986fac) |
| power | reported | tile 24.6 mW; top 340.1 mW at TT | same |
| throughput at twelve tiles | one covariance per 40 cycles | 38.0 cycles per user | top bench, workload run (a4f5916) |
| size | about 450,000 cells | about 810,000 (12 x 65,362 + 25,900 at synthesis) | synthesis; plan, Size |
| bench, coverage, mutants | pass | tile: 10 runs, lines and branches 100%, mutants 30 of 30 and 17 of 20; top: 12 runs, lines 100%, branches 99.6%, mutants 28 of 30 and 19 of 20 | `signoff run ... --only lock,design,bench,coverage,mutants` (a4f5916) |
| scan | every chain shifts | tile 4 chains shift 256 bits on the finished tile's netlist; top 9 chains shift 256 bits on the eighth top's netlist | `make SCAN_STAGE=finish scan-sim-tile scan-sim-top` (c986fac) |
| four-state | no control output unknown after reset | passes | `make check-fourstate` (c986fac) |
| assertions | each seen to fail | 22 cases fire on a patched copy of the RTL; the reset stage's own case fails all three benches | `make assertion-cases`, `make -C tests/unit/tile_chain reset-stage` (a4f5916) |
| pin alignment | partners within one track, pass-through pins on their tile pin's track | 541 pins pass on the top's placed floorplan, and on the tile and the top's floorplan in CI | `make top-checks` (c986fac), `make ci` |

## Status

What is closed: the RTL and both testbenches (12 top runs and 10 tile runs pass, with coverage and the mutant bars met), the throughput goal at twelve tiles, the tile's sign-off, the flat timing method (every crossing net joined at the tile pin), CI in parallel parts, the hand-off collection (`make handoff`, run on the eighth top and the signed-off tile), and the review of the clock distribution and reset stage.

The eighth top answers the seventh top's sign-off (`runs/gre_top_route_7.rst`) with two changes to the eco stage. The 13 M6 spacing markers came from the router, which checks a wire under the tile trunk's non-default rule as if it were narrow and let signal wires run 64 nm beside the 96 nm trunk. While an eco round routes, obstructions from 80 to 112 nm beside every wide trunk wire now keep other wires away, and the eighth top's routing has no marker. The seventh top's flat-timing miss on a scan input came from a slow edge at the tile pin, which the tile's Liberty view, written at a sharp edge, does not see. The first eco round now holds the slew at every tile input that the top drives to 60 ps at SS, and that path holds +3.8 ps. A later eco round mends only what misses sign-off's limits.

What is open, each in `signoff/pending` with its figure and cause:

- `flat_timing`: in func at SS, 22 `pt_in` endpoints of the row 3 west tile miss, worst -4.6 ps. The seventh top held them by 26.4 ps, and the row 3 tile's clock pin now arrives about 5 ps earlier, but the cause has not been traced.
- `clock_skew`: the late spread at SS is 105.9 ps against 100 on the eighth top, from the strip's covariance input stage (434.6 ps) to the lower left tile (540.4 ps). The first eco round now pads strip clock leaves that arrive early against the tiles' last registers (`flow/eco_clock.tcl`), and on the ninth top's first-round layout the flat check reads 86.4 ps at SS and passes (`runs/gre_top_route_9.rst`); that top has not finished, so the row stays.
- The ninth top finished with setup 0.0 ps and hold +5.4 ps at the finish stage, after a second eco round that turned 58 pass-through hold buffers into plain buffers (`runs/gre_top_route_9.rst`); its sign-off, flat timing and skew checks have not run, so the eighth top's figures above stand.
- `make signoff` has not passed from a clean checkout in one go. Its stage times added up to about 6 hours 50 minutes on the earlier machine, and the current one runs every stage 1.4 to 2.5 times slower (the top's detailed route 2 h 10 min against 1 h 05 min), against the 5 hours aimed at. The first eco round routes every signal net again, which is the largest single stage after the route itself. No release has been tagged.


The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the test plan is [doc/verification.rst](doc/verification.rst), the integration notes are [doc/integration.rst](doc/integration.rst), the flat timing method is in [doc/flat_timing.rst](doc/flat_timing.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst). Each run that decided something has a record in [runs/](runs/README.rst), beside the table of all runs.

### Known weaknesses

- The global router takes the tile tree through the vertical channels on M4 and M5, so timing at the top's global route reads the tile pins up to 200 ps late, and the top's timing repair waits for the extracted layout in the eco stage. The guides that detailed routing follows are redrawn on M6 and M7.
- Once the tile trunk is built, the clock tree stage estimates every clock net as an M5 wire, the trunk's too, so its repair reads the tile pins late. In the sixth top it put three hold buffers on each `pt_in` path into the tiles; the first eco round met their setup with SLVT cells, and the second one turned 478 of them into plain buffers (`runs/gre_top_route_6.rst`).
- The first detailed-routing pass of the top leaves about 8,100 to 8,600 violations, mostly end-of-line keep-out and rechecks on M2, in the strip's middle column (x = 160 to 240 um) and its top 20 um below the array. The tops of this machine routed clean in 17 iterations, in 61 to 75 minutes.
- Each eco round's detailed route reworks the whole die: its first iteration took 19 to 25 minutes and left 2,700 to 8,200 violations whether 4,600 or 18,000 nets were freed (trial in `runs/gre_top_route_6.rst`), so a round that changes anything takes about 65 to 70 minutes, not the 15 that the stage aims at. The top runs two rounds. The second leaves out `repair_design`, which judged slews on its own estimate and made the eighth top's second round route the whole die again for one resized cell, and routes only the nets it touched. When the router stops on a pin without access point (DRT-1231) on a net it was not given, the round tries again with that net freed (`flow/eco_round.sh`), and only after three tries routes every signal net again. On the ninth top the second try routed 1,177 nets clean in 2 hours 4 minutes on 14 threads (`runs/gre_top_route_9.rst`).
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

`make signoff` has not passed from a clean checkout in one go. On this machine `make -j2 -k signoff` from an empty build folder at `96de837` built the tile to its views in about 62 minutes and signed it off 14 minutes later, beside the top's first stages. The top's stages took 8 minutes from synthesis to the clock tree and 65 minutes of routing (seventh top), then 101 and 97 minutes for the eighth top's two eco rounds and 2 minutes for finish and GDS. Its first `signoff` run took 51 minutes on 9 cores beside the flat timing, most of it DRC, and the own checks took about 20 minutes. With the tile's part before it, one pass adds up to about 6 hours 50 minutes, over the 5 hours aimed at. Each eco round that changes anything costs a detailed route of the whole die, and the second round of the eighth top routed again for one resized cell (`runs/gre_top_route_8.rst`, `runs/stage_times.rst`). The own checks that it runs are the flat timing and skew of the assembled array (`flat-timing`, `clock-skew`), the hold-buffer, SLVT and utilization shares (`check-hold-share`, `check-vt-share`, `check-utilization`), the four-state simulation (`check-fourstate`), the scan shift simulations (`scan-sim-tile`, `scan-sim-top`), the top's floorplan and pin alignment (`top-checks`), and each of them on its bad inputs (`own-cases`).

`make ci` runs its parts side by side (`make -k -j8`): the model tests, the function sign-off of both levels, the tile flow through global placement with its placement, floorplan and pin checks, the top's floorplan on views of the tile's floorplan with the floorplan and array pin checks, an early `signoff` run on the tile's global placement and on the top's floorplan, the unit benches, and the own checks on their bad inputs. In a clean clone with an empty HOME, `.ci/run` passed in 13 minutes 27 seconds at `437011e`, beside a `signoff` run on 6 cores, and on the current, slower machine in 16 minutes 19 seconds at `0859a4a`, beside an eco round on 14 threads. Earlier runs on 4 threads took 20 minutes 42 seconds and 22 minutes 36 seconds while other routing and timing runs kept the 15-core machine at an average load of 20 and 25. The longest chain is the tile's synthesis (3.4 minutes of processor time), floorplan and grid (0.4 minutes), global placement (10 minutes alone at a load of 12, most of it the two repair passes of timing-driven placement) and the early run (1.5 minutes). The top's function sign-off runs beside it, and about 6 minutes of it are the proofs of the surviving mutants. Every flow stage's log ends with its wall and processor time and peak memory, which `make stage-times` collects into runs/stage_times.rst.
