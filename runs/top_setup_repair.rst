Setup repair at placement on the top
====================================

After the first top placement missed by 1.2 ns on slow wires across the band (see the record of the first placement of the top), the placement stage now runs ``repair_timing -setup`` with a 0.05 ns margin after ``repair_design``, at the top as in the partition. Nothing else changed between the two runs.

::

    before   -1.224   slack (VIOLATED)   u_despreader.look_sign
    after    wns max -0.05 at placement, -0.65 at global route

.. list-table::
   :header-rows: 1

   * - figure
     - no repair
     - repair at placement
   * - WNS at placement
     - -1.224 ns
     - -0.047 ns
   * - TNS at placement
     - -29.5 ns
     - -0.05 ns
   * - WNS at global route
     - -1.108 ns
     - -0.650 ns
   * - TNS at global route
     - -55.6 ns
     - -8.6 ns
   * - global-route overflow
     - 7
     - 5
   * - cells placed
     - 24,690
     - 24,690

Global-route parasitics read 0.6 ns worse than the placement estimate, as expected at this stage. Repair at global route is left to the clock-tree and routing stages, which are not written yet. Hold was not repaired; with ideal clocks it reads -0.56 ns, all of it on SRAM inputs that the early SRAM clock is planned to cover.
