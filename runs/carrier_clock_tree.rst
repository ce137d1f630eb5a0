Clock tree of the partition
===========================

The clock-tree stage (``carrier-cts``) builds the register tree on the placed partition with leaf clusters of at most 8 sinks and buffers every 100 um, then hangs each SRAM's ``A_CLK`` and ``A_BIST_CLK`` on an early branch. The SRAM clock pins are taken off ``clk`` before the tree is built, so that the builder balances only the flops, latches and clock gates. Afterwards every SRAM gets a ``sg13g2_buf_8`` beside its clock pins, fed from the free-running tree net whose arrival puts the pins 0.5 ns ahead of the flops' mean at the slow corner. The SDC is then read again with ``::clock_tree_built`` set, and setup and hold are repaired at both corners.

Three runs were needed to get the branch right. In the first, the taps were chosen among every tree net, so two SRAMs landed behind clock gates (``clknet_leaf_3_norm_clk``, ``clknet_0_bist_clk``), and the arrival was compared in the wrong unit, which made the 0.5 ns lead vanish:

::

    clock: flops' mean arrival 2147210281.755 ns, SRAM target 2147210281.255 ns
    clock: u_ring0.u_macro on clknet_5_14_0_clk_regs, A_CLK at 2111973000.000 ns (measured)

The taps are now limited to nets that trace back to the ``clk`` port through buffers only, and times stay in the session's unit. In the second run tap macro 0, in the south-west corner, found no early enough net within 400 um and ended 0.30 ns ahead. A third try at twice the reach now follows for any macro still more than 0.1 ns off, and keeps the better tap.

::

    clock: flops' mean arrival 2.147 ns, SRAM target 1.647 ns
    clock: u_tap0.u_macro on clknet_3_0_1_clk_regs, A_CLK at 1.853 ns (measured)
    clock: u_tap0.u_macro on clknet_2_1_0_clk_regs, A_CLK at 1.603 ns (wide)

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - third run
   * - SRAM lead on the flops, slow corner
     - 0.01 to 0.05 ns, two behind gates
     - 0.30 to 0.51 ns
     - 0.48 to 0.54 ns
   * - hold buffers (share of cell area)
     - 423 (1.1%)
     - 238 (0.6%)
     - 242 (0.6%)
   * - WNS, TNS after repair, placement parasitics
     - 0.000 ns, 0
     - 0.016 ns, 0
     - 0.016 ns, 0
   * - worst hold
     - 0.030 ns
     - 0.030 ns
     - 0.030 ns

The early branch halved the hold buffers against the first run, where the SRAMs were clocked with the flops. The tree has 685 buffers and 12 delay buffers for 2,610 free-running sinks, 711 on the training gate, 301 on the normalizer gate and 28 on the BIST gate, 11 to 12 buffers deep on the free-running part. The stage takes under two minutes at 8 threads.

Not checked here: clock slew and the port registers' skew against the mean, which sign-off judges on the routed layout.
