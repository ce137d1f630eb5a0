Top detailed route: the stall at the pin fields
===============================================

Two earlier top runs (commits 411fef1 and 408769c) stopped their detailed route at about 1,326 and 1,155 markers after nine and ten iterations of about 7 minutes. This record follows the runs that found the cause. Marker counts are the router's own lines (``DRT-0199``); the summaries come from ``flow/scripts/drc_summary.py`` on the router's report of its fourth iteration (``7_route_drc.rpt-4.rpt``).

Run 5: where the markers are
----------------------------

Commit dbc290b's flow, on views of the routed partition of the same commit::

    [INFO DRT-0199]   Number of violations = 16175.
    [INFO DRT-0199]   Number of violations = 7041.
    [INFO DRT-0199]   Number of violations = 6286.
    [INFO DRT-0199]   Number of violations = 1681.
    [INFO DRT-0199]   Number of violations = 1423.

The summary of the fourth iteration (50 um squares, lower-left corner)::

    markers 1423
         424  Short                            Metal2
         279  Metal Spacing                    Metal2
         210  Short                            Metal3
         185  Short                            Metal4
         153  Metal Spacing                    Metal4
         134  Short                            Metal5
    busiest 50 um squares (lower-left corner in um)
         442  (   1750,    1100)  Short 242, Metal Spacing 199, Cut Short 1
         310  (   1600,    1100)  Short 183, Metal Spacing 127
         271  (   1750,    1400)  Short 238, Metal Spacing 33
         133  (   1700,    1400)  Short 110, Metal Spacing 23
         119  (   1650,    1100)  Short 67, Metal Spacing 52

Every marker lay within 25 um of one of the four partitions' pin fields. Each partition brings its 182 ports out on every Metal2 and Metal4 track of a 48 um stretch of its edge (x 1,626 to 1,674 and 1,751 to 1,799 um on the south row at y 1,128.7 um, x 1,644 to 1,692 and 1,733 to 1,782 um on the north row at y 1,428.7 um). The top's cells stood right up to those pins at 80 to 160% of the row area in 10 um squares, with 597 of the 991 partition diodes among them, and the west edge of the first retimer macro (x 1,774 um, 5 um below the north row) lay under the north-east field. The run was stopped after the fourth iteration.

Fix 1: keep-outs at the pin fields
----------------------------------

- A hard placement blockage 18.90 um (five rows) deep, 10 um wider than the pin field on either side, in front of each partition's pins (``PIN_KEEPOUT``, ``PIN_KEEPOUT_SIDE`` in ``flow/scripts/top_floorplan.tcl``).
- The retimer pair moved to the east end of the core and 23.94 um below the north row (``RETIMER_CLEARANCE``, was 5.04 um), so that no macro lies under a pin field.

Run 6, commit 3a05b44::

    [INFO DRT-0199]   Number of violations = 16655.
    [INFO DRT-0199]   Number of violations = 6119.
    [INFO DRT-0199]   Number of violations = 6095.
    [INFO DRT-0199]   Number of violations = 515.
    [INFO DRT-0199]   Number of violations = 311.
    [INFO DRT-0199]   Number of violations = 257.
    [INFO DRT-0199]   Number of violations = 254.
    [INFO DRT-0199]   Number of violations = 213.
    [INFO DRT-0199]   Number of violations = 205.
    [INFO DRT-0199]   Number of violations = 205.
    ...
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 30 net violations.
    ...
    [INFO DRT-0199]   Number of violations = 1446.
    [INFO DRT-0199]   Number of violations = 156.
    [INFO DRT-0199]   Number of violations = 140.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1 net violations.
    detailed route: 0 markers

The route reached no marker in its fifteenth iteration, 54 minutes after it began, and the antenna round's second route in four more. This is the layout that went on to GDS.

The north fields were clean from the fourth iteration on. The 311 markers left there were all on the south row's two fields, at y 1,128 to 1,131 um, right on the pins, between pairs of neighbouring port nets on one layer (``chp_data[89]`` against ``chp_data[91]``, ``cfg_wdata[5]`` against ``cfg_wdata[7]``)::

    markers 311
         114  Metal Spacing                    Metal2
          64  Metal Spacing                    Metal4
          51  Short                            Metal2
          41  Short                            Metal3
    busiest 50 um squares (lower-left corner in um)
         121  (   1600,    1100)  Metal Spacing 74, Short 47
          82  (   1750,    1100)  Metal Spacing 63, Short 18, Cut Spacing 1
          73  (   1650,    1100)  Metal Spacing 50, Short 23
          31  (   1700,    1100)  Short 20, Metal Spacing 11

Tried, not taken: the south row on the track grid
--------------------------------------------------

The partition places its pins on its own 0.48 um grid. The north partitions stand at x = 48.00 and 1,725.12 um, whole multiples of 0.48 um, but the south ones stood at 30.48 and 1,742.64 um, because half the 60 um spine is 62.5 track pitches. Every south pin therefore lay halfway between two of the top's Metal2 or Metal4 tracks, and the router had to reach pins 0.48 um apart from off-track. Rounding each partition's origin down to the grid in ``flow/scripts/top_floorplan.tcl`` would move the south row 0.24 um west and leave the die, the core and the north row unchanged. A run with that change (in a build folder of its own, on the same partition views) had reached its third iteration (16,896 and 6,440 markers) when run 6 reached no marker; it was stopped then, to keep the cores for the sign-off of run 6, and the change is not in the flow. Its first-iteration count is no better than run 6's, so whether it would have routed sooner is not known. The south pins standing off the top's track grid is listed as a weakness of the floorplan.

The repair round on extracted wires
-----------------------------------

``flow/scripts/route_hold.tcl`` on run 6's routed top (the round that the partition passes through) read, once extracted and in the flow's single mode::

    extracted, before hold repair:
    worst slack min -0.03
    wns max -0.25
    SRAM outputs: 34 buffered
    [INFO RSZ-0034] Found 20 slew violations.
    [INFO RSZ-0036] Found 14 capacitance violations.
    [INFO RSZ-0038] Inserted 42 buffers in 40 nets.
    [INFO RSZ-0032] Inserted 30 hold buffers.
    hold repair: 749 nets to route again

Its incremental route went 4,690, 1,005, 882, 472, 404, 400, 369, 327, 318 and 318 markers, and its iterations had grown to about 8 minutes. It was stopped after 37 minutes, without a report of where the markers lay. The top's chain now goes from the detailed route straight to fill (``flow/Makefile.inc``), so the misses that this round would have mended stand in the top's sign-off run instead. A smaller round (only the hold buffers, and only their nets destroyed) was not tried.
