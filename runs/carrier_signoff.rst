Full sign-off of the routed partition
=====================================

``signoff run signoff/ceq_carrier.toml -j 12`` ran on the routed partition of commit a151cb7 (``build/ceq_carrier/final``), first on its own and then again with ``--record``, which wrote ``runs/signoff.csv``. The second run ended:

::

    SIGNOFF OPEN ceq_carrier (not signed off): 26 passed; open: mutants, electrical;
    not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: synth_cells=47613 cell_area_um2=6.2206e+05 power_mw=35.802 setup_slack_ns=0.12446 hold_slack_ns=0.018498

DRC (the kit's deck, with its extra rules), LVS, equivalence with the synthesized netlist, the match with the RTL (41 of 12,206 points rest on 20,000 random cycles), setup and hold in all four modes at both corners with 5% OCV, clocks, crossings, structure, placement, routing, antenna, grid, power and the partition's static IR drop (0.11% on VDD against its 0.5% share, fed over its TopMetal1 pins) all pass, as do the bench and the gate-level runs on the synthesized and final netlists.

Two items stay open and are listed in ``signoff/pending``. ``electrical`` fails on ``port_buffers``: 18 scan ports meet logic with no buffer, because placement stitches the chains after the port buffers are inserted. ``mutants`` catches 23 of 30, and the seven survivors change nothing that the ports show.

The first run, before the configuration listed the lockup latches, the unused register-map bits and the reset crossings, also failed ``structure`` and ``crossings`` on exactly those items, and ``record`` for want of ``runs/signoff.csv``.
