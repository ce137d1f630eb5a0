Top ECO rounds at sign-off's corner scale
=========================================

The top's sign-off run on the layout of commit 953a618's flow failed slack, electrical and clocks, while the flow's own final report read 0.000 ns setup and +0.020 ns hold. This round adds a scripted ECO stage on the routed top (``flow/scripts/eco_top.tcl``, make target ``top-eco``) between the antenna stage and fill. The partition's layout is unchanged (commit ecb782d's flow, signed off), so only the top's stages from ``7_eco`` on were run again.

Cause
-----

Our extraction is nominal. Sign-off extracts with the same rules file and then scales the capacitance by corner through the SPEF's unit, which its corner check states as ``IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88``. The repair round and the antenna stage timed both corners on nominal wires, so they stopped at 0.000 ns on paths that sign-off read at -0.630 ns (``u_input_stage.smp_stop[3]`` to ``u_retimer.release_word[29]``, ``packet_data[22]`` to ``u_packet_handler.queue_value``, ``u_despreader.carrier[1]`` to ``look_sign``).

The six SRAM input pins over their slew limit had two causes. Net ``net13167`` to ``A_DIN[16]`` of the first retimer SRAM spans 420 um, but its route ran 2,100 um (1,180 um of it on Metal3) over and round the east end of the macro, so its ``sg13g2_buf_2`` drove 0.49 pF and the pin read 2.30 ns against 0.595 ns. ``A_WEN`` was driven by an ``sg13g2_buf_1`` over 450 um without a detour. The limit comes only from the SRAM's view, and ``repair_design`` mends drivers against their own limits, so it left both kinds of pin.

``scan_tail_5`` stands on a short branch of the register tree, and sign-off read its clock 0.514 ns before the port registers' mean, against 0.5 ns. The same early clock cost the hold at ``scan_out[5]`` (-0.025 ns, slow corner, shift).

Fix
---

Each ECO round extracts the routed wires in a session of its own, writes one SPEF per corner with sign-off's scale (1.12 slow, 0.88 fast), and mends what is left:

- an ``sg13g2_buf_4`` 20 um off the pin edge in front of every SRAM input pin over its slew limit,
- an ``sg13g2_buf_2`` in front of the clock pin of every port register more than 0.2 ns before the port registers' mean (the stage's own set of port registers read ``scan_tail_5`` 0.245 ns early, where sign-off read 0.514 ns, so its spread is tighter than sign-off's 0.5 ns),
- slew and capacitance repair with 15% margins, setup repair to 0.1 ns, hold repair to the flow's 0.03 ns and delay cells at latch inputs that hold repair leaves,
- legalization with every unchanged cell locked, then an incremental route of the touched nets and antenna repair.

A round that finds no setup or hold miss outside the scan controls, no SRAM pin over its limit and no early port register ends the stage. The flow leaves ``scan_en`` and ``test_mode`` free, and their paths into the partitions' pins, which every sign-off mode holds constant, stay a few picoseconds short, so the rounds judge setup without them.

Rounds
------

A first trial repaired setup to 0.02 ns in at most two rounds. It ended at -0.074 ns on ``u_carrier2/chp_data[16]`` to ``u_descrambler.chip_real[52]``, and a scratch sign-off run on its layout (configuration ``lyrebird_ceq_eco_a``, every timing, layout and logic check but DRC) gave the same -0.07411 ns as its only miss, with electrical, clocks, antenna, LVS and hold passing. The round's repair sees the nets of changed cells without their wires, and with every unchanged neighbour locked, legalization moved resized cells up to 44 um, so each reroute gave back about 0.2 ns on that path. The stage now repairs setup to 0.1 ns and runs up to three rounds. Its log (``build/lyrebird_ceq/reports/7_eco.txt``):

::

    round 1: setup -0.630 ns outside the scan controls, hold 0.013 ns, 5 SRAM pins over their slew limit, 96 port registers within 0.245 ns of their mean 3.388 ns, 1 early
    round 1: 108 nets to route again, 28566 cells held
    round 2: setup -0.120 ns outside the scan controls, hold 0.031 ns, 0 SRAM pins over their slew limit, 96 port registers within 0.134 ns of their mean 3.385 ns, 0 early
    round 2: 16 nets to route again, 28611 cells held
    round 3: setup 0.000 ns outside the scan controls, hold 0.031 ns, 0 SRAM pins over their slew limit, 96 port registers within 0.131 ns of their mean 3.389 ns, 0 early

The routed result has no router marker and no antenna violation, and the final report reads ``wns_ns 0.000``, ``hold_ns 0.031`` and ``std_area_um2 571750`` (571,411 um² before the round).

Sign-off
--------

``signoff run signoff/lyrebird_ceq.toml --record -j 8``, from a clean checkout of commit 8044dcb on this layout, with the partition's passing run of commit 9c52fba in ``build/signoff/ceq_carrier``:

::

    PASS  electrical   46 of 46 items passed, 438 s
    PASS  slack        99 of 99 items passed, 440 s
    PASS  clocks       40 of 40 items passed, 659 s
    PASS  ir           2 of 2 items passed, 716 s
    PASS  drc          3 of 3 items passed, 2219 s
    figures: ... cell_area_um2=5.7175e+05 wire_length_um=2.0296e+06 power_mw=227.76 period_ns=8.4771 setup_slack_ns=0 hold_slack_ns=0.030793 ...
    SIGNOFF PASS lyrebird_ceq: 31 passed; not applicable: frozen, faults, record

The worst setup slack is exactly 0.000 ns at stepping latches, open while ``clk`` is low, that borrow time: ``scan_lockup_K_port`` behind each ``scan_in`` port buffer in func, and the west lockup latches in shift. The static drop is 0.548% (VDD) and 0.559% (VSS) at the peak window against 1.35%, and the own summed check gives 0.685% and 0.698% at 1.25 times the peak against 2%.

.. list-table::
   :header-rows: 1

   * - figure (top, sign-off)
     - layout of commit 953a618's flow
     - with the ECO rounds (commit 4202694's flow)
   * - setup, slow corner
     - -0.630 ns on 5 endpoints
     - 0.000 ns (latch borrowing)
   * - hold
     - -0.025 ns (slow, ``scan_out[5]``)
     - +0.031 ns
   * - SRAM input pins over their slew limit
     - 6 (worst 2.30 ns against 0.595 ns)
     - 0
   * - port skew
     - 0.514 ns against 0.5 ns
     - passes
   * - cell area
     - 571,411 um²
     - 571,750 um²
   * - verdict
     - stopped in DRC, 3 checks failing
     - SIGNOFF PASS, 31 passed

The own checks on this layout (``make own-checks`` with the routed databases and hand-off netlists): flat timing now meets setup and hold in every mode at both corners (hold +0.017 ns fast, +0.165 ns between the levels) and fails only on its item for the 512 scan_in paths that end at stepping latches at 0.000 ns; the clock check still reads 0.424 ns between the top's port flops and the partitions' port registers at the slow corner against 0.30 ns; scan hops still reach 348 um at every chain's end. Reset X-check, scan shift, hold buffers (top 1.86%), MBIST and the summed IR drop pass. Not run here: DRC density, which sign-off notes it did not check.

Bench run added after the recorded top run
------------------------------------------

Commit acf4799 adds ``+test=zeroing`` to the design's bench. It checks the tap zeroing flag (bit 2 of ``STATUS``) at its boundary edge after the power-on reset and four core resets, and it catches the partition's mutant 15 (its reset synchronizer's first stage never reset), which makes the flag clear one edge early. On that commit:

.. list-table::
   :header-rows: 1

   * - run (build/signoff/...)
     - checks
     - result
   * - ``ceq_carrier_b``, ``signoff run signoff/ceq_carrier.toml --record -j 4``
     - every check, same layout as before
     - ``SIGNOFF PASS ceq_carrier: 30 passed``; mutants 93.3% with the partition's own bench, 86.7% (26 of 30) by the design's bench alone, control 90%; its figures equal the recorded ones
   * - ``lyrebird_ceq_fn``, ``--only lock,design,bench,coverage,mutants,gatesim -j 6``
     - the top's function checks
     - ``SIGNOFF PARTIAL``, 6 passed: bench 16 of 16 (12 runs), coverage 99.3% of lines and 97.9% of branches, mutants 90% and control 100%, gate-level runs 24 of 24

The top's recorded full run (commit 8044dcb) predates the new run. The full run was repeated without ``--record`` from a clean checkout of commit f8c4e5c, on the same layout and with the new run in the bench, and its ``record`` check held every figure to the recorded row:

::

    PASS  bench        16 of 16 items passed, 264 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lyrebird_ceq: 32 passed; not applicable: frozen, faults
