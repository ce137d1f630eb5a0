Routed partition and its GDS
============================

The partition was taken from the clock tree through global route, detailed route, a hold round on extracted parasitics, fill and the GDS merge (``make carrier-final``), all at 8 threads. The final database and GDS are ``build/ceq_carrier/final/final.odb`` and ``final.gds``, and ``runs/ceq_carrier_routed.png`` shows the routed layout (Metal2 red, Metal3 green, Metal4 blue, Metal5 and the macro grid yellow).

Detailed route
--------------

The router started from 17,263 markers, almost all shorts and spacing on Metal2, and reached none in the fourth pass, after 17 min 42 s. ``check_antennas`` then found 25 nets over the ratio, which 47 diodes and a second, incremental route (2 min 10 s) cleared:

::

    [INFO DRT-0199]   Number of violations = 17263.
    [INFO DRT-0199]   Number of violations = 7858.
    [INFO DRT-0199]   Number of violations = 7897.
    [INFO DRT-0199]   Number of violations = 244.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 25 net violations.
    [INFO GRT-0015] Inserted 47 diodes.

Hold on extracted parasitics
----------------------------

Extracted, the routed partition met setup with 0.261 ns to spare, but one SRAM data input missed hold at the slow corner, where the 512x64 macro asks for 0.898 ns of hold:

::

    Startpoint: u_ring_writer.ring_word1[58]$_SDFFCE_PN0P_
    Endpoint: u_ring1.u_macro (rising edge-triggered flip-flop clocked by clk)
       0.001    2.137 ^ u_ring1.u_macro/A_DIN[58] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                        -0.050   slack (VIOLATED)

The flop sits beside the pin, and the global-route estimate of that short wire was larger than the extracted one, so the 0.03 ns margin of the earlier repairs was used up. Extraction also showed one SRAM input over its slew limit (``u_ring0.u_macro/A_DIN[16]``, 0.73 ns against 0.60 ns) and eight SRAM outputs over 64 fF. A new stage (``7_hold.odb``) now reads the extracted parasitics, runs ``repair_design`` and hold repair, strips the wires of every net on a new, moved or resized cell, and routes those nets again. Extraction runs in a session of its own there, because the router can't read the wires that extraction leaves behind:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1619.52, 0.84) end=(1618.56, 10.29), layer Metal2 on net chp_data[9]

The first version of the round added 5 buffers and 6 hold buffers and routed 28 nets again without a marker, but the eight ``A_DOUT`` pins stayed at 70 to 80 fF, and the sign-off run on that layout failed on them (``u_tap1.u_macro/A_DOUT[45] 89.02 fF (at most 64)`` at the slow corner, nine pins). Each of those pins drives a single register that placement had pulled 260 to 340 um away, to the booth lanes. The round now first puts a ``sg13g2_buf_4`` 20 um off the pin edge of every ``A_DOUT`` pin whose farthest load is more than 200 um away (41 pins). The second sign-off run passed capacitance but failed on the scan ports:

::

    fail port_buffers: 18 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2], scan_out[0], scan_out[10], scan_out[11] and 13 more

The chains are stitched after ``buffer_ports``, so a segment's first flop and its lockup latch meet their ports directly. We tried a ``sg13g2_buf_2`` 10 um inside each scan pin in the same round, with one more antenna repair (13 nets, 23 diodes) for the new wires. That version left each port on its old net, most likely because ``dbBTerm connect`` was called without a disconnect first (not confirmed), and the third sign-off run showed it at once:

::

    fail undriven: 16 undriven nets and pins ... scan_in_10_buffer.A, scan_in_11_buffer.A ...
    fail drivers: 32 nets with drivers that can fight ...: scan_in[0], scan_in[10], ...
    fail loop: 16 combinational loops ...: (scan_lockup_0), (scan_lockup_1), ...

There was no time left for a corrected run, so the scan port buffers were taken out again and the final layout was rebuilt. It gave the same figures as the layout of the second sign-off run (slack, area, 293,414 vias, the same file sizes); the files were not compared byte for byte. The antenna round stayed in the stage, and does nothing there, because that layout has no antenna violation. The port buffers belong at placement, right after the chains are stitched.

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - before the round
     - first round
     - with the SRAM output buffers
   * - WNS, TNS, slow corner
     - +0.261 ns, 0
     - +0.151 ns, 0
     - +0.212 ns, 0
   * - worst hold
     - -0.050 ns (slow)
     - +0.033 ns (fast)
     - +0.029 ns (fast)
   * - slew, fanout and capacitance misses in the flow
     - 11
     - 8, all SRAM ``A_DOUT``
     - none
   * - nets routed again, router markers
     - 
     - 28, 0
     - 179, 0
   * - standard-cell area without fill
     - 621,334 um²
     - 621,468 um²
     - 622,063 um²

The two fanout misses before the round counted antenna diodes as loads, which sign-off leaves out. A register placed next to its SRAM would save the output buffers.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells without fill (hold buffers of the tree stage, share of cell area)
     - 622,063 um² (3,952 um², 0.6%)
   * - utilization, cells and macros over the core
     - 57%
   * - fill cells
     - 76,959 (``sg13g2_fill_1`` to ``_8``, no decap)
   * - signal wire length
     - 1.82 m (Metal2 0.68, Metal3 0.95, Metal4 0.09, Metal5 0.10)
   * - vias
     - 293,414

The times from the placed database to the GDS were about 2 min for the tree, 4 min for global route with its repair, 20 min for detailed route, 5 min for the round on extracted parasitics and 2 min for fill, the final reports and the merge. The GDS merge passes only with no warning other than the SRAMs' empty bit cells and the DEF's placement blockages.

Not checked by the flow: DRC on the GDS, LVS, IR drop and the port skew, which the sign-off run judges. The setup margin at global route (-0.135 ns on estimates) and the extracted +0.212 ns come from our own extraction with one set of parasitics for both corners, which sign-off replaces with max RC at the slow corner and min RC at the fast one.

Sign-off
--------

Three sign-off runs were started, each on the layout of its time, and each was stopped before the end so that the next layout could be built within the 8 threads. The second run saw the final layout (rebuilt afterwards from the same scripts) and got through every check but ``drc``, ``gatesim``, ``mutants``, ``rtl``, ``power``, ``ir`` and the project checks before it was stopped in ``drc`` (one of its rule decks had finished, in 227 s).

.. list-table::
   :header-rows: 1

   * - check
     - second run (final layout)
     - what fails
   * - structure
     - FAIL, 3 of 6
     - 16 lockup latches, 4 constant outputs (``chp_rdata[16]`` to ``[19]``) and 4 unread inputs (``cfg_wdata[16]`` to ``[19]``) with no ``[[allow]]`` entry
   * - crossings
     - FAIL, 3 of 6
     - ``rst_n`` into ``u_reset_sync`` in func and mbist (2 crossings each) and 575 ``rst_n`` crossings in capture mode, with no ``[[crossing]]`` entry
   * - electrical
     - FAIL, 36 of 37
     - 18 scan ports with no buffer between port and logic
   * - lock, design, size, bench, equiv, placement, grid, antenna, coverage, parasitics, corners, slack, macros, clocks, exceptions, constrained, routing, sdc, lvs
     - PASS
     - 
   * - drc, gatesim, mutants, rtl, power, ir, goals, record
     - not reached
     - 

The first run, on the layout before the SRAM output buffers, also failed ``electrical`` on 9 ``A_DOUT`` pins (89.02 fF worst, against 64 fF), which the buffers removed.
