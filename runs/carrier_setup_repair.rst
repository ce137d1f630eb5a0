Setup repair at placement on the partition
==========================================

With ``repair_timing -setup`` after ``repair_design``, the next RTL (37,487 cells without ABC buffers, 514,023 um² of cells, core 1,650.24 x 1,069.74 um) still ended at WNS -0.62 ns:

::

    [INFO RSZ-0094] Found 47 endpoints with setup violations.
    final |  0 | 183 | 141 | 0 | 156 | +0.2% | -0.515 | -26.7 | -7.7 | 27 | u_error_step.product_q[42]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path ran from ``u_normalizer.step_factor[1]`` through 54 gates to ``u_error_step.product_i[42]``, a full multiply in one cycle with no net or cell worth resizing on it. Repair took the path from -0.69 to -0.52 ns, and legalization gave back 0.1 ns. That is an RTL matter (one more pipeline stage in the error and step unit) and was passed on. The following RTL, which the later runs use, meets timing at placement.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS
     - TNS
   * - first RTL, no repair
     - 44,133
     - -0.491 ns
     - -6.92 ns
   * - second RTL, repair before legalization
     - 37,487
     - -0.619 ns
     - -12.19 ns

Setup repair stays on at placement at both levels. The two rows are different RTL, so they do not measure the repair alone.
