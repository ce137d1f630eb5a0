Closure round: partition slack, the top's ring update, repair and antenna rounds
================================================================================

This round took the partition's scan-path misses through its flow and sign-off, and built the top on the new floorplan with four fixes that trials on the revision's first routed top had pointed to. The partition's layout comes from the flow of commit ecb782d and the top's from the flow of commit 953a618, both from an empty stage chain below the stages that changed.

Partition
---------

The SDC fix of commit 9a9e132 was not enough on its own. With the flow's setup cut on the scan latches, hold repair on extracted wires still left the 14 stepping latches right behind ``scan_in`` at -0.084 ns (fast corner), with RSZ-0064 and no buffer on any of them. A latch that borrows reads a setup slack of exactly zero at its D pin, so the repairer treats any delay there as a setup loss. The repair round now puts a ``sg13g2_dlygate4sd1_1`` in front of each latch D pin that still misses hold, once a round. On the routed partition two rounds of 14 cells took the worst of them to +0.064 ns.

::

    extracted, before hold repair:
    worst slack min -0.08
    latch hold: 28 delay cells
    hold repair route: 0 markers

The first sign-off run on this layout (``--record``) ended ``SIGNOFF FAIL ceq_carrier: 29 passed; failed: slack``, and the one failing item was the pending row itself: ``nothing fails under the pending row ceq_carrier:slack: remove the row``. The row went, and a second full run on the same layout (``signoff run signoff/ceq_carrier.toml -j 4 --record``, from a clean checkout of commit 9c52fba) ended

::

    SIGNOFF PASS ceq_carrier: 30 passed; not applicable: frozen, levels, faults, record
    figures: power_mw=50.249 setup_slack_ns=0 hold_slack_ns=0.018483 ir_drop_pct=0.12325

The worst setup slack reads exactly 0.000 ns, in func, capture and mbist on ``scan_lockup_step80`` to ``scan_lockup_step81`` and in shift on ``scan_in[5]`` to ``scan_lockup_step19``. Both endpoints are stepping latches, open while ``clk`` is low. Data that reaches such a latch while it is open borrows time from the path that leaves it, and the timer reports the borrowing latch's D pin at exactly zero slack and charges the borrowed time to the next stage, which meets. Of the flop endpoints that the reports list, the worst is +0.106 ns (reset recovery of ``u_mbist_collar.macro_bist_addr[1]`` from ``rst_n`` in shift and capture).

.. list-table::
   :header-rows: 1

   * - figure
     - east-edge layout (commit e9f1537)
     - this layout (commit ecb782d)
   * - setup slack
     - -0.377 ns (``scan_out[15]``)
     - 0.000 ns
   * - hold slack
     - -0.065 ns (14 stepping latches)
     - +0.018 ns
   * - power at the peak
     - 50.24 mW
     - 50.25 mW
   * - cell area
     - 612,946 um²
     - 613,210 um²

Top: trials on the revision's first routed top
----------------------------------------------

The top's detailed route of the previous pass had finished at no marker (flow of commit c8db093). Its repair round, fill and final were run on the partition views of commit e9f1537 in a scratch folder, and a scratch configuration signed it off with those views. DRC, LVS, clocks, IR (0.504% against 1.35%), power (228.25 mW), RTL match, equivalence and gate-level runs passed. It failed on:

- slack: -1.300 ns setup in func, capture, mbist and jtag on the output stage's read of the packet handler, 1.4 mm away, and -0.347 ns recovery from ``rst_n`` in shift and capture (the reset bypass, through ``sg13g2_buf_1`` placement buffers at 1.05 ns of slew);
- electrical: two retimer ``A_DIN[21]`` pins at 1.75 ns of slew against 0.595 ns, behind a ``sg13g2_buf_1`` and two antenna diodes, two drivers just over 300 fF, and a clock leaf with nine sinks (the SRAM early branch's buffer on a full leaf);
- antenna: four nets over the ratio (up to 406 against 200), left by the repair round's reroute;
- crossings: the entry for chain 15's tck exit matched nothing, because the exit now feeds a scan flop's SCD pin.

The output stage path had read -0.018 ns at global route. After detailed routing the same path read 0.77 ns worse, as its nets ran round the band's macros, and the repair round mended only slew, capacitance and hold.

Top: fixes
----------

- Despreader ring clocks (commit b4c0bba). The ring update from the engine's registers was the worst functional path (-0.608 ns at global route), while the paths from the rings to other registers had more than 1.3 ns to spare. Each ring's flops now clock 0.6 ns after the tree's mean, behind six ``sg13g2_buf_8`` after the ring's clock gate. On a trial from the revision's clock tree the update went to -0.088 ns at global route.
- Setup repair in the repair round (commit ecb782d), ahead of hold and in the same incremental route. On the trial it took the extracted flow-mode slack from -1.07 ns to -0.034 ns, the rest on ``scan_en``, which every sign-off mode holds constant.
- An antenna and electrical round after the repair round (commits ce0be4f and cc7a1a8, top only): diodes first, then slew and capacitance repair with the diodes in place, one incremental route, and up to two antenna-only rounds, with a 30% antenna margin at the top. Nets that share an instance's name get a suffix first (commit 953a618), because SPEF readers took their nodes for that instance's pins (STA-1652 on every node of the 24 ring clock lag nets).
- A stepping latch behind each ``scan_in`` port buffer, so that the hold cells between the port and the chain's first element stay out of the next hop (the first hop was 222 um on the trial).
- The crossing entry for chain 15's tck exit went from the top's configuration.

A trial of the repair round and the new stage on the revision's routed top shows the weakness that stays. Legalization after the repairs moved neighbours of every new cell, so 840 nets were routed again, and in the channel under the retimer pair the incremental global route sent some of them far round (one 334 um net grew from 358 um to 1,602 um of wire, -3.00 ns in the trial's sign-off). A second trial that held every unchanged cell ``LOCKED`` around that legalization routed 277 nets again and ended at -0.427 ns in the flow's own report. The stage script in the flow does not lock cells yet.

Top: the build
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow mode, slow corner)
   * - placement
     - 337 stepping latches, 8 hops over 140 um given a latch after legalization
   * - clock tree
     - hold buffers 0.8% of the cell area; SRAM branches on a tree net of 4 sinks
   * - rings delayed, chains removed
     - 6 buffers per ring, rings at 4.074 to 4.105 ns against a 4.064 ns target; 2 rebuffer buffers removed
   * - global route
     - no overflow, -0.120 ns, all of it on paths from ``scan_en``
   * - detailed route
     - no marker, 2 nets over the antenna ratio after the route's own antenna round
   * - repair round
     - extracted -0.70 ns, -0.043 ns after setup repair (``scan_en``), 222 hold buffers, 887 nets routed again, no marker
   * - antenna and electrical round
     - no antenna violation, 2 buffers and 1 resize for 6 slew misses, 8 nets routed again, no marker
   * - final
     - setup 0.000 ns, hold +0.020 ns, 571,411 um² of cells

Own checks on the routed levels
-------------------------------

- MBIST on the hand-off netlists: clean run done in 10,445 cycles, faulty run names macro 11. Passes.
- Scan hops: the partition's longest hop is 149 um. At the top the first hops are now under the limit, and every chain's last hop, from ``scan_tail`` through the hold cells in front of ``scan_out`` to the pin, is over it (up to 348 um). Fails (row ``scan_hops``).
- Clock tree: at the slow corner the top's 725 port flops and the partitions' 490 port registers span 0.422 ns against 0.30 ns (0.641 ns on the first-pass layout), and the partition's skew among its flops is 0.317 ns against 0.30 ns. The fast corner passes both. Fails (row ``clock_tree``).

Top sign-off
------------

``signoff run signoff/lyrebird_ceq.toml -j 6 --record`` ran from a clean checkout of commit 980b339 on the routed top of commit 953a618's flow. Before it, the top's pending rows from the first-pass layout were taken out, so that every check judges this layout. It was still in DRC (four rule decks running for 70 minutes, none finished) when this record was written, so its verdict line and its ``runs/signoff.csv`` row are missing. The results of the checks that had ended, read from its log and its timing reports:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -0.630 ns at the slow corner in func, capture, mbist and jtag on 5 endpoints (``u_input_stage.smp_stop[3]`` to ``u_retimer.release_word[29]``, ``packet_data[22]`` to ``u_packet_handler.queue_value``, ``u_despreader.carrier[1]`` to ``look_sign``); hold -0.025 ns at the slow corner from ``scan_tail_5`` to ``scan_out[5]``; the fast corner meets both
   * - electrical
     - 6 retimer SRAM input pins over their slew limit at the slow corner (``A_DIN[16]`` 2.300 ns against 0.595 ns, ``A_WEN`` 0.879 ns); no capacitance or fanout miss
   * - clocks
     - port skew 0.514 ns against 0.5 ns (``scan_tail_5``), every other item passes
   * - lvs, levels
     - the partition's sign-off folder was being rewritten by its second run, so LVS found nothing showing the partition clean; a run of only these two checks after the partition's run (``--only lvs,levels``) passed both
   * - antenna, crossings, equiv, rtl, gatesim, power, ir, bench, coverage, mutants, sdc, constrained, exceptions, grid, routing, placement, structure, macros, rebuilt
     - pass; IR 0.30% (VDD) and 0.31% (VSS) at the peak window against 1.35%

The flow's own final report, on nominal extraction at both corners, read 0.000 ns setup. Sign-off times the slow corner at 1.12 times the extraction rules' nominal capacitance, and the worst of the five missing endpoints runs from the input stage in the band's west half to the retimer in its east half, so the repair round must time the slow corner as sign-off does. The SRAM pins' slew limits come only from the SRAM's view, which the driver-side repair does not check. ``scan_tail_5`` stands on a short clock branch 0.514 ns ahead of the port registers' mean, and the same early clock costs the hold at its port.
