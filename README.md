# Goby-GRE

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. For each candidate user it takes an interference-projected 4x4 complex Hermitian covariance, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic, rates its one or two layers, and reports group sum rates, the best group of each batch and the two dominant eigenvectors of every user. It is hardened in ASAP7 at 1.0 GHz as two levels: the tile `gre_tile`, placed twelve times as four rows of three, and the top `gre_top`, which adds the control strip with four SRAMs. **The design is not signed off**: the tile `gre_tile` has a SIGNOFF PASS (`runs/gre_tile_route_4.rst`, commit `2d68d00`, repeated at `96de837`), but the top `gre_top` has none. Its last sign-off (`runs/gre_top_route_5.rst`, commit `1506a73`) failed on one cell overlap left by the eco stage, one port path at -20.5 ps, port skew on the covariance input stage, a tie net's slew in shift and one DRC rule of the clock spine, and these stand in `signoff/pending`.

<img src="runs/gre_top_floorplan.png" width="300" alt="gre_top floorplan: twelve tiles (blue) above the control strip with its SRAMs (orange), logic (grey) and fenced surplus (red), and the tile clock spine and row wires (green)">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the test plan is [doc/verification.rst](doc/verification.rst), the integration notes are [doc/integration.rst](doc/integration.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/README.rst](runs/README.rst).

## Status

What is closed: the RTL and both testbenches (12 top runs and 10 tile runs pass, with coverage and the mutant bars met), the throughput goal at twelve tiles, the flat timing method (every crossing net joined at the tile pin), CI in parallel parts, the hand-off collection (`make handoff`), and the review of the new clock distribution and reset stage.

The tile: the fourth tile, rebuilt from a clean build folder, passes `signoff run signoff/gre_tile.toml --record` with setup +7.8 ps at SS, hold +7.1 ps at FF, no slew miss and a full register match (`runs/gre_tile_route_4.rst`). The same figures came out again when this machine rebuilt it from an empty folder at `96de837`.

The top: the fifth top (`runs/gre_top_route_5.rst`, commit `1506a73`) is the first built on the signed-off tile with the M7 clock spine, the new reset stage and the output stages. Its full sign-off passed the register match, the gate-level simulation of all 24 runs, hold at FF (+5.3 ps), output setup, clock slew, IR drop and power (339.6 mW). It failed on:

- one cell that the eco stage upsized in place and then locked, so that it overlaps its neighbour, which also gives one M1 short (routing, LVS) and three DRC rules at the same spot; `flow/eco.tcl` now locks only the cells that kept their master;
- `cov_valid` into the covariance input stage, -20.5 ps at SS on 25 endpoints, and that stage's port registers clocked 54.5 ps after the register mean against 50 ps;
- 24 pins on one tie-low net with 219 loads, over the slew limit in `shift` (worst 791 ps); the top's synthesis now maps one tie cell per constant pin;
- `M6.W.3` on four vertical M6 jogs of the clock spine, whose wide-wire rule doubles the M6 width;
- the reset chain in `shift` (-595.7 ps), whose exception the shift constraints lacked; with the exception now added, a timing-only run on the same top passes every shift item.

The own checks on this build: hold-buffer share (6.09% over the array), SLVT share (1.23%), utilization (tile 57.07%, strip 51.63%), floorplan and pin alignment, and the scan shift of all nine top chains and four tile chains pass. The four-state simulation fails on `eig_last`, which the output stage leaves unknown after reset while `eig_valid` is low. The flat timing of the array misses by 5.1 ps on one scan input in `func` at SS and meets every other group in both modes and corners, and the late clock spread at SS is 103.1 ps against 100 ps, both on the paths of the port rows.

| target | required | measured | run (commit) |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +7.8 ps at sign-off; top -20.5 ps in func on 25 endpoints (`cov_valid`) at its last sign-off, shift met once its constraints carry the reset-chain exception | `runs/gre_tile_route_4.rst` (2d68d00); `runs/gre_top_route_5.rst` (1506a73) |
| hold at FF | met | tile +7.1 ps, top +5.3 ps at sign-off | same |
| flat timing of the array | met at SS and FF, func and shift | joined at every tile pin, on the fifth top: func SS -5.1 ps on 1 endpoint (`scan_in[4]` into the east row 0 tile's scan input), every other group met, west pass-through by 59.3 ps or more; func FF hold met; shift met at SS and FF | `make flat-timing` (a7dae26), `runs/gre_top_route_5.rst` |
| skew across tiles and top | 100 ps | fifth top, joined parasitics: SS late 103.1 ps, early 93.2 ps, the late end on the covariance input stage; FF 78.5 and 69.6 ps | `make clock-skew` (a7dae26) |
| hold buffers | under 8% of cell area | tile 6.26%, top 2.20%, 6.09% over the array | `make check-hold-share` on the fifth top (1506a73) |
| SLVT cells | at most 28% | tile 1.27%, top 0.12%, 1.23% over the array | `make check-vt-share` on the fifth top (1506a73) |
| utilization | tile 58 +- 1%, strip 52 +- 1% | tile 57.07%, strip 51.63%, routed | `make check-utilization` on the fifth top (1506a73) |
| outline | tile 14,650 um2, top 247,300 um2 at most | 120.96 x 120.96 um (14,631 um2), 397.44 x 622.08 um (247,239 um2) | floorplan |
| channels | at most 10 um | 8.64 um between tiles, 9.99 um from the strip to the array | `make check-utilization` |
| layers | tile M1-M6, top M1-M7, power M8-M9 | as set in the flow; the tile tree is guided on M6 and M7 | `flow/*/setup.tcl` |
| static IR drop | 0.5% tile, 2.5% top | both pass at sign-off | `runs/gre_tile_route_4.rst` (2d68d00); `runs/gre_top_route_5.rst` (1506a73) |
| throughput at twelve tiles | one covariance per 40 cycles | 38.0 cycles per user | top bench, workload run (a4f5916) |
| size | about 450,000 cells | about 810,000 (12 x 65,362 + 25,900 at synthesis) | synthesis; plan, Size |
| bench, coverage, mutants | pass | tile: 10 runs, lines and branches 100%, mutants 30 of 30 and 17 of 20; top: 12 runs, lines 100%, branches 99.6%, mutants 28 of 30 and 19 of 20 | `signoff run ... --only lock,design,bench,coverage,mutants` (a4f5916) |
| scan | every chain shifts | tile 4 chains and top 9 chains shift 256 bits on the finished netlists of the signed-off tile and the fifth top | `make SCAN_STAGE=finish scan-sim-tile scan-sim-top` (08e6c0c) |
| four-state | no control output unknown after reset | fails: `eig_last` unknown after reset while `eig_valid` is low | `make check-fourstate` (08e6c0c) |
| assertions | each seen to fail | 22 cases fire on a patched copy of the RTL; the reset stage's own case fails all three benches | `make assertion-cases`, `make -C tests/unit/tile_chain reset-stage` (a4f5916) |
| pin alignment | partners within one track, pass-through pins on their tile pin's track | pass on the tile and on the top's floorplan in CI | `make ci` (8594306) |

Every open item stands in `signoff/pending` with its figure and cause: the top's setup, port skew, slew, placement, routing, LVS and DRC rows, and the own checks `flat_timing`, `clock_skew` and `fourstate`.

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

`make signoff` has not passed from a clean checkout in one go. On this machine `make -j2 -k signoff` from an empty build folder at `96de837` built the tile to its views in about 62 minutes and signed it off 14 minutes later, beside the top's first stages. The fifth top's stages took 2 hours 33 minutes (route 74 minutes and eco 70 minutes, each beside another top's route), its `signoff` run 32 minutes on 11 cores and the own checks about 20 minutes, so one pass adds up to about 4 hours 30 minutes (`runs/gre_top_route_5.rst`, `runs/stage_times.rst`). The tile's part alone, from an empty build folder to its sign-off, took about 55 minutes on an idle machine. The own checks that it runs are the flat timing and skew of the assembled array (`flat-timing`, `clock-skew`), the hold-buffer, SLVT and utilization shares (`check-hold-share`, `check-vt-share`, `check-utilization`), the four-state simulation (`check-fourstate`), the scan shift simulations (`scan-sim-tile`, `scan-sim-top`), the top's floorplan and pin alignment (`top-checks`), and each of them on its bad inputs (`own-cases`).

`make ci` runs its parts side by side (`make -k -j8`): the model tests, the function sign-off of both levels, the tile flow through global placement with its placement, floorplan and pin checks, the top's floorplan on views of the tile's floorplan with the floorplan and array pin checks, an early `signoff` run on the tile's global placement and on the top's floorplan, the unit benches, and the own checks on their bad inputs. In a clean clone on 4 threads it took 20 minutes 42 seconds and 22 minutes 36 seconds while other routing and timing runs kept the 15-core machine at an average load of 20 and 25, against 31 minutes 30 seconds at a load of 17 for the former sequence. From the processor time of each part, it would take about 15 minutes on an idle machine. The longest chain is the tile's synthesis (3.4 minutes of processor time), floorplan and grid (0.4 minutes), global placement (10 minutes alone at a load of 12, most of it the two repair passes of timing-driven placement) and the early run (1.5 minutes). The top's function sign-off runs beside it, and about 6 minutes of it are the proofs of the surviving mutants. Every flow stage's log ends with its wall and processor time and peak memory, which `make stage-times` collects into runs/stage_times.rst.
