Both levels laid out again from the mended RTL
==============================================

Commit 8beb109 mends three RTL faults (review cases V-01 to V-03): the despreader covered MAC index i with W128 of i instead of floor(i / 2), it read ``MAC_COUNT`` again for every slot of a half-slot's walk, and the assertion ``nlms_loop_bound`` stopped simulation on a stop accepted between a pilot chip's last product and the capture of its error. The first two change the top's netlist, so the top was laid out again by its flow. The machine's build folder was empty at the start of this pass, so the partition was laid out again too, from its synthesis, by the committed flow on 8 threads.

Tests before and after
----------------------

The ``mac`` vectors hold MAC indices 1, 2, 3 and 5 among their 16 slots and active channels, with expected values from the corrected model (``mac_cover``). Two directed runs were added to the testbench. On commit 358dbd1's RTL, with the new vectors and testbench::

    fail run/test=mac: BENCH FAIL: 0 errors, 15 output differences, after: DIFFERENCE 1: epoch 0 cycle 65093:
        expected soft symbol 0x20000096, got soft symbol 0x20000002
    ERROR at cycle ...: carrier 2 half-slot 0, MAC_COUNT 4 to 16 accepted in cycle 58 of the period of chip 840:
        MAC slots 0xff0f, which are not slots 0 to N-1
    %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_carrier0.nlms_loop_bound: 'assert' failed.

``workload``, ``cadence``, ``reset_core``, ``reset_tap`` and ``mbist_traffic`` also fail there, since their MAC symbols follow the new cover. On the mended RTL every run passes: at commit 8beb109 the earlier testbench with the new vectors (``signoff run --only lock,design,bench``, 16 of 16 items), and at commit 5848b35 the testbench with both new runs, with coverage and mutants (``mutants`` 2 of 2 items, survivors 8, 19 and 23). A sweep of the ``MAC_COUNT`` write over cycles 44 to 72 of chip 840's period, in all four directions, gave the new count up to cycle 50 and the old one from 51 on the mended RTL. A sweep of stops, restarts and MBIST starts over cycles 55 to 75 of training periods failed at cycle 65 alone on the earlier RTL, for each kind, and nowhere on the mended one.

The partition's netlist
-----------------------

The assertion's counter has no load outside the assertions, and synthesis drops it, but the partition's synthesized netlist still changed: yosys and ABC took the cells in another order once the RTL text changed (47,707 against 47,821 wires, other cell counts; both syntheses repeat exactly). The two netlists were compared with ABC's ``cec`` after every flop was cut to a free Q input and compared D, clock and reset pins, the SRAMs and clock gates kept as black boxes with compared inputs, and the cell functions taken from the kit's typical Liberty::

    3510 of 3510 flops matched by name, 4 SRAMs and 3 clock gates matched
    11737 outputs compared:  Networks are equivalent.  Time = 6.22 sec
    the same with one and2 turned into or2:  Networks are NOT EQUIVALENT

So the logic is unchanged, but the layout from the new netlist is a new one. The clock gates' internal latches were not modelled, and yosys's own ``equiv_simple`` did not finish in 27 minutes.

The partition's ECO rounds
--------------------------

The new partition came to its ECO rounds at -0.263 ns (``g_lane[3].u_lane.product_q[4]`` and twelve other lane endpoints). Three causes stopped the rounds, each already known from the top's rounds or new:

- Round 2 stopped with ``RSZ-0074`` on ``_47630_/Y`` (a route to 1 of its 4 pins): round 1 had swapped the inputs of 8 gates, whose nets kept their old global routes (review case C-23, the top's C-16). The rounds now route those nets again and connect their pins again.
- With placement estimates added to the rounds (the top's C-20), round 1's clock buffers for five early flops, made in the database alone, made the next ``repair_design`` stop with ``EST-0104`` (C-24). A scratch session on the hold-round database showed the same buffer made with ``insert_buffer`` lets repair run. The top's rounds now use ``insert_buffer`` for their port-register clock buffers; the partition's rounds go without the estimates, as on its layout signed off before.
- Round 3 stopped with ``RSZ-0074`` on ``_04590_`` (1 of 2 pins): within one ``repair_timing`` a swap had taken a load off the net, and a later buffering move read the stale route (C-25). Setup repair in the partition's rounds now runs without pin swaps.

==========  =========================  ==========  =====================
round       setup outside scan (ns)    hold (ns)   nets routed again
==========  =========================  ==========  =====================
1           -0.263                     +0.015      721
2           -0.005                     +0.023      577
3           0.000                      +0.025      (no change)
==========  =========================  ==========  =====================

The partition's own chain check on the new layout fails its hops (242 um, chains 1, 2, 7, 9 and 11 over 150 um): the hop from ``scan_in[7]`` to ``scan_lockup_step31``, 35 um apart, runs through three hold cells in a row placed 11 to 44 um from the port and from each other. It stands in ``signoff/pending`` as ``scan_hops_partition``; no attempt was made.

Partition sign-off
------------------

``signoff run signoff/ceq_carrier.toml --record`` from a clean checkout of commit ece30ea, the build folder of this pass linked in::

    SIGNOFF PASS ceq_carrier: 29 passed; not applicable: lock, frozen, levels, faults, record
    setup_slack_ns=0 hold_slack_ns=0.024765 power_mw=50.228 cell_area_um2=6.094e+05 synth_cells=47499

``lock`` is not applicable in a checkout without the locked limits beside it; the limits in ``signoff/`` were compared with them before this pass and are unchanged.

==================  ========================  ==========================
figure              partition before          partition laid out again
==================  ========================  ==========================
setup (ns)          0.000                     0.000
hold (ns)           +0.031                    +0.025
power (mW)          50.26                     50.23
cell area (um²)     613,509                   609,400
wire (m)            1.80                      1.79
==================  ========================  ==========================

The top
-------

The top's synthesis of commit 8beb109 has 18,981 cells in ORFS's report. Its flow (the top's scripts of commit 57fc330) ran from the floorplan through placement, the clock tree, routing, the hold round (29 hold buffers, 691 nets routed again, 0 markers) and the antenna stage without a stop. The ECO rounds came in at -0.503 ns (``u_input_stage.smp_stop[1]`` to ``u_retimer.release_word[3]``, and paths from the packet handler to ``u_output_stage.out_data``), hold -0.014 ns, one SRAM pin over its slew limit and 10 early port registers, whose clock buffers ``insert_buffer`` now makes (C-24; with the database edits of commit b76e100 this round would have stopped with ``EST-0104``).

``build/lyrebird_ceq/reports/7_eco.txt``::

    round 1: setup -0.503 ns outside the scan controls, hold -0.014 ns, 1 SRAM pins over their slew limit, ..., 10 early
    round 2: setup -1.122 ns outside the scan controls, hold 0.024 ns, 3 SRAM pins over their slew limit, ..., 6 early
    round 3: setup -1.147 ns outside the scan controls, hold 0.031 ns, 0 SRAM pins over their slew limit, ..., 0 early
    round 4: setup -0.869 ns outside the scan controls, hold 0.032 ns, 0 SRAM pins over their slew limit, ..., 0 early
    round 5: setup -0.805 ns outside the scan controls, hold 0.032 ns, 0 SRAM pins over their slew limit, ..., 0 early

=====  ==============  ======================================================================  ==================
round  setup (ns)      worst path                                                              nets routed again
=====  ==============  ======================================================================  ==================
1      -0.503          ``u_input_stage.smp_stop[1]`` to ``u_retimer.release_word[3]``           1,460
2      -1.122          ``u_input_stage.smp_stop[2]`` to ``u_retimer.head_word[83]``             477
3      -1.147          ``u_descrambler.gen_carrier[3].state_q[14]`` to ``chip_real[60]``        96
4      -0.869          the same path                                                           69
5      -0.805          the same path (the stage ends after four rounds)                         none
=====  ==============  ======================================================================  ==================

Unlike the earlier rebuild (-1.547, -0.394, -0.015, 0.000 ns), the rounds did not converge: each round's repair left a new worst path about twice as bad as the last one before it, first on the stop flags that fan out to the retimer and then on one PN state bit of carrier 3's descrambler. The state bit's own net is short (four pins within 50 um), so the delay lies further along the path; which change of which round made it was not found, since the rounds print endpoints and not the paths' stages, and no round's database is kept.

Round 1's detailed route took about 50 minutes and round 2's about 20, most of it in the router's "guides tiles" iterations, which run on one thread (7 to 8 minutes each); the stage took 77 minutes. 

Top sign-off and own checks
---------------------------

``signoff run signoff/lyrebird_ceq.toml`` (not ``--record``) from a clean checkout of commit 8a37356, the partition's passing run in the same build folder::

    fail setup/func/slow_1p08V_125C: -0.80543 ns (at least 0), u_descrambler.gen_carrier[3].state_q[14]$_DFFE_PN0P_/Q
        to u_descrambler.chip_real[60]$_DFFE_PN0P_/D; 8 of 6095 endpoints miss, by 4.242 ns in all
    fail slew/func/typ_1p20V_25C: 296.62 ps (at most 150), u_retimer.read_data[109]$_DFF_P_/CLK; 2 of 5872 pins over
    SIGNOFF FAIL lyrebird_ceq (not signed off): 28 passed; failed: slack, clocks, record; not applicable: lock, frozen, faults

Hold is +0.032 ns, power 228.3 mW, IR 0.532% (VDD) and 0.498% (VSS), and DRC, LVS and the gate-level runs pass. ``record`` fails because the top's recorded figures are those of the top before the mends.

``make own-checks`` on the pair: X-check, scan shift, hold cells (partition 0.93%, top 3.04%), chain count, ends and balance, MBIST (done after 10,445 cycles; the faulty run names macro 11), the summed IR drop (0.665% VDD, 0.623% VSS) and the partition's clock skew (0.151 ns slow) pass. Flat timing fails at -0.011 ns (``u_carrier3/u_ports.chp_data[16]`` to ``u_descrambler.chip_real[60]``, slow corner), the top's clock span reads 0.363 ns, and the hops read 242 um (partition) and 658 um (top). Flat timing reads sign-off's worst endpoint 0.79 ns better, from the partition's port register, so the partition view's output arcs are the first suspect for the next attempt; that was not checked. The SDF shift run (``own_sdf_shift.py``, Icarus at both corners) had not finished when this record was written.

Top ECO rounds again
--------------------

The rounds' first run above was read back from the routed database that it left. The two misses of sign-off were taken to their causes (review cases C-26 and C-27):

- Before the rounds the top had no chain of single-fanout ``rebuffer`` buffers; after them it had two, of 20 and 22 buffers within 60 um (from ``rebuffer15746`` and ``rebuffer15808``). Sign-off's worst path ran from ``_22309_`` through the 22 to ``chip_real[60]`` and spent 2.79 ns in them. The path read -1.147 ns in round 3, about round 2's worst slack (-1.122 ns).
- ``clkbuf_6_43_0_clk_regs`` stood at x = 2,171 um, and its net's other sinks at x = 3,224 to 3,432 um, so the clock pins of ``u_retimer.read_data[109]`` and ``[66]`` read 0.365 and 0.238 ns at the slow corner (296.62 ps at the typical corner in sign-off). That is so from the clock-tree stage on.

Round 1 was tried on a scratch session of the routed database (extraction and repair only, no route): setup repair as before took the rounds' reading from -0.503 ns to -0.14 ns on its estimates with 30 new buffers, and without the rebuffer move to -0.23 ns with none. A first run of the rounds with setup repair without the rebuffer move and with the clock-pin buffers read, by round::

    round 1: setup -0.503 ns, hold -0.014 ns, 1 SRAM pins over their slew limit, 2 register clock pins over 0.150 ns, ...
    round 2: setup -4.824 ns (u_input_stage.smp_stop[0] to the first retimer SRAM's A_ADDR[1]), 8 SRAM pins over ...
    round 3: setup -0.212 ns (u_descrambler.gen_carrier[3].state_q[3] to chip_real[70])
    round 4: setup -0.217 ns
    round 5: setup -0.200 ns

It stopped before it wrote its database, because the script was edited while the stage ran and the tool reads its script as it goes. On the same routed database, ``chip_real[56]`` to ``[71]`` clock within 0.03 ns of one another, the paths from their Q to the despreader have 6.1 to 6.7 ns to spare, and their D's hold 0.27 to 0.33 ns. So the rounds now also give a flop that still misses from round 2 on, with 1 ns more than its miss to spare behind its Q, up to three clock buffers (commit 4fe0541). The run of the committed stage (``make top-eco``, 8 threads, 95 minutes) read::

    round 1: setup -0.503 ns outside the scan controls, hold -0.014 ns, 1 SRAM pins over their slew limit, 2 register clock pins over 0.150 ns, 0 flops to clock later, ..., 10 early
    round 2: setup -4.824 ns outside the scan controls, hold 0.024 ns, 8 SRAM pins over their slew limit, 0 register clock pins over 0.150 ns, 70 flops to clock later, ..., 6 early
    round 3: setup 0.000 ns outside the scan controls, hold -0.031 ns, 1 SRAM pins over their slew limit, 0 register clock pins over 0.150 ns, 0 flops to clock later, ..., 0 early
    round 4: setup -0.029 ns outside the scan controls, hold 0.032 ns, 1 SRAM pins over their slew limit, 0 register clock pins over 0.150 ns, 1 flops to clock later, ..., 0 early
    round 5: setup 0.000 ns outside the scan controls, hold 0.032 ns, 0 SRAM pins over their slew limit, 0 register clock pins over 0.150 ns, 0 flops to clock later, ..., 0 early
    ECO rounds: 0 markers

Round 2 gave 69 flops one to three clock buffers (0.13 to 0.33 ns later), most of them the retimer's head and release words behind the stop flags and the four ``chip_real`` endpoints. Round 2's route (871 nets) took about 50 minutes, most of it in the router's one-thread "guides tiles" iterations.

Top sign-off and own checks on the new rounds
---------------------------------------------

The stages after the rounds (``make build/handoff/lyrebird_ceq/done``: scan-out hold cells, fill, final, hand-off) took 8 minutes, and the hand-off scan table came out as committed. ``signoff run signoff/lyrebird_ceq.toml --record`` from a clean checkout of commit f6a0ad4 failed only the pending rows of setup and clock slew ("nothing fails under the pending row ...: remove the row") and was stopped; with those rows and the record row taken out, from a clean checkout of commit 0738c79::

    PASS  slack        99 of 99 items passed
    PASS  clocks       40 of 40 items passed
    PASS  drc          3 of 3 items passed, 1331 s
    SIGNOFF PASS lyrebird_ceq: 30 passed; not applicable: lock, frozen, faults, record

Setup 0.000 ns (latch time borrowing), hold +0.034 ns, 228.93 mW, 585,197 um², IR 0.533% (VDD) and 0.511% (VSS), clock-pin slew 85.55 ps at the typical corner (``u_despreader.gen_ring[2].entry[0][23]``), port skew 0.484 ns at the slow corner against 0.5 ns, mutants 27 of 30 and control 20 of 20. The run wrote the top's row of ``runs/signoff.csv``.

Own checks on the pair, with the final databases and hand-off netlists: X-check, scan shift, scan shift with routed SDF at both corners (about 20 minutes), hold cells (partition 0.93%, top 3.10%, 1,097 cells), chain count, ends, first stages and balance, MBIST, the summed IR drop (0.666% VDD, 0.640% VSS at 1.25 times the peak) and the partition's clock skew (0.160 ns slow) pass. Flat timing, read with sign-off's capacitance scale, passes in every mode at both corners (setup 0.000 ns, hold +0.069 ns slow and +0.025 ns fast; paths between the levels +0.104 ns setup and +0.217 ns hold). Read so, the earlier layout's flat timing gives func at the slow corner -0.805 ns, 4.243 ns in all, which is sign-off's figure (review case C-28). The hops read 242 um (partition) and 658 um (top), as before. The top's port clock span reads 0.628 ns at the slow corner: its latest port flops are ``u_descrambler.chip_real[70]``, ``[69]`` and ``[71]`` at 3.640, 3.541 and 3.439 ns, which the rounds' useful-skew rule moved, and its earliest ``u_packet_handler.cfg_valid[3]`` at 3.012 ns; without the three it is 0.377 ns.
