Lyrebird-CEQ physical design
============================

Lyrebird-CEQ is built in two levels. The carrier partition ``ceq_carrier`` is hardened once, with its four SRAMs, and the top ``lyrebird_ceq`` places it four times round a band of its own logic. Synthesis runs in OpenROAD-flow-scripts, and every step after it is one of our own openroad stages, which saves a database for the next one. This document derives the outlines, the power grid and the clock structure from the plan (*Lyrebird-CEQ plan*, sections "Floorplan", "Power" and "Clock tree"), and gives the numbers that the floorplan check holds the placed design to.

Figures marked as estimates rest on the planned cell counts or on power from default switching activity. They are replaced by measured ones as the runs come in (see the run records in ``runs/``).

Partition floorplan
-------------------

Outline
~~~~~~~

The outline was frozen with the RTL and stands in the floorplan script as numbers, so that a later RTL fix moves no row and no pin. The width holds the two macros of a row side by side and a free column along the east edge, where the ports are. The height is the one that the netlist of the placed runs gave at the starting utilization of 52%. The placement grid is 0.48 um across and a row is 3.78 um high, so every figure below is a whole number of sites or rows.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - how it is set
   * - ring macro ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34 um
     - kit
   * - tap macro ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36 um
     - kit
   * - gap between the macros of a row
     - 20.48 um
     - ``MACRO_GAP`` of 20.16 um, rounded up to the site grid
   * - free column east of the macros
     - 60.80 um
     - the rest of the core width, 1,650.24 - 2 x 784.48 - 20.48
   * - core
     - 1,650.24 x 1,096.20 um
     - frozen, in the floorplan script
   * - die inset on each side
     - 0.96 um across, 1.26 um up
     - keeps the edge rails inside the die, on the track grid
   * - die
     - 1,652.16 x 1,098.72 um, 1,815,261 um²
     - core plus insets, against a goal of at most 1,815,300 um² in the partition's sign-off limits

The plan defines the starting utilization as the standard-cell area entering placement (after scan insertion) plus the macro area, over the core area. The height was set once from it, with the netlist of the placed runs at RTL freeze (39,388 cells, 538,686 um²) and the four macros (2 x 150,102 + 2 x 50,489 = 401,183 um²):

    height = (538,686 + 401,183) / (0.52 x 1,650.24 um) = 1,095.3 um, rounded up to 290 rows = 1,096.20 um

At the planned 17,000 cells the same rule would have given 226 rows (854.28 um). The utilization is now only reported. The partition's floorplan stage log reads ``core 1650.24 x 1096.20 um, utilization 0.520`` for 39,556 cells (538,793 um² of standard cells with the ABC buffers removed and scan flops swapped in). Note that ``initialize_floorplan`` moves the core's lower edge from 1.26 um to 3.78 um, the first whole row, so the rows fill 289 rows (1,092.42 um) and the tool's own effective utilization is 0.521. The floorplan check measures the starting utilization on the placed database over the nominal core, leaving out the cells that port buffering and repair add. On the revision's placed partition it read 0.523 at the start and 0.544 placed. It fails if the starting figure lies more than 0.01 from ``CORE_UTILIZATION`` (0.52), so a netlist that has outgrown the frozen outline is caught rather than absorbed by a taller die (review case F-05).

Macro rows
~~~~~~~~~~

The two ring macros stand along the north edge in orientation ``R0``, so their pins, all on the bottom edge, face south into the band. The two tap macros stand along the south edge in ``MX``, flipped so their pins face north. Both rows start at the west edge of the core, ring 0 and tap 0 in the west column (antenna 0) and ring 1 and tap 1 in the east column (antenna 1), and each ring sits straight above its tap macro. The macros are placed flush with the core edges rather than snapped by the macro placer, because their pins miss the 0.48 um track grid at any offset.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - keep-out
     - size
     - reason
   * - halo round every macro
     - 4.8 um (10 tracks)
     - rows are cut so that no cell abuts a macro
   * - strip along each macro row's pin edge
     - 12.6 um
     - room for the router to fan in about 350 pins per macro on Metal2 and Metal3
   * - the 20.48 um channel between the two macros of a row
     - closed to cells
     - it stays a routing channel, because logic placed in it would choke its mouth
   * - strip in front of the pins
     - 4.8 um deep (``PIN_KEEPOUT``), from the core's south edge to 4.8 um past the last pin
     - the port nets reach their pins over empty rows

Pins
~~~~

Every partition port stands on the southern part of the east edge, scan ports included. At the top that edge faces the spine in all four orientations, and its southern part faces the band (see "Top floorplan"). The pins are horizontal shapes of 1.0 x 0.2 um at the die edge, one every 1.26 um (``PIN_PITCH``) from y = 10.08 um (``PIN_START``), on Metal3 and Metal5 in turn through the whole order. Both layers have a 0.42 um track pitch, so a pin stands on every third track position and each layer carries a pin on every sixth of its tracks, 2.52 um apart. The groups run from the south corner up, with two empty pitches between groups. Scan comes first, so that the top's chains cross the band over the shortest distance.

.. list-table::
   :header-rows: 1

   * - order
     - ports
     - pins
     - centres, y in um
     - first pin on
   * - 1
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - 10.08 to 51.66
     - Metal3
   * - 2
     - ``clk``, ``rst_n``
     - 2
     - 55.44 to 56.70
     - Metal3
   * - 3
     - ``chp_valid``, ``chp_data[31:0]``, ``chp_rvalid``, ``chp_rdata[19:0]``
     - 54
     - 60.48 to 127.26
     - Metal3
   * - 4
     - ``smp_valid``, ``smp_start``, ``smp_stop``, ``smp_chip[9:0]``, ``smp_data[31:0]``
     - 45
     - 131.04 to 186.48
     - Metal3
   * - 5
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr[6:0]``, ``cfg_wdata[19:0]``
     - 29
     - 190.26 to 225.54
     - Metal5
   * - 6
     - ``bist_en``, ``bist_clear``, ``bist_write``, ``bist_read``, ``bist_addr[8:0]``, ``bist_data``, ``bist_fail[3:0]``
     - 18
     - 229.32 to 250.74
     - Metal3

Bus bits run from bit 0 at the south end. The 182 pins and the five gaps of two pitches take 181 + 5 x 2 = 191 pitches, 240.66 um, so the last pin stands at 10.08 + 240.66 = 250.74 um. That is well below the middle of the edge (about 549 um), beside the tap macro and the lower part of the free column. The partition's floorplan stage log reports ``pins 182 on the east edge from 10.08 to 250.74 um``. The stage stops if the last pin passes the middle of the edge, and the floorplan check fails any pin that is off the east edge, in its northern half or on a layer outside ``PIN_LAYERS``. At the top the south partitions are mirrored north to south, so in every orientation the scan group sits nearest the band.

The hand-off carries the order as a file per level (*Lyrebird-CEQ integration notes*, section "Hand-off views").

Port budgets
~~~~~~~~~~~~

Every partition port is registered at its edge, so a path between the levels is one cycle from a flop at the top to a flop at the partition pins. We give the partition 2.47 ns of the 8.4771 ns cycle on each side and the top the remaining 6.0 ns, because the top's wires cross up to the band's width while the partition's register sits beside its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - input or output delay
     - what it leaves inside the partition
   * - ``smp_``, ``cfg_``, ``bist_`` commands
     - 0 to 6.0 ns
     - 2.47 ns for a buffer, the wire to the register and its setup
   * - ``chp_``, ``bist_fail``
     - 0 to 6.0 ns
     - 2.47 ns for clock to output, the wire and an output buffer
   * - ``scan_in``
     - 0 to 0.6 of the period
     - the last element before the segment may be a lockup latch that opens half a period late
   * - ``scan_out``
     - 0 to 0.25 of the period
     - the lockup latch opens at the falling edge and has the quarter period after it
   * - ``rst_n``
     - bounded at 4.0 ns, no hold check
     - an asynchronous input, resynchronized inside

All delays count from the mean clock arrival at the registers, as the sign-off SDC helper gives it. The same budgets stand as ``[[timing.port]]`` entries in ``constraints/ceq_carrier_ports.toml``, which the partition's sign-off configuration includes beside its locked limits. In the flow, ``test_mode`` and ``scan_en`` are left free with a 4.0 ns input delay, so that repair sees the shift paths as well as the functional ones. The scan latches are the exception: their half-cycle paths at the core period would block the hold buffers that the stepping latches behind ``scan_in`` need, so the flow times only their hold, and sign-off's shift mode times them in full at 40 ns. The latches before a chain's tail flop stay timed in the flow too, because the tail's scan enable is tied high and it samples them in every mode, which sign-off checks at the core period (commit 2f926de; on the top rebuilt at commit 02bdd36, eight such latches in a row missed by 0.208 ns in sign-off, and the flow had not seen them). Outside shift ``scan_out`` keeps no setup check, because the top's elements behind it never select its data with ``scan_en`` at 0.

Top floorplan
-------------

Outline
~~~~~~~

The top places the four partitions in two columns and two rows. The spine runs the full height of the core between the columns, and the band runs its full width between the rows. Each partition is turned so that its east edge, which holds its ports, faces the spine, and the southern part of that edge, where the ports are, faces the band.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - origin, um
     - pin field in the die, um
   * - ``u_carrier0``
     - north-west
     - ``R0``
     - (30.24, 1,328.88)
     - x 1,682.40, y 1,338.96 to 1,579.62
   * - ``u_carrier1``
     - north-east
     - ``MY``
     - (2,182.08, 1,328.88)
     - x 2,182.08, y 1,338.96 to 1,579.62
   * - ``u_carrier2``
     - south-west
     - ``MX``
     - (30.24, 30.24)
     - x 1,682.40, y 878.22 to 1,118.88
   * - ``u_carrier3``
     - south-east
     - ``R180``
     - (2,182.08, 30.24)
     - x 2,182.08, y 878.22 to 1,118.88

Every origin stands on the top's routing grid, 0.48 um across and 0.42 um up, so that each partition pin lies on one of the top's tracks (review cases Q-04 and F-04). The partition's size and the spine and band settings are whole multiples of that grid, and the floorplan stage stops if one of them is not.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - how it is set
   * - edge margin
     - 30.24 um
     - ``EDGE_MARGIN`` of 30 um, rounded up to the grid, for the supply ring (two 10.5 um rings, 5 um apart, 2 um off the core and 2 um inside the die edge)
   * - spine
     - 499.68 um, x 1,682.40 to 2,182.08
     - ``SPINE_WIDTH``, chosen for the aspect below
   * - band
     - 199.92 um, y 1,128.96 to 1,328.88
     - ``BAND_HEIGHT``, between the bounds below
   * - die width
     - 3,864.48 um
     - 30.24 + 2 x 1,652.16 + 499.68 + 30, rounded up to the site grid
   * - die height
     - 2,457.84 um
     - 30.24 + 2 x 1,098.72 + 199.92 + 30, rounded up to the track grid
   * - die area and aspect
     - 9,498,274 um², 1.572:1
     - against a goal of at most 9,500,000 um² in the top's sign-off limits and a window of 1.55 to 1.60:1 in the floorplan check

The frozen partition fixes everything but the spine and the band. With a band B, the die height is H = 2 x 1,098.72 + 2 x 30 + B = 2,257.44 um + B, plus under half a micron of grid rounding. At an aspect r the die area is r x H², so the area goal bounds the band:

    B <= sqrt(9,500,000 um² / r) - 2,257.44 um, which gives 179 um at r = 1.60, 201 um at r = 1.572 and 218 um at r = 1.55

The band's lower bound comes from the retimer pair in its east half. The pair needs 4.8 um of halo under the north row, 118.78 um of macro height, another 4.8 um halo and a 7.56 um strip along its pin edge, 135.94 um in all, and the output stage needs rows below that. Above 1.60:1 the bound drops under the pair's height plus an output stage, which is why the window stops there (review case F-02). The band was first drawn at 170.10 um, which left a channel of 46 um between the band's south edge and the pair, and 33.84 um of rows below the strip. That channel carries both macros' data pins and the output stage, and on a trial placement global routing overflowed there by 1,850 after three iterations, every overflow in the band's east half (run record "Floorplan revision: partition ports on the east edge, top redrawn round the frozen partitions"). At 199.92 um the channel is 76.02 um deep, with 63.66 um of rows (about 16) for the output stage.

The band now takes what the area goal leaves at this aspect. With B = 199.92 um, H = 2,257.44 + 199.92 = 2,457.36 um, which the 30.24 um south margin and the 0.42 um track grid raise to 2,457.84 um. With the 499.68 um spine the die is 3,864.48 um wide, so it is 1.572:1 and 9,498,274 um², 1,726 um² under the goal. One more track of band (200.34 um) would still fit by about 100 um², and two would not.

Once the height is fixed, the aspect sets the width (W = r x H). At H = 2,457.84 um the window and the goal leave widths from 3,810 to 3,865 um, which is a spine of about 445 to 500 um, and 499.68 um gives 1.572:1. The top's floorplan stage log (run on views of the revision's placed partition) prints ``die 3864.48 x 2457.84 um (1.572:1, 9498274 um2), band 1128.96 to 1328.88 um, spine 1682.40 to 2182.08 um``.

The spine and the band are both placement area. The band's west half holds the input path and its east half the retimer pair with the output stage underneath. Outside the partitions and the retimer macros the core holds about 1.60 mm² of rows, which the top's 474,524 um² of cells (21,303 cells with scan flops, at the start) fill to just under 30%.

The two retimer macros (``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78 um) stand side by side in ``R0``, so their pins face south towards the output stage. The pair is flush with the east end of the core one 4.8 um halo in, its west edge rounded down to the site grid. It stands one halo below the north row (``RETIMER_CLEARANCE`` of 4.8 um, origin rounded down to 0.42 um), and its macros are two halos apart (``MACRO_GAP`` of 9.6 um). As placed in the top's floorplan stage they span x 2,250.72 to 3,829.28 um and y 1,204.98 to 1,323.76 um. Rows are cut within the halos, and the 0.32 um left above the pair's halo holds no row, so no cell stands above the pair or between its macros. An earlier clearance of 23.94 um left a 19 um strip above the pair, which placement filled with despreader registers whose clock leaf then reached round a macro (293.56 ps of clock slew against 150 ps in the first sign-off of the routed top). The floorplan stage stops if the pair reaches into the spine.

Keep-outs
~~~~~~~~~

The spine and the band take cells everywhere except in the strips below, and global placement runs at a density of 0.70 throughout. The spine offers far more room than the top's cells need. At 0.50 placement spread the despreader over it, and its ring update missed setup by 0.6 ns after the clock tree. Every macro has the same 4.8 um halo as in the partition.

.. list-table::
   :header-rows: 1

   * - keep-out
     - size and place, um
     - reason
   * - in front of each partition's pin field
     - 10 deep (``PIN_KEEPOUT``) into the spine and 5 beyond the field at both ends (``PIN_KEEPOUT_SIDE``), 10 x 250.66 at x 1,682.40 to 1,692.40 or 2,172.08 to 2,182.08, y 1,333.96 to 1,584.62 or 873.22 to 1,123.88
     - the port nets fan out over empty rows
   * - along the retimer pair's pin edge
     - 12.36 deep, the halo and 7.56 more, x 2,250.72 to 3,829.28, y 1,192.62 to 1,204.98
     - room to fan in the macros' pins from the output stage

The figures are those that the top's floorplan stage log prints for the pin fields and that its database holds for the strip. On the first routed top, with the cells of the band and the partitions' diodes right up to the pins, the detailed router stalled at about 1,400 markers, all within 25 um of the pin fields (run record "Top detailed route: the stall at the pin fields", review case Q-02). The floorplan check fails any hard keep-out whose narrow side is over 25 um, so no plain channel wider than that can be closed off (review case F-03).

Pins
~~~~

The top's port budgets are the locked ones. Outside shift the scan ports keep the same shares of the period as in shift (40% in, 45% out), which ``constraints/lyrebird_ceq_ports.toml`` states for sign-off.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - centres, um
     - layers, pitch
   * - west, centred on the band
     - ``clk``, ``rst_n``, ``in_valid``, ``in_config``, ``in_carrier``, ``in_data`` (38 pins)
     - y 1,220.94 to 1,236.06
     - Metal3 and Metal5, two pins every 0.84 um
   * - east, level with the output stage
     - ``out_valid``, ``out_config``, ``out_data`` (34 pins)
     - y 1,153.74 to 1,167.18
     - Metal3 and Metal5, two pins every 0.84 um
   * - south, at the foot of the spine
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (39 pins)
     - x 1,922.88 to 1,941.12
     - Metal2 and Metal4, two pins every 0.96 um

The ``out_`` pins are centred midway between the band's south edge and the strip under the retimer pair (y 1,160.79 um), on the rows of the output stage, and the south pins on the centre of the spine (x 1,932.24 um), which is also the centre of the die. The centres are those of the top's floorplan database at these settings. The floorplan check fails a west pin outside the band, an east pin that is not between the band's south edge and the retimer pair, and a south pin outside the spine.

Power grid
----------

Currents
~~~~~~~~

The static drop limit is shared out in the plan (section "Power"): 0.25% (3.0 mV) inside a partition and 1.35% (16.2 mV) from the taps to the partition pins, per rail at the peak. We size the grid at 1.25 times the peak, which is where the 2% limit applies. Power is counted in the peak window that the workload run prints (172,049 to 308,883 ns), when all four carriers train and filter.

.. list-table::
   :header-rows: 1

   * - block
     - power
     - current at 1.25 times
   * - partition, peak window
     - 49.98 mW (30.55 mW over the whole run)
     - 52 mA
   * - top logic and retimer macros, whole run
     - 28.5 mW
     - 30 mA
   * - die
     - about 228 mW
     - 238 mA per rail

The partition figure is sign-off's power of the partition in the peak window. The top's own figure is the first sign-off of the routed top (150.73 mW) less its four partitions at their whole-run power, since the top has not been signed off in the peak window yet.

Partition grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - role
   * - Metal1
     - 0.44 um rails on every row
     - the cells' own rails
   * - Metal5
     - 2.0 um straps at 12 um per pair, over each SRAM only
     - crosses the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
   * - TopMetal1
     - 8.0 um straps at 50.4 um per net, over the whole partition
     - the partition's supply pins

Each Metal1 rail meets each TopMetal1 strap of its net through a via stack of two cuts across, so that Metal2 to Metal5 keep most of their tracks under the straps.

The drop inside the partition is small:

.. list-table::
   :header-rows: 1

   * - path
     - estimate
   * - Metal1 rail between two straps: i r P^2 / 8 with i = 0.12 uA/um, r = 0.307 ohm/um, P = 50.4 um
     - 0.012 mV
   * - via stack, about 4.2 ohm at 6 uA
     - 0.03 mV
   * - Metal5 over the SRAM periphery, half a macro's current on three straps
     - 0.03 mV
   * - TopMetal1 strap between two of the top's TopMetal2 straps
     - 0.002 mV
   * - total, against 3.0 mV
     - under 0.1 mV

So the partition's own share does not set the straps. What sets them is the top: the current from the north and south taps reaches the band through the partitions' TopMetal1 straps, which are the only upright conductors over the partitions. At 8.0 um every 50.4 um they form a sheet of 0.021 x 50.4 / 8.0 = 0.132 ohm per square running north to south.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - role
   * - Metal1
     - 0.44 um rails on the band's and spine's rows, joined to TopMetal1 by via stacks two cuts across
     - the top's cells
   * - Metal5
     - 2.0 um straps at 12 um per pair, over the retimer macros, within a grid halo of 10 um
     - as in the partition
   * - TopMetal1
     - 8.0 um straps at 50.4 um per net over the band and spine, in line with the west partitions' straps (``BAND_STRAP_OFFSET`` of 10.96 um), and the ring's east and west sides
     - feeds the top's rows
   * - TopMetal1 stubs
     - from the end of every partition strap at the die's north or south edge to the ring, on a 4 x 5 TopVia2 array, and from the end of every west partition strap at the band across the band's edge to the band strap in line with it
     - join the partitions' straps to the ring and to the band
   * - TopMetal2
     - 10.0 um straps at 50.4 um per net over the whole die, and the ring's north and south sides (10.5 um, 5 um apart)
     - spreads the taps' current east to west and meets every partition's TopMetal1 pins
   * - taps
     - three a rail on each of the ring's TopMetal2 sides, 100 um long, at a sixth, a half and five sixths of the die width
     - the chip grid's connections

The partitions' TopMetal1 straps stop a few microns inside the partition outline, under its blockage, where pdngen does not reach. Without stubs the ring carried the taps' current sideways to the few other upright conductors, and the first pass's drop peaked at the band's west end. The stubs take every strap end on the die edge to the ring. The band straps are offset so that they continue the west partitions' straps across the band. The east partitions are mirrored, so their straps miss the band's and meet the band through TopMetal2 only. The top's power grid stage log prints ``stubs: 260 from partition straps to the ring, 130 to band straps``.

The Metal5 straps of the retimer macros reach out to the far edge of any TopMetal1 strap over a macro. Their grid halo of 10 um, one band strap's width and 2 um more, keeps the rails' via stacks away from them, so that no TopVia1 cut of a rail stands within TV1.b (0.42 um) of a macro strap's cut. The first routed top had six such markers over a retimer macro. pdngen checks no cut of one grid against those of another, so the stage itself stops on any TopVia1 pair under 0.42 um apart. Its log prints ``TopVia1: 22372 cuts, none closer than 0.42 um`` at these settings.

The TopMetal2 straps form a sheet of 0.0145 x 50.4 / 10 = 0.073 ohm per square east to west, and the partitions' TopMetal1 straps one of 0.132 ohm per square north to south. With the stock grid (2.2 um straps every 75.6 um on both top layers) the two sheets would be 0.72 and 0.50 ohm per square, which is why the grid is wider than the platform's. At 1.25 times the peak the die draws about 238 mA a rail, half from the north taps and half from the south, so each tap carries about 40 mA. The widths carry the currents well inside the technology's limits (TopMetal2 16 mA/um, so a 10.5 um ring side takes 168 mA). The ring's two rails stand 5 um apart, because TopMetal2 lines wider than 5 um that run side by side for more than 50 um must (the kit's rule TM2.bR, one of its recommended rules); the ring's north and south sides are such lines over the whole die width. Sign-off's DRC does not run that rule.

We analysed the top's grid ourselves (OpenROAD's ``analyze_power_grid`` with the six taps of each rail as sources) on a trial placement of the revision, still with the 170.10 um band. The partitions and the top's cells drew 1.43 times their whole-run power, 217.8 mW in all.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
   * - first pass
     - 1.132%, band west
     - 1.374%, band west
   * - stubs from the ring to the partitions' straps
     - 0.713%
     - 0.807%
   * - and band straps in line with the west partitions' straps (the flow's grid)
     - 0.653%, west end of the band's east half
     - 0.590%, spine

Four via columns at the rails, 16 um TopMetal2 straps and taps at the partition column centres each moved the worst figure by less than 0.06%, so the grid keeps the plainer choices. The peak window later measured the partition at 49.98 mW, 1.64 times its whole-run power, so these figures are about 15% low for the partitions' share. Even 15% higher they would stay under the top's 1.35% share. Sign-off's drop on the routed top, in the peak window, is given in its run record.

Clock structure
---------------

Both levels get a buffered tree from their clock pin, built at the clock-tree stage, which follows placement. IHP's fanout limit of 8 binds the tree, so the leaf clusters hold at most 8 sinks and the root is buffered every 100 to 200 um. The early SRAM branch taps a tree net by its arrival alone, and on the top rebuilt at commit 02bdd36 it took a leaf that already drove eight sinks, 700 um away (fanout 9 in sign-off). The top's rebuffer stage therefore gives any clock net over the limit a copy of its buffer beside it, fed from the same net, which takes the SRAM branches first and then the farthest pins.

.. list-table::
   :header-rows: 1

   * - level
     - root
     - sinks
     - insertion (slow corner)
     - skew target
   * - partition
     - ``clk`` pin on the east edge, 55 um above the south-east corner
     - about 3,500 flops, 16 lockup latches, four SRAMs, the clock gates
     - about 2.2 ns to the far west end, 2,500 um away
     - 0.30 ns among the flops; port registers within 0.30 ns of the mean
   * - top
     - ``clk`` pin on the west edge, along the band to the centre
     - the top's flops, the retimer macros and the four partition clock pins
     - about 3.3 ns to the top's flops, of which 2.2 ns is the partitions' own latency
     - 0.30 ns between the top's port flops and the partitions' port registers

Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` hang on an early branch, 0.5 ns ahead of the flops' mean arrival at the slow corner, which gives the 512x64 read path its margin and removes most of the SRAM input hold repair (plan, section "Hold budget"). The top's tree counts each partition clock pin as a sink with the insertion delay that the partition's timing view gives. The view's minimum and maximum clock tree paths on that pin span the clock arrivals of the partition's port registers only, not of every register, so that the top balances its port flops against the registers they exchange data with. They are measured with an ``sg13g2_buf_16`` on the clock port, less that cell's own delay, since the partition's first clock buffer lies about 1,100 um inside and its delay follows the edge at the pin (the view names the cell; from an ideal edge the slow view read 0.03 ns less). The tree builder still hangs two partitions on one buffer over a long wire, and on the top of commit 4202694's flow the partitions' port registers clocked at the slow corner 0.13 to 0.22 ns after the top's flops on their ports (run record "The partitions' clock in the top's context", which also gives a branch of its own for each partition that was built, routed and taken back out). The port budgets above hold at any common latency, because they are counted from the mean clock arrival.

As built in the partition (run record "Clock tree of the partition"), the tree has 685 buffers, 11 to 12 deep on the free-running part, and a mean insertion of 2.15 ns at the slow corner. The SRAM clock pins are taken off ``clk`` before the tree is built, so that the builder balances only flops, latches and clock gates. Each SRAM then gets a ``sg13g2_buf_8`` fed from the ungated tree net whose measured arrival puts its pins 0.5 ns ahead of the flops' mean, and they land 0.48 to 0.54 ns ahead. Hold buffers take 0.6% of the cell area.

Global routing uses layer reductions of 0.2 on Metal2 and Metal3 and 0.1 above. The heavier reductions of 0.65, 0.5 and 0.15 overflowed by 563 in the 57 um channel east of tap macro 1, through which the earlier south-edge pins were reached. The port nets now leave east over the same free column. The repair round on extracted parasitics puts a ``sg13g2_buf_4`` 20 um off the pin edge of each SRAM output whose farthest register lies more than 200 um away (41 pins), because placement pulls those registers towards the lanes and the SRAM outputs may drive only 64 fF.

At the top, global routing takes 5% off every layer. The crowded cells are in the channel under the retimer pair, and with 15% off Metal2 and Metal3 they sent one input-stage net 2.2 mm round the south-east partition (-5.16 ns after repair). At 5% the trial's global route converged in 14 s and repair met setup. After the clock tree, setup repair at the top had strung 40 single-fanout ``rebuffer`` buffers in a row on a side load of ``u_despreader.carrier[1]``, so a stage of its own removes every chain of such buffers and repairs setup again without rebuffering (85 buffers on the trial placement, setup from -1.03 to -0.61 ns). The repair round on extracted wires is the scripted ECO on the routed database at both levels. It buffers far SRAM outputs, mends slew and capacitance, repairs setup and then hold, and gives delay cells to latch inputs that hold repair leaves, all in one incremental route. Setup repair came into the round because detailed routing detours the top's long nets round its macros. On the revision's first routed top the output stage's read of the packet handler, 1.4 mm away, read 0.77 ns worse than at global route, and the round took the extracted flow-mode slack from -1.07 ns to -0.034 ns (the rest on ``scan_en``, which every sign-off mode holds constant). A latch that borrows reads a setup slack of exactly zero at its D pin, so ``repair_timing`` leaves hold misses there (RSZ-0064). The partition's stepping latches right behind ``scan_in`` were such a case, and two ``sg13g2_dlygate4sd1_1`` cells in front of each of the 14 took them from -0.084 ns to +0.064 ns. At the top a last stage follows on extracted wires. It puts antenna diodes first and then repairs slew and capacitance with them in place, because the repair round's diodes come after its electrical repair and had left two retimer data pins at three times their slew limit and two drivers over 300 fF. Up to two more antenna rounds follow while a net is over the ratio, and the top's repairs keep a 30% antenna margin.

OpenROAD's ``check_antennas`` judges a pin of a macro or a partition by the areas that its abstract gives, not by the wire and gates inside it. The kit's antenna rule, read on the GDS with every gate and wire of the layout and with a diode or driver counted only from the metal that joins it, counts those too, and the retimer SRAM's own wire behind an input pin takes up to 41% of the ratio there. The top's global-route stage therefore puts a diode beside every partition pin and every gate that a partition drives, and beside every input of a retimer SRAM and every gate that an SRAM output drives, before the first global route. Each SRAM input diode stands fixed right below its pin, in the first row clear of the macro's halo and of the keep-out strip along the pair's pin edge (about 18 um from the pin), so that it joins its pin by a short straight Metal2 run, and the cells that stood there move aside; left to legalization among the channel's cells, the diodes stood a median 32 um off their pins and their wires took the channel's horizontal tracks. An input tied off by a tie cell within 20 um of it (``TIE_DIODE_REACH``) has no diode, since the tie's diffusion joins the net on Metal1. The partition's own SRAM inputs have no such diodes. The diode limit hides such wire from ``check_antennas`` on ordinary nets too: where a net's lower layers carry wire that no diode or driver joins at those layers, the kit's reading keeps it in the sum after a higher layer joins a diode, and ``check_antennas`` does not. The top's GDS antenna round, after its ``scan_out`` stage, therefore reads the rule on a GDS of its routed database and puts a diode beside every input of each cell that holds a gate over the ratio.

The top ends with ECO rounds on its routed database. Our extraction is nominal, while sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, so a round extracts the wires and writes one SPEF per corner with the same scale before it repairs anything. On the routed top of commit 953a618's flow that scale turned the flow's 0.000 ns into -0.630 ns on five band-crossing endpoints. A round buffers SRAM input pins over their slew limit (one retimer data net ran 2.1 mm round the macro for a 420 um span and read 2.30 ns against 0.595 ns), adds a clock buffer in front of any port register more than 0.2 ns before the port registers' mean, and repairs slew, capacitance, setup to 0.1 ns and hold. Unchanged cells are locked while the new and resized ones are legalized, so a round routes only a hundred nets or so again. The margin of 0.1 ns is there because the repair sees the nets of changed cells without their extracted wires, and rerouted paths came back up to 0.2 ns slower than it had estimated. Before commit b76e100 the resizer had no estimate at all for such nets and timed them with wire load models, that is with no wire (``EST-0027``); every net is now estimated from placement before the extracted wires are read, so a changed net falls back to its placement estimate. ``repair_design`` judges a net by its own estimate of the wire too, and on the top rebuilt at commit 02bdd36 it left four drivers of 880 um nets across the band at 302 to 326 fF against 300 fF, where placement had estimated 0.57 of the extracted capacitance. A round therefore reads the slow corner once more with 15% more capacitance and gives any driver over its limit the next drive strength of its cell until none is. On that reading a net whose edge is slower than 1.5 ns also gets the next drive strength of its driver, or an ``sg13g2_buf_4`` beside a driver that has none (delay cells, partitions, macros and clock nets stay as they are): the same top's MBIST collar path missed by 0.060 ns through an ``o21ai_1`` and a ``nand4_1`` with 1.89 ns and 1.69 ns edges on band-wide wires, and the rule found 30 such drivers on it. The stage stops after a round that finds nothing, or after four (run record "Top ECO rounds at sign-off's corner scale"). Before its first round the stage routes again every net whose guides' box runs more than 400 um (half-perimeter) beyond its pins' box, with its guides cleared and one pin connected again so that the global router takes it up afresh. After routing, the incremental global router reads the detailed wires against its own derated capacity, and where that overflows, beside the first retimer SRAM, it rips up every net across the overflowed cells, round after round: nets that no stage had touched came out of the top's hold round sent round the south-east partition (13 nets, 400 um to 2.3 mm beyond their pins' box, none after the detailed route; ``net12795`` 0.19 pF extracted after the detailed route and 1.11 pF after the hold round, the clock net ``clknet_6_46_0_clk_regs`` 0.21 pF and 0.62 pF), and the first ECO round read port registers clocked 1.1 ns late, hold at -0.518 ns and setup at -1.912 ns, and its own incremental global route ran for over 50 minutes. With the 12 such nets left after the antenna round routed again, the first round read -1.111 ns setup and -0.082 ns hold. The incremental global routes of the ECO rounds, the ``scan_out`` stage and the GDS antenna round, and their antenna repairs, therefore allow overflow (``-allow_congestion``) and leave it to the detailed router; the hold round (whose script the partition shares) and the antenna and electrical round (not changed, since it had run on this layout) do not, so they can still send nets round a partition, and the ECO stage's first step routes such nets again. Setup repair in the rounds leaves out the rebuffer move, as the rebuffer stage after the tree does, since it strings single-fanout buffers in series on the worst path of the moment (review case C-26). A register clock pin slower than 0.150 ns at the slow corner gets an ``sg13g2_buf_2`` beside it, since the clock-tree stage can leave a branch buffer far from its sinks when a partition stands in between (C-27).

The rounds also move clocks, under three rules. They know the flops that the port clock span holds (section "Clock structure": the top's flops on the worst path into each data pin of a partition or capturing a path from its outputs, as the own clock check finds them in mode func) and the top's port registers. None of these flops is given useful skew. (1) From the second round on, any other flop whose D still misses setup while its Q's paths have 1 ns more than the miss to spare takes up to three ``sg13g2_buf_2`` in front of its clock pin, until it clocks the miss and 0.05 ns later; the hold repair of the same round then pads its D's short paths. (2) Where a held flop misses, each flop that launches a failing path into it, if the span does not hold it and its own D has 1 ns more than the miss to spare, takes its clock from one tree level higher: its clock pin moves to the input net of the buffer that drives it, at most twice, while that net drives fewer than eight pins and its driver stands within 100 um. Where a held flop misses, the single buffers on its worst path also come out, where the merged net then drives at most eight pins and lies within 60 um (half perimeter), so that repeaters on long wires stay, and the next round repairs slew, capacitance and setup on the merged nets: placement's repair leaves buffers on long chains of logic that later lie close together, and on the descrambler's path from the PN state of carrier 3 to ``chip_real[69]`` (45 cells) 15 buffers took 2.8 ns of 7.4 ns. (3) The span's flops other than the port registers are balanced toward their mean, as the plan's target asks: one clocked more than 0.15 ns before the mean gets up to three ``sg13g2_buf_2``, and one clocked more than 0.15 ns after it takes its clock one tree level higher, as in (2), where that level reaches it no earlier than 0.15 ns before the mean. Port registers keep their own rule above. Clock-tree cells stay locked while the hop cells set over them are legalized instead. Rules (2) and (3) and the buffer removal stay out of the last round, which is left to repair, and their edits are made in the database after the round's repairs, so the next round estimates every net again before it repairs (the resizer stops with ``EST-0104`` on a net edited in the database under stale estimates).

A last stage of its own then puts the smallest delay cell in front of every ``scan_out`` port buffer. Sign-off times those ports' hold against the register tree's mean arrival with no output delay, and a tail beside its pin may clock up to 0.2 ns before that mean (the rounds' window for port registers) while its clock-to-output and the port buffer take about 0.2 ns at the fast corner: on the rebuild at commit 2c6e5a9 three ports missed by up to 0.007 ns, which the rounds had not seen, because the port budgets' reference register is chosen when the constraints are read, before the rounds' clock buffers and extraction (run record "The top rebuilt by the committed flow").

The partition has ECO rounds of the same kind between its hold round and fill (``flow/scripts/eco_carrier.tcl``). Besides slew, capacitance, setup and hold, a round gives every flop on ``clk`` that clocks more than 0.22 ns before the latest flop at the slow corner an ``sg13g2_buf_2`` in front of its clock pin. On the layout of commit ecb782d's flow nine flops clocked 0.10 to 0.15 ns ahead of all the others, two behind the normalizer's clock gate and seven on leaf nets of the register tree, and the skew among the flops read 0.317 ns; one round buffered the nine and routed 48 nets again (run record "Partition clock ECO, a trial on a scratch copy").

The despreader's four accumulator rings clock late on purpose. Every chip, the engine adds its value into the entry that leaves each ring's tail and writes the sum into the ring's first entry, through one 25-bit adder shared by all four rings. That update from the engine's registers was the top's worst path (-0.608 ns at global route), while the paths from the rings to any other register had more than 1.3 ns to spare, and a path from one ring entry to another keeps its slack under any delay that all four rings share. After the tree, the rebuffer stage therefore puts ``sg13g2_buf_8`` buffers behind each ring's clock gate until the ring's 704 flops clock 0.6 ns (``RING_CLOCK_LAG``) after the register tree's mean at the slow corner. Six buffers per ring did it on a trial on the revision's placement, and the update read -0.09 ns at global route there. Hold repair in the same stage then pads the short paths into the rings, 186 buffers on that trial, most of them where a scan chain enters a ring from another register.

``tck`` has a small tree of its own in the spine. Its last ``tdo`` flop sits beside the pin, on a short branch, because the pin leaves 1.75 ns after the falling edge.

Scan placement
--------------

The flops are swapped for scan flops at the floorplan stage, before the power grid, and every scan enable joins ``scan_en``. Every scan port gets a buffer beside its pin before global placement, so that the chains, which are stitched after global placement, still meet a port buffer at each end. Chains are stitched by placement after global placement, before repair, and a last pass after legalization mends any hop that legalization stretched past 140 um. At the top, each chain's first element is a stepping latch right behind the ``scan_in`` port buffer. Hold repair later puts delay cells between the port and that latch, and legalization spreads them round the port field. On an earlier routed top the first hop ran through them for up to 222 um, and the latch keeps that detour out of the hop that follows.

Every stage that inserts or resizes cells after routing (the repair round of both levels, the partition's ECO rounds, the top's antenna round, ECO rounds and ``scan_out`` hold stage), and the top's rebuffer-chain stage after the tree, keeps the cells of every hop on the line between the hop's two chain elements (``flow/scripts/scan_hops.tcl``). A hop whose path, pin to pin, runs more than 10 um beyond the straight distance between its elements has its buffers and delay cells set in order on free sites along that line, each where its centre adds least to the path (with a quarter of its distance from its evenly spaced point added, to spread them). A cell on the hop that also drives logic off it is copied, with every cell before it, and the copies carry the hop, unless the copy would put the hop's first net over the kit's fanout limit of 8. Legalization then holds every legal hop cell and chain element in place and moves the cells they overlap aside, also where a stage locks its unchanged cells. The stages before routing (clock tree and global route) leave their hold cells where repair puts them, and the first stage after them sets the hops straight, whichever stage made their cells. A hop with no cell on it cannot be set straighter, and the placement stage's hop repair (a stepping latch at the middle of any hop over 140 um after legalization) leaves such hops a few microns of room only, which clock tree synthesis and later legalizations can take: on the top laid out at commit 25e1566 the hop from ``scan_lockup_step226`` to ``scan_lockup_fix6`` came out at 151 um. The top's ``scan_out`` stage, its last that moves chain elements, therefore moves the stepping latch at either end of any direct hop over 150 um toward the element across the hop, until the hop is 140 um long, to the free site that adds least to the latch's two hops together, holds it there during legalization, and stops if either hop is still over 150 um (a probe of the stage on that top's hold-round database moved the latch by 7.7 um and the own chain check read 144 um).

Hops are planned at 125 um at most. Where no flop lies within that reach, the chain gets stepping latches (``sg13g2_dllrq_1`` on ``clk``, named ``scan_lockup_*`` like the lockup latches), evenly spaced along the hop. A latch is open while its clock is low, so a bit passes any number of them in the same low phase and they add no shift cycle. Up to four latches within 20 um share one tie cell for their resets. A straight hop that would cross a macro (grown by 5 um) is replaced by one that turns a corner beside it, so that no latch is planned where legalization would push it far off.

Partition segments
~~~~~~~~~~~~~~~~~~

Every segment starts and ends at the scan pins on the east edge. The 16 flops nearest ``scan_in`` start the segments, one each. The other flops are cut into 16 wedges of equal count, seen from a point 10 um above the tap macro row and 20 um in from the east edge, with the cut pointing south-east down the free column beside the macros, where there are no flops. Seen from the height of the macro row itself, the lanes along the tap macros' pin edge would lie in one thin wedge that no walk out and back can close. Each wedge is walked out and back in a nearest-neighbour order improved by 2-opt moves within a window. A segment ends in a lockup latch on ``clk``, and the latch drives ``scan_out`` through its buffer.

The revision's placed partition holds 3,509 flops in segments of 219 or 220, with 113 stepping latches and no hop over 140 um after legalization (its placement stage log). The floorplan check measured a longest hop of 127 um between cells.

Top chains
~~~~~~~~~~

Chain k has five legs between six fixed points: ``scan_in[k]``, segment k of the south-west, north-west, north-east and south-east partitions in that order, and ``scan_tail_k`` beside ``scan_out[k]``. A lockup latch on the top's clock stands 15 um in front of every partition entry, clear of the 10 um keep-out in front of the pins (``scan_lockup_K_climb``, ``_west``, ``_north`` and ``_east``, review case S-05). Each leg takes the top flops of one region.

.. list-table::
   :header-rows: 1

   * - leg
     - from, to
     - top flops of
     - walked in
   * - climb
     - ``scan_in[k]`` to the south-west entry
     - the spine's west half, south of the band
     - lens groups
   * - west
     - south-west ``scan_out[k]`` to the north-west entry
     - the band's west arm
     - lanes
   * - north
     - north-west ``scan_out[k]`` to the north-east entry
     - the spine from the band's south edge to the north edge
     - lens groups
   * - east
     - north-east ``scan_out[k]`` to the south-east entry
     - the band's east arm, round the retimer pair
     - lanes
   * - descent
     - south-east ``scan_out[k]`` to ``scan_tail_k``
     - the spine's east half, south of the band
     - lens groups

A lens group is a thin crescent from one end of the leg to the other. Each flop is ranked by the ellipse through the leg's two ends that it lies on (its offset from the line between the ends, divided by the ellipse's relative height at its place along the line), and equal counts of that rank go to the chains, which walk their share in order along the line. The band's arms are long and thin, so there the flops are ranked by height in the band instead. Each chain takes a lane along the arm, runs out along its lower half and comes back along its upper half.

An arm walked in lanes should still have a flop about every hop. An arm of n flops that reaches r um from the leg's start fills n x 125 / 2r lanes at that spacing, so it goes to that many chains, evenly spread over the 16, or to as many as the balance needs when that is more (1.1 n x 16 / N, N being the largest leg's count). For example, an arm of 159 flops that reaches 1,650 um serves 159 x 125 / 3,300 = 6 chains. Every leg but the largest is split evenly among its chains, and the largest makes up each chain's total. The totals are equal to within one flop, with chain 15 short by its TCK registers, so whole chains, segments included, differ by at most a flop.

Chain 15 also takes the rising-edge TCK-domain data registers. They are grouped so that each register lies within a hop of another of its group, and each group joins the leg of chain 15 where it adds the least wire, entered through a lockup latch on ``clk`` and left through one on ``tck``. The TAP controller's state, its instruction register and any falling-edge flop stay off the chains with their scan inputs and enables tied low. ``scan_tail_k`` is a rising-edge scan-only flop beside ``scan_out[k]`` with its data, scan enable and reset tied high (review case R-06). The flops nearest the scan pins are the TAP's, which are not scanned, so the tail flops are added for the chains. Stepping latches fill any hop that is still over the planned length. The stretch from a chain's last top flop down to its tail can be a millimetre long, and all its stepping latches open in the same low half of the clock, while the tail samples them in every mode: the run and the tail's setup share 4.24 ns at the core period, about 0.5 ns a latch. A stretch that would need more than five latches is therefore cut by scan-only flops like the tail (``scan_step_flop_K_N``), evenly spaced, each a bit of its chain (three on the placement of commit 2f926de's flow, where the runs before the tails are 3 to 5 latches long against up to 8 before).

Flow
----

Each stage reads the previous stage's database and writes its own under ``build/LEVEL/``, and reruns when the hash of any of its inputs changes (scripts, settings, SDC, the previous database, the partition's views).

.. list-table::
   :header-rows: 1

   * - stage
     - make target (partition, top)
     - what it does
   * - synthesis
     - ``carrier-synth``, ``top-synth``
     - ORFS Yosys with ``ABC_AREA = 1``; the top reads the partition's RTL as a black box, so that its netlist does not wait for the partition's layout
   * - floorplan
     - ``carrier-floorplan``, ``top-floorplan``
     - ties split, ABC buffers removed, scan flops swapped, outline (frozen in the partition, on the routing grid at the top), macros, keep-outs and pins
   * - power grid
     - ``carrier-pdn``, ``top-pdn``
     - the grids above, and the top's taps
   * - placement
     - ``carrier-place``, ``top-place``
     - port buffers and scan port cells, timing- and routability-driven global placement, scan chains, repair, legalization, hop repair, timing at the slow corner
   * - clock tree
     - ``carrier-cts``, ``top-cts``
     - register tree with ``sg13g2_buf_4`` leaves, SRAM early branch, SDC read again with the tree built, setup and hold repair at both corners; at the top the partitions' clock pins are balanced with their views' insertion delay
   * - rebuffer chains
     - ``top-unchain``
     - chains of single-fanout ``rebuffer`` buffers removed, the despreader rings' clocks delayed, then setup repair without rebuffering, hold repair and scan hops set on their lines
   * - global route
     - ``carrier-groute``, ``top-groute``
     - at the top a diode beside every partition pin and every gate a partition drives, and beside every retimer SRAM input (fixed right below its pin) and every gate an SRAM output drives, then congestion, repair on global-route parasitics and antenna repair
   * - detailed route
     - ``carrier-route``, ``top-route``
     - detailed routing to no marker, antenna diodes and an incremental route
   * - repair on extraction (the scripted ECO on the routed database)
     - ``carrier-hold``, ``top-hold``
     - buffers on far SRAM outputs, slew, capacitance, setup and hold repair on extracted parasitics, delay cells at latch inputs that hold repair leaves, scan hops set on their lines, touched nets routed again
   * - partition ECO rounds
     - ``carrier-eco``
     - at the partition only, up to three rounds on extracted wires with sign-off's corner scale: clock buffers for flops more than 0.22 ns before the latest, buffers next to SRAM input pins over their slew limit, slew, capacitance, setup and hold repair, delay cells at latch inputs, scan hops set on their lines, unchanged cells locked during legalization, touched nets routed again, antenna repair
   * - antenna and electrical round
     - ``top-antenna``
     - at the top only, on extracted wires: antenna diodes, slew and capacitance repair with the diodes in place, scan hops set on their lines, one incremental route, and up to two more antenna rounds
   * - ECO rounds at sign-off's corner scale
     - ``top-eco``
     - at the top only, up to four rounds on extracted wires with the capacitance scaled as sign-off scales it: buffers next to SRAM input pins over their slew limit, clock buffers for early port registers and slow clock pins, useful skew for flops that the port clock span does not hold, earlier clocks for their launch flops, the span's other flops balanced toward their mean, slew and capacitance repair, drivers sized for their load with 15% margin and for edges over 1.5 ns, setup and hold repair, delay cells at latch inputs, scan hops set on their lines, unchanged cells locked during legalization, touched nets routed again, antenna repair; before the first round, nets routed more than 400 um beyond their pins' box routed again
   * - scan_out hold
     - ``top-scan-out``
     - at the top only: an ``sg13g2_dlygate4sd1_1`` in front of every ``scan_out`` port buffer, scan hops set on their lines, stepping latches moved in on direct hops over 150 um, unchanged cells locked, touched nets routed again, antenna repair; the stage stops on any router marker
   * - GDS antenna round
     - ``top-gds-antenna``
     - at the top only: a GDS merged from the routed database as the final one is, the kit's antenna rule read on it with a diode or driver counted only from the metal that joins it (``scripts/gds_antenna.sh``), a diode beside every input of each cell that holds a gate over the ratio, scan hops set on their lines, touched nets routed again; a gate inside a partition or SRAM is listed and left
   * - fill and GDS
     - ``carrier-fill``, ``carrier-final``, ``top-fill``, ``top-final``
     - fill cells (``sg13g2_fill_1`` to ``_8``, no decap), the final database, SPEF and the GDS merged with the kit's layouts and, at the top, the partition's GDS with its own vias renamed
   * - views
     - ``carrier-views``
     - the routed partition's abstract LEF with antenna gate and diffusion areas on its signal pins, and a Liberty view per corner with its SPEF and the built tree, each in a session of its own, whose clock pin carries the port registers' range of clock arrivals behind the top's partition clock driver
   * - hand-off
     - ``handoff``
     - GDS, LEF, Liberty at three corners, netlist, SPEF, pin order and the SDC of every mode of each level in ``build/handoff/LEVEL``

At the top, the hold round's two detailed routes run with ``DETAILED_ROUTE_END_ITERATION`` set to 4 for that stage alone (``INTERIM_ROUTE`` in ``flow/Makefile.inc``, written into the stage's stamp), so each ends after iteration 4 with the markers it has left, which the stage prints. Below 100 markers the router turns to guide and stubborn tile iterations, each tile in one thread, and on the top with the SRAM input diodes two such iterations of the hold round's second route took an hour each on 72 to 67 markers beside the first retimer SRAM's south-west corner. The antenna and electrical round follows at once and routes to the level's end iteration, as every other stage does, and its route clears what the hold round leaves (502 markers in, 0 out). Nets whose cells the hold round did not touch, and whose wires it did not remove, came out of it with longer wires (``net12795``, 0.19 pF extracted after the detailed route, 1.11 pF after the hold round, and the same after the antenna round); whether the incremental global route or the detailed route lengthened them was not traced.

The thread count is pinned at 8, because placement and repair results depend on it. The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a library whose unit is the picofarad, which stops the resizer. The flow therefore reads run-time copies under ``build/views/`` that read it as the 64 fF that was meant. Sign-off reads the kit's own views.

The stages stop on a constraint that matches nothing (any STA warning while the SDC is read), on anything that ``check_setup`` reports (unconstrained endpoints, missing port delays, clock faults), on a macro that is not fixed, lies outside the die, is off the manufacturing grid or overlaps another, and on a supply pin that is on no net or a grid that does not reach its cells. ``flow-ci`` runs the partition through placement and then the floorplan check, ``carrier-early`` runs sign-off's early checks on the placed partition (CI's early checks of the top read views of the placed partition), ``check-floorplan`` checks both placed levels, and ``flow-pictures`` draws the pictures in ``runs/``.
