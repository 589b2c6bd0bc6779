gre_top, routed
===============

The second route of the top starts from the clock-tree database of
:doc:`gre_top_route_1` and the tile views of :doc:`gre_tile_route_2`. Two
changes in ``flow/gre_top/route.tcl`` answer the first attempt, whose detailed
route had 8,556 violations after its first pass, 2,619 of them end-of-line
keep-out and 827 shorts on M2:

* global routing derates M2 by 0.45, M3 by 0.3 and M4 to M7 by 0.2, in place of
  0.25 on every layer, so that fewer nets are given M2 between the strip's cell
  rows;
* the top is repaired on the global-route parasitics (``repair_design``, setup
  with a 20 ps margin, hold with 10 ps and the hold cells freed) before detailed
  routing starts.

Global routing
--------------

Global routing had no overflow with the new derates. The repair took the total
negative slack to a third and left hold positive, but hardly moved the worst
path:

.. code-block:: text

   global_route_before_repair: wns -75.5 ps, tns -5942.9 ps, cell area 4698.9 um2, 48782 instances
   global_route_before_repair: worst hold -4.8 ps
   [INFO RSZ-0032] Inserted 143 hold buffers.
   global_route: wns -72.5 ps, tns -1712.5 ps, cell area 4726.7 um2, 49005 instances
   global_route: worst hold 8.5 ps

The misses that stay are port paths: ``scan_out[5]`` from the north-west tile
and ``grp_ready``, ``cov_valid`` and ``scan_in`` into the strip and the tiles.
Their budgets count from the mean clock arrival of the registers (about 915 ps
at SS), and the late launch and early capture of a path that shares little of
the tree differ by about 100 ps at that latency with the 5% derates. Hold
repair has also put delay cells on some of these inputs (``hold7089`` on
``cov_valid`` gives 99 ps at SS), because the same spread works against hold
at FF. On the global-route parasitics the tile clock pins arrive between 744 and
772 ps at SS, and the strip's registers at 914 ps on average.

Detailed routing
----------------

Detailed routing ran on 14 threads and ended with no violations after 2 hours
21 minutes, with a peak of 15.5 GB. The first pass took 32 minutes (61 on 6
threads before) and left 7,588 violations, still mostly on M2:

================  ==========  ===========
iteration         violations  minutes
================  ==========  ===========
0                 7,588       32
1                 1,055       51
2                 541         22
3                 5           15
4, 5              3           4
stubborn tiles    0           17
================  ==========  ===========

Finish
------

``flow/gre_top/finish.tcl`` extracts the routed top and times it at SS and FF
with the SPEF read at each corner:

.. code-block:: text

   finish: wns -45.0 ps, tns -1427.4 ps, cell area 4726.7 um2, 167311 instances
   finish: worst hold -11.8 ps

The worst setup path is ``cov_valid`` into ``u_cov_ingress.u_input_stage``,
launched at 865 ps and captured at 746 ps, through a 99 ps hold cell. The worst
hold path ends on the write data of an eigenvector SRAM, which needs 50 ps of
hold and is clocked 43 ps after the register that drives it at FF.

``flow/gds.py`` streams the top with the tile's GDS (140 MB). The layout
picture was ``runs/gre_top_route.png`` (M4 to M7), since redrawn from the ninth top.

=============================  ==============  ==============
figure                         global route 1  this run
=============================  ==============  ==============
setup at global route, SS      -78.6 ps        -72.5 ps
hold at global route, FF       -5.2 ps         8.5 ps
detailed route                 stopped         0 violations
setup after extraction, SS     -               -45.0 ps
hold after extraction, FF      -               -11.8 ps
=============================  ==============  ==============

What is left
------------

The port misses at the top and the SRAM hold both come from the clock latency
of about 910 ps at SS, which the hand-built tile spine sets. A shorter tile
distribution (larger repeaters on the upper layers, with their routing layers
fixed so that global routing cannot move them to M3) is the fix. The routed top
was not repaired by ECO, because an incremental detailed route on the tile ran
over the whole block for 50 minutes.

Sign-off
--------

``signoff run signoff/gre_top.toml --record -j 6`` on the routed top, its GDS
and the views and GDS of :doc:`gre_tile_route_2` took 2 hours 6 minutes, and its DRC of
504 windows ran through nearly all of it. The figures are in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 83 s
   FAIL  electrical   11 of 13 items passed, 283 s
           fail slew/func/SS: 2 pins over; worst u_result_collect.low_half[1]$_DFF_P_/D 0.3239 ns (at most 0.32)
   FAIL  slack        30 of 42 items passed, 294 s
           fail setup/func/SS: -0.0517 ns (at least 0), cov_valid to u_cov_ingress.u_input_stage.out_data[8]$_DFFE_PP_/D; 83 of 12869 endpoints miss
           fail output_setup/func/SS: -0.006825 ns (at least 0), g_row[0].g_col[2].u_tile/scan_dn_out[1] to scan_out[5]
           fail hold/func/FF: -0.011782 ns (at least 0), u_result_collect.low_half[11]$_DFF_P_/QN to g_eig_ram[1].u_eig_ram.u_ram/wd_in[11]; 19 of 12861 endpoints miss
           fail setup/shift/SS: -3.9677 ns (at least 0), scan_in[8] to u_apb_regs.u_handshake.request_data[39]$_DFFE_PP_/SI
           fail output_setup/shift/SS: -3.3131 ns (at least 0), rst_n to cov_ready; 5 of 739 endpoints miss
   PASS  crossings    7 of 7 items passed, 318 s
   PASS  bench        16 of 16 items passed, 1058 s
   FAIL  clocks       14 of 16 items passed, 1330 s
           fail slew/func/TT: 72.13 ps (at most 60), u_result_collect.result_lambda1[9]$_DFF_P_/CLK; 10 of 4596 pins over
   PASS  routing      6 of 6 items passed, 1333 s
   PASS  lvs          7 of 7 items passed, 1391 s
   FAIL  ir           1 of 2 items passed, 1633 s
           fail drop/VDD: 3.4447 % (at most 2.5), 24.1 mV at wire5900 (73.656, 2.16)
   PASS  power        4 of 4 items passed, 1162 s
   FAIL  gatesim      0 of 24 items passed, 1313 s
   FAIL  rtl          5 of 6 items passed, 2301 s
   PASS  drc          3 of 3 items passed, 7507 s
   SIGNOFF FAIL gre_top (not signed off): 19 passed; failed: gatesim, rtl, structure, ir, slack, clocks, electrical, exceptions, levels; open: goals

Three of the failures were in the configuration and are mended:

* ``structure`` listed the reserved bits of the group result word, which are 0,
  and APB write data bits 31:16, which no register reads. Both stand under
  ``[[allow]]`` in ``signoff/gre_top.toml`` with the interface's reason.
* In the ``shift`` SDC, ``scan_in[8]`` and ``scan_out[8]`` still belonged to
  ``clk``, although the APB chain shifts on ``pclk`` (the func SDC had them on
  ``pclk``), and the 1 ns bound from the resets also held the path from
  ``rst_n`` through the reset bypass to ``cov_ready``, whose output delay is
  4 ns. The scan ports now belong to ``pclk``, and the resets have a 6 ns bound
  to the outputs.
* ``exceptions`` wanted a reason right above that new bound: the SDC was edited
  while this run was in progress, so ``exceptions`` read the new file and
  ``slack`` the old one.

A second run with the mended files, ``signoff run signoff/gre_top.toml --only
structure,slack,exceptions,sdc,constrained -j 4``, passes structure, exceptions,
sdc and constrained. Slack then fails only in func and on the hold twins of the
func paths in shift:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 56 s
   FAIL  slack        36 of 42 items passed, 220 s
           fail setup/func/SS: -0.0517 ns (at least 0), cov_valid to u_cov_ingress.u_input_stage.out_data[8]$_DFFE_PP_/D; 83 of 12869 endpoints miss
           fail output_setup/func/SS: -0.006825 ns (at least 0), g_row[0].g_col[2].u_tile/scan_dn_out[1] to scan_out[5]
           fail hold/func/TT: -0.001376 ns (at least 0), u_result_collect.result_exponent[0]$_DFF_P_/QN to u_sinr_rate.a_shift[0]$_DFF_P_/D
           fail hold/func/FF: -0.011782 ns (at least 0), u_result_collect.low_half[11]$_DFF_P_/QN to g_eig_ram[1].u_eig_ram.u_ram/wd_in[11]; 19 of 12861 endpoints miss
   PASS  exceptions   3 of 3 items passed, 966 s
   PASS  constrained  19 of 19 items passed, 966 s
   PASS  sdc          21 of 21 items passed, 969 s

The others stand in ``signoff/pending``. ``gatesim`` stops at the first clock
edge on the tile's ``done_held`` assertion from every start: a tile takes its
reset from one plain register of the column's reset chain, so from a random
start it runs for up to four cycles with a random reset flop and random state
before the core reset reaches it, and the tile RTL that stands for the tile in
the top's gate-level runs carries its assertions. The RTL benches start from
zero and do not see it. ``rtl`` fails on the names of unpacked arrays, as in
the tile (:doc:`gre_tile_route_3`), and on registers that synthesis moves. The
IR drop is in the bottom row under the covariance SRAM ``g_cov_ram[1]``.

Own checks on the routed top
----------------------------

=================================  ============================================================
check                              result
=================================  ============================================================
``make check-hold-share``          tile 6.20%, top 2.40% (978 cells), 6.05% over the array
``make check-vt-share``            0% SLVT
``make check-utilization``         strip 48.85%, channels 8.64 and 9.99 um
``make flat-timing``, SS           FAIL: top-to-tile setup -7.4 ps on 10 ``pt_in`` endpoints
``make flat-timing``, FF           PASS: worst crossing hold +14.1 ps
``make clock-skew``, SS             FAIL: late spread 109.1 ps, early 98.4 ps
``make clock-skew``, FF             PASS: late spread 68.1 ps, early 58.8 ps
=================================  ============================================================

The flat timing check first stopped on final files: OpenSTA leaves the near-side
loads of a net that crosses a tile edge unannotated too, as well as the far
side, and on the north edge of the top row the scan loop leaves a tile and
enters it again. Both kinds of net are now counted as crossing nets (3,767),
and any other gap still stops the check. The skew check counted the SRAM clock
pins, which are clocked early on purpose, in the strip's spread although its
report said otherwise; they are now left out.
