Flat timing
===========

``gre_top`` is closed as two levels, but its paths between tiles and between a tile and the strip are judged once
the levels are put together. The array is then timed flat in OpenSTA: the top's netlist is linked with the tile's,
the top's SPEF is read for the top, the tile's SPEF is read once for each of the 12 instances with
``read_spef -path``, and the top's ``func`` constraints are read with propagated clocks. Each of the two checks loads
the array in a session of its own, one corner a session. Both exit non-zero when a bar is missed, and also when an input file, a Liberty
view, a parasitics net or a report line is missing or can't be read.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - script
     - bar
   * - flat timing
     - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold met on every path that crosses a tile edge, at SS and at FF
   * - clock skew
     - ``clock-skew``
     - ``scripts/clock_skew.tcl``
     - arrivals of ``clk`` at every flip-flop of the tiles and the strip within 100 ps, at SS and at FF

Both targets read ``build/gre_tile/finish.v``, ``build/gre_tile/finish.spef``, ``build/gre_top/finish.v`` and
``build/gre_top/finish.spef`` and write their reports to ``build/gre_top/flat/CORNER/timing/`` and
``build/gre_top/flat/CORNER/skew/``, with their logs in ``build/gre_top/flat/``. The scripts take the
files from the environment (``CORNER``, ``TILE_NETLIST``, ``TILE_SPEF``, ``TOP_NETLIST``, ``TOP_SPEF``, ``SDC``,
``OUT``), so an earlier stage can be timed the same way. Fillers, decaps and taps have no Liberty view, so they are
left out of a copy of each netlist before linking. Any other cell without a view stops the check.

Path groups
-----------

Each path is put in a group by where it starts and ends. The worst path to every endpoint is found once from each
tile's registers and once from the top's registers, SRAM clock pins and inputs. Paths from a tile are taken through
its output pins, so a path that leaves a tile and comes back into it counts as tile-to-tile.

.. list-table::
   :header-rows: 1

   * - group
     - starts at
     - ends at
     - counts
   * - tile-to-tile
     - a register of one tile
     - a register of another tile, or of the same tile after leaving it
     - yes
   * - tile-to-top
     - a register of a tile
     - a register, SRAM pin or output of the top
     - yes
   * - top-to-tile
     - a register, SRAM clock pin or input of the top
     - a register of a tile
     - yes
   * - inside-tile
     - a register of a tile
     - a register of the same tile
     - for information
   * - inside-top
     - a register, SRAM clock pin or input of the top
     - a register, SRAM pin or output of the top
     - for information

For each group and for setup and hold, the report ``flat_timing.rpt`` gives the number of endpoints, the number that
miss and the worst slack with its endpoint and path. Setup and hold are both checked at both corners. Hold inside a
tile reads 4 to 6 ps worse flat than in the tile's own run, which is why the tile keeps that margin.
Recovery and removal checks are included.

Clock skew
----------

The clock arrival is read at the pin of every flip-flop on ``clk``, in the 12 tiles through their own trees and in
the strip. Latches and clock gates are left out. The early and the late arrival are taken separately, and each must
stay within 100 ps from the first flip-flop to the last. ``clock_skew.rpt`` lists the range of each tile and of the
strip. The four SRAM clock pins are clocked about 50 ps ahead of the flip-flops, because their inputs need 50 ps of
hold. They are listed apart and are not counted in the spread.

Development runs
----------------

Until the top is routed, ``TOP_ESTIMATE=build/gre_top/place.odb`` makes the script write the top's netlist and an
estimated SPEF from its placement and time against them. Such a run says so in its output and its report and is
never a sign-off result. Because the placed top has no clock tree, its clock arrives over several nanoseconds, and
clock reconvergence pessimism is then not removed in development runs to stay within memory. The make targets
always pass the final files and fail while any of them is missing.

Parasitics at tile edges
------------------------

A net that crosses a tile edge is split between the top's SPEF and the tile's, and OpenSTA does not join the parts.
The driver of such a net sees only the wire and loads on its own side of the edge, together with the pin
capacitance of the far loads. On the final files OpenSTA also reports the loads on the driver's own side of such a
net as unannotated, and the scan loop on the north edge of the top row leaves a tile and enters it again, so a net
counts as crossing when any pin on it lies in another level or on a tile's edge. The check counts these nets (3,767
on the final files) and stops on a missing load anywhere else. On the
development inputs a tile's output buffer saw 1.56 fF of its own net and none of the channel or of the receiving
tile, so the delay of each edge crossing reads a few picoseconds short at setup. The clock crosses the same way:
the wire from the top's last clock buffer to a tile's ``clk`` pin and on to the tile's root buffer is not seen, and
on the development inputs all 12 tiles showed the same arrivals to 0.1 ps.

Failing cases
-------------

``make flat-cases`` runs each check on a bad input and requires the failure.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - must report
   * - ``TOP_SPEF=tests/cases/absent.spef``
     - flat timing
     - the missing file
   * - ``tests/cases/flat_slow_link.tcl``, 2 ns on the wire from ``cov_out_data[0]`` of the lower left tile to the
       tile above it
     - flat timing
     - a tile-to-tile setup miss of more than 1 ns, ending in the upper tile
   * - ``tests/cases/flat_late_tile.tcl``, 10 ns on the root clock buffer of the middle tile in the second row
     - clock skew
     - that tile's flip-flops as the last arrivals

The delays are large so that each case fails for its own reason even on the placed top, whose clock already
spreads over nanoseconds. The cases need the top's final files, or ``flat_case_top=TOP_ESTIMATE=build/gre_top/place.odb`` on the make
command line while the top is placed only.
