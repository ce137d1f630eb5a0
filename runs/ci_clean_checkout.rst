CI and placement from a clean checkout
======================================

We ran ``.ci/run`` in a fresh clone of commit 45a1b93 with an empty ``HOME`` and only the kit's variables set, and then ``make top-groute check-floorplan`` in the same clone, so that every figure below comes from the committed RTL rather than from a working copy.

``.ci/run`` passed in 8 min 12 s on 15 cores (56 min of CPU). Its main lines:

::

    35 passed in 1.48s
    lanes3: PASS
    PASS  bench        14 of 14 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 312 s                 (lyrebird_ceq)
    OPEN  mutants      1 of 2 items passed, 177 s                 (ceq_carrier, listed)
    FLOORPLAN CHECK PASS: ceq_carrier, 0 problems
    PASS  sdc          38 of 38 items passed, 39 s                (ceq_carrier, early)
    PASS  sdc          48 of 48 items passed, 27 s                (lyrebird_ceq, early)

The lock check reads "not applicable" in such a clone, because no locked folder stands beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells without ABC buffers
     - 39,556
     - 21,303
   * - utilization at the start, placed
     - 0.520, 0.541
     -
   * - WNS, TNS at placement, slow corner
     - -0.013 ns, -0.013 ns
     - +0.010 ns, 0
   * - WNS, TNS at global route
     -
     - -0.325 ns, -2.24 ns
   * - global-route overflow
     -
     - 9
   * - chains at this level
     - 16 of 220 or 221 elements
     - 16 of 336 to 338 elements
   * - longest hop between cells
     - 711 um
     - 1,004 um
   * - floorplan check
     - pass
     - fail: die aspect 1.34:1, planned near 1.6:1

Hold with ideal clocks reads -0.65 ns (partition) and -0.54 ns (top), on SRAM inputs, which the early SRAM clock branch is planned to absorb. The clock tree, routing and the hop rule were not run.
