The project's own checks on the placed design
=============================================

Five short scripts cover what the sign-off command does not measure. Each takes its input files as arguments, so ``make signoff`` can point it at the routed netlists and databases later, and each is held to ``signoff/pending`` through ``scripts/own_check.sh``. Routing was not finished, so we ran them on the RTL, the synthesized netlists and the placed databases of both levels (partition placed again at the start of its routing run, top placed on the partition's earlier abstract).

.. list-table::
   :header-rows: 1

   * - check (key)
     - script
     - inputs today
     - result
   * - reset X-check (``xcheck``)
     - ``own_xcheck.py`` with ``tests/xcheck``
     - RTL, synthesized netlists, placed netlists
     - pass on all three
   * - scan shift (``scan_shift``)
     - ``own_shift.py`` with ``tests/shift``
     - placed databases and their scan reports
     - pass, every chain of both levels
   * - hold-buffer area (``hold_buffers``)
     - ``own_holdbuf.py``
     - placed databases
     - pass, 0% (no hold repair yet)
   * - chain count, balance and hops (``scan_hops``)
     - ``own_chains.py``
     - placed databases
     - fail on hops, listed
   * - MBIST (``mbist``)
     - ``own_mbist.py`` with ``tests/mbist``
     - RTL, synthesized netlists, placed netlists
     - pass, clean and faulty runs

Reset X-check
-------------

Both resets are held low from time 0 with every other input at a known value and every register at X. From the sixth ``clk`` cycle of reset to 3,000 cycles after release, ``out_valid``, ``out_config`` and ``tdo`` must never be X or Z, nor ``out_data`` while ``out_valid`` is not 1. The RTL, the synthesized top with the synthesized partition beside it, and the netlists written from the placed databases all pass (``XCHECK PASS cycles 3023``).

Icarus 13 now reads every RTL file. The partition's variable bit-selects are no longer rejected, and the only remaining messages are ``sorry: constant selects in always_* processes are not fully supported`` (in ``ceq_mac_lane``, ``ceq_input_stage`` and ``ceq_packet_handler``), which make those blocks sensitive to the whole vector and change no result.

Scan shift
----------

The script writes each level's netlist from its database with openroad, holds ``test_mode`` and ``scan_en`` at 1, clocks at 40 ns and drives an independent random bit stream into each ``scan_in``. A chain's length is the smallest lag at which the last 96 bits out of ``scan_out`` match the bits in, and it must equal the number of flops in the scan report (a lockup latch adds no cycle). The top runs with the partition's netlist in all four instances, so its chains pass through the four segments.

=========  ======================  ======================
level      expected (flops)        measured
=========  ======================  ======================
partition  219 or 220              equal on all 16 chains
top        1,206 to 1,212          equal on all 16 chains
=========  ======================  ======================

The cells come from the typical Liberty through ``read_liberty`` in Yosys, which gives flops with non-blocking updates, so a flop behind a clock gate cannot race its data in a zero-delay run. Yosys can't read the clock gate's state table, so ``sg13g2_slgcp_1`` comes from the kit's Verilog.

Two faults were found on the way. The top netlist written from the database is not legal Verilog, because the 174 tie cells that scan insertion adds for flops held off the chains (``scan_hold_<id>_SCD`` and ``_SCE``) have the same names as their nets. The script renames those cells and prints a note, and the flow should give them distinct names. The bench's first pattern source was a linear congruential generator whose bit 9 repeats every 1,024 cycles, so top chain 9 read 183 instead of 1,207 (1,207 less 1,024). Each chain now takes the top bit of its own xorshift step.

Hold-buffer area
----------------

Buffers that hold repair inserted (named ``hold<N>`` by the resizer) are summed against every standard cell, leaving out macros and physical-only cells, and more than 10% at a level fails. Both placed databases read 0, because hold is repaired after the clock tree. On the partition's clock-tree database from the routing run in progress the script reads 242 buffers, 3,952 um2 of 616,751 um2 (0.64%), which agrees with the flow's own figure.

Chains and hops
---------------

Each chain is traced from its ``scan_in`` port through scan inputs, lockup latches, buffers and partition segments to a ``scan_out`` port. A hop is measured from the driving pin to the next scan input pin, along any buffers between them, so port-to-cell and partition-pin-to-cell distances count. For the top, the partition's database is read too, and a chain's length includes its four segments.

.. list-table::
   :header-rows: 1

   * - level
     - flops per chain
     - spread
     - longest hop
     - hops over 150 um
   * - partition
     - 219 to 220
     - 0.5%
     - 1,042 um, ``scan_in[0]`` to the first flop of segment 0
     - 58
   * - top
     - 1,206 to 1,212
     - 0.5%
     - 2,372 um, ``u_retimer.read_data[122]`` to a despreader flop
     - 125

Count and balance pass. The hops fail against 150 um, as the chains are still ordered by wedge with no hop rule, and the check stays listed under ``scan_hops``.

MBIST
-----

The bench sets the run bit through MBIST_CTRL and polls MBIST_STATUS until done, within 20,000 ``clk`` cycles. A second run adds a stuck-at-1 on bit 0 of the read data of one macro, in a copy of the kit's SRAM core model written under ``build/own/mbist`` and switched on by plusargs naming the instance. The default is macro 11 (carrier 2, tap macro 1).

.. list-table::
   :header-rows: 1

   * - netlist
     - clean run
     - faulty run
   * - RTL
     - done after 10,445 cycles, no fail, first 31
     - done after 10,445 cycles, map bit 11 alone, first 11
   * - synthesized
     - same
     - same
   * - placed (from the database)
     - same
     - same

The cycle count runs from the run bit's Update-DR to the capture of the first status that shows done, so it includes up to one status scan (about 150 cycles) and cannot show whether the run itself stays under 10,400 cycles.

Bad inputs
----------

Each check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - reset X-check
     - a copy of ``ceq_output_stage`` whose reset writes X to ``out_valid``
     - 16 unknown cycles during reset, ``XCHECK FAIL``, exit 1
   * - scan shift
     - a partition scan report with one flop taken out of segment 3
     - partition chain 3 expected 218 and measured 219, top chain 3 expected 1,204 and measured 1,208, exit 1
   * - scan shift
     - a corrupt database, and the top's report given for the partition
     - openroad fails, and ``chain 0 passes 4 partitions``, each exit 1
   * - hold-buffer area
     - the placed partition with 12,000 extra delay cells named ``hold<N>``
     - ``25.35% FAIL``, exit 1
   * - chains and hops
     - today's placed databases
     - longest hops 1,042 um and 2,372 um, exit 1
   * - MBIST
     - a copy of ``ceq_mbist_collar`` in which tap macro 1 never sets its fail bit
     - faulty run reports no failure, exit 1

Not run
-------

Nothing ran on routed netlists, which do not exist yet. The shift and MBIST runs are zero-delay, with no SDF. The MBIST fault is a single stuck-at bit in one macro at a time, and only macro 11 was tried.
