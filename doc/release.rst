Lyrebird-CEQ release 1.0
========================

Release 1.0 is the hand-off of both levels as they stand at the commit that adds these notes: the partition ``ceq_carrier`` from the layout of commit ecb782d's flow and the top ``lyrebird_ceq`` from the layout of commit 4202694's flow, with the RTL frozen at commit 2788ea8. Between the release runs below and this commit only run records, documents, the README and the pending list changed. It is a release with open items: two of the project's own checks still fail, and the top was not rebuilt from an empty build folder before its release run. Each open item is listed at the end with its figure.

What it holds
-------------

``make handoff`` writes, for each level, into ``build/handoff/LEVEL``: the GDS, the LEF (with antenna gate and diffusion areas on the pins), Liberty at the slow, typical and fast corners, the routed netlist, SPEF, the SDC of every mode, the pin order and the scan definitions (DEF ``SCANCHAINS`` and a table). The scan tables and pin orders are also committed in ``handoff/``, and sign-off's ``rebuilt`` check holds them to the built ones. The TAP and test register map is in doc/interface.rst and in the tables ``doc/tap_registers.csv``, ``doc/tap_fields.csv`` and ``doc/mbist_macros.csv``, which the MBIST simulation reads. doc/integration.rst gives supplies, clocks and insertion delays, resets, the test port, what the chip must add and what sign-off did not check.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - ``ceq_carrier``
     - ``signoff run signoff/ceq_carrier.toml --release``, clean checkout of commit 51a0d86
     - SIGNOFF PASS ceq_carrier: 31 passed; not applicable: frozen, levels, faults
   * - ``lyrebird_ceq``
     - ``signoff run signoff/lyrebird_ceq.toml --release``, clean checkout of commit 70a96e1
     - SIGNOFF PASS lyrebird_ceq: 32 passed; not applicable: frozen, faults
   * - ``lyrebird_ceq``
     - ``signoff run signoff/lyrebird_ceq.toml``, clean checkout of commit 70a96e1
     - SIGNOFF PASS lyrebird_ceq: 32 passed, ``record`` holding every recorded figure

Main figures of the release runs: partition setup 0.000 ns (time borrowing at stepping latches), hold +0.018 ns, power 50.25 mW at the peak window, cell area 613,211 um², IR 0.123%; top setup 0.000 ns (time borrowing at the stepping latches behind ``scan_in``), hold +0.031 ns, power 227.76 mW with its four partitions, cell area 571,750 um², IR 0.548% (VDD) and 0.559% (VSS); DRC and LVS clean at both levels. At the release bars the partition's mutants are caught by the design's own bench alone, 26 of 30 (survivors 7, 13 and 17).

Rebuild
-------

``make`` rebuilt the partition from an empty build folder (commit 694e2ac, 8 threads): its DEF, views, hand-off netlist, scan table and pin order came out byte for byte equal to the signed-off ones, and its GDS and SPEF differ only in their date lines. The top was not rebuilt from an empty folder for this release. Its SDC changed at commit 51a0d86 in a way that gives the flow the same constraints (``write_sdc`` of both versions on the routed top differ only in their date line), but every top stage reads the SDC's text, so ``make`` at the release commit runs the top again from its floorplan; by that comparison it is expected to give the released layout, and it was not run.

Own checks
----------

On the routed databases and hand-off netlists of the released layouts (run records in ``runs/``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset X-check (``own-xcheck``)
     - passes
   * - scan shift, routed databases, against the hand-off tables (``own-shift``)
     - passes, every chain of both levels
   * - scan shift with routed delays from SDF, slow and fast (``own-sdf-shift``)
     - passes (Icarus, without timing checks)
   * - MBIST on the hand-off netlists (``own-mbist``)
     - passes, done read 10,445 cycles from the Update-DR that sets the run bit to the Capture-DR of the first status scan to show it; the faulty-macro run names macro 11
   * - hold buffers (``own-holdbuf``)
     - passes: partition 0.60%, top 1.86% of cell area
   * - flat timing (``own-flat-timing``)
     - passes in every mode at both corners, with the SDC of commit 51a0d86
   * - summed IR drop at 1.25 times the peak (``own-ir``)
     - passes: 0.685% (VDD), 0.698% (VSS)
   * - chains and hops (``own-chains``)
     - fails, listed miss ``scan_hops``
   * - clock tree (``own-clock``)
     - fails, listed miss ``clock_tree``

Listed misses
-------------

- ``scan_hops``: on the top every chain's last hop is over 150 um (172 to 348 um), because placement moved the ``scan_tail`` flops and ``scan_out`` port buffers away from their pins. A trial rebuild that put them back reached 160 um (one hop) and was not kept, because its ECO rounds ended at -0.047 ns (run record "Top rebuilt with the chain ends beside their pins"). The partition passes (149 um). Sign-off's shift mode meets timing with these hops.
- ``clock_tree``: at the slow corner the top's flops on the partition ports and the partitions' port registers span 0.424 ns against 0.30 ns, because the partition's view understates its insertion behind the top's tree by about 0.3 ns (run record "The partitions' clock in the top's context"); the partition's own skew is 0.317 ns against 0.30 ns (0.213 ns on a trial ECO copy, run record "Partition clock ECO, a trial on a scratch copy"). The fast corner passes both. Flat timing meets setup and hold with this skew.
- The top's rebuild from an empty build folder before its release run, as above.
- Outside the checks: sign-off's DRC does not check density; the chip adds fill and its own antenna check (doc/integration.rst).

After release 1.0
-----------------

The partition was rebuilt from its hold round with its clock ECO stage in its chain (commit 02bdd36), which closes the partition's part of ``clock_tree`` (0.213 ns at the slow corner), and signed off again with ``--record`` (SIGNOFF PASS, 30 passed). The top keeps the layout of commit 4202694's flow, with the new partition merged into its GDS, and was signed off again with it (SIGNOFF PASS lyrebird_ceq, 31 passed, with ``--record``, from a clean checkout of commit dd635a6; hold +0.031 ns, 227.82 mW), and the summed IR drop passes (0.685% VDD, 0.698% VSS at 1.25 times the peak). The own checks on the pair: flat timing, scan shift (also with SDF delays), hold buffers, MBIST the reset X-check and the summed IR drop pass; scan hops and the top's part of the clock check stay listed misses (348 um; 0.424 ns). The top's hand-off Liberty views were written again, since they had put the ``tck`` half period into the ``clk`` insertion (review case C-17). A rebuild of the top at commit 02bdd36 did not reproduce its placement and missed sign-off (review case C-18), so ``make signoff`` from a clean checkout does not give the signed-off top.

The top's flow was then mended at the four causes of that rebuild's misses (review cases C-19 to C-22) and given a delay cell in front of every ``scan_out`` port buffer, and the top was rebuilt from its synthesis by the flow of commit 9e97357: SIGNOFF PASS lyrebird_ceq, 30 passed, with ``--record``, from a clean checkout of that commit (setup 0.000 ns, hold +0.033 ns, 228.55 mW, 576,021 um², IR 0.577%). The committed flow now gives the signed-off top (run record "The top rebuilt by the committed flow"). The own checks on the new pair: flat timing, scan shift (also with SDF delays), hold buffers, MBIST, the reset X-check and the summed IR drop (0.722% VDD, 0.657% VSS) pass; scan hops (691 um, through a hold delay cell, on chains 4 to 7) and the top's part of the clock check (0.399 ns) stay listed misses. No new release was made.
