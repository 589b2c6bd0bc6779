Integration notes
=================

``gre_top`` is delivered as a hard macro with its own clock tree, power grid and SRAMs. The SoC instantiates it once per 100 MHz carrier. The ports and their behaviour are specified in :doc:`interface`.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - what the SoC provides
   * - covariance, eigenmodes, group result
     - south
     - valid/ready streams in the ``clk`` domain from the projection engine, to the precoder weight generator and to the scheduler
   * - APB3
     - south
     - a slave port on ``pclk``, 100 MHz, asynchronous to ``clk``
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south
     - both resets may assert asynchronously; ``rst_n`` must stay low for at least five ``pclk`` cycles
   * - pass-through
     - west in, east out
     - the neighbouring equalizer's 520-bit uplink sample bus, delayed by three ``clk`` cycles and never reset by ``rst_n``
   * - scan
     - south
     - ``scan_en``, ``scan_mode`` and nine chains, shifted at 10 ns on both clocks

Timing budgets
--------------

The budgets below are the external share of the 1.0 ns ``clk`` period and the 10 ns ``pclk`` period. Each covers every signal of its interface, in both directions, counted from the mean clock arrival at the block's registers. Every port is driven by ``BUFx4_ASAP7_75t_L`` and loads 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
   * - covariance in
     - 400 ps
   * - eigenmodes out
     - 500 ps
   * - group result out
     - 450 ps
   * - pass-through in and out
     - 500 ps
   * - APB
     - 4 ns
   * - scan (``shift``)
     - 4 ns

Software
--------

Software writes the shadow configuration registers and then CTRL.apply. A batch copies the active configuration when its dispatch starts, so a change that must take effect at a batch boundary waits for ``STARTED`` to show the previous batch before it applies. Errors in the covariance tags are counted in ``ERROR_COUNT`` and flagged in ``ERROR_FLAGS``, and a batch closed by an error is marked in its best-group word.

Views
-----

The hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC) are built by the flow. They have not been built yet, because the layout has reached placement only.
