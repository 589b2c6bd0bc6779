Layout and four-state checks
============================

Besides the sign-off, the project holds its layouts and its reset behaviour to
a few targets of the requirements that the sign-off does not judge in the same
terms. Each check exits with 0 when every target is met, with 1 when a target
is missed and with 2 when it cannot run (a missing file or tool, a line it
cannot read, a crash or a time-out).

Layout shares
-------------

``scripts/check_layout_shares.py`` reads the DEF of the tile and of the top
with the kit's LEF files and the tile's LEF view. A database (``.odb``) is
written out as DEF by OpenROAD first. The make targets take
``build/gre_tile/finish.def`` and ``build/gre_top/finish.def`` unless
``TILE_LAYOUT`` and ``TOP_LAYOUT`` name other stages, for example
``make check-hold-share TILE_LAYOUT=build/gre_tile/cts.odb
TOP_LAYOUT=build/gre_top/place.def``.

Logic cells are the standard cells other than fill, decap, taps and end caps
(LEF classes CORE SPACER, WELLTAP, ENDCAP and ANTENNACELL). The hold and SLVT
shares are given for the tile, for the top's own cells, and for the whole
block, which counts the tile once for every copy placed in the top.

=================  ====================================================  ===================
check              measure                                               target
=================  ====================================================  ===================
hold buffers       area of the cells named ``hold<N>`` over the area     under 8%
                   of the logic cells
SLVT cells         logic cells whose master ends in ``_SL`` over all     at most 28%
                   logic cells, by count
tile utilization   standard cells with taps, no fill or decap, over      58%, within 1 point
                   the row area
strip utilization  standard cells below the strip top and the SRAMs,     52%, within 1 point
                   over the strip less its fences
channels           gaps between neighbouring tiles, and from the south   at most 10 um
                   tile row down to the strip top
=================  ====================================================  ===================

Hold buffers are recognized by the names that ``repair_timing -hold`` gives
them, so a flow step that renames instances must keep that prefix.

These are routed layouts, so a utilization more than one point above or below
its target fails. A placed layout is held to a lower window, because the clock
tree and the repairs are still to come. That window is derived in the
floorplan document (Floorplan, section Checks).

The strip top is taken from the layout as the top edge of the hard placement
blockages that fence off the strip between its regions. A top without them
cannot be checked. The floorplan puts the strip top on a row edge at or above
the strip channel below the array, so the channel above the strip is at most
10 um.

Four-state simulation
---------------------

No control output of ``gre_top`` may be unknown (X or Z) after reset. The
control outputs are ``cov_ready``, ``eig_valid``, ``eig_last``, ``grp_valid``,
``apb_pready``, ``apb_pslverr`` and ``scan_out``. The testbench in
``tests/fourstate`` holds ``rst_n`` and ``presetn`` low from time 0,
releases ``presetn`` at 80.3 ns and ``rst_n`` at 100.3 ns, and then samples
every control output on the falling edge of ``clk`` for 2,000 cycles (200
``pclk`` cycles). ``cov_valid``, ``apb_psel``, ``apb_penable``, ``scan_en``
and ``scan_mode`` are held low and both ready inputs high. Every other input
is never driven, and every register starts unknown.

Icarus Verilog 13.0 cannot read the RTL. It rejects the packed array local
parameter ``ATAN`` (``logic [15:0][22:0]``) in ``rtl/tile/gre_tile_pkg.sv``,
and every concurrent assertion whose property uses the implication ``|->``, in
``rtl/tile/tile_core.sv`` and ``rtl/top/result_collect.sv``, also with
``-gno-assertions``. The check therefore simulates a plain Verilog
translation of the whole RTL, tiles included, which Yosys writes from
``read_slang`` at run time (``tests/fourstate/translate.tcl``). Initial
values are removed from it. The clock gate and the SRAM are simulated by the
models in ``tests/fourstate/models.v``, which give an unknown gated clock or
read word for an unknown enable.

The translation turns every ``if`` and ``case`` into multiplexers. Where a
condition is unknown, the RTL takes its ``else`` branch but the translation
gives an unknown result, so the check is at least as strict as a simulation
of the RTL would be. An unknown output that the check reports can therefore
come from this pessimism and must be traced before the RTL is changed.

``make check-fourstate`` builds in ``build/checks/fourstate``. The elaboration
of the flat translation takes about four minutes and the run about one and a
half.

Bad inputs
----------

``make check-own-cases`` runs every check on an input in ``tests/cases`` that
it must reject, and fails when a check passes one or fails for another reason.
The layout cases alone are ``make share-cases``, which CI runs at every
landing.

================================================  ===================  ===================================
input                                             check                expected failure
================================================  ===================  ===================================
``shares_hold_heavy.def``                         hold buffers         9.09% of the tile's cell area
``shares_slvt_heavy.def``                         SLVT cells           37.50% of the tile's cells
``shares_tile_dense.def``                         tile utilization     75.00%, above the window
``shares_tile_sparse.def``                        tile utilization     56.25%, below the window
``shares_top_sparse_strip.def``                   strip utilization    50.00%, below the window
``shares_top_wide_channel.def``                   channels             12.96 um between two tile columns
``no_such_tile.def`` (absent)                     hold buffers         cannot run, no DEF
``fourstate/pslverr_unreset.patch``               four-state           ``apb_pslverr`` without reset
================================================  ===================  ===================================

The patch removes the reset of ``apb_pslverr`` from ``rtl/top/apb_regs.sv``
in a copy of the RTL. The case fails to run when the patch no longer applies.
