gre_top, tenth route: eco rounds with held wires
================================================

The tenth top repeats the ninth top's two eco rounds (:doc:`gre_top_route_9`)
from the same routed database, with ``eco_hold_wires`` on in both
(``flow/eco.tcl`` of ``cd8962a``; in the run's own clone the top's setup set
``eco_hold_wires 1`` in place of ``eco_reroute_all 1``). Every net that a round
does not route again keeps its wire as a fixed special wire while the router
runs, so the router routes only the freed nets instead of reworking the whole
die. Both rounds ran on 14 threads, the first beside a ``signoff`` run of the
tile on 8 cores and a CI run, the second alone.

Why
---

Each round's detailed route reworked the whole die. The ninth top's first
round freed every signal net (``eco_reroute_all``), and its second, with 1,177
nets freed, took 40 and 41 minutes for its first two iterations, as long as
the full route's. The trial on the tile's routed database in
:doc:`gre_top_route_9` showed the router leaving held special wires alone and
routing around them.

The rounds
----------

.. code-block:: text

   eco: 1772 nets of changed cells and 14239 nets around them to route again
   eco: 19924 nets hold their wires while 16011 are routed
   eco: 19924 held wires put back
   eco: 59 hold buffers on port paths that hold without them become BUFx2_ASAP7_75t_L
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 126 nets of changed cells and 3023 nets around them to route again
   eco: 32790 nets hold their wires while 3149 are routed
   finish: wns 0.0 ps, tns 0.0 ps, cell area 5007.7 um2, 170908 instances
   finish: worst hold 4.1 ps

The first round routed 16,011 nets, not all 35,935 of the ninth top's; the
second, 3,149. Detailed routing, violations after each iteration and wall
time:

=========  ==========================  ==========================  ======================  ======================
iteration  first round, ninth (all)    first round, tenth (held)   second round, ninth     second round, tenth
=========  ==========================  ==========================  ======================  ======================
0          8,854 (42:12)               6,720 (26:25)               1,227 (40:42)           1,999 (7:31)
1          907 (1:01:25)               1,028 (29:17)               629 (41:12)             356 (11:39)
2          575 (28:44)                 612 (13:46)                 599 (14:26)             195 (4:50)
3          24 (10:31)                  28 (7:49)                   13 (12:17)              22 (3:13)
4          1 (2:57)                    5 (1:57)                    2 (7:46)                0 (1:05)
5          1 (0:47)                    5 (0:17)                    2 (0:23)                -
6          0 (5:59)                    0 (3:43)                    0 (1:53)                -
=========  ==========================  ==========================  ======================  ======================

The ninth top's second round is its second try, after a first that stopped
on DRT-1231 at 75 minutes. Stage figures:

==========================  =====================  =====================
figure                      ninth top              tenth top
==========================  =====================  =====================
first round, stage wall     2:37:45                1:28:55
first round, router cpu     17:53:18               9:21:01
second round, stage wall    2:03:37                32:16
second round, router cpu    13:53:26 (stage)       2:48:50
finish setup, hold          0.0 ps, +5.4 ps        0.0 ps, +4.1 ps
cell area                   5,010.8 um2            5,007.7 um2
==========================  =====================  =====================

The two rounds together took 2 hours 1 minute against 4 hours 41 minutes, and
neither tried again. Each held wire goes back on its net from the copy
detached before the route. The second round, which reads the first one's
extraction, found no slew or setup miss and mended four hold endpoints.

Still open
----------

Each iteration still visits every part of the die: the first round's first
iteration took 26 minutes for 16,011 nets, because freeing every net within
3 um of a changed cell frees 14,239 nets around 1,772. In the tile trial,
``check_drc`` around the rerouted nets found corner-spacing markers between a
rerouted and a held net that the router's own check had passed; ``check_drc``
finds markers of the same kind in the signed-off tile, whose sign-off DRC
passes. Whether held routing is clean is decided by the tenth top's
``signoff`` run below.

Sign-off
--------

``signoff run signoff/gre_top.toml -j 14`` on the tenth top, in the run's own
clone with the lock at hand, failed its ``routing`` check, which the ninth top
passes with no marker:

.. code-block:: text

   FAIL  routing      5 of 14 items passed, 966 s
         fail rules/Corner_Spacing/M2: 128 in build/signoff/gre_top/routing/violations.txt
         fail rules/Corner_Spacing/M3: 273 ...
         fail rules/Corner_Spacing/M4: 25 ...
         fail rules/Corner_Spacing/M5: 2 ...
         fail rules/Lef58EolKeepOut/M2: 24 ...
         fail rules/Lef58EolKeepOut/M4: 12 ...
         fail rules/Lef58EolKeepOut/M5: 3 ...
         fail rules/Lef58SpacingEndOfLine/M2: 5 ...
         fail rules/Lef58SpacingEndOfLine/M4: 4 ...

Of the 476 markers, comparing each net's wire with the routed database before
the rounds, 313 lie between a net that a round routed again and one whose
wire is unchanged, 108 between two nets routed again (in different rounds, one
of them held in the other), and 55 involve cells that the rounds added. All are
corner-spacing and end-of-line markers: the router kept its new wires clear of
held special wires for shorts and plain spacing, but not for these rules, as
the corner-spacing marker of the tile trial's ``check_drc`` boxes had hinted. Every other check ended as follows:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 154 s
   PASS  ir           2 of 2 items passed, 965 s
   PASS  lvs          7 of 7 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1335 s

The run was stopped before its DRC deck ended, once ``routing`` had failed,
so the deck's verdict on the tenth top is unknown. So ``eco_hold_wires`` stays off in both levels' setup, and the signed-off top
remains the ninth. A held route would need the markers' nets freed and routed
again in a further held round, or the held shapes given to the router in a
form that it checks in full, before it can stand in the flow.
