First placement of the top
==========================

The top was built on the partition's abstract (its LEF and a Liberty view per corner, written from the placed partition) and the top RTL of the same day. Its synthesis gave 21,303 cells without ABC buffers and 474,524 um² of cells, against 12,000 cells planned.

The power grid stopped first:

::

    [WARNING PDN-0178] Remaining channel (3382.0800, 1390.8200) - (3394.5600, 1406.3800) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The last rows at the band's east end lay beyond the last TopMetal1 VSS strap, and their Metal1 rails stopped at the core edge, short of the ring. The rails now extend to the ring (``-extend_to_core_ring`` on the follow-pin straps), and the grid builds.

Placement then ran without setup repair and missed by 1.2 ns:

::

    0.129  1.652  1.317  4.502 ^ _20875_/Y (sg13g2_nor2b_1)
    0.094  1.282  1.159  6.799 v _21656_/Y (sg13g2_nand3_1)
    -1.224   slack (VIOLATED)

The worst path, in the despreader, had two small gates driving 0.1 pF wires across the band with slews over 1.2 ns. Those slews are inside the Liberty limit of 2.5 ns, so ``repair_design`` leaves them, but ``repair_timing`` resizes and buffers them. Setup repair is now on at placement for the top too (see the next record).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,424.80 x 2,557.80 um (1.34:1), band 300 um, spine 60 um, north gap 24.96 um
   * - WNS, TNS at placement
     - -1.224 ns, -29.5 ns
   * - WNS, TNS at global route
     - -1.108 ns, -55.6 ns
   * - global-route overflow
     - 7

The die is taller than planned because the partition is (1,096 um core instead of 854 um). The floorplan check fails the top's aspect for that reason.
