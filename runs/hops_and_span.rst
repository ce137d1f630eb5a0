Scan hops on their lines and the top's port clock span
=====================================================

The layouts of commit 8beb109's RTL had lost two figures that the project had stated before: the partition's longest scan hop was 242 um (149 um before), and the top's port clock span 0.628 ns at the slow corner (0.399 ns listed before). This record follows the mends of both, and the layouts and sign-off runs they made. All runs used 8 threads unless named otherwise.

Why the hops were long
----------------------

On the partition of commit bb40d3b's flow, ``scan_in[7]`` and its first stepping latch ``scan_lockup_step31`` stand 35 um apart, and the hop between them ran through the port buffer, ``latch_hold5`` and ``latch_hold17`` (from the hold round, resized by the ECO rounds to ``sg13g2_buf_16``) and ``eco_latch_hold_11``, placed 11 to 44 um from the port and from one another: 242 um pin to pin. Hold repair and the latch stage insert a cell at the load pin, and legalization puts it on the nearest free site; by the crowded port edge that is far off. Five chains had such a hop over 150 um (chains 1, 2, 7, 9 and 11).

Trials on a scratch copy of that partition's ECO database, with the chain check after each:

=====================================================================  ==================
trial                                                                  longest hop (um)
=====================================================================  ==================
hop cells set evenly on the line, left to detailed placement           172 (displacement 30 um on average)
cells on free sites near their points, others free to move             162 (other hops' cells pushed off)
every hop cell held in place, neighbours moved aside                   163 (the end latch moved 35 um)
ends held too, each cell where it adds least to the path               142
=====================================================================  ==================

That last form is ``flow/scripts/scan_hops.tcl`` (commit 86b35fa). The first committed run stopped in the hold round (``DPL-0033``, "site aligned check failed" on eight ``latch_hold`` cells): the hold round's new cells, not yet legalized, were held in place too. Only cells on the site grid and over no other hop cell are held now.

The partition laid out again
----------------------------

From the hold round on (``make``, the stages before it unchanged by content), commit 86b35fa:

- hold round: 24 latch delay cells; 20 hops off their line (longest 160 um), 39 cells set on it, 6 copies of buffers that also drive logic; 369 nets routed again;
- ECO rounds: -0.276, -0.014, 0.000 ns setup, hold +0.015, +0.024, +0.030 ns, 0 markers; each round set 12 hops (48 cells) straight again after its own cells;
- own chain check on the final database: ``PASS scan_hops_partition: longest hop 136 um`` (from ``u_error_step.part_i[91]`` to ``g_lane[3].u_lane.operand_a[6]``, no hold cell between); every chain's longest hop 106 to 136 um. The hand-off scan table came out unchanged.

``signoff run signoff/ceq_carrier.toml --record -j 4`` from a clean checkout of commit 86b35fa::

    SIGNOFF PASS ceq_carrier: 29 passed; not applicable: lock, frozen, levels, faults, record
    setup_slack_ns=0 hold_slack_ns=0.032028 power_mw=50.232 cell_area_um2=6.0947e+05

The top's ECO rounds and the span
---------------------------------

The own clock check holds 657 top flops and 425 partition registers in the span (func mode, flat). On the earlier top its earliest was ``u_packet_handler.cfg_valid[3]`` at 3.012 ns and its latest ``chip_real[70]`` at 3.640 ns, one of three ``chip_real`` flops that the rounds' useful-skew rule had clocked up to 0.33 ns late; the partitions' registers lay between 3.263 and 3.389 ns, the top's flops mostly between 3.15 and 3.39 ns.

The rounds now find the span's flops themselves and give them no useful skew. The ``chip_real`` paths start at the PN state ``state_q``, which the span holds as well (it takes ``chp_valid`` from the partitions), so neither end of those paths may move for setup. On the antenna-round database of the earlier top, with its SPEF at sign-off's slow scale, the path from ``gen_carrier[3].state_q[11]`` to ``chip_real[69]`` read -0.319 ns: 7.44 ns of data through 45 cells, of which 15 were single buffers left by placement's repair (2.8 ns), with wires of a few picoseconds. Trials in scratch sessions on that database:

- ``repair_timing`` with the unbuffer move, under the incremental global route: 0 buffers removed, 70 cells sized, -0.107 ns;
- the same before the incremental route starts: the resizer crashed (``getPinGridPositions``), as ``GRT-0228`` had shown the global-route stage;
- 14 of the 15 buffers taken out in the database, their loads joined to the buffers' input nets, then the nets estimated from placement: +0.390 ns, and the incremental global route ran.

A first trial of the new rounds on a scratch copy of the earlier top's antenna-round database showed three faults, each mended before the committed run: the span set took the despreader rings' flops through the partitions' scan pins (4.2 ns late by their own design), so the scan pins are left out as the check's func mode leaves them; a resized chain flop held in place overlapped a locked neighbour (``DPL-0033``, C-32); and taking out every single buffer on the held flops' worst paths took repeaters off the packet handler's 1.4 mm paths to the output stage, and clock buffers moved aside for hop cells in the channel under the retimer, so that round 2 read -10.094 ns and 94 clock pins over 0.150 ns. Buffers now come out only where the merged net lies within 60 um, a clock pin moves up only to a driver within 100 um, and clock-tree cells stay locked while the hop cells over them are legalized instead.

The top laid out again
----------------------

The partition's views changed with its new layout, so the top's stages ran again from its floorplan (``make top-antenna``, then the stages after it), by the flow of commit 25e1566:

- floorplan to global route: 01:13 to 01:22; the unchain stage set 57 hops straight (103 cells, 13 copies; the longest before it 624 um, the retimer collar's);
- detailed route: 2 h 20 min, most of it in one-thread "guides tiles" and "stubborn tiles" iterations (82 markers for 20 minutes, then 2, 1, 0), then its antenna round and route;
- own chain check on the detailed-route database: ``FAIL scan_hops_top: longest hop 151 um`` (``scan_lockup_step226`` to ``scan_lockup_fix6``, two stepping latches with no cell between, the same on the placed database), every other hop at most 150 um; ``PASS scan_hops_partition: longest hop 136 um``; count, ends, first stages and balance pass (chains of 1,211 to 1,216 flops);
- hold round: no latch delay cells; 100 hops more than 10 um off their line (the longest 113 um) set straight, 147 cells; 1,709 nets routed again. That route ran for more than 80 minutes, mostly in one-thread iterations, and reached 0 markers; 28 nets then stood over the antenna ratio, and the route after their repair ended at 0 markers (``hold repair route: 0 markers``, stage done at 05:52). Extracted before its repair the round had read -0.44 ns setup and -0.06 ns hold. The own chain check on its database reads 151 um as before.

The stages after the hold round ran in a later start of ``make`` (``make build/lyrebird_ceq/final/final.odb build/lyrebird_ceq/final/final.gds build/handoff/lyrebird_ceq/done``), the ``scan_out`` stage by the flow of commit 6bbbe6d:

- antenna round: 06:15 to 06:33; 99 hops off their line set straight (146 cells), 262 nets routed again, 0 markers;
- ECO rounds: 06:39 to 08:20, three rounds. Round 1 read -1.340 ns setup and -0.047 ns hold extracted, with the span's 657 top flops from 3.010 to 3.208 ns (mean 3.085 ns) in the rounds' own reading, none early or late by more than 0.15 ns, so no clock moved for the span. Round 2 read -8.671 ns from ``u_despreader.write_carrier[0]`` to the address pins of the first retimer SRAM (four SRAM pins over their slew limit after round 1's route); its SRAM input buffers and slew repair brought the resizer's start to -0.874 ns (``A_WEN`` of the same macro), and its setup repair to 0.000 ns. Round 3: setup 0.000 ns, hold +0.027 ns, no SRAM pin over its limit, no clock moved; 0 markers. No held flop's worst path gave up a buffer and no launch flop took an earlier clock in any round;
- ``scan_out`` stage: 16 delay cells; 97 hops off their line (the longest 193 um, left by the last ECO round) set straight, 160 cells, 1 copy; ``scan_lockup_fix6`` moved 7.68 um west, its hops 143.6 and 73.8 um (C-33); 146 nets routed again, 0 markers;
- fill, final extraction, GDS and the hand-off views: 08:25 to 08:31. The hand-off scan table of the top changed, as its chains were stitched again at placement (committed at 71a7994); the partition's table and both pin orders came out unchanged.

The top signed off
------------------

``signoff run signoff/lyrebird_ceq.toml --record -j 10`` from a clean checkout of commit 71a7994 (28 minutes; DRC 1,628 s)::

    SIGNOFF PASS lyrebird_ceq: 30 passed; not applicable: lock, frozen, faults, record
    power_mw=228.19 setup_slack_ns=0 hold_slack_ns=0.021994 cell_area_um2=5.7422e+05

Its report also gives IR drop 0.554% (VDD) and 0.532% (VSS) from the taps, clock-pin slew 79.47 ps at the typical corner, port skew 0.465 ns at the slow corner against 0.5, LVS clean (111,565 instances, 28,031 nets), mutants 27 of 30 (survivors 8, 19 and 23; 7, 22 and 28 set aside) and control 20 of 20. ``runs/signoff.csv`` holds that run.

Own checks on the new pair (final databases, hand-off netlists and scan tables; ``make -k own-xcheck own-shift own-holdbuf own-chains own-mbist own-flat-timing own-clock`` and ``make own-ir own-sdf-shift``, commit 71a7994):

- chains: ``PASS scan_hops_top: longest hop 144 um`` (``scan_lockup_step226`` to ``scan_lockup_fix6``), ``PASS scan_hops_partition: longest hop 136 um``; count, ends, first stages and balance pass (1,211 to 1,216 flops); row ``scan_hops_top`` taken out;
- clock: ``PASS clock_ports_top_slow``: the 657 top port flops and 426 partition port registers within 0.210 ns at the slow corner (0.117 ns fast), against the plan's 0.30 ns; row ``clock_ports_top_slow`` taken out. Partition flops 0.158 ns (slow) and 0.063 ns (fast), port registers within 0.082 ns of their mean;
- flat timing in every mode at both corners: setup 0.000 ns (latch time borrowing), hold +0.050 ns (slow) and +0.029 ns (fast); paths between the levels +1.148 ns setup (``u_carrier3/u_ports.chp_data[16]`` to ``u_descrambler.chip_real[70]``) and +0.231 ns hold;
- hold cells: partition 0.93% (306 cells), top 2.91% (1,008 cells);
- summed IR drop at 1.25 times the peak: 0.693% (VDD), 0.666% (VSS) against 2%;
- reset X-check and scan shift on the hand-off netlists pass; MBIST is done 10,445 cycles after the run bit is set, and the faulty-macro run names macro 11;
- scan shift with routed delays from SDF at both corners (Icarus, no timing checks, SRAM arcs left out): every chain of both levels returns its pattern after exactly its length (219 to 220 and 1,211 to 1,216 bits), about 25 minutes.

``signoff lock`` in the working checkout, where the locked limits are at hand (the clean checkouts of the sign-off runs have none, so their ``lock`` check reads not applicable): ``LOCK PASS``, 0 of 2 locked files missing or changed.

