Lyrebird-CEQ physical design
============================

Lyrebird-CEQ is built in two levels. The carrier partition ``ceq_carrier`` is hardened once, with its four SRAMs, and the top ``lyrebird_ceq`` places it four times round a band of its own logic. Synthesis runs in OpenROAD-flow-scripts, and every step after it is one of our own openroad stages, which saves a database for the next one. This document derives the outlines, the power grid and the clock structure from the plan (*Lyrebird-CEQ plan*, sections "Floorplan", "Power" and "Clock tree"), and gives the numbers that the floorplan check holds the placed design to.

Figures marked as estimates rest on the planned cell counts or on power from default switching activity. They are replaced by measured ones as the runs come in (see the run records in ``runs/``).

Partition floorplan
-------------------

Outline
~~~~~~~

The width holds the two macros of a row side by side and the strip of free south edge where the ports stand. The placement grid is 0.48 um across, so every figure below is a whole number of sites.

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
     - 20 um rounded up to the site grid
   * - free south edge east of the macros
     - 60.80 um
     - about 60 um, for 182 pins on two layers
   * - core width
     - 1,650.24 um
     - 784.48 + 20.48 + 784.48 + 60.80
   * - die inset on each side
     - 0.96 um across, 1.26 um up
     - keeps the edge rails inside the die, on the track grid

The height follows from the starting utilization of 52%, which the plan defines as the standard-cell area entering placement (after scan insertion) plus the macro area, over the core area:

    height = (A_cells + A_macros) / (0.52 x 1,650.24 um), rounded up to a whole row of 3.78 um

The four macros take A_macros = 2 x 150,102 + 2 x 50,489 = 401,183 um². The floorplan stage measures A_cells itself, after the ABC buffers are removed and the flops are swapped for scan flops, so the outline follows the netlist until the outline is frozen at RTL freeze.

.. list-table::
   :header-rows: 1

   * - case
     - A_cells
     - core height
     - band between the rows
   * - planned (17,000 cells)
     - 330,000 um²
     - 854.28 um (226 rows)
     - 598.58 um
   * - first synthesis of the RTL, 44,133 cells
     - 611,079 um²
     - 1,183.14 um (313 rows)
     - 927.44 um
   * - RTL of the latest placed runs, 39,388 cells
     - 538,686 um²
     - 1,096.20 um (290 rows)
     - 840.50 um

For example, with the planned cells the core is (330,000 + 401,183) / 858.12 = 852.07 um, which rounds up to 226 rows. The partition RTL so far synthesizes to 2.3 to 2.6 times the planned cell count, and the outline grows with it, which stretches the top's die too (see "Top floorplan").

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

Pins
~~~~

Every partition port stands on the free south edge east of the tap macros, scan ports included. The pins sit two to a track position, one on Metal2 and one on Metal4, 0.48 um apart, which puts the 182 pins on about 50 um. They are grouped by interface from west to east, with two empty positions between groups.

.. list-table::
   :header-rows: 1

   * - order
     - ports
     - pins
   * - 1
     - ``smp_valid``, ``smp_start``, ``smp_stop``, ``smp_chip``, ``smp_data``
     - 45
   * - 2
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 29
   * - 3
     - ``clk``, ``rst_n``
     - 2
   * - 4
     - ``chp_valid``, ``chp_data``, ``chp_rvalid``, ``chp_rdata``
     - 54
   * - 5
     - ``bist_en``, ``bist_clear``, ``bist_write``, ``bist_read``, ``bist_addr``, ``bist_data``, ``bist_fail``
     - 18
   * - 6
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34

Bus bits run from bit 0 at the west end. At the top the order is mirrored for the partitions in ``MY`` and ``R180``, which is why ``clk`` sits in the middle of the row.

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

All delays count from the mean clock arrival at the registers, as the sign-off SDC helper gives it. The same budgets stand as ``[[timing.port]]`` entries in ``constraints/ceq_carrier_ports.toml``, which the partition's sign-off configuration includes beside its locked limits. In the flow, ``test_mode`` and ``scan_en`` are left free with a 4.0 ns input delay, so that repair sees the shift paths as well as the functional ones.

Top floorplan
-------------

Outline
~~~~~~~

The top places the four partitions in two rows, with the band of top logic between the rows and the spine between the two south partitions. Each partition is turned so that its port corner, south-east in its own frame, faces the band at the centre of the die.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - port corner in the die
   * - ``u_carrier0``
     - north-west
     - ``R0``
     - south-east, at the band's top edge
   * - ``u_carrier1``
     - north-east
     - ``MY``
     - south-west, at the band's top edge
   * - ``u_carrier2``
     - south-west
     - ``MX``
     - north-east, at the band's bottom edge
   * - ``u_carrier3``
     - south-east
     - ``R180``
     - north-west, at the band's bottom edge

.. list-table::
   :header-rows: 1

   * - item
     - size
     - how it is set
   * - spine
     - 60 um
     - the TAP, MBIST controller, packet handler registers and test-port logic, and top scan flops at most 150 um apart along it
   * - north gap
     - 24.96 um
     - at most 25 um, holds no logic
   * - band
     - 300 um
     - the top's cells at about half density beside the retimer macros, and room for four partitions' ports to reach the centre
   * - edge margin
     - 30 um
     - the supply ring (two 12 um rings, 2 um apart, 2 um off the core)
   * - die width
     - 3,424.80 um
     - 2 x 1,652.16 + 60 + 2 x 30, rounded up to the site grid
   * - die height, planned partition
     - 2,073.96 um (1.65:1)
     - 2 x 856.80 + 300 + 2 x 30, rounded up to the track grid
   * - die height, partition of the latest runs
     - 2,557.80 um (1.34:1)
     - 2 x 1,098.72 + 300 + 2 x 30

The north row is 35 um narrower than the south row, because its gap is narrower than the spine, so it is centred over the spine. The band holds the top's cells from the west edge to the east edge. Its area is 3,364 x 300 um less the retimer macros, about 820,000 um², which the top's synthesis (21,303 cells, 474,524 um² with scan flops) fills to 58%, against 28% at the planned 12,000 cells.

The two retimer macros (``RM_IHPSG13_1P_256x64_c2_bm_bist``) stand side by side in the upper part of the band's east half, in ``R0`` so their pins face south into the band, 23.94 um below the north-east partition and 20.16 um apart. The pair stands at the east end of the core, one 4.8 um halo in, where the output stage takes the symbols to the east edge, and its west edge clears the north-east partition's pin field and that field's keep-out.

Keep-outs
~~~~~~~~~

Logic goes in the band and the spine only. Everything north of the band is closed to cells (the north gap and the strips beside the north partitions), and so are the channel between the retimer macros and a strip along their pin edge. Every macro has the same 4.8 um halo as in the partition.

Each partition brings its 182 ports out on every Metal2 and Metal4 track of a 48 um stretch of its edge. A strip in front of each such pin field, 18.90 um (five rows) deep and 10 um wider than the field on either side (``PIN_KEEPOUT``, ``PIN_KEEPOUT_SIDE``), is closed to cells, so that the port nets fan out over empty rows. Without it the band's cells and the partition diodes stood up to the pins, and the detailed router stalled at about 1,400 markers, all within 25 um of the four pin fields (run record ``runs/top_route_stall.rst``).

Pins
~~~~

The top's port budgets are the locked ones. Outside shift the scan ports keep the same shares of the period as in shift (40% in, 45% out), which ``constraints/lyrebird_ceq_ports.toml`` states for sign-off.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers, pitch
   * - west, centred on the band
     - ``clk``, ``rst_n``, ``in_valid``, ``in_config``, ``in_carrier``, ``in_data``
     - Metal3 and Metal5, two pins every 0.84 um
   * - east, centred on the band
     - ``out_valid``, ``out_config``, ``out_data``
     - Metal3 and Metal5, two pins every 0.84 um
   * - south, centred on the spine
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2 and Metal4, two pins every 0.96 um

Power grid
----------

Currents
~~~~~~~~

The static drop limit is shared out in the plan (section "Power"): 6.0 mV inside a partition and 13.2 mV from the taps to the partition pins, per rail at the workload. We size the grid at 1.25 times the workload, which is where the 2% limit applies.

.. list-table::
   :header-rows: 1

   * - block
     - power at the workload (estimate)
     - current at 1.25 times
   * - partition logic
     - 30 mW
     - 31 mA
   * - partition SRAMs, four
     - 26 mW
     - 27 mA
   * - top logic and retimer macros
     - 38 mW
     - 40 mA
   * - die
     - 262 mW
     - 272 mA per rail

The partition figures are from the placed partition at the typical corner with 15% switching activity and 20% on inputs, with ideal clocks. The sign-off run with the workload's activity replaces them.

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
   * - total, against 6.0 mV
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
     - 0.44 um rails on the band's and spine's rows
     - the top's cells
   * - Metal5
     - 2.0 um straps at 12 um per pair, over the retimer macros
     - as in the partition
   * - TopMetal1
     - 8.0 um straps at 50.4 um per net over the band and spine, and the ring's east and west sides
     - feeds the top's rows
   * - TopMetal2
     - 10.0 um straps at 50.4 um per net over the whole die, and the ring's north and south sides
     - spreads the taps' current east to west and meets every partition's TopMetal1 pins
   * - taps
     - three a rail on each of the ring's TopMetal2 sides, 100 um long, at a sixth, a half and five sixths of the die width
     - the chip grid's connections

The TopMetal2 straps form a sheet of 0.0145 x 50.4 / 10 = 0.073 ohm per square east to west. The die draws 272 mA a rail, half from the north taps and half from the south, so each tap carries about 45 mA.

.. list-table::
   :header-rows: 1

   * - path
     - estimate
   * - spreading from a 100 um tap into the TopMetal1 and TopMetal2 sheets, 2 sqrt(0.132 x 0.073) / pi x ln(570 / 50) = 0.15 ohm at 45 mA
     - 6.9 mV
   * - north to south through a partition row, 0.132 x (857 / 3,424) x (58 + 20) mA
     - 2.6 mV
   * - across the band to the top's cells
     - 0.1 mV
   * - total, against 13.2 mV
     - 9.6 mV

The spreading term is the largest. With the stock grid (2.2 um straps every 75.6 um on both top layers) the two sheets would be 0.72 and 0.50 ohm per square, and the spreading alone would pass 13.2 mV, which is why the grid is wider than the platform's. A tap shorter than 100 um or a TopMetal2 pitch of 100 um also breaks the share. The widths carry the currents well inside the technology's limits (TopMetal2 16 mA/um, so a 12 um ring side takes 190 mA).

Clock structure
---------------

Both levels get a buffered tree from their clock pin, built at the clock-tree stage, which follows placement. IHP's fanout limit of 8 binds the tree, so the leaf clusters hold at most 8 sinks and the root is buffered every 100 to 200 um.

.. list-table::
   :header-rows: 1

   * - level
     - root
     - sinks
     - insertion (slow corner)
     - skew target
   * - partition
     - ``clk`` pin at the south-east corner
     - about 3,500 flops, 16 lockup latches, four SRAMs, the clock gates
     - about 2.2 ns to the far west end, 2,500 um away
     - 0.30 ns among the flops; port registers within 0.30 ns of the mean
   * - top
     - ``clk`` pin on the west edge, along the band to the centre
     - the top's flops, the retimer macros and the four partition clock pins
     - about 3.3 ns to the top's flops, of which 2.2 ns is the partitions' own latency
     - 0.30 ns between the top's port flops and the partitions' port registers

Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` hang on an early branch, 0.5 ns ahead of the flops' mean arrival at the slow corner, which gives the 512x64 read path its margin and removes most of the SRAM input hold repair (plan, section "Hold budget"). The top's tree counts each partition clock pin as a sink with the partition's own insertion delay from its timing view, so that the partitions' port registers and the top's flops meet within the skew target. The port budgets above hold at any common latency, because they are counted from the mean clock arrival.

As built in the partition (run record "Clock tree of the partition"), the tree has 685 buffers, 11 to 12 deep on the free-running part, and a mean insertion of 2.15 ns at the slow corner. The SRAM clock pins are taken off ``clk`` before the tree is built, so that the builder balances only flops, latches and clock gates. Each SRAM then gets a ``sg13g2_buf_8`` fed from the ungated tree net whose measured arrival puts its pins 0.5 ns ahead of the flops' mean, and they land 0.48 to 0.54 ns ahead. Hold buffers take 0.6% of the cell area.

Global routing uses layer reductions of 0.2 on Metal2 and Metal3 and 0.1 above. The heavier reductions of 0.65, 0.5 and 0.15 overflowed by 563 in the 57 um pin channel east of tap macro 1. The repair round on extracted parasitics puts a ``sg13g2_buf_4`` 20 um off the pin edge of each SRAM output whose farthest register lies more than 200 um away (41 pins), because placement pulls those registers towards the lanes and the SRAM outputs may drive only 64 fF.

``tck`` has a small tree of its own in the spine. Its last ``tdo`` flop sits beside the pin, on a short branch, because the pin leaves 1.75 ns after the falling edge.

Scan placement
--------------

The flops are swapped for scan flops at the floorplan stage, before the power grid, and every scan enable joins ``scan_en``. Every scan port gets a buffer beside its pin before global placement, so that the chains, which are stitched after global placement, still meet a port buffer at each end. Chains are stitched by placement after global placement, before repair, and a last pass after legalization mends any hop that legalization stretched past 140 um.

Hops are planned at 125 um at most. Where no flop lies within that reach, the chain gets stepping latches (``sg13g2_dllrq_1`` on ``clk``, named ``scan_lockup_*`` like the lockup latches), evenly spaced along the hop. A latch is open while its clock is low, so a bit passes any number of them in the same low phase and they add no shift cycle. Up to four latches within 20 um share one tie cell for their resets.

In the partition, the 16 flops nearest ``scan_in`` start the segments. The other flops are cut into 16 wedges of equal count, seen from a point just above the tap macros at the port corner, and each wedge is ordered by a nearest-neighbour walk improved by 2-opt moves within a window. A segment ends in a lockup latch on ``clk``, and the latch drives ``scan_out`` through its buffer. With the RTL of the latest runs a segment holds 219 or 220 flops, and the partition about 90 stepping latches, mostly round a region at its centre that placement leaves without flops.

At the top, chain k runs from ``scan_in[k]`` up the spine through a share of the spine's flops and ends that climb in a top lockup latch beside the south-west partition's scan inputs (review case S-05). It then passes segment k of the south-west, north-west, north-east and south-east partitions. Each band crossing between the rows holds a top flop at about a third and a lockup latch at about two thirds. The chain then runs out and back through a lane of the band's flops on its side of the centre, and down the spine to ``scan_tail_k``, a rising-edge scan-only flop beside ``scan_out[k]`` with its data, scan enable and reset tied high (review case R-06). The flops nearest the scan pins are the TAP's, which are not scanned, so the tail flops are added for the chains. The lanes are sized so that whole chains differ by less than 1%. Chain 15 also takes the 61 rising-edge TCK-domain data registers in two groups, each entered through a lockup latch on ``clk`` and left through one on ``tck``. The TAP controller's state, its instruction register, the run bit and ``tdo`` stay off the chains with their scan inputs and enables tied low. The spine holds about 190 ``clk`` flops for 32 climbs and descents, so most of its hops are bridged by stepping latches.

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
     - ties split, ABC buffers removed, scan flops swapped, outline, macros, keep-outs, pins, and at the top a partial blockage that holds the spine to 60% in global placement
   * - power grid
     - ``carrier-pdn``, ``top-pdn``
     - the grids above, and the top's taps
   * - placement
     - ``carrier-place``, ``top-place``
     - port buffers and scan port cells, timing- and routability-driven global placement, scan chains, repair, legalization, hop repair, timing at the slow corner
   * - clock tree
     - ``carrier-cts``, ``top-cts``
     - register tree with ``sg13g2_buf_4`` leaves, SRAM early branch, SDC read again with the tree built, setup and hold repair at both corners; at the top the partitions' clock pins are balanced with their views' insertion delay
   * - global route
     - ``carrier-groute``, ``top-groute``
     - at the top a diode beside every partition pin and every gate a partition drives, then congestion, repair on global-route parasitics and antenna repair
   * - detailed route
     - ``carrier-route``, ``top-route``
     - detailed routing to no marker, antenna diodes and an incremental route
   * - repair on extraction
     - ``carrier-hold``, ``top-hold``
     - buffers on far SRAM outputs, slew, capacitance and hold repair on extracted parasitics, touched nets routed again
   * - fill and GDS
     - ``carrier-fill``, ``carrier-final``, ``top-fill``, ``top-final``
     - fill cells (``sg13g2_fill_1`` to ``_8``, no decap), the final database, SPEF and the GDS merged with the kit's layouts and, at the top, the partition's GDS with its own vias renamed
   * - views
     - ``carrier-views``
     - the routed partition's abstract LEF, and a Liberty view per corner with its SPEF and the built tree, each in a session of its own
   * - hand-off
     - ``handoff``
     - GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of every mode of each level in ``build/handoff/LEVEL``

The thread count is pinned at 8, because placement and repair results depend on it. The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a library whose unit is the picofarad, which stops the resizer. The flow therefore reads run-time copies under ``build/views/`` that read it as the 64 fF that was meant. Sign-off reads the kit's own views.

The stages stop on a constraint that matches nothing (any STA warning while the SDC is read), on anything that ``check_setup`` reports (unconstrained endpoints, missing port delays, clock faults), on a macro that is not fixed, lies outside the die, is off the manufacturing grid or overlaps another, and on a supply pin that is on no net or a grid that does not reach its cells. ``flow-ci`` runs the partition through placement and then the floorplan check, ``carrier-early`` runs sign-off's early checks on the placed partition (CI's early checks of the top read views of the placed partition), ``check-floorplan`` checks both placed levels, and ``flow-pictures`` draws the pictures in ``runs/``.
