Partition sign-off: SIGNOFF PASS
================================

``signoff run signoff/ceq_carrier.toml -j 6 --record`` ran on the routed partition of commit 3a05b44 (``build/ceq_carrier/final``, built from a clean build folder), and wrote ``runs/signoff.csv``. It ended::

    PASS  electrical   37 of 37 items passed, 500 s
    PASS  slack        78 of 78 items passed, 502 s
    PASS  crossings    8 of 8 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 2450 s
    PASS  drc          3 of 3 items passed, 2902 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6.0881e+05 wire_length_um=1.807e+06 power_mw=30.554
        period_ns=8.4771 setup_slack_ns=0 hold_slack_ns=0.015518 timed_endpoints=33470
    SIGNOFF PASS ceq_carrier: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run before it, on the layout of commit dbc290b, had failed ``electrical`` on one pin in all four modes at the slow corner::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ring1.u_macro/A_ADDR[1] 0.6312 ns (at most 0.5952)

The flow's own extraction is nominal, while sign-off takes the slow corner's capacitance as the rules' nominal times 1.12 (its note on ``parasitics``). ``repair_design`` on the extracted wires (``flow/scripts/route_hold.tcl``) now keeps 15% off every slew and capacitance limit; it found 4 slew and 1 fanout violations and inserted 5 buffers, and the next run passed ``electrical``. That run was stopped during ``drc`` once the fix was in, and its other checks had passed.

What the run states and does not check, from its notes: DRC did not check density; the MBIST macros are black boxes in LVS; the RTL match leaves 81 of 11,712 compare points on 20,000 random cycles; the mutants pass with the partition's extra bench, and by the design's own bench alone the score is 76.7% (all) and 90.0% (control), which binds at a release.
