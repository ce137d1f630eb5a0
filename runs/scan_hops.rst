Scan chains under the hop rule
==============================

The chains of the first routed partition broke the 150 um hop rule badly (``scripts/own_chains.py`` on its final database)::

    ceq_carrier: 16 chains of 219 to 220 flops (spread 0.5%), longest hop 1042 um
    from scan_in[0] to g_lane\[1\].u_lane.tap_word\[30\]$_DFF_P_
    FAIL longest hop 1042 um against 150 um

The wedges were seen from the port corner, and those along the south edge started behind the row of tap macros, so their first flop lay 600 to 1,000 um from the pins. The top's chains had hops up to 2,372 um, mostly along the spine, which holds about 190 ``clk`` flops for 32 climbs and descents. Sign-off's ``electrical`` also failed on 18 scan ports with no buffer, because the chains were stitched after ``buffer_ports``.

The stitching was rewritten (``flow/scripts/scan.tcl``, described in the physical design document, section "Scan placement"). Scan ports get their buffers before global placement. Wedges are seen from a point above the tap macros and walked by a windowed 2-opt, hops are planned at 125 um, stepping latches bridge the gaps that no flop closes, and a pass after legalization bridges any hop over 140 um. The top got the south-west entry latch (S-05), scan-only tail flops beside ``scan_out`` (R-06) and the TCK data registers on chain 15.

.. list-table::
   :header-rows: 1

   * - level, database
     - longest hop
     - hops over 150 um
     - stepping latches
   * - partition, routed, before
     - 1,042 um
     - 58
     - 0
   * - partition, routed, after
     - 139 um
     - 0
     - 89
   * - top, placed, before
     - 2,372 um
     - 125
     - 0
   * - top, placed, after
     - 138 um
     - 0
     - about 290

The routed partition with the new chains passed ``electrical`` in a full sign-off run, and the ``port_buffers`` row left ``signoff/pending``. Hold repair then puts ``sg13g2_dlygate4sd3_1`` cells between some scan ports and their buffers, which sign-off accepts as port buffers.

The same run failed ``crossings``::

    fail reset/rst_n: rst_n to u_reset_sync.first_stage: stage 1 of 2 (u_reset_sync.first_stage)
    must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_step50,
    u_reset_sync.second_stage

A synchronizer's first stage now stays off the chains at both levels, with its scan pins tied low, and the partition was routed again (3,509 flops on its segments instead of 3,510).

At the top, the new chains broke the flow's timing. The flow's constraints time every path at the core period with ``scan_en`` free, so that hold repair sees the shift paths, and the lockup latch at the south-west entry then launched half a cycle ahead of the partition's first flop::

    -1.588 scan_lockup_2_climb (negative level-sensitive latch clocked by clk) -> u_carrier2

The latches pass data only in shift at 40 ns, which sign-off's shift mode times in full, so the flow's constraints now leave their setup paths out (a false path in the flow mode only, with that reason in ``constraints/lyrebird_ceq.sdc``) and repair only their hold.
