Partition clock ECO, a trial on a scratch copy
==============================================

The own clock check (``scripts/own_clock.py``) reads the routed partition of commit ecb782d's flow at 0.317 ns of skew among its flops at the slow corner, against the 0.30 ns of doc/physical.rst, section "Clock structure" (0.141 ns at the fast corner). This trial is a scripted ECO stage on the partition's routed database, ``flow/scripts/eco_carrier.tcl``. It ran on a scratch copy only; the partition's flow does not run it yet, and the signed-off partition is unchanged.

Cause
-----

The flops' arrivals at the slow corner, midway between early and late, in 20 ps bins (own clock check on the signed-off layout):

::

    1.80:2 1.82:6 1.84:1 1.94:30 1.96:328 1.98:1055 2.00:1468 2.02:557 2.04:38 2.10:25

Nine flops clock 0.10 to 0.15 ns ahead of all the others: two in the normalizer behind its clock gate (``u_normalizer.reciprocal[0]``, ``u_normalizer.word1[24]``, 1.804 ns), and seven on leaf nets of the register tree (``g_lane[0].u_lane.operand_a[12]``, ``sum_q[6]``, ``product_i[3]``, ``sum_i[27]``, ``u_pilot_reference.pilot_start_q[15]``, ``u_error_step.factor_negated[27]`` and ``[28]``, 1.831 to 1.848 ns). The latest are the MBIST collar's flops behind its clock gate (2.121 ns). The tree builder balances gated against free branches coarsely, and the bulk of the flops spans only 0.18 ns.

Fix tried
---------

Each round extracts the routed wires in a session of its own with sign-off's corner scale (1.12 slow, 0.88 fast), as the top's ECO rounds do, and gives every flop on ``clk`` that clocks more than 0.22 ns before the latest flop (the stage's late arrivals at the slow corner) an ``sg13g2_buf_2`` in front of its clock pin, three at most. The SRAMs, which the timer counts as edge-triggered registers, stand on their early branch by design and are left out. Slew, capacitance, setup (to 0.1 ns) and hold are then repaired, unchanged cells are locked during legalization, and the touched nets are routed again.

Run on a copy of ``build/ceq_carrier/7_hold.odb`` with four threads, into ``build/exp/carrier_eco``:

::

    make -f flow/stage.mk CONFIG=flow/ceq_carrier/config.mk SCRIPT=flow/scripts/eco_carrier.tcl \
        LOG=build/exp/carrier_eco/7_eco.log INPUT=build/ceq_carrier/7_hold.odb \
        OUTPUT=build/exp/carrier_eco/7_eco.odb REPORTS=build/exp/carrier_eco NUM_CORES=4 PROJECT_ROOT=$PWD

Its summary (``build/exp/carrier_eco/7_eco.txt``):

::

    round 1: setup 0.000 ns outside the scan controls, hold 0.018 ns, 0 SRAM pins over their slew limit, 3510 flops from 1.951 to 2.278 ns, 9 early
    round 1: 48 nets to route again, 46230 cells held
    round 2: setup 0.000 ns outside the scan controls, hold 0.030 ns, 0 SRAM pins over their slew limit, 3510 flops from 2.062 to 2.278 ns, 0 early

The stage ended with no router marker. Fill, the final stage and the four views were then run on the result in the same folder, and the own clock check was run on it, flat under the signed-off top of commit 4202694's flow:

::

    ceq_carrier slow: skew among the flops: 0.213 ns (at most 0.30) ok
    ceq_carrier slow: port registers from the mean (153 registers): 0.042 ns (at most 0.30) ok
    ceq_carrier fast: skew among the flops: 0.097 ns (at most 0.30) ok
    ceq_carrier fast: port registers from the mean (153 registers): 0.024 ns (at most 0.30) ok

Why it is not in the flow yet
-----------------------------

The views written from the trial's result differ from the signed-off ones in the fifth decimal (for example 0.97855 against 0.97853 ns on one arc of the slow view). Every top stage reads the views by content, so putting the stage into the partition's chain rebuilds the whole top, which this pass could not fit beside the top's own rebuild for the scan hops. The stage goes into the partition's chain, between the hold round and fill, with the next full rebuild of both levels, and the partition is then signed off again. Not run on the trial: sign-off, the flat timing and every other own check.

In the partition's chain
------------------------

Commit 02bdd36 put the stage into the partition's chain (``build/ceq_carrier/7_eco.odb``, make target ``carrier-eco``, between the hold round and fill). From the unchanged hold round's database, with 8 threads, its summary equals the trial's:

::

    round 1: setup 0.000 ns outside the scan controls, hold 0.018 ns, 0 SRAM pins over their slew limit, 3510 flops from 1.951 to 2.278 ns, 9 early
    round 1: 48 nets to route again, 46230 cells held
    round 2: setup 0.000 ns outside the scan controls, hold 0.030 ns, 0 SRAM pins over their slew limit, 3510 flops from 2.062 to 2.278 ns, 0 early
    ECO rounds: 0 markers

Fill, the final stage and the views followed (11 minutes from the hold round). ``signoff run signoff/ceq_carrier.toml --record`` from a clean checkout of commit 02bdd36:

::

    SIGNOFF PASS ceq_carrier: 30 passed; not applicable: frozen, levels, faults, record
    setup_slack_ns=0 hold_slack_ns=0.031093 power_mw=50.264 cell_area_um2=6.1351e+05

Own clock check, the partition's part, flat under the top:

::

    ceq_carrier slow: skew among the flops: 0.213 ns (at most 0.30) ok
    ceq_carrier slow: port registers from the mean (153 registers): 0.042 ns (at most 0.30) ok
    ceq_carrier fast: skew among the flops: 0.097 ns (at most 0.30) ok
    ceq_carrier fast: port registers from the mean (153 registers): 0.024 ns (at most 0.30) ok

The round's setup repair swapped the inputs of one gate, whose cell stayed in place, so the stage's list of nets to route again (cells that were added, moved or resized) did not hold that gate's nets. Sign-off's DRC and LVS passed on the result. The top's ECO rounds now route such nets again (review case C-16); the partition's stage was left as it is, because the change would route 608 more nets in its first round (a scratch run of the changed stage read 656 nets to route again, since it takes up every net of a cell whose pins changed, the nine flops' clock, data, scan and reset nets among them) and so change the partition's views and the top.
