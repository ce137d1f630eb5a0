Lyrebird-CEQ integration notes
==============================

Lyrebird-CEQ is delivered as one hard block, ``lyrebird_ceq``, which contains four placed instances of the hardened partition ``ceq_carrier``. In the modem it sits between the digital front end on its west side and the turbo decoder on its east side, and its test and JTAG pins face the chip's test port on the south edge. It has no pads. What the block does at its ports is specified in *Lyrebird-CEQ interface*, and its design in *Lyrebird-CEQ plan*.

Hand-off views
--------------

The Makefile builds every view from the routed databases of both levels. Chip integration needs the top's views. The partition's views are handed over as well, for hierarchical timing and for debug.

.. list-table::
   :header-rows: 1

   * - view
     - ``lyrebird_ceq``
     - ``ceq_carrier``
   * - GDS
     - the whole block, with the partitions and the kit's SRAM layouts merged in
     - the partition, with its SRAMs
   * - LEF
     - outline, signal pins, supply taps on TopMetal2, and obstructions on every layer
     - outline, signal pins on Metal3 and Metal5 along the southern part of the east edge, with their antenna gate and diffusion areas, supply pins on TopMetal1
   * - Liberty
     - timing model in the ``func`` mode at the slow and the fast corner
     - the same, as used in the top's own build, with the clock pin's clock tree paths spanning the port registers' clock arrivals behind an ``sg13g2_buf_16`` on the pin, less that cell's delay (the view names the cell)
   * - netlist
     - Verilog after scan insertion and any ECO, with partitions and SRAMs as instances
     - Verilog after scan insertion and any ECO
   * - SPEF
     - slow corner with maximum RC, fast corner with minimum RC
     - the same
   * - SDC
     - one file, mode chosen by ``MODE``: ``func``, ``shift``, ``capture``, ``mbist``, ``jtag``
     - one file, modes ``func``, ``shift``, ``capture``, ``mbist``
   * - pin order
     - ``lyrebird_ceq_pins.txt``, every signal pin with its edge, layer, offset, centre and group
     - ``ceq_carrier_pins.txt``, the same for the 182 ports on the east edge
   * - scan definitions
     - ``lyrebird_ceq_scan.def`` and ``lyrebird_ceq_scan.txt``, the 16 chains with each partition's segment as one element
     - ``ceq_carrier_scan.def`` and ``ceq_carrier_scan.txt``, the 16 segments

Both files are written by ``make handoff`` into ``build/handoff/LEVEL/``. The table is also committed in ``handoff/`` with the pin orders, and sign-off holds the committed copy to the built one. The DEF file is handed over from the build only, because the repository keeps no layout files. The scan definitions are traced through the routed database from each ``scan_in[k]`` port to ``scan_out[k]``, so they show the chains as routed, after hop repair and every ECO. The hand-off stops if a chain breaks, forks, loops or holds an element whose clock reaches no port. The DEF file has one SCANCHAINS entry a chain, in a partition of its own, with a single ORDERED list from ``START PIN scan_in[k]`` to ``STOP PIN scan_out[k]``. The chains are routed, so no element may be moved, and every lockup latch stays behind the flop it follows. Every element carries its IN and OUT pins and its BITS, which is 0 for a latch and the segment's length for a partition instance. The table gives the same chains for people and scripts. It begins with the test settings of shift and capture, read from those modes' hand-off constraints:

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - shift
     - 1
     - 1
     - ``clk`` at 40 ns from the tester, and at the top ``tck`` at 40 ns in phase with it
   * - capture
     - 0
     - 1
     - ``clk`` at 8.4771 ns

Then each chain has a line ``chain k scan_in[k] scan_out[k] length elements``, where the length is in shift cycles, followed by one line an element:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - position
     - from 1 at the scan input
   * - kind
     - ``flop``, ``lockup`` (a named lockup latch), ``stepping`` (a latch that bridges a long hop) or ``segment`` (a partition instance)
   * - instance
     - as in the netlist and the DEF
   * - in, out
     - the pins that the chain enters and leaves by, ``SCD`` and ``Q`` for a flop, ``D`` and ``Q`` for a latch
   * - clock
     - the port at the root of the element's clock pin
   * - edge
     - ``rising`` for a flop, ``low`` for a latch (transparent while its clock is low), the edge of its flops for a segment
   * - bits
     - shift cycles the element adds: 1, 0 for a latch, the segment's length

Latches add no shift cycle, so a chain of the partition is 219 or 220 cycles long. At the top, chain 15 takes the TCK data registers between lockup latches on ``clk`` and ``tck``. The scan shift simulation takes its chains from these tables or from the stitching reports, and fails when a chain's length or the place of any element, partitions' elements included, differs from what the netlist shifts.

The block uses every layer up to TopMetal2 over its whole area, so no chip signal may be routed across it.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
   * - west
     - ``clk``, ``rst_n``, ``in_valid``, ``in_carrier[1:0]``, ``in_config``, ``in_data[31:0]``
     - digital front end
   * - east
     - ``out_valid``, ``out_config``, ``out_data[31:0]``
     - turbo decoder
   * - south, middle
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - chip test port and JTAG

The block is 3,864.48 x 2,457.84 um. As floorplanned, the west pins stand at y 1,220.94 to 1,236.06 um and the east pins at y 1,153.74 to 1,167.18 um, on Metal3 and Metal5, and the south pins at x 1,922.88 to 1,941.12 um, on Metal2 and Metal4.

The pin order of each level is a file of the hand-off, written from the routed database next to the LEF. After two comment lines it has one line for each signal pin, with the edge, the pin name, the layer, the offset of the pin's centre along the edge from its south or west end, the x and y of the centre, all in um, and the pin's group. The lines run edge by edge (east, north, south, west), and along each edge from its south or west end. Supply pins are not listed. The groups are the port lists by which the level's floorplan script places the pins, each named after the prefix that most of its names share. The partition has ``scan``, ``clk``, ``chp``, ``smp``, ``cfg`` and ``bist``, and the top has ``in`` (west edge, with ``clk`` and ``rst_n``), ``out`` (east edge) and ``scan`` (south edge, with the TAP pins). For the partition the file begins::

    # Generated by flow/scripts/handoff.tcl from the routed database of ceq_carrier, not to be edited.
    # edge pin layer offset_um x_um y_um group
    east  test_mode        Metal3    10.080  1651.660    10.080 scan
    east  scan_en          Metal5    11.340  1651.660    11.340 scan
    east  scan_in[0]       Metal3    12.600  1651.660    12.600 scan

The partition's 182 ports stand on the southern part of its east edge, from 10.08 to 250.74 um, which faces the spine between the partitions in all four placements. The groups and the reasons for the order are given with the floorplan in *Lyrebird-CEQ physical design* (section "Partition floorplan").

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``clk``
     - 117.9648 MHz (96 times the 1.2288 Mcps chip rate), 25 MHz in scan shift
     - the chip's clock generator, and in scan shift the chip's test port
   * - ``tck``
     - 25 MHz, asynchronous to ``clk``
     - the chip's JTAG port

The Liberty model gives the insertion delay from the ``clk`` pin to the block's registers, and the chip's tree should balance the block against the front end and the decoder with it. Sign-off of the routed levels gives these mean arrivals at the registers, both levels laid out from commit 8beb109's RTL: the partition's from its sign-off run of commit 86b35fa, the top's from its sign-off run of commit 71a7994, of the top laid out against that partition (the mean over the top's 5,788 ``clk`` and 88 ``tck`` clock pins, the reference of sign-off's port skew items):

.. list-table::
   :header-rows: 1

   * - level and clock
     - slow
     - typical
     - fast
   * - ``lyrebird_ceq``, ``clk``
     - 3.353 ns
     - 2.133 ns
     - 1.465 ns
   * - ``lyrebird_ceq``, ``tck``
     - 1.004 ns
     - 0.632 ns
     - 0.426 ns
   * - ``ceq_carrier``, ``clk``
     - 2.062 ns
     - 1.300 ns
     - 0.882 ns

The partition's figure counts from its own ``clk`` pin. The top balances its tree against it, so the top's figure already holds the partitions. The port budgets that the block was closed against, one cycle of ``clk`` shared between the block and its neighbours, are in the plan (section "Port budgets"). In scan shift, ``tck`` must run in phase with ``clk``, because chain 15 passes through the TCK-domain data registers.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V (1.08 V at the slow corner). The SRAMs' array supply is joined to VDD inside the block. The chip grid feeds each rail at six taps on TopMetal2, three along the north edge and three along the south edge, each 100 um long and centred at a sixth, a half and five sixths of the block's width (x 644.08, 1,932.24 and 3,220.40 um). The top's LEF gives their exact shapes. The block's static IR-drop budget (plan, section "Power") runs from those taps inward, so the chip grid's own drop up to the taps must be budgeted by the chip.

Scan and the test port
----------------------

The block has 16 scan chains, one per scan pair of the chip's test port, and chain k runs from ``scan_in[k]`` to ``scan_out[k]``. No chain is more than 5% longer than the shortest, and the scan definition gives each chain's order and length. The last element of every chain is a rising-edge flop (``scan_tail_k``) in the spine, 170 to 350 um of wire from its ``scan_out`` pin through the port buffer.

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
     - mission
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``clk``
     - 25 MHz from the test port
     - core clock
     - core clock
   * - ``tck``
     - 25 MHz, in phase with ``clk``
     - as the pattern needs
     - chip JTAG
   * - ``rst_n``
     - held high
     - may be pulsed, it drives every core reset directly
     - functional reset
   * - ``trst_n``, ``tms``
     - both held high
     - both held high
     - chip JTAG

With ``test_mode`` at 1 the reset synchronizers are bypassed, which is why ``rst_n`` must stay high in shift. The TAP controller and the instruction register are not scanned, so ``trst_n`` and ``tms`` are held high to keep the controller in Test-Logic-Reset while the TCK-domain data registers shift.

TAP and test registers
----------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary register, since the chip's own boundary scan covers the block's pins. It is placed on the chip's JTAG chain, or selected by the chip's TAP, like any other 1149.1 TAP. The instructions, the IDCODE value, the MBIST registers and the macro indices are given in the interface (section "Test access port"). A memory test runs as follows.

1. After ``clk`` edge 2 of the ``rst_n`` release, load MBIST_CTRL and update it with 1. The run starts on that rising edge. A run bit set before edge 2 counts as left at 1 and starts no run (interface, section "Resets").
2. Load MBIST_STATUS and capture it until done reads 1. A change of status shows in the capture within 8 ``tck`` cycles, so a capture taken just after the update can still show busy at 0.
3. done at 1 and fail at 0 mean all 18 macros passed. Otherwise the fail map and the first failing macro name the macros that failed.
4. To run again, update MBIST_CTRL with 0 and then with 1.

A run takes fewer than 10,400 ``clk`` cycles (about 88 us). It stops every carrier, and while it runs samples are dropped and starts refused. The carriers must be started again after it.

Reset sequence
--------------

``rst_n`` and ``trst_n`` are independent, and neither needs the other. Their effects and minimum lengths are given in the interface (section "Resets"). At power-up:

1. Hold ``rst_n`` and ``trst_n`` low for at least their minimum lengths, with ``clk`` running.
2. Release ``trst_n`` with ``tms`` high.
3. Release ``rst_n``. If edge 0 is the first ``clk`` edge at which it is seen high, input words are accepted from edge 2 on.
4. Write each carrier's registers (``MU``, ``TARGET``, ``PN_I``, ``PN_Q``) and the top's ``MAC_COUNT`` and ``MAC_INDEX`` registers.
5. Send the start commands from edge 102 on.

The block zeroes its tap memories by itself after reset, so no memory needs to be written from outside. The zeroing shows in bit 2 of each carrier's ``STATUS`` and ends before the starts are admitted (interface, section "Resets").

Start commands from the front end
---------------------------------

The block finds each carrier's chip timing from its start command alone, so the front end must keep these rules.

- Each carrier's on-time sample of chip n + 1 is accepted exactly 96 cycles after that of chip n, and its half-late sample follows in the same 96-cycle window.
- A carrier's start command is sent after the half-late sample of one chip and before the on-time sample of the next, and its chip index (0 to 1023 within the half-slot) names that next chip.
- The anchors of running carriers lie in cycles that differ modulo 96. An anchor a multiple of 96 cycles from another running carrier's is refused, the carrier's bit in ``CLASH`` is set, and the carrier stays stopped. Spreading the four carriers' samples over the chip period, for example 24 cycles apart, keeps clear of this.
- No start command is accepted before edge 102 after the release of ``rst_n``, during an MBIST run or within 100 cycles of its end, because such a start is refused and counts in ``REFUSED``.
- ``PN_I`` and ``PN_Q`` are written before the start, because a write to a running carrier applies only at its next start.

After the starts, ``CARRIERS``, ``CLASH`` and ``REFUSED`` read back through a read packet show whether every carrier is running. A start to a running carrier restarts it and discards its symbols in flight.

What the decoder must know
--------------------------

- Every soft symbol leaves exactly 49,152 cycles (512 chips) after the nominal cycle of its reference sample, whether that sample arrived on time, late or not at all (interface, section "Release rule").
- The output has no backpressure. The decoder takes a word in every cycle in which ``out_valid`` is 1.
- Words with ``out_config`` at 1 are read-backs for the configuration host, not symbols.
- The soft-symbol word (interface, section "Output words") carries I and Q as 12-bit two's complement values, the Walsh code or MAC slot, a MAC flag and the carrier. The scaling of I and Q is given in the plan (section "Descrambling and despreading").
- A carrier releases at most one symbol per chip period, always at its own phase. Code k of a data symbol that starts at chip m leaves in the period of chip m + k + 512, so a data symbol's 16 codes come out in 16 successive periods. MAC slot j leaves 512 chips after chip 560 + j, which is chip 48 + j of the next half-slot.
- After a start, data symbols that begin before the anchor, and a MAC symbol whose chip 400 lies before it, are skipped. Until the carrier's first burst has been trained, its taps are zero and its soft symbols are 0. A stop discards the carrier's symbols in flight.

What the chip must add
----------------------

- Metal fill and density. The rows hold fill cells, but the block has no metal or active fill, and sign-off did not check density at either level.
- Antenna at the chip level. The top's LEF carries the gate area behind each input pin and the diffusion area of each output's driver, so the chip's router and antenna check can judge the nets that run to the pins. Sign-off checked antennas inside the block only.
- Seal ring, pads and the chip's power grid down to the six taps on each rail, whose own drop the chip budgets.

What sign-off did not check
---------------------------

Both levels end SIGNOFF PASS (run record "Scan hops on their lines and the top's port clock span", sections "The partition laid out again" and "The top signed off"). The following lay outside it:

- the insides of the SRAM macros, which DRC and LVS take as the kit's black boxes, and at the top the partitions, which passed their own run;
- density, as above;
- glitch power, since the activity comes from a run without cell delays;
- flat timing of the top with its partitions, which the project checks itself (setup and hold met in every mode at both corners, no setup path left through the partitions' ``scan_in`` pins outside shift). Sign-off times the top with the partitions' views, whose clock insertion is measured behind a strong buffer at the partition's clock port; behind the top's tree, which drives two partitions from one buffer over a long wire, the partitions' port registers clock about 0.3 ns later than the views say at the slow corner (run record "The partitions' clock in the top's context"), and the flat check, which links the partitions' netlists, is the one that sees that;
- timing checks in simulation: the project's scan shift with routed delays from SDF (both levels, slow and fast corners) runs in Icarus, which has no timing checks, so it shows that every chain shifts with those delays but not its setup or hold margin, and MBIST was simulated without SDF.

Every one of the project's own checks passes on the routed pair (run record of the scan-hop and clock-span mends): the longest scan hop is 144 um at the top and 136 um in the partition, and the top's port flops and the partitions' port registers clock within 0.210 ns of each other at the slow corner and 0.117 ns at the fast one, inside the plan's 0.30 ns.
