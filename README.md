# Goby-GRE

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. For each candidate user it takes an interference-projected 4x4 complex covariance, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic in one of 16 tiles, rates its one or two layers, and reports group sum rates, the best group of each batch and the dominant eigenvectors. It is hardened in ASAP7 at 1.0 GHz as two levels: the tile `gre_tile` (placed 16 times) and the top `gre_top` with the control strip and four SRAMs.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. See the table of targets below and `signoff/pending`.

## Tools

The project needs the tools of the `chip` machine image: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, whose verdict SIGNOFF PASS is the project's sign-off.

## Test

    make ci
