First placement of the partition RTL
====================================

The first partition RTL that elaborated synthesized to 80,095 cells, 44,133 once the ABC buffers were removed, against 17,000 planned. The floorplan stage sized the outline from it:

::

    cells 44133 (no ABC buffers), standard cells 611079 um2, macros 401183 um2
    core 1650.24 x 1183.14 um, utilization 0.518

That outline is 329 um taller than the planned 854.28 um, and the top built on it would be 2,731 um tall (1.25:1 instead of 1.65:1). The count is the RTL's to bring down; the flow follows the netlist until the outline is frozen.

Placement without setup repair ended at WNS -0.49 ns. The worst paths were the lanes' 16x8 complex products (``g_lane[2].u_lane.operand_b[10]`` to ``product_i[22]``), whose operand flop drove five loads with 0.12 pF and took 0.83 ns, and the normalizer's energy sum. Both looked like sizing that ``repair_timing`` can do, so we turned setup repair on at placement (``SETUP_REPAIR = 1``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells without ABC buffers
     - 44,133 (3,702 flops)
   * - scan segments
     - 16 of 231 or 232 flops, each with a lockup latch
   * - WNS, TNS at the slow corner
     - -0.491 ns, -6.92 ns
   * - worst hold, ideal clocks
     - -0.63 ns (SRAM ``A_DIN``, which the early SRAM clock is planned to take)

The floorplan check passed on this database. Hold with ideal clocks is only indicative.
