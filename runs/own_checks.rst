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

Flat timing, clocks and the summed IR drop
------------------------------------------

Three more scripts cover the targets that sign-off judges per level or not at all. Like the first five, each takes its inputs as arguments and is held to ``signoff/pending``. Their make targets read both levels' final databases and SPEF files, and the IR sum also reads sign-off's reports under ``build/signoff``. The top is not routed yet, so today every target fails at once on the missing ``build/lyrebird_ceq/final/final.odb``. We developed them on the routed partition and the top's databases from the placement and clock-tree run in progress.

.. list-table::
   :header-rows: 1

   * - check (key)
     - script
     - inputs
     - fails when
   * - flat timing (``flat_timing``)
     - ``own_flat_timing.py`` with ``own_flat_timing.tcl``
     - both final databases and SPEF files
     - any setup or hold slack is negative in a mode at a corner
   * - clock tree (``clock_tree``)
     - ``own_clock.py`` with ``own_clock.tcl``
     - the same
     - a skew target of the physical design document is missed
   * - summed IR drop (``ir_sum``)
     - ``own_ir.py``
     - sign-off's reports of both levels and the final databases
     - the two drops added pass 2% of the supply at 1.25 times the peak

Flat timing
~~~~~~~~~~~

Each level's netlist is written from its database with the fill cells left out. An ``sta`` session then links the top with the partition's netlist in all four instances, reads the top's SPEF and the partition's SPEF once per instance (``read_spef -path u_carrierN``), and reads ``constraints/lyrebird_ceq.sdc`` with ``MODE`` set and ``::clock_tree_built`` at 1. Clocks are propagated and the analysis is on-chip variation, with recovery, removal and clock-gating checks on. There is one session for each of the five modes at each corner, so a session holds one corner's Liberty (SRAMs from ``build/views``). The script prints WNS and TNS of setup and hold (recovery and removal included), and the five worst paths through the partitions' pins whose start and end lie in different levels or different partitions. Without the top's SPEF it still reports, but ends ``FLAT TIMING INCOMPLETE`` with exit 1.

The flow's ``final.spef`` is one extraction at nominal RC, while sign-off scales the RC by about 11% per corner, so flat slack is a little optimistic at the slow corner and pessimistic at the fast one. The helper that places the port budgets at the mean clock arrival sees a flat design here, so its mean includes the partitions' registers and, in ``sta``, the SRAM clock pins. The top's scan tie nets share their cells' names, which leaves 1,392 SPEF nodes unmatched. Those nets are constant, so the warnings are counted and let through, and any other warning fails the run.

On the placed top (no tree, no top SPEF) every mode fails with about -8.7 ns of setup and -13.8 ns of hold slack at the slow corner, as expected. On the top's clock-tree database, before its hold repair, with parasitics estimated from placement and written by ``estimate_parasitics -spef_file``, the hierarchical SPEF reading works and the figures are:

=======  ======  =========  ========  ==============  =============
mode     corner  setup WNS  hold WNS  crossing setup  crossing hold
=======  ======  =========  ========  ==============  =============
func     slow    0.025      0.035     1.090           0.377
shift    slow    0.210      -2.015    0.210           0.377
capture  slow    0.025      0.035     0.210           0.377
mbist    slow    0.025      0.035     1.090           0.377
jtag     slow    0.025      0.035     1.090           0.377
func     fast    1.487      -0.025    2.758           0.107
shift    fast    1.487      -1.037    4.123           0.107
capture  fast    1.487      -0.025    2.758           0.107
mbist    fast    1.487      -0.025    2.758           0.107
jtag     fast    1.487      -0.025    2.758           0.107
=======  ======  =========  ========  ==============  =============

All figures are in ns. No path between the levels fails. The worst crossing hold is from the despreader ring (``u_despreader.gen_ring[3].entry[1][343]``) to a scan input in ``u_carrier2``, and the worst crossing setup in func runs from ``u_carrier0/scan_lockup_0`` to a flop in ``u_carrier1``. The negative hold slacks lie elsewhere in the top, which has not had its hold repair. Ten sessions take about seven minutes on three threads.

Clock tree and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area without fill over the rows, less the rows under hard placement blockages (rows are already cut round the macros). The clock report runs the same session in mode ``func`` for the partition alone and for the flat top, at both corners. Each register's and macro's clock pin gets its arrival midway between early and late, and the earlier of its two edges, so a pin behind an inverter counts its own latency. Skew is max minus min of these arrivals, because ``report_clock_skew`` adds the derate and uncertainty. Port registers are the registers on any path through a data port (clock, reset, ``scan_en`` and ``test_mode`` are left out).

The targets come from the physical design document, section "Clock structure". In the partition the flops must lie within 0.30 ns of each other and every port register within 0.30 ns of the registers' mean. At the top, the top's flops on paths through the partition pins and the partitions' port registers together must span at most 0.30 ns. This is stricter than the skew of each crossing path, which the document does not split out. Insertion delay and the SRAM lead are reported without a limit.

.. list-table::
   :header-rows: 1

   * - level, database
     - utilization
     - corner
     - flops: min, mean, max
     - flop skew
     - port registers
     - SRAM lead on the mean
   * - partition, routed
     - 45.9%
     - slow
     - 1.733, 1.908, 1.988 ns
     - 0.255 ns
     - within 0.129 ns of the mean (158)
     - 0.60 to 0.69 ns
   * - partition, routed
     -
     - fast
     - 0.805, 0.877, 0.923 ns
     - 0.117 ns
     - within 0.053 ns (158)
     - 0.28 to 0.30 ns
   * - top with partitions, clock tree, estimated parasitics
     - 69.3%
     - slow
     - 2.936, 3.772, 4.032 ns (all 19,432 registers)
     - 1.095 ns
     - span 0.826 ns (719 top, 513 partition)
     - 0.43 to 0.79 ns
   * - the same
     -
     - fast
     - 1.596, 1.999, 2.326 ns
     - 0.730 ns
     - span 0.486 ns
     - 0.23 to 0.48 ns

The partition passes, and its port figures agree with sign-off's own port skew (0.129 and 0.053 ns over 158 port registers). The SRAMs now run 0.60 to 0.69 ns ahead of the mean at the slow corner, against 0.48 to 0.54 ns after the clock-tree stage. The top fails its 0.30 ns span at both corners, on a database whose tree has not been tuned to the partitions' latency yet (the partitions' flops arrive at 3.83 ns on average, the top's at 3.61 ns). ``tck`` reaches 87 flops in 1.25 to 1.45 ns at the slow corner.

Summed IR drop
~~~~~~~~~~~~~~

Sign-off solves each level's static drop at the power of the workload run, averaged over all of its 80,208 cycles. The peak workload is all four carriers training and filtering at once, and in that run each carrier trains for about a quarter of the time. We define the peak power as the power with each gated clock domain running as it does while its gate is open. Every instance's power, as sign-off gave it to the solver, is divided by the open fraction of the clock gate that its clock (or the clock of the registers that feed it) passes through. Free-running logic keeps its average, a gate that stays shut (the MBIST collar's) keeps its own, and at the top each partition instance takes the partition's factor. The open fraction is the gated clock's toggle count over the clock's, from sign-off's activity file.

Static drop is linear in the currents, so each level's worst drop is scaled by its peak factor. The sum at 1.25 times the peak is the larger of the top's drop at the partition pins plus the partition's worst drop, and the top's own worst drop, and it must stay within 2% of 1.2 V (24 mV) on each rail. The script also checks that each report was made on the database given, and that the top's solver was given power for all four partitions.

.. list-table::
   :header-rows: 1

   * - rail
     - partition at the workload
     - partition at 1.25 times the peak
     - top
     - sum
   * - VDD
     - 1.34 mV (0.11%)
     - 2.09 mV (0.17%)
     - no report yet
     - not formed, fails
   * - VSS
     - 1.41 mV (0.12%)
     - 2.20 mV (0.18%)
     - no report yet
     - not formed, fails

The partition's training gate is open 23.3% and its normalizer gate 23.1% of the run. The gated domains draw 2.7 of the 35.8 mW at the workload, so the peak factor is 1.250. The factor is an estimate. Free-running logic keeps its average even where it works harder while the carriers train, and the drop is assumed to keep its shape as the current grows.

Bad inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flat timing
     - the placed top, whose clock has no tree
     - ``FLAT TIMING FAIL: negative slack``, exit 1
   * - flat timing
     - the partition's SPEF cut off after 3 MB
     - ``sta`` stops on a SPEF syntax error, exit 1
   * - clock tree
     - the placed top, then the top's clock-tree database
     - span 10.05 ns, then 0.826 ns against 0.30 ns, ``CLOCK FAIL``, exit 1
   * - summed IR drop
     - a copy of the partition's reports standing in for the top, with a worst VDD drop of 15 mV
     - 2.127% against 2%, ``IR SUM FAIL``, exit 1
   * - summed IR drop
     - today's inputs, with no top report
     - ``no sign-off report``, exit 1

Not run
~~~~~~~

The routed top does not exist yet, so no check ran on it, and the IR sum has no top figure at all. The flat timing and clock figures for the top rest on its clock-tree database before hold repair and on parasitics estimated from placement. No check ran at the typical corner.
