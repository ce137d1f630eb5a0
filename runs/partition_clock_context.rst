The partitions' clock in the top's context
==========================================

The own clock check reads the routed top of commit 4202694's flow, flat with its partitions, at 0.424 ns between the top's flops on the partition ports and the partitions' port registers at the slow corner, against 0.30 ns (0.267 ns at the fast corner). Arrivals at the slow corner, midway between early and late (own clock check, ``build/own/clock``):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - min (ns)
     - mean (ns)
     - max (ns)
   * - top flops on the partition ports
     - 725
     - 2.942
     - 3.105
     - 3.178
   * - ``u_carrier0`` port registers
     - 122
     - 3.291
     - 3.323
     - 3.366
   * - ``u_carrier1`` port registers
     - 122
     - 3.202
     - 3.234
     - 3.277
   * - ``u_carrier2`` port registers
     - 123
     - 3.281
     - 3.313
     - 3.356
   * - ``u_carrier3`` port registers
     - 123
     - 3.198
     - 3.230
     - 3.273

Without the one early top flop (``u_packet_handler.cfg_valid[1]``, 2.942 ns) the spread is 0.31 ns; the partitions clock 0.13 to 0.22 ns after the top's flops.

Cause
-----

The top's tree balances each partition's clock pin with the insertion delay that the partition's view gives (``min_clock_tree_path`` 1.626 ns and ``max_clock_tree_path`` 1.701 ns at the slow corner), and it hangs all four pins on the first level below the root, each pair from one ``sg13g2_buf_16``. The view writes that delay from the partition alone, with an ideal edge at its clock port. In the top's context the same path takes longer. Setup to ``u_carrier1/u_ports.sample_valid`` at the slow corner, capture clock, ``sta`` on the flat netlists with both SPEF files (scratch session, not a committed check):

::

    0.594    0.182    0.136    9.677 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_16)
    0.018    0.054    0.478   10.155 ^ u_carrier1/clkbuf_regs_0_clk/X (sg13g2_buf_16)
    ...
             0.097    0.002   11.571 ^ u_carrier1/u_ports.sample_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

From the top's driver to the port register: 1.894 ns. The same register in a session of the partition alone, with its SPEF and the constraints the view is written from:

::

    0.233    0.000    0.000    8.477 ^ clk (in)
    0.018    0.033    0.192    8.670 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
             0.097    0.002   10.073 ^ u_ports.sample_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

1.596 ns, and 1.663 ns with a 0.18 ns transition set on ``clk``. The partition's first buffer takes 0.192 ns after an ideal edge, 0.254 ns after a 0.18 ns one, and 0.478 ns behind the top's ``sg13g2_buf_16``, which drives two partitions' clock inputs of 0.233 pF each and its wire (0.594 pF). The view thus understates the insertion by about 0.3 ns at the slow corner, and the tree, balanced to the view, clocks the partitions late.

What was tried
--------------

- A step after the top's tree that moves each partition's clock pin to a buffer beside it, fed from the tree net that puts its port registers at the mean of the top's flops, judged with placement parasitics on a scratch copy of the top after the tree: there the partitions read 0.13 to 0.23 ns *before* the top's flops, the opposite of the routed result, so that step would have made the spread worse. Not kept.
- The same step in the top's ECO rounds, on extracted wires with sign-off's corner scale, on a scratch copy of the routed top: it read the partitions 0.02 to 0.12 ns before the top's flops, still from the view's insertion, and began to move two of them later. Stopped in its first round and not kept.

Both read the partition through its view, and so carry the view's error.

What would close it
-------------------

The view's insertion should be measured as the top drives the pin, and the top should drive every partition's pin in one defined way: a buffer of its own beside each partition clock pin, and the view's port-register arrivals measured with that buffer as the clock port's driving cell (after ``write_timing_model``, so that the arcs stay without it). A view change rebuilds the top from its floorplan, so this waits for the next full rebuild of both levels. The partition's own skew (0.317 ns at the slow corner) has its trial ECO in ``runs/carrier_eco_trial.rst``.

Third attempt: a branch of its own for each partition, built and routed
-----------------------------------------------------------------------

Commit 02bdd36 made the two changes above and rebuilt both levels in the build folder of the main checkout (8 threads).

- The views (``flow/scripts/views_write.tcl``) measure the port registers' arrivals with an ``sg13g2_buf_16`` as the clock port's driver, after ``write_timing_model``, less the driver's own delay (its mean delay at the clock net's loads: 0.052 ns slow, 0.031 ns typical, 0.020 ns fast), and write the cell's name into the view. The slow view's clock tree paths went from 1.626 to 1.701 ns to 1.655 to 1.730 ns, the typical view's to 1.096 to 1.151 ns and the fast view's to 0.790 to 0.831 ns. The driver accounts for 0.03 ns of the 0.3 ns, not for the rest.
- The top's stage after the tree (``flow/scripts/unchain.tcl``) took each partition's clock pin off the tree, put an ``sg13g2_buf_16`` 14 um off the pin and fed it from the free-running tree net whose arrival, with placement parasitics, put the pin the view's insertion ahead of the register tree's mean at the slow corner, as the SRAM branches are tapped. Its report on the placed top: mean 3.491 ns, pin target 1.799 ns, taps 362 to 447 um away, the port registers estimated at +0.000 to +0.019 ns from the mean.

The partition's part of this rebuild is signed off (SIGNOFF PASS, see "Partition clock ECO, a trial on a scratch copy"). The top was routed and its ECO rounds ran; the own clock check on that routed top, flat with the new partition (slow corner, midway between early and late; ``scripts/own_clock.py``):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - min (ns)
     - mean (ns)
     - max (ns)
   * - top flops on the partition ports
     - 661
     - 2.598
     - 2.827
     - 2.964
   * - ``u_carrier0`` port registers
     - 107
     - 3.077
     - 3.109
     - 3.152
   * - ``u_carrier1`` port registers
     - 106
     - 3.068
     - 3.099
     - 3.143
   * - ``u_carrier2`` port registers
     - 107
     - 2.831
     - 2.862
     - 2.906
   * - ``u_carrier3`` port registers
     - 106
     - 3.082
     - 3.114
     - 3.157

::

    lyrebird_ceq slow: top port flops (661) and partition port registers (426), max - min: 0.560 ns (at most 0.30) FAIL
    lyrebird_ceq fast: top port flops (661) and partition port registers (426), max - min: 0.270 ns (at most 0.30) ok

Worse than the signed-off top's 0.424 ns. The branch step estimated every partition within 0.02 ns of the mean, and the routed top moved the two sides apart: the top's port flops came out 0.66 ns earlier than the estimated mean, three partitions, tapped from first-level tree nets, 0.39 ns earlier, and ``u_carrier2``, tapped from a net three levels down the register tree, 0.63 ns earlier. Placement parasitics read every long clock wire slow, and a register at the end of the tree's twenty levels carries that error twenty times, while a partition tapped near the root carries it only over its own branch. The branch step therefore needs extracted wires: a tap chosen in the top's first ECO round, or the estimate's error per tree level taken from a routed top, would have put the three partitions near the mean, as ``u_carrier2`` came by chance. That is not tried; this class has had its three attempts.

The same rebuild missed sign-off in other ways, which have no part in the clock branch: its placement differed from the signed-off top's (the changed inputs were the views' text and the SDC of commit 51a0d86; the cause was not found), the hop repair placed 392 stepping latches against 354, and two latches in a row borrowed into ``scan_tail_0`` (-0.208 ns in every mode but shift at sign-off); the MBIST collar's ``fail[0]`` missed by 0.060 ns after three ECO rounds; four data drivers had 322 to 326 fF against 300 fF; and the SRAM early branch of the tree stage had tapped a full leaf (fanout 9 against 8). The ECO rounds also met the ``RSZ-0074`` stop of the earlier trial (review case C-16). That top's sign-off run was stopped once those misses showed. The branch step was taken back out of ``flow/scripts/unchain.tcl`` (commit e0cacd5); it stands in commit 02bdd36. The views keep their driver.

The top's signed-off layout stays that of commit 4202694's flow. With the partition of this rebuild in it (its GDS merged again), it was signed off again: ``signoff run signoff/lyrebird_ceq.toml --record`` from a clean checkout of commit dd635a6 ended ``SIGNOFF PASS lyrebird_ceq: 31 passed`` (setup 0.000 ns, hold +0.031 ns, 227.82 mW). A first run of it was stopped, because the partition's own passing run was not in that build folder: ``lvs`` then stopped with "nothing shows that this macro is clean" and ``drc`` checked the partitions flat, past an hour. With the partition's run linked in, both treated the partition as a black box that passed its own run. The own clock check on this pair reads the partition's part at 0.213 ns (met) and the top's part at 0.424 ns slow and 0.267 ns fast, as before.
