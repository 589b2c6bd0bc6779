# Goby-GRE

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. For each candidate user it takes an interference-projected 4x4 complex Hermitian covariance, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic, rates its one or two layers, and reports group sum rates, the best group of each batch and the two dominant eigenvectors of every user. It is hardened in ASAP7 at 1.0 GHz as two levels: the tile `gre_tile`, placed twelve times as four rows of three, and the top `gre_top`, which adds the control strip with four SRAMs.

<img src="runs/gre_top_place.png" width="260" alt="placed gre_top: twelve tiles above the control strip">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the test plan is [doc/verification.rst](doc/verification.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/README.rst](runs/README.rst).

## Status

Not signed off. Both levels are placed. The tile's clock tree is built, and its first global route has no overflow but misses setup by 60 ps on global-route parasitics. Detailed routing, GDS, views, the top's clock tree and the full `signoff` runs have not been made yet, so every layout and timing check after placement is open. The RTL is not frozen. The figures below come from commit `8bdd948` and the runs it names.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile and top placed with 0.0 ps worst slack (ideal clocks, 5% derates, 30 ps uncertainty); tile 0.0 ps after its clock tree and -59.9 ps at its first global route | `runs/gre_tile_place_1.rst`, `runs/gre_top_place_1.rst`, `runs/gre_tile_route_1.rst` |
| hold at FF | met | tile after its clock tree: 6.2 ps worst hold slack on estimated wires; top not run | `runs/gre_tile_cts_1.rst` |
| skew across tiles and top | 100 ps | inside the tile 46 ps (registers 192 to 238 ps after the clock pin, SS, estimated wires); across tiles and top not run | `runs/gre_tile_cts_1.rst` |
| hold buffers | under 8% of cell area | tile 1.5% (617 buffers) after its clock tree; top not run | `runs/gre_tile_cts_1.rst` |
| SLVT cells | at most 28% | 0% (LVT only) | synthesis of both levels |
| utilization | tile 58%, top 52% of the strip | tile sized for 58% after 10% growth, 53.0% placed; strip 51.9% at the floorplan | `runs/gre_tile_place_1.rst`, `runs/gre_top_place_1.rst` |
| channels | at most 10 um | 8.64 um between tiles | floorplan |
| layers | tile M1-M6, top M1-M7, power M8-M9 | as set in the flow | `flow/*/setup.tcl` |
| static IR drop | 0.5% tile, 2.5% top | not run | |
| throughput at twelve tiles | one covariance per 40 cycles | 38.0 cycles per user (29.8 at sixteen tiles) | top bench, workload run |
| size | about 450,000 cells | about 820,000 (12 x 66,150 + 25,900) | synthesis; see doc/plan.rst, Size |
| bench, coverage, mutants | pass | pass at both levels: lines 100%, branches 99.4 to 100%, mutants 28 of 30 and 16 to 18 of 20 | `signoff run ... --only lock,design,bench,coverage,mutants` |

Open items are listed in `signoff/pending`. The locked throughput goal of 30 cycles per user holds for sixteen tiles; at the twelve tiles set from the first synthesis the requirements accept 40, and the row stays open.

## Tools

The project needs the tools of the `chip` machine image: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`. Only its verdict SIGNOFF PASS counts as signed off.

## Build and test

    make tile-place top-place    # synthesis, floorplan, grid and placement of both levels
    make ci                      # the test command: model tests, function sign-off, tile flow, early checks, unit benches

`make ci` took 28 minutes on 15 cores in a clean clone, most of it the top's mutant runs (19 minutes) beside the tile's synthesis and placement.
