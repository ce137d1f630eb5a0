Clock tree and global route of the top
======================================

The top was taken from placement through its clock tree and global route for the first time, on views of the routed partition (commit a151cb7's layout). Four runs decided the settings.

Spine full after the tree
-------------------------

The first tree stopped in legalization::

    [INFO DPL-0035]  u_tap.state\[9\]$_DFF_PN0_
    [INFO DPL-0035]  clkbuf_3_1_0_u_despreader.gen_ring\[1\].gated_clk
    [ERROR DPL-0036] Detailed placement failed.

Placement had filled the 50 um rows of the spine to about 55% with the despreader's ring registers, which follow the south partitions' ports down from the head of the spine (773 despreader cells, 27,400 um² of the spine's cells). The tree then added its leaf buffers there, some of them first put below the die by the H-tree, and the spine reached 97% from its foot to 400 um up. Two changes followed:

- The leaves of every tree are now ``sg13g2_buf_4`` (``CTS_SINK_BUF``) instead of the ``sg13g2_buf_16`` that the tree builder picks by default. A leaf drives at most 8 sinks within 80 um. This applies to the partition too.
- A partial blockage holds the spine to ``SPINE_DENSITY`` during global placement and is removed before legalization, so that the tree, hold repair and the diodes find room there.

An ``INCLUSIVE`` region for the despreader over the band was tried first and changed nothing: placement put the same 773 cells in the spine.

Spine density
-------------

.. list-table::
   :header-rows: 1

   * - spine blockage
     - spine density at placement
     - WNS at placement
     - TNS at placement
   * - none
     - 38 to 60%
     - +0.001 ns
     - 0
   * - 30% (``SPINE_DENSITY`` 0.3)
     - 1 to 5%
     - -0.701 ns
     - -11.7 ns
   * - 60% (``SPINE_DENSITY`` 0.6)
     - 6 to 32%
     - +0.045 ns
     - 0

With the spine closed, the despreader's four rings spread along the band and the release multiplexer (``u_despreader.carrier`` to ``u_despreader.result_release``) misses by 0.7 ns. At 0.6 the rings keep part of the spine and the release path meets.

Congestion where the ports meet
-------------------------------

With the flow's reductions of 0.3 on Metal2 and Metal3 and 0.2 above, global routing ended with 23 overflows, all in a 100 um square under the north-east partition's ports and at the head of the spine, where the four partitions' port corners meet. The rest of the die used 22% of its tracks. The reductions are now 0.15 on Metal2 and Metal3 and 0.1 above, and global routing ends with no overflow.

Partition antennas
------------------

The partition's abstract has no antenna values, so 991 diodes (``sg13g2_antennanp``) are put beside every partition input and every top gate that a partition drives before global routing. ``repair_antennas`` then found 45 more violations on top nets and inserted 48 jumpers. ``check_antennas`` reports no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - overflow
     - cell area
   * - placement
     - +0.045 ns
     - 0
     - -0.575 ns (ideal clocks)
     -
     - 504,752 um²
   * - clock tree and repair
     - +0.032 ns
     - 0
     - +0.029 ns
     -
     - 543,494 um²
   * - global route and repair
     - -0.023 ns
     - -0.106 ns
     - +0.008 ns
     - 0
     - 552,594 um²

The flops' mean clock arrival is 3.66 ns at the slow corner, and the retimer SRAMs are clocked 0.49 to 0.53 ns ahead of it on their early branch. Hold repair after the tree inserted 4,393 um² of buffers (0.8% of the cell area). The partitions' clock pins are balanced by the tree builder with the insertion delay of their views (0.93 to 1.71 ns at the slow corner). Whether that balance holds across the boundary is a question for flat timing, which was not run on these databases.
