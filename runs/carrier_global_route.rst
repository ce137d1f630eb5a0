Global route of the partition
=============================

The first global route of the partition after the clock tree used the reductions that had halved detailed routing on another IHP block (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and stopped with overflow:

::

    Metal2          124680         60889           48.84%             0 /  5 / 138
    Metal3          217745        109045           50.08%             7 /  0 / 116
    Metal4          313132         36438           11.64%             0 /  9 / 258
    Metal5          365586         39746           10.87%             5 /  0 / 51
    Total          1021143        246118           24.10%            12 / 14 / 563
    [ERROR GRT-0116] Global routing finished with congestion.

The die as a whole is lightly used (24%), and every overflowing cell of the congestion report lies within 200 um of the port corner (x from 1,400 um, y under 100 um). The partition's 182 pins stand on the south edge in the 57 um between tap macro 1 and the east edge of the die. The macro blocks Metal1 to Metal4 and nothing vertical runs above Metal4 for signals, so every port net must leave north through that channel on Metal2 and Metal4 only. At 0.65 on Metal2 the channel's columns have fewer tracks than nets (``capacity:30 usage:38``), and the router pushed a few nets over the macro (``capacity:0``, for example ``bist_fail[1]`` and ``smp_data[22]``).

We then tried four sets of reductions on the same clock-tree database, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - overflow
     - WNS, TNS before repair
     - WNS, TNS after repair
   * - 0.65, 0.5, 0.15, 0.15
     - 563
     - 
     - 
   * - 0.5, 0.4, 0.1, 0.1
     - 181
     - 
     - 
   * - 0.3, 0.3, 0.15, 0.15
     - 23
     - 
     - 
   * - 0.3, 0.3, 0, 0
     - 0
     - -1.16 ns, -70.1 ns
     - -0.156 ns, -1.11 ns
   * - 0.2, 0.2, 0.1, 0.1
     - 0
     - -1.17 ns, -80.1 ns
     - -0.135 ns, -0.81 ns

The flow now uses 0.2, 0.2, 0.1 and 0.1. The slack before repair reads about 1.2 ns worse than after the tree, on the booth lanes' product registers (``g_lane[1].u_lane.product_i[22]``), and repair on global-route parasitics took it to -0.135 ns with 313 buffers and 347 upsized cells. Hold stayed at +0.032 ns with one more hold buffer. Antenna repair found 64 violations and cleared them in seven rounds, and ``check_antennas`` then reports none.

The pin channel is set by the floorplan. A wider strip east of the tap macro, or some ports moved to the east edge, would let the router use the larger reductions again.
