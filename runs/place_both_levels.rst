Placement of both levels
========================

Both levels were run from synthesis through placement, and the top through global route, on one frozen copy of the RTL, with the partition's keep-out fix from the floorplan check in place. The partition met the placement target and the top came within it, so this is the flow's state at the end of placement.

A run of the floorplan check had shown a port buffer in the corner of tap macro 1's pin-edge strip (``FAIL cell input3554 lies in the keep-out of u_tap1.u_macro``): the flow's blockage stopped at the macro's edge, 4.8 um short of the halo. The blockage now reaches the halo, and the check passes. The run after that, with only SDC comments changed for the top, gave the same top database, so the top's figures repeat exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells without ABC buffers (planned)
     - 39,388 (17,000)
     - 21,303 (12,000)
   * - outline
     - core 1,650.24 x 1,096.20 um
     - die 3,424.80 x 2,557.80 um (1.34:1)
   * - starting utilization
     - 0.520
     - 
   * - WNS, TNS at placement, slow corner
     - -0.055 ns, -0.055 ns
     - -0.127 ns, -0.127 ns
   * - worst hold, ideal clocks
     - -0.63 ns
     - -0.53 ns
   * - WNS, TNS at global route
     - 
     - -0.369 ns, -8.42 ns
   * - global-route overflow
     - 
     - 8
   * - scan
     - 16 segments of 219 or 220 flops and a latch
     - 16 chains of 332 to 334 top elements, 87 flops held off
   * - floorplan check
     - pass
     - fail: aspect 1.34:1
   * - sign-off early run
     - partial, every judged check passes
     - partial, every judged check passes

The early runs used the partition's port budgets from ``constraints/ceq_carrier_ports.toml`` and the top's scan budgets outside shift from ``constraints/lyrebird_ceq_ports.toml``, each included beside the locked limits; without them ``sdc`` fails on ports that no ``[[timing.port]]`` covers. The partition from synthesis to the end of placement takes about six minutes at 8 threads.

The top's floorplan check fails only on its aspect, because the partition is 1,096 um tall instead of 854 um. The longest scan hop between cells is 617 um in the partition and 2,128 um at the top, against 150 um in the plan, and the TCK-domain registers are not on chain 15. Not run: clock tree, detailed route, IR drop, and hold repair, which all belong to later stages.
