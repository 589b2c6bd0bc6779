Runs
====

Each row is one flow run of a level. Timing is at SS (0.63 V, 100 C) with 5%
derates and 30 ps of setup uncertainty, with ideal clocks up to placement.
Cell area counts standard cells and taps, without macros or fill. Utilization
is the project's own measure (``scripts/check_floorplan.py``): cell area over
row area for the tile, and cells and SRAMs over the usable strip for the top.
Hold is the worst slack at FF after the flow's own repair (for the routed tile,
sign-off's), overflow that of global routing, and DRC the detailed router's
violation count (for the top's stopped detailed route, that of its first pass). A dash marks a figure that the stage does not report.

=============================  =====  ===============  =========  ==========  ======  ========  =====  ==========  ===========
run                            level  stage            WNS (ps)   TNS (ps)    hold    overflow  DRC    cell area   utilization
=============================  =====  ===============  =========  ==========  ======  ========  =====  ==========  ===========
:doc:`gre_tile_place_1`        tile   placement        0.0        0.0         -       -         -      7,723 um2   53.0%
tile, netlist of aa63a07       tile   placement        0.0        0.0         -       -         -      7,791 um2   53.5%
:doc:`gre_tile_cts_1`          tile   clock tree       0.0        0.0         6.2     -         -      8,039 um2   55.2%
:doc:`gre_tile_route_1`        tile   global route     -59.9      -17,526.3   -       0         -      8,039 um2   55.2%
:doc:`gre_tile_route_1`        tile   routed           -65.3      -6,772.7    -10.7   0         0      8,039 um2   55.2%
top, middle bands              top    global place     -91.1      -6,749.7    -       -         -      4,300 um2   -
top, middle column             top    placement        0.0        0.0         -       -         -      4,366 um2   46.4%
top, strip channel fenced      top    placement        -155.8     -4,157.3    -       -         -      4,436 um2   52.6%
:doc:`gre_top_place_1`         top    placement        0.0        0.0         -       -         -      4,371 um2   47.0%
tile, cdd87a0                  tile   placement        0.0        0.0         -       -         -      7,716 um2   53.0%
:doc:`gre_tile_route_2`        tile   clock tree       -2.1       -8.3        -       -         -      8,392 um2   57.6%
:doc:`gre_tile_route_2`        tile   global route     -47.5      -583.0      -       0         -      8,392 um2   57.6%
:doc:`gre_tile_route_2`        tile   routed           -32.1      -307.2      -16.6   0         0      8,392 um2   57.6%
top, hand-built row buffers    top    global route     -137.9     -10,787.7   -300.4  0         -      5,021 um2   -
top, spine over middle column  top    global route     -89.9      -6,301.0    -254.6  0         -      5,240 um2   -
top, pads on each branch       top    clock tree       -58.6      -386.6      -       -         -      5,265 um2   -
top, shared pads, 25 ps hold   top    clock tree       -15.0      -86.8       -       -         -      5,185 um2   -
top, shared pads, 25 ps hold   top    global route     -92.1      -1,480.0    5.0     0         -      5,185 um2   -
:doc:`gre_top_route_1`         top    clock tree       -86.4      -4,653.7    -       -         -      4,699 um2   -
:doc:`gre_top_route_1`         top    global route     -78.6      -6,118.8    -5.2    0         -      4,699 um2   -
:doc:`gre_top_route_1`         top    detailed route   -          -           -       0         8,556  4,699 um2   -
:doc:`gre_tile_route_3`        tile   placement        0.0        0.0         -       -         -      7,787 um2   51.6%
:doc:`gre_tile_route_3`        tile   clock tree       -6.2       -18.5       -       -         -      8,435 um2   55.9%
:doc:`gre_tile_route_3`        tile   global route     -5.0       -5.0        -30.7   0         -      8,449 um2   56.0%
:doc:`gre_tile_route_3`        tile   routed           -1.4       -1.4        -42.0   0         0      8,449 um2   56.0%
:doc:`gre_top_route_2`         top    global route     -72.5      -1,712.5    8.5     0         -      4,727 um2   -
:doc:`gre_top_route_2`         top    routed           -45.0      -1,427.4    -11.8   0         0      4,727 um2   -
:doc:`gre_top_cts_3`           top    placement        -52.4      -3,961.9    -       -         -      4,349 um2   -
:doc:`gre_top_cts_3`           top    clock tree       -97.5      -8,978.2    -       -         -      4,614 um2   -
:doc:`gre_top_cts_3`           top    placement        0.0        0.0         -       -         -      4,580 um2   49.8%
:doc:`gre_top_cts_3`           top    clock tree       -14.5      -60.9       -       -         -      4,864 um2   -
:doc:`gre_tile_route_4`        tile   placement        0.0        0.0         -       -         -      7,625 um2   52.6%
:doc:`gre_tile_route_4`        tile   clock tree       -3.0       -12.8       -       -         -      8,306 um2   57.3%
:doc:`gre_tile_route_4`        tile   global route     -1.8       -2.4        13.4    0         -      8,313 um2   57.3%
:doc:`gre_top_route_3`         top    global route     -26.1      -652.7      -       0         -      4,881 um2   -
:doc:`gre_top_route_3`         top    detailed route   -          -           -       0         8,582  4,881 um2   -
:doc:`gre_tile_route_4`        tile   detailed route   0.0        0.0         -       0         0      8,313 um2   57.3%
:doc:`gre_tile_route_4`        tile   sign-off         7.8        0.0         7.1     0         0      8,313 um2   57.3%
:doc:`gre_top_route_4`         top    clock tree       -50.2      -204.2      -       -         -      4,848 um2   -
:doc:`gre_top_route_4`         top    global route     -72.2      -3,387.7    -216.7  0         -      4,869 um2   -
:doc:`gre_top_route_4`         top    detailed route   -          -           -       0         0      4,869 um2   -
:doc:`gre_top_route_5`         top    placement        0.0        0.0         -       -         -      4,600 um2   50.0%
:doc:`gre_top_route_5`         top    clock tree       0.0        0.0         -       -         -      4,879 um2   -
:doc:`gre_top_route_5`         top    global route     -43.3      -414.3      -262.6  0         -      4,904 um2   -
:doc:`gre_top_route_5`         top    routed, eco      0.0        0.0         5.3     0         0      4,939 um2   51.6%
:doc:`gre_top_route_5`         top    sign-off         -20.5      -325.2      5.3     0         0      4,939 um2   51.6%
:doc:`gre_top_route_6`         top    placement        0.0        0.0         -       -         -      4,599 um2   -
:doc:`gre_top_route_6`         top    clock tree       -1.0       -6.5        -       -         -      4,988 um2   -
:doc:`gre_top_route_6`         top    global route     -52.4      -5,665.1    -213.0  0         -      5,012 um2   -
:doc:`gre_top_route_6`         top    routed, eco      0.0        0.0         5.0     0         0      5,015 um2   -
:doc:`gre_top_route_6`         top    sign-off         8.9        0.0         5.0     0         0      5,015 um2   -
:doc:`gre_top_route_6`         top    second eco       0.0        0.0         4.9     0         0      5,002 um2   51.5%
:doc:`gre_top_route_6`         top    sign-off         14.3       0.0         4.9     0         0      5,002 um2   51.5%
:doc:`gre_top_route_7`         top    placement        0.0        0.0         -       -         -      4,599 um2   -
:doc:`gre_top_route_7`         top    clock tree       -1.0       -6.5        -       -         -      4,988 um2   -
:doc:`gre_top_route_7`         top    global route     -53.9      -5,907.9    -214.5  0         -      5,012 um2   -
:doc:`gre_top_route_7`         top    detailed route   -          -           -       0         0      5,012 um2   -
:doc:`gre_top_route_7`         top    eco, stopped     9.7        0.0         -       0         -      -           -
:doc:`gre_top_route_7`         top    second eco       0.0        0.0         5.6     0         0      4,997 um2   -
:doc:`gre_top_route_7`         top    sign-off         9.3        0.0         5.6     0         13     4,997 um2   -
:doc:`gre_top_route_8`         top    eco, 32 nm       0.0        0.0         -       0         0      5,011 um2   -
:doc:`gre_top_route_8`         top    routed, eco      0.0        0.0         4.3     0         0      5,011 um2   51.5%
:doc:`gre_top_route_8`         top    sign-off         11.4       0.0         4.3     0         0      5,011 um2   51.5%
:doc:`gre_top_route_9`         tile   sign-off         7.8        0.0         7.1     0         0      8,313 um2   57.3%
:doc:`gre_top_route_9`         top    global route     -53.9      -5,907.9    -214.5  0         -      5,012 um2   -
:doc:`gre_top_route_9`         top    detailed route   -          -           -       0         0      5,012 um2   -
:doc:`gre_top_route_9`         top    second eco       0.0        0.0         5.4     0         0      5,011 um2   -
:doc:`gre_top_route_9`         top    sign-off         10.7       0.0         5.4     0         0      5,011 um2   51.5%
:doc:`gre_top_route_10`        top    second eco       0.0        0.0         4.1     0         0      5,008 um2   -
:doc:`gre_top_route_11`        top    placement        0.0        0.0         -       -         -      4,590 um2   -
:doc:`gre_top_route_11`        top    clock tree       0.0        0.0         -       -         -      4,941 um2   -
:doc:`gre_top_route_11`        top    global route     -58.3      -4,326.1    -209.0  0         -      4,967 um2   -
:doc:`gre_top_route_11`        top    detailed route   -          -           -       0         0      4,967 um2   -
:doc:`gre_top_route_11`        top    second eco       0.0        0.0         4.0     0         0      4,979 um2   -
:doc:`gre_top_route_11`        top    sign-off         11.1       0.0         4.0     0         0      4,979 um2   51.4%
=============================  =====  ===============  =========  ==========  ======  ========  =====  ==========  ===========
