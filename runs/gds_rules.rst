The kit's rules on the GDS that sign-off does not run
=====================================================

The GDS of the top signed off at commit 71a7994 broke two rules of the kit that ``signoff run`` does not check: the wide-line spacing of TopMetal2 (TM2.bR, two markers at (1,932.24, 15.24) and (1,932.24, 2,441.76) um) and the antenna ratio read with the gates and wire inside the macros and a diode or driver counted only from the metal that joins it (``u_retimer.gen_macro[0].u_sram.u_macro/A_ADDR[6]``, 223 against 200 on Metal4). This record follows the flow's mends of both (review cases C-34 and C-35) and what of the top they have been run on. The build folder was empty at the start, so both levels were laid out again from their synthesis. All runs used 8 threads unless named otherwise.

The partition again, from an empty build folder
-----------------------------------------------

The partition's stages at commit 46c37bc do what those of commit 86b35fa did (the diode code of the global-route stage runs at the top only). ``make carrier-final carrier-views`` took 40 minutes from synthesis to the views; its ECO rounds read -0.276, -0.014 and 0.000 ns, as in the record of the layout signed off before. ``signoff run signoff/ceq_carrier.toml --record`` from a clean checkout of commit 46c37bc: SIGNOFF PASS ceq_carrier, 29 passed (setup 0.000 ns, hold +0.032 ns, 50.232 mW, 609,470 um² of cells), and the 18 figures it wrote left ``runs/signoff.csv`` unchanged.

The kit's antenna rule read as above (``scripts/gds_antenna.sh``) on the partition's GDS: ``ANTENNA PASS: 0 markers in ceq_carrier``. The partition has no TopMetal2, so ``scripts/gds_tm2br.drc`` stops on it with "no TopMetal2 shape", and ``make gds-rules`` runs that check on the top only.

The checks
----------

Both checks read a GDS and print a verdict, and each fails on a bad input that ``tests/cases`` writes (``make gds-rules-bad``, in CI):

- ``scripts/gds_antenna.sh`` edits the kit's ``antenna.drc`` at run time as follows: no net counts as having a diode, and each layer's ratio is zero only where a diode joins the gate at that layer. It fails on a marker, on an edit that did not take, on a report that is missing or holds no Ant.b rule. On one 0.4 um² gate with 100 um² of Metal1 and no diode it prints ``Ant.b_Metal1 ... m1_ratio 250.0`` and six more (the same sum at each higher layer) and exits 1. The markers are judged against the kit's 200.
- ``scripts/gds_tm2br.drc`` reads TM2.bR as a space check with projection over more than 50 um, kept where an edge belongs to a line wider than 5 um. The kit's deck writes the rule as a separation check between the layer and its own wide part; under KLayout 0.30.8 that finds nothing, not even on two 12 um lines 2 um apart over 200 um (the deck's TopMetal2 table through ``run_drc.py``, deep and flat mode: 0 markers). The project's check marks that pair once and leaves a pair 5 um apart alone.

The ring
--------

The ring's TopMetal2 sides were 12 um rails 2 um apart. They are now 10.5 um rails 5 um apart, with the same core offset (2 um) and outer edge (2.24 um from the die edge), since the edge margin of 30 um holds no more. The power grid stage printed the same stubs (260 to the ring, 130 to band straps), TopVia1 cuts (22,372) and 154 ``PDN-0110`` warnings as a run of the earlier settings on the same floorplan. The ring's TopMetal2 boxes read VDD 2.24 to 12.74 um and VSS 17.74 to 28.24 um in y at the south side.

SRAM input diodes
-----------------

A first form put a diode at every retimer SRAM input and every gate an SRAM output drives, and left them to legalization. The 372 input diodes stood a median 32 um from their pins, in the two rows below the pin-edge keep-out, among the output stage's cells, and after repair an output-stage net from ``place10982`` (spine, x 2,116 um) to ``_16083_`` (x 2,754 um) ran down the spine to the die's south edge, along it and up the east edge: -7.204 ns at global route (``out_data[18]``), against 0.00 ns for the same stage without SRAM diodes (4 threads). The detailed route of that database was stopped.

Commit e97f491 sets each input diode, fixed, right below its pin in the first row clear of the halo and the keep-out (y 1,186.92 um), and lets legalization move the cells that stood there. The stage then printed ``SRAM antennas: 500 diodes, 372 of them below input pins, 192 tied inputs without one`` and ended at -0.01 ns setup and +0.02 ns hold on global-route parasitics, overflow 0.

The top laid out again
----------------------

By the flow of commit e97f491 (``make handoff``):

- detailed route: 0 markers after 42 min, then 34 antenna nets repaired and routed again; 0 markers, 65 minutes for the stage; ``check_antennas`` left 4 nets for the later stages;
- hold round, by the same flow: 1,794 nets routed again, 0 markers after its first route, then 76 antenna diodes and a second route, which began at 3,610 markers, stood at 72 markers after iteration 4 and spent its iterations 5 and 6 ("guides tiles", one thread) 59.5 and 60.0 minutes each on 72 to 67 markers; it was at 3 markers in iteration 8, 2 h 20 min into the route, when that run was stopped.

Then, in a later start of ``make handoff``:

- hold round by the flow of commit 30623c0 (both routes stop after iteration 4): 1,794 nets routed again; first route 8,807 to 288 markers; 29 nets over the antenna ratio, 75 diodes; second route 4,004 to 502 markers (``hold repair route: 502 markers``); about 30 minutes for the stage;
- antenna and electrical round, first with its routes also stopped after iteration 4 (flow of 30623c0): 225 markers. The ECO rounds on it read round 1 at setup -1.917 ns and hold -0.518 ns, port registers ``u_output_stage.out_data[29]`` and ``u_retimer.head_word[117]`` clocked at 4.322 and 4.344 ns against the mean 3.228 ns, 2,439 nets to route again, and the round's incremental global route was still running after 50 minutes (``FastRouteCore::mazeRouteMSMD`` in a stack sample); that run was stopped;
- antenna and electrical round by the flow of commit 2ea1e28 (routes to the end iteration): 317 nets routed again, route at 0 markers after iteration 13, one more antenna round, ``antenna and electrical round: 0 markers``, about 34 minutes. The ECO rounds of that flow read round 1 as before (setup -1.912 ns, hold -0.518 ns, the same two port registers at 4.322 and 4.344 ns) and their incremental global route again ran for over 15 minutes before that run was stopped, so the cap on the antenna round was not the cause.

Probes on these databases (scratch sessions, outputs outside the build folder):

- extracted capacitance, the hold round's extraction of the detailed-route database against the antenna round's extraction of the hold round's database: ``net12795`` 0.19 to 1.11 pF, ``net12636`` 0.12 to 0.99 pF, ``clknet_6_46_0_clk_regs`` 0.21 to 0.62 pF; the cells, positions and masters of these nets are the same in both databases, so the hold round did not remove their wires;
- guides: nets whose guides' box runs more than 400 um (half-perimeter) beyond their pins' box: 0 after global route and after detailed route, 13 after the hold round, 12 after the antenna round (``net12636`` 2,335 um, ``net11087`` 2,220 um, ``net10973`` 2,165 um, ``net12795`` 2,137 um, ``net12870`` 2,039 um, ``net10987`` 2,036 um, ``clknet_6_46_0_clk_regs`` 1,932 um, five more at 447 to 589 um); the clock net's guides run from y = 1,108 to 1,173 um after detailed route and from y = 21 um after the hold round, round the south-east partition;
- the ECO stage's first round up to its incremental global route, with ``-verbose`` on it (4 threads): ``GRT-0009 rerouting 688 nets.``, then a new routing pass about every three minutes; stopped after 10 minutes;
- the detour reroute of commit 6c7a48f on the antenna round's database: the 12 nets found, their guides cleared and one pin of each connected again, ``global_route -end_incremental -allow_congestion`` in 16 s, 0 nets left over the limit.

ECO rounds by the flow of commit d9d41e9 (the flow of 6c7a48f stopped in its first repair with EST-0104, since the reconnected pins had left the placement estimates stale): detour reroute of 12 nets, 0 left, detailed route 0 markers; round 1 read setup -1.111 ns and hold -0.082 ns outside the scan controls, no port register late, one SRAM pin over its slew limit; 1,814 nets to route again, 28,489 cells held. Its route ended at 0 markers after iteration 7 (about 22 minutes); its antenna passes then found 12, 4 and 1 nets over the ratio (25, 5 and 1 diodes), each followed by a route, and the third pass's route and the later rounds were running when this record was written.

On a GDS made from the detailed-route database with the flow's merge (a probe, not a stage): ``scripts/gds_tm2br.drc`` found 0 markers (7,610 TopMetal2 shapes), and the antenna reading found no SRAM pin over the ratio, but gates of six top-level cells at 201.5 to 625.5: ``hold13956`` (201.5, input net ``net12907``), ``hold13937`` (218.4, ``net14203``), ``hold14052`` (625.5, ``u_despreader.write_release[13]``), ``place11547`` (231.5, ``net11547``), ``_14681_`` (496.3) and ``_14633_`` (479.3), the last two with five inputs each and the net ``_10600_`` in common. ``check_antennas`` lists ``_10600_``, ``u_despreader.write_release[13]``, ``net11547`` and ``net14203`` on that database, and passes ``net12907``. The reading's sum for ``hold13956`` is the same from Metal3 up to TopMetal2, so its excess lies on Metal1 to Metal3. The reading keeps wire that no diode or driver joins at its own layer in the sum, while ``check_antennas`` judges the sum by the diode's limit once a diode joins; that is the likely reason the two differ on ``net12907``, which was not traced on its wires. The later stages' antenna rounds had not run on that database, so the figures do not stand for the final GDS.

GDS antenna round
-----------------

``flow/scripts/gds_antenna.tcl`` is a stage of the top's chain after ``scan_out``: it writes a DEF of its database, merges a GDS as the final stage's recipe does, runs ``scripts/gds_antenna.sh`` on it and puts a diode beside every input of each cell that holds a gate over the ratio, then sets the scan hops straight, legalizes and routes the touched nets again. A trial of the stage on the new top's detailed-route database (a scratch output, 8 threads): the reading gave the same 52 markers, 12 gates in 6 cells, and the stage put 14 diodes (``hold13956``, ``hold13937``, ``hold14052``, ``place11547`` one each, ``_14681_`` and ``_14633_`` five each). The hop alignment set 139 cells on their lines (97 hops more than 10 um off), as every stage after routing does, and 545 nets were routed again. Its detailed route stood at 69 markers when its eighth iteration, a single-thread "guides tiles" one, began, and the trial was stopped there, so whether the 14 diodes clear the reading, and what the route leaves, was not read.

Not run at this point: the rest of the ECO rounds, ``scan_out``, the GDS antenna round, fill, final, GDS, hand-off, ``signoff run signoff/lyrebird_ceq.toml``, the own checks of the new pair and ``make gds-rules`` on its final GDS.
