The top rebuilt by the committed flow
=====================================

The top signed off before this record is the layout of commit 4202694's flow with the partition of commit 02bdd36's flow merged into its GDS. The top's flow at commit 02bdd36 placed differently from it once the partition's views changed (review case C-18), and its sign-off run showed four kinds of miss. This record takes each of them to its cause, mends it in the top's own stages, and rebuilds the top from its synthesis with the partition unchanged (its signed-off layout of commit 02bdd36's flow, whose stages the rebuild found up to date).

Misses of the rebuild at commit 02bdd36
---------------------------------------

Read from sign-off's reports of that rebuild (``timing/func/slow_1p08V_125C``):

::

    scan_lockup_step22 (negative level-sensitive latch) -> scan_tail_0    -0.2075 slack (VIOLATED)
    u_retimer_collar.expected[3] -> u_retimer_collar.fail[0]            -0.0604 slack (VIOLATED)
    _14747_/X  300.000000  325.730835  -25.730827 (VIOLATED)     (and place11778, _14767_, _14762_)
    clkbuf_leaf_355_clk_regs/X  8  9  (VIOLATED)

Causes
------

Tail runs. ``scan_tail_0`` is fed by eight stepping latches in a row, ``scan_lockup_step15`` to ``step22``, spaced 91 to 130 um down the spine from the chain's last flop at y = 1,007 um. The tail's scan enable is tied high, so it samples them in every mode, and sign-off times the path at the core period. All eight latches open at the same falling edge, so the run and the tail's setup share the low half of the clock (4.24 ns); at about 0.45 ns a latch plus its wire, eight did not fit (sign-off: 3.61 ns borrowed into ``step22``, -0.208 ns at the tail). The flow never saw the path: its SDC cut setup from every scan latch in the flow's mode. With the SDC's new flow-mode rule (below) and the extraction scaled as sign-off scales it, the flow read the same path on that layout at -0.208 ns, sign-off's figure.

Capacitance. The four drivers (three ``sg13g2_and2_1``, one ``sg13g2_buf_1``) drive nets of about 880 um across the band. The ECO's ``repair_design`` printed ``Found 8 capacitance violations`` and ``Nets repaired 16`` with nothing resized or buffered, in every round. It judges a net by its own estimate of the wire, and placement estimated this net at 0.162 pF against 0.286 pF extracted (0.57 of it; over all nets of 5 to 1,000 fF the extracted total is 1.06 to 1.14 times the estimate, so these nets are outliers).

Collar path. The path runs through an ``sg13g2_o21ai_1`` and an ``sg13g2_nand4_1`` that drive 125 fF and 81 fF of band-wide wire with 1.89 ns and 1.69 ns edges. Setup repair saw the path at -0.076 ns in the third round and judged it mended by two pin swaps, but after the reroute it read -0.060 ns. Repair had timed each net that it changed with wire load models (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``), since the ECO read only extracted wires and a changed net loses them, so every change looked better than it was.

Clock leaf. The early SRAM branch of the shared clock stage taps the tree net whose arrival best suits the SRAM, here in its widest search a leaf 700 um from the branch buffer that already drove eight flops and latches.

Fixes
-----

- SDC, flow mode (commit 2f926de): the latches before a flop whose scan enable is tied high stay timed, to a fixed point through the run, and only the others are cut. On the placed rebuild 77 latches stay timed and 633 are cut.
- Scan stage, top only (commit 2f926de): a stretch from a chain's last top flop to its tail that would need more than five stepping latches is cut by scan-only flops like the tail (``scan_step_flop_K_N``, data, reset and scan enable tied high), evenly spaced, each a bit of its chain. The placed rebuild has three (chains 0, 1 and 2), 373 stepping latches and 10 hop-repair latches, and the runs before the tails are 3 to 5 latches long (up to 8 before). A first try that only spaced the tail stretch's latches at 140 um made things worse: legalization pushed those hops over the 140 um repair length, hop repair added a latch in each, and chain 2 got ten latches in a row, so that run was stopped at its clock tree stage.
- Rebuffer stage, top only (commit 2f926de): a clock net over the fanout limit of 8 gets a copy of its buffer beside it, fed from the same net, which takes the SRAM branches first and then the farthest pins. On the clock tree database of the rebuild at commit 02bdd36 it split ``clknet_leaf_355_clk_regs`` (one pin moved to ``clock_split_1``).
- ECO rounds (commits b76e100, 5ff637b, 9720616): every net is estimated from placement before the extracted wires are read, so a changed net falls back to its estimate instead of to no wire; a driver over its capacitance limit when the slow corner is read with 15% more capacitance takes the next drive strength of its cell; a net whose edge is slower than 1.5 ns on that reading gets the next drive strength of its driver, or an ``sg13g2_buf_4`` beside a driver that has none; four rounds; each round prints its eight worst setup misses.

Trials on the ECO rounds
------------------------

On a scratch copy of the rebuild's antenna database (commit 02bdd36's placement, with the new SDC, so the eight-latch run stays and reads -0.21 ns at every round): the capacitance rule sized ten drivers in round one (the four above among them) and left none over the limit with the margin; the slow-edge rule sized 64 drivers and buffered 16. That trial was stopped in its third round for want of cores. A first version of the slow-edge rule took the pin limits as well as its own 1.5 ns, so on the rebuild itself it sized the drivers of two retimer address pins for the SRAM's 0.595 ns limit; their nets came back from the incremental route at 1.06 pF and 1.00 pF against 0.11 pF and 0.10 pF, and round 2 read -7.385 ns on ``A_ADDR[1]``. That ECO run was stopped and the rule now counts only edges slower than 1.5 ns (commit 9720616).

The rebuild
-----------

The top was rebuilt from its synthesis in one build folder at the checkout's own path (commits 2f926de to 9720616: synthesis, floorplan and grid unchanged in content; placement 01:27 to 01:33, the ECO rounds 03:36 to 04:41 on 8 threads). The partition's stages were all up to date. The ECO log (``build/lyrebird_ceq/reports/7_eco.txt``):

::

    round 1: setup -1.547 ns outside the scan controls, hold -0.012 ns, 3 SRAM pins over their slew limit, 102 port registers within 0.426 ns of their mean 3.213 ns, 16 early
    round 1: 725 nets to route again, 28684 cells held
    round 2: setup -0.394 ns outside the scan controls, hold 0.033 ns, 3 SRAM pins over their slew limit, 102 port registers within 0.248 ns of their mean 3.242 ns, 0 early
    round 2: 400 nets to route again, 28821 cells held
    round 3: setup -0.015 ns outside the scan controls, hold 0.030 ns, 1 SRAM pins over their slew limit, 102 port registers within 0.249 ns of their mean 3.245 ns, 0 early
    round 3: 307 nets to route again, 28864 cells held
    round 4: setup 0.000 ns outside the scan controls, hold 0.031 ns, 0 SRAM pins over their slew limit, 102 port registers within 0.245 ns of their mean 3.243 ns, 0 early

Round 1's worst path was ``u_despreader.carrier[0]`` to ``look_sign`` (-1.547 ns, through a tree of ``sg13g2_buf_1`` fan-out buffers with edges up to 0.97 ns); the capacitance rule sized 9 drivers and the slow-edge rule 64, with 14 buffers. Round 4's eight worst "misses" are latch-to-latch paths at 0.000 ns (time borrowing). After round 4 the slow corner had no slew or capacitance violator and the route no marker.

The first sign-off of this layout (``--record`` from a clean checkout of commit 2c6e5a9, stopped after its timing checks) failed only ``slack``:

::

    fail output_hold/func/fast_1p32V_m40C: -0.007046 ns (at least 0), scan_tail_12/Q to scan_out[12]; 3 of 51 endpoints miss, by 0.01271 ns in all

The port budgets take their reference from the register at the tree's mean arrival (``u_retimer.read_pointer[26]``, 1.415 ns at the fast corner), and ``scan_tail_12`` clocked at 1.258 ns behind its ECO clock buffer, so clock-to-output and the port buffer (0.200 ns) came 7 ps short. The ECO rounds had read hold at +0.031 ns because the reference register is chosen when the constraints are read. A stage after the rounds (``flow/scripts/scan_out_hold.tcl``, commit 9e97357) puts an ``sg13g2_dlygate4sd1_1`` in front of each of the 16 ``scan_out`` port buffers (32 nets routed again, no marker); the scan table and pin order came out unchanged.

Sign-off
--------

``signoff run signoff/lyrebird_ceq.toml --record -j 12`` from a clean checkout of commit 9e97357, with the partition's passing run of commit 02bdd36 in the same build folder:

::

    PASS  slack        99 of 99 items passed, 300 s
    PASS  lvs          11 of 11 items passed, 1163 s
    PASS  drc          3 of 3 items passed, 2509 s
    SIGNOFF PASS lyrebird_ceq: 30 passed; not applicable: lock, frozen, faults, record

Figures (``runs/signoff.csv``): setup 0.000 ns (time borrowing at stepping latches), hold +0.033 ns, power 228.55 mW at the peak window, cell area 576,021 um² (571,750 on the earlier signed-off top), wire 1.83 m (2.03 m), IR drop 0.577%, port skew 0.477 ns, DRC and LVS clean.

Own checks on the pair (``make own-checks`` on the routed databases and hand-off netlists, commit 9e97357): reset X-check, scan shift (20,389 elements of the top in place), hold buffers (top 3.01% of cell area, 1,046 cells; partition 0.64%), MBIST, flat timing (setup and hold met in every mode at both corners, hold +0.039 ns fast, +0.160 ns between the levels) and the summed IR drop (0.722% VDD, 0.657% VSS at 1.25 times the peak; run again once sign-off's report was there, since the first call found none and failed) pass. Two stay listed misses: ``clock_tree`` (top part 0.399 ns slow against 0.30 ns, 0.211 ns fast) and ``scan_hops`` (chains 0 to 3 and 8 to 14 have no hop over 150 um; chains 4 to 7 have hops of 604 to 691 um and chain 15 one of 160 um; the longest runs through a hold delay cell that hold repair put 260 um from the two flops, 72 um apart, that it joins). The SDF shift check passes too: every chain of both levels returns its pattern after exactly its length at the slow and fast corners (``SDF SHIFT PASS``; Icarus has no timing checks). The ``make own-checks`` call itself ended with status 2 because of that first IR-sum call.

What was not run: ``make signoff`` from an empty build folder in one go (the partition's stages were found up to date, and the top's stages ran in one build folder across several starts of ``make``, each after a committed change); the trial ECO on the old placement to its end.

Clean-clone CI (``.ci/run`` with an empty HOME) passed at commit 9720616 and again at commit c5cb791 (exit 0, 13 minutes); the SDC's new flow-mode rule does not touch the sign-off modes that CI's early runs read.
