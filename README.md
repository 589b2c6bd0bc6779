# Goby-GRE

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. For each candidate user it takes an interference-projected 4x4 complex Hermitian covariance, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic, rates its one or two layers, and reports group sum rates, the best group of each batch and the two dominant eigenvectors of every user. It is hardened in ASAP7 at 1.0 GHz as two levels: the tile `gre_tile`, placed twelve times as four rows of three, and the top `gre_top`, which adds the control strip with four SRAMs.

<img src="runs/gre_top_place.png" width="260" alt="placed gre_top: twelve tiles above the control strip"> <img src="runs/gre_tile_route.png" width="260" alt="routed gre_tile, M4 and M5">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the test plan is [doc/verification.rst](doc/verification.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/README.rst](runs/README.rst).

## Status

Not signed off. Both levels have been through scan stitching, clock trees and routing. The tile is routed with no router violations and has its GDS, LEF and Liberty views. Its full `signoff` run passes 23 checks, DRC, LVS, equivalence, power and IR among them, and fails slack (setup -32.1 ps, hold -17.4 ps), electrical (slew on up to 23 pins) and rtl (register match); its figures are in `runs/signoff.csv`. The top is placed, stitched and clocked, and its global route has no overflow. Its detailed route was stopped after its first pass (8,556 violations, 61 minutes on 6 threads), so the top has no routed database, GDS or `signoff` run yet. The RTL is frozen at commit `cdd87a0` (see the plan, section RTL freeze). Open items stand in `signoff/pending`.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile routed: -32.1 ps worst setup slack on 24 endpoints at sign-off; top: -86.4 ps after its clock tree, -78.6 ps at global route | `runs/gre_tile_route_2.rst`, `runs/gre_top_route_1.rst` |
| hold at FF | met | tile routed: -17.4 ps on `res_in_valid` at sign-off; top at global route: -5.2 ps | `runs/gre_tile_route_2.rst`, `runs/gre_top_route_1.rst` |
| skew across tiles and top | 100 ps | tile 24.7 ps at sign-off; top clock tree on estimated wires: registers of strip and tiles (tile pin plus view insertion) 891 to 941 ps at SS; flat measurement not run on final files | `runs/gre_top_route_1.rst` |
| hold buffers | under 8% of cell area | tile 6.20% (5,066 cells), top 2.05% (829 cells) after the clock tree | `scripts/check_layout_shares.py hold` on `finish.def` (tile) and `cts.odb` (top) |
| SLVT cells | at most 28% | 0% (LVT only) | `scripts/check_layout_shares.py vt` |
| utilization | tile 58%, top 52% of the strip | tile 57.6% routed; strip 47.3% at placement, within the check's 6-point allowance below 52% | `scripts/check_layout_shares.py utilization`, `scripts/check_floorplan.py` |
| channels | at most 10 um | 8.64 um between tiles, 9.99 um from the strip to the array | floorplan, `runs/gre_top_route_1.rst` |
| layers | tile M1-M6, top M1-M7, power M8-M9 | as set in the flow | `flow/*/setup.tcl` |
| static IR drop | 0.5% tile, 2.5% top | tile 0.25% (1.7 mV at 23.7 mW); top not run | `signoff run signoff/gre_tile.toml`, `runs/gre_tile_route_2.rst` |
| throughput at twelve tiles | one covariance per 40 cycles | 38.0 cycles per user (29.8 at sixteen tiles) | top bench, workload run |
| size | about 450,000 cells | about 810,000 (12 x 65,362 + 25,900 at synthesis) | synthesis; see doc/plan.rst, Size |
| bench, coverage, mutants | pass | pass at both levels: lines 100%, branches 100% (tile) and 99.4% (top), mutants 30 of 30 and 17 of 20 (tile), 28 of 30 and 18 of 20 (top) | `signoff run ... --only lock,design,bench,coverage,mutants` on `cdd87a0` |
| scan | every chain shifts | tile 4 chains and top 9 chains pass the shift simulation on the stitched netlists, and the top's 9 again on its clock-tree netlist with the strip chains restitched | `make scan-sim-tile scan-sim-top`, `make SCAN_STAGE=cts scan-sim-top` |
| four-state | no control output unknown after reset | pass on the RTL | `make check-fourstate` |

The locked throughput goal of 30 cycles per user holds for sixteen tiles; at the twelve tiles set from the first synthesis the requirements accept 40, and the row stays open in `signoff/pending`.

### Known weaknesses

- The top's clock latency is about 910 ps at SS, because the tile tree is a string of repeaters of at most 60 um (global routing puts these nets on M3 to M5) and the strip is padded to the latest tile. A lower-latency tile distribution is the next clock-tree work.
- The flat timing check links both netlists and reads the SPEF of each level, but OpenSTA does not join a net that crosses a tile edge: the driver sees only the parasitics on its own side, so crossing paths read a few ps optimistic (see the flat timing document).
- The mutant survivors listed in the verification document have no better test yet.
- The step-length assertion of `tile_core` and the write-decode assertion added at RTL freeze have not been seen to fail on a bad schedule.

## Tools

The project needs the tools of the `chip` machine image: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`. Only its verdict SIGNOFF PASS counts as signed off.

## Build and test

    make tile-place top-place    # synthesis, floorplan, grid and placement of both levels
    make tile-finish tile-views tile-gds top-finish top-gds   # both levels to GDS, with the tile's hand-off views
    make signoff                 # every level from a clean checkout to GDS, signoff at both levels, and the own checks
    make ci                      # the test command: model tests, function sign-off, tile flow, early checks, unit benches

`make signoff` takes several hours: the tile's detailed route alone took 79 minutes on 8 threads with a peak of 20 GB. The own checks that it runs are the flat timing and skew of the assembled array (`flat-timing`, `clock-skew`), the hold-buffer, SLVT and utilization shares (`check-hold-share`, `check-vt-share`, `check-utilization`), the four-state simulation (`check-fourstate`), the scan shift simulations (`scan-sim-tile`, `scan-sim-top`), the top's floorplan and pin alignment (`top-checks`), and each of them on its bad inputs (`own-cases`).

`make ci` took 36 minutes (2,151 s) in the last CI run, most of it the top's mutant runs beside the tile's synthesis and placement, against the 20 minutes it aims at.
