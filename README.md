# Goby-GRE

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. For each candidate user it takes an interference-projected 4x4 complex Hermitian covariance, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic, rates its one or two layers, and reports group sum rates, the best group of each batch and the two dominant eigenvectors of every user. It is hardened in ASAP7 at 1.0 GHz as two levels: the tile `gre_tile`, placed twelve times as four rows of three, and the top `gre_top`, which adds the control strip with four SRAMs. **The design is not signed off**: the tile `gre_tile` has a SIGNOFF PASS (`runs/gre_tile_route_4.rst`, commit `2d68d00`), but the top `gre_top` has none, and its misses stand in `signoff/pending`.

<img src="runs/gre_top_floorplan.png" width="300" alt="gre_top floorplan: twelve tiles (blue) above the control strip with its SRAMs (orange), logic (grey) and fenced surplus (red), and the tile clock spine and row wires (green)">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the test plan is [doc/verification.rst](doc/verification.rst), the integration notes are [doc/integration.rst](doc/integration.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/README.rst](runs/README.rst).

## Status

What is closed: the RTL and both testbenches (12 top runs and 10 tile runs pass, with coverage and the mutant bars met), the throughput goal at twelve tiles, the flat timing method (every crossing net joined at the tile pin), CI in parallel parts, the hand-off collection (`make handoff`), and the review of the new clock distribution and reset stage.

What is closed at the tile: the fourth tile, rebuilt from a clean build folder, passes `signoff run signoff/gre_tile.toml --record` with setup +7.8 ps at SS, hold +7.1 ps at FF, no slew miss and a full register match (`runs/gre_tile_route_4.rst`, figures in `runs/signoff.csv`).

What is open: the last full sign-off run of the top (commit `0c0357c`, `runs/gre_top_route_2.rst`) failed slack, electrical, clocks, IR, rtl, gatesim and levels. The work since then has answered each class at its cause but has not yet been through a sign-off run of the top:

- The top clock distribution is a spine of SLVT buffers on wide M7 over the middle tile column with M6 row wires (`runs/gre_top_cts_3.rst`). At the third top's clock tree the tile pins arrive at 250 to 322 ps at SS and the registers at a mean of 476 ps, against 744 to 772 and 914 ps before, and setup is -14.5 ps. That top's detailed route was stopped in its third pass (`runs/gre_top_route_3.rst`), so no routed top carries the new tree yet.
- Each tile's reset stage now clears with the incoming reset and releases on `clk`, gated so that a two-state random start is cleared too. The RTL benches pass from random starts; gatesim has not run on the new netlists.
- `grp_ready` and `eig_ready` now feed two-entry output stages, which took them from -97.5 and -64.4 ps to met at the top's clock tree.
- The rows below the SRAMs are removed (IR), the top's synthesis keeps register names (609 mismatches down to 118 next-state differences in `u_dispatch` and `u_sinr_rate`, cause not found), the tile's port-path hold misses are mended in the flow, and an eco stage with fill in its own session now runs in `make signoff`.
- The top's clock tree on the signed-off tile's views reads -491.5 ps at SS, on the reset chain: the tile's timing model carries the combinational arc from `rst_in_n` to the gated `rst_out_n`, which the tile's constraints declare false (`constraints/gre_tile.func.sdc`), so the top times the chain through four tiles in one cycle. The top's constraints now declare the same exception through the tile pins, and the clock tree of the same placed top then reads -56.3 ps; the top has not been routed on the new views.

| target | required | measured | run (commit) |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +7.8 ps at sign-off; top -51.7 ps on 83 endpoints at its last sign-off, -14.5 ps at the third top's clock tree | `runs/gre_tile_route_4.rst` (2d68d00); `runs/gre_top_route_2.rst` (0c0357c); `runs/gre_top_cts_3.rst` (9cbac92) |
| hold at FF | met | tile +7.1 ps at sign-off; top -11.8 ps on 19 SRAM write-data pins at its last sign-off | same |
| flat timing of the array | met at SS and FF, func and shift | joined at every tile pin, on the second top: func SS top-to-tile -36.7 ps (2 endpoints) and -10.4 ps (west row 3), tile-to-top -2.6 ps, tile-to-tile met; func FF hold +8.2 ps; shift met | `make flat-timing`, `doc/flat_timing.rst` (494b16c) |
| skew across tiles and top | 100 ps | second top, joined parasitics: SS late 109.9 ps, early 98.5 ps; FF 76.9 and 66.4 ps; third top's clock tree: tile pins within 25 ps after padding | `make clock-skew` (494b16c); `runs/gre_top_cts_3.rst` |
| hold buffers | under 8% of cell area | second top and its tile: tile 6.20%, top 2.40%, 6.05% over the array | `make check-hold-share` (0c0357c) |
| SLVT cells | at most 28% | second top and its tile: 0%; the new flow uses SLVT for clock buffers, the tile tree and the last setup repairs | `make check-vt-share` (0c0357c) |
| utilization | tile 58 +- 1%, strip 52 +- 1% | tile 57.3% routed (fourth tile); strip 49.8% at placement of the third top, in its window of 49.4 to 51.3%; routed strip 48.85% on the second top | `runs/gre_tile_route_4.rst`, `scripts/check_floorplan.py` (9cbac92); `make check-utilization` (0c0357c) |
| outline | tile 14,650 um2, top 247,300 um2 at most | 120.96 x 120.96 um (14,631 um2), 397.44 x 622.08 um (247,239 um2) | floorplan |
| channels | at most 10 um | 8.64 um between tiles, 9.99 um from the strip to the array | `make check-utilization` |
| layers | tile M1-M6, top M1-M7, power M8-M9 | as set in the flow; the tile tree is guided on M6 and M7 | `flow/*/setup.tcl` |
| static IR drop | 0.5% tile, 2.5% top | tile passes at sign-off (`runs/gre_tile_route_4.rst`, 2d68d00); top 3.44% at its last sign-off, in the rows under an SRAM, which the floorplan now removes | `runs/gre_top_route_2.rst` (0c0357c) |
| throughput at twelve tiles | one covariance per 40 cycles | 38.0 cycles per user | top bench, workload run (a4f5916) |
| size | about 450,000 cells | about 810,000 (12 x 65,362 + 25,900 at synthesis) | synthesis; plan, Size |
| bench, coverage, mutants | pass | tile: 10 runs, lines and branches 100%, mutants 30 of 30 and 17 of 20; top: 12 runs, lines 100%, branches 99.6%, mutants 28 of 30 and 19 of 20 | `signoff run ... --only lock,design,bench,coverage,mutants` (a4f5916) |
| scan | every chain shifts | second top and its tile: tile 4 chains and top 9 chains pass the shift simulation | `make scan-sim-tile scan-sim-top` (0c0357c) |
| four-state | no control output unknown after reset | pass on the RTL | `make check-fourstate` |
| assertions | each seen to fail | 22 cases fire on a patched copy of the RTL; the reset stage's own case fails all three benches | `make assertion-cases`, `make -C tests/unit/tile_chain reset-stage` (a4f5916) |
| pin alignment | partners within one track, pass-through pins on their tile pin's track | pass on the tile and on the top's floorplan in CI | `make ci` (8594306) |

Every open item stands in `signoff/pending` with its figure and cause: the top's setup, output setup, hold, slew, clock slew, IR, register match, gatesim and levels, and the own checks `flat_timing`, `clock_skew` and `utilization_strip`.

### Known weaknesses

- The global router takes the tile tree through the vertical channels on M4 and M5, so timing at the top's global route reads the tile pins up to 200 ps late, and the top's timing repair waits for the extracted layout in the eco stage. The guides that detailed routing follows are redrawn on M6 and M7.
- The first detailed-routing pass of the top leaves 7,588 to 8,582 violations, mostly end-of-line keep-out and shorts on M2 in the strip; where they lie has not been read, and the top's detailed route takes more than two hours.
- The SRAM clock pins land 70 to 110 ps ahead of the register mean against 90 ps, because each takes the register-tree tap that fits best.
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

`make signoff` has not been run from a clean checkout in one go, against the 5 hours it aims at. The tile's part, from an empty build folder to its sign-off, took about 55 minutes on this host (43 minutes of flow stages on 8 threads, of which the route stage took 27 minutes 41 seconds at a peak of 20.0 GB, and about 11 minutes of `signoff`; `runs/stage_times.rst`). The top's detailed route took 2 hours 21 minutes on 14 threads and its `signoff` run 2 hours on 6 cores, most of it DRC, on an earlier and slower host; neither has been timed again. The own checks that it runs are the flat timing and skew of the assembled array (`flat-timing`, `clock-skew`), the hold-buffer, SLVT and utilization shares (`check-hold-share`, `check-vt-share`, `check-utilization`), the four-state simulation (`check-fourstate`), the scan shift simulations (`scan-sim-tile`, `scan-sim-top`), the top's floorplan and pin alignment (`top-checks`), and each of them on its bad inputs (`own-cases`).

`make ci` runs its parts side by side (`make -k -j8`): the model tests, the function sign-off of both levels, the tile flow through global placement with its placement, floorplan and pin checks, the top's floorplan on views of the tile's floorplan with the floorplan and array pin checks, an early `signoff` run on the tile's global placement and on the top's floorplan, the unit benches, and the own checks on their bad inputs. In a clean clone on 4 threads it took 20 minutes 42 seconds and 22 minutes 36 seconds while other routing and timing runs kept the 15-core machine at an average load of 20 and 25, against 31 minutes 30 seconds at a load of 17 for the former sequence. From the processor time of each part, it would take about 15 minutes on an idle machine. The longest chain is the tile's synthesis (3.4 minutes of processor time), floorplan and grid (0.4 minutes), global placement (10 minutes alone at a load of 12, most of it the two repair passes of timing-driven placement) and the early run (1.5 minutes). The top's function sign-off runs beside it, and about 6 minutes of it are the proofs of the surviving mutants. Every flow stage's log ends with its wall and processor time and peak memory, which `make stage-times` collects into runs/stage_times.rst.
