# Goby-GRE

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. For each candidate user it takes an interference-projected 4x4 complex Hermitian covariance, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic, rates its one or two layers, and reports group sum rates, the best group of each batch and the two dominant eigenvectors of every user. It is hardened in ASAP7 at 1.0 GHz as two levels: the tile `gre_tile`, placed twelve times as four rows of three, and the top `gre_top`, which adds the control strip with four SRAMs.

<img src="runs/gre_top_route.png" width="260" alt="routed gre_top: twelve tiles above the control strip, M4 to M7"> <img src="runs/gre_tile_route.png" width="260" alt="routed gre_tile, M4 and M5">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the test plan is [doc/verification.rst](doc/verification.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/README.rst](runs/README.rst).

## Status

Not signed off. Both levels are routed with no router violations and have their GDS. The tile has its LEF and Liberty views, and its full `signoff` run passes 23 checks and fails slack (setup -32.1 ps, hold -17.4 ps), electrical (slew on up to 23 pins) and rtl (register match). The top was routed on that tile (`runs/gre_top_route_2.rst`), and its full `signoff` run passes 19 checks, DRC, LVS, equivalence, crossings, routing, power and the benches among them. It fails gatesim, rtl, slack (setup -51.7 ps, hold -11.8 ps), electrical, clocks, IR (3.44%) and levels; structure and exceptions failed on the configuration and pass on a rerun, and the throughput goal stays open. The figures of both runs are in `runs/signoff.csv`. The register-match failure at both levels comes from the names that synthesis gives the registers of unpacked arrays, and a tile synthesized with those arrays mapped to registers first passes rtl; that tile, routed again with repair at global route, passes 23 checks with rtl and slew met and misses setup by 1.4 ps and hold on two port paths by up to 43 ps (`runs/gre_tile_route_3.rst`). The committed tile flow holds those changes with the earlier outline; the tile and top in `runs/signoff.csv` were built before them, and the top has not been rebuilt on the new tile. The RTL is frozen at commit `cdd87a0` (see the plan, section RTL freeze). Open items stand in `signoff/pending`.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile routed: -32.1 ps worst setup slack on 24 endpoints at sign-off; top routed: -51.7 ps on 83 endpoints at sign-off, most of them port paths | `runs/gre_tile_route_2.rst`, `runs/gre_top_route_2.rst` |
| hold at FF | met | tile routed: -17.4 ps on `res_in_valid` at sign-off; top routed: -11.8 ps on 19 SRAM write-data pins at sign-off | `runs/gre_tile_route_2.rst`, `runs/gre_top_route_2.rst` |
| flat timing of the array | met at SS and FF | SS: tile-to-tile +255.3 ps, tile-to-top +31.1 ps, top-to-tile -7.4 ps (10 endpoints on `pt_in`); FF: every crossing group met, worst hold +14.1 ps | `make flat-timing` on the final netlists and SPEFs |
| skew across tiles and top | 100 ps | tile 24.7 ps at sign-off; array at SS: late spread 109.1 ps, early 98.4 ps; at FF: 68.1 and 58.8 ps | `make clock-skew` on the final netlists and SPEFs |
| hold buffers | under 8% of cell area | tile 6.20% (5,066 cells), top 2.40% (978 cells), 6.05% over the array | `make check-hold-share` on both `finish.def` |
| SLVT cells | at most 28% | 0% (LVT only) | `make check-vt-share` |
| utilization | tile 58%, top 52% of the strip | tile 57.6% routed; strip 48.85% routed, within the check's 6-point allowance below 52% | `make check-utilization` |
| channels | at most 10 um | 8.64 um between tiles, 9.99 um from the strip to the array | `make check-utilization` |
| layers | tile M1-M6, top M1-M7, power M8-M9 | as set in the flow | `flow/*/setup.tcl` |
| static IR drop | 0.5% tile, 2.5% top | tile 0.25% (1.7 mV at 23.7 mW); top 3.44% (24.1 mV at 329 mW) in the rows under an SRAM, 13 cells over 2.5% | `signoff run signoff/gre_*.toml`, `runs/gre_top_route_2.rst` |
| throughput at twelve tiles | one covariance per 40 cycles | 38.0 cycles per user (29.8 at sixteen tiles) | top bench, workload run |
| size | about 450,000 cells | about 810,000 (12 x 65,362 + 25,900 at synthesis) | synthesis; see doc/plan.rst, Size |
| bench, coverage, mutants | pass | pass at both levels: lines 100%, branches 100% (tile) and 99.4% (top) on `cdd87a0`, mutants 30 of 30 and 17 of 20 (tile), 28 of 30 and 19 of 20 (top) with the phases run | `signoff run ... --only lock,design,bench,coverage,mutants`, `signoff run ... --only lock,design,bench,mutants` |
| scan | every chain shifts | tile 4 chains and top 9 chains pass the shift simulation on the stitched netlists, and the top's 9 again on its clock-tree netlist with the strip chains restitched | `make scan-sim-tile scan-sim-top`, `make SCAN_STAGE=cts scan-sim-top` |
| four-state | no control output unknown after reset | pass on the RTL | `make check-fourstate` |
| assertions | each seen to fail | all 21 cases fire on a patched copy of the RTL | `make assertion-cases` |

The locked throughput goal of 30 cycles per user holds for sixteen tiles; at the twelve tiles set from the first synthesis the requirements accept 40, and the row stays open in `signoff/pending`.

### Known weaknesses

- The top's clock latency is about 910 ps at SS, because the tile tree is a string of repeaters of at most 60 um and the strip is padded to the latest tile. With the 5% derates, a port path that shares little of the tree loses about 100 ps to it, which is most of the top's setup misses, and the SRAM hold misses come from the same spread. A lower-latency tile distribution is the next clock-tree work.
- The flat timing check links both netlists and reads the SPEF of each level, but OpenSTA does not join a net that crosses a tile edge: it times such a net (3,767 of them) from the driver's side only, so crossing paths read a few ps optimistic (see the flat timing document).
- The survivors of the mutant draw are argued equivalent or out of the top's reach in the verification document; top mutant 16 (an inverted clock-gate clock) is equivalent only in simulation without delays.
- The step-length assertion of `tile_core` fires when a step loses its last cross-block write, but a step longer than the frame wraps past it, because the write-back is decoded modulo the half frame. Such a step is caught by the issue-window assertion when both slots run, and otherwise only by the bench results.

## Tools

The project needs the tools of the `chip` machine image: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`. Only its verdict SIGNOFF PASS counts as signed off.

## Build and test

    make tile-place top-place    # synthesis, floorplan, grid and placement of both levels
    make tile-finish tile-views tile-gds top-finish top-gds   # both levels to GDS, with the tile's hand-off views
    make signoff                 # every level from a clean checkout to GDS, signoff at both levels, and the own checks
    make ci                      # the test command: model tests, function sign-off, tile flow, early checks, unit benches

`make signoff` takes several hours: the tile's detailed route took 79 to 83 minutes on 8 threads with a peak of 20 GB, the top's 2 hours 21 minutes on 14 threads, and the top's `signoff` run 2 hours on 6 cores, most of it DRC. The own checks that it runs are the flat timing and skew of the assembled array (`flat-timing`, `clock-skew`), the hold-buffer, SLVT and utilization shares (`check-hold-share`, `check-vt-share`, `check-utilization`), the four-state simulation (`check-fourstate`), the scan shift simulations (`scan-sim-tile`, `scan-sim-top`), the top's floorplan and pin alignment (`top-checks`), and each of them on its bad inputs (`own-cases`).

`make ci` runs its parts side by side (`make -k -j8`): the model tests, the function sign-off of both levels, the tile flow through global placement with its placement, floorplan and pin checks, the top's floorplan on views of the tile's floorplan with the floorplan and array pin checks, an early `signoff` run on the tile's global placement and on the top's floorplan, the unit benches, and the own checks on their bad inputs. In a clean clone on 4 threads it took 20 minutes 42 seconds and 22 minutes 36 seconds while other routing and timing runs kept the 15-core machine at an average load of 20 and 25, against 31 minutes 30 seconds at a load of 17 for the former sequence. From the processor time of each part, it would take about 15 minutes on an idle machine. The longest chain is the tile's synthesis (3.4 minutes of processor time), floorplan and grid (0.4 minutes), global placement (10 minutes alone at a load of 12, most of it the two repair passes of timing-driven placement) and the early run (1.5 minutes). The top's function sign-off runs beside it, and about 6 minutes of it are the proofs of the surviving mutants. Every flow stage's log ends with its wall and processor time and peak memory, which `make stage-times` collects into runs/stage_times.rst.
