Scan
====

Every register is an ``SDFH`` scan flop except the flops of the reset
synchronizers (``rst_sync``), which keep their asynchronous clear. These are the
two flops of each of the strip's two synchronizers and the one-flop reset stage
of every tile. The flow swaps the flops in before placement with ``SE`` on the
scan enable, and stitches the chains after placement in the ``scan`` stage of each level
(``flow/gre_tile/scan.tcl``, ``flow/gre_top/scan.tcl``). The stage reads
``place.odb`` and writes ``scan.odb``, ``scan.def`` and ``scan_chains.txt``,
which gives each chain's name, length, first flop and last flop on one line.
``SDFH`` has only the inverted output ``QN``, so every stage inverts, and a
chain of odd length returns its input inverted.

Tile segments
-------------

The tile holds four segments of nearly equal length. Its flops are split by x
into four columns of equal count, which go to the segments west to east in the
order of their pins. Each segment crosses the tile from its input pin to its
output pin.

=========  ===================  ===================  =====
segment    input                output               flops
=========  ===================  ===================  =====
``up0``    ``scan_up_in[0]``    ``scan_up_out[0]``   1,212
``up1``    ``scan_up_in[1]``    ``scan_up_out[1]``   1,212
``dn0``    ``scan_dn_in[0]``    ``scan_dn_out[0]``   1,212
``dn1``    ``scan_dn_in[1]``    ``scan_dn_out[1]``   1,213
=========  ===================  ===================  =====

The ``up`` inputs and the ``dn`` outputs are on the south edge, the others on
the north edge.

Top chains
----------

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chain ``2c + k`` of
tile column ``c`` enters the column's bottom tile on ``scan_up_in[k]``, runs up
through segment ``up<k>`` of all four tiles, turns at the top tile's north edge
and comes down through segment ``dn<k>`` of all four tiles, so that it holds
four times the sum of the two segments. The strip's core registers are split
by x into a west and an east chain, and its APB registers form one chain, so
that every chain stays in one clock domain.

=========  ========  ===================================  =====
chain      clock     flops                                count
=========  ========  ===================================  =====
0, 2, 4    ``clk``   ``up0`` and ``dn0`` of four tiles    9,696
1, 3, 5    ``clk``   ``up1`` and ``dn1`` of four tiles    9,700
6          ``clk``   strip core registers, west half      2,258
7          ``clk``   strip core registers, east half      2,259
8          ``pclk``  strip APB registers                  69
=========  ========  ===================================  =====

The six flops of the APB block's three two-flop synchronizers (the core reset
flag and both directions of the handshake) are scan flops outside every chain.
Their ``SI`` is tied to their own ``D``, so they capture the same signal in
shift as in functional operation, and no chain ends on a synchronizer's first
stage or leaves from one.

Order
-----

A chain starts at its input pin and takes as its next flop the nearest, by
Manhattan distance, of the next 24 flops along a guide path. The window keeps
the chain moving towards its output pin and leaves no stragglers behind. In the
tile the path runs from the input pin along the middle of the segment's column
to the output pin. In the strip it leaves the pins along one side of the
chain's area and comes back along the other, because both pins of a strip
chain sit side by side on the south edge. After stitching, ``repair_design``
buffers the long hops and ``detailed_placement`` legalizes the buffers.

OpenSTA times the hold of ``SI`` with the scan enable held low as well, so the
hold repair of the clock tree stage in ``func`` also covers the shift paths.

Shift check
-----------

``make scan-sim-tile`` and ``make scan-sim-top`` simulate the netlist of a
stage (``SCAN_STAGE``, ``scan`` by default, ``finish`` for the final netlist)
in Verilator. Cell behaviour comes from the TT Liberty through Yosys
``read_liberty``. The clock gate and the tap cell, which the Liberty leaves
without a function, are modelled in ``tests/scan/missing_cells.v``, and the
SRAM comes from the platform's model. The top is built on the tile's netlist
of the same stage, verilated once for all twelve tiles.

The testbench holds ``scan_en`` (and ``scan_mode`` at the top) high and runs
both clocks together at 10 ns. It drives random bits into every chain for the
length of the longest chain plus 256 cycles. From cycle L on, where L is the
chain's length in the level's ``scan_chains.txt``, each output must equal its
input of L cycles before, inverted when L is odd, for 256 bits. A chain that
misses is reported with the delay, if any, after which its output follows its
input, and the run exits with an error.

``make scan-sim-cases`` runs the tile bench on two bad inputs and expects both
to fail. One is a netlist with one ``SI`` opened by
``tests/cases/scan_open_input.tcl``, the other the good netlist against a copy
of the report that gives ``dn1`` one flop too many.
