Lyrebird-CEQ design review
==========================

The plan of Lyrebird-CEQ was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults that could be shown with a failing case were kept. Rows R-01 to R-12 come from the first review and S-01 to S-06 from the second. P-01 to P-04 were found while the specification was written, when its budgets were worked out again. The fixes are part of the specification. The findings of the first full pass and of the floorplan revision that followed it are in sections of their own below.

Names in code type in the last column are runs of the top-level testbench, except ``tests/lanes3``, which builds the partition on its own. The scan chain and hop check (``scripts/own_chains.py``), the scan shift simulation (``scripts/own_shift.py``) and the four-state reset simulation (``scripts/own_xcheck.py``) have run on the placed and the routed databases of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R-01
     - The SRAM arrays start unknown. Pass 1 reads the in-use set and writes X + mu e x into the training set, and no later burst writes a known tap, so every soft symbol stays unknown. A reset released within a half-slot also leaves ring words unwritten in the first regressor windows.
     - high
     - The tap writer zeroes all 64 words of both tap macros after ``rst_n``, when the partition's MBIST group ends and at every anchor (64 cycles). Samples before period 0 read as zero (P-01). Training starts on the first burst whose regressors all lie at or after period 0.
     - ``reset_core``, sign-off's gate-level runs from random starts and from all ones, the four-state reset simulation
   * - R-02
     - MBIST is started through the TAP, and ``rst_n`` pulses for 8 cycles during group one with ``trst_n`` high. The synchronizer resets to 0, sees the run bit still set two cycles after release and starts a new run, so ``A_BIST_EN`` rises on all 18 macros for about 10,240 cycles while samples stream in.
     - high
     - A run starts only on a rising edge of the synchronized run bit (see S-03). ``rst_n`` alone aborts a run and clears its status. ``trst_n`` alone clears the run bit, which aborts the run and drops the BIST enables.
     - ``reset_core``, ``reset_tap``, ``mbist_traffic``
   * - R-03
     - Carrier 0's on-time sample of chip 570 (the reference of MAC slot 10) arrives one cycle late. Dropping it leaves the symbol without a reference, counting samples shifts the ring by half a chip, and timing it from its late cycle puts two symbols in one cycle.
     - medium
     - Each carrier keeps nominal chip windows from its anchor. The first sample in a window is on-time, the second half-late, a third is dropped and a missing one written as zero, each counted. Release is timed from the nominal cycle.
     - ``cadence``
   * - R-04
     - ``trst_n`` rises and the host drives TMS 0, 1, 1, 0, 0 at once to reach Shift-IR. With a two-flop release the TAP starts on the third edge, ends in Run-Test/Idle, and the instruction never loads.
     - medium
     - The TAP controller, instruction register and TCK data registers take ``trst_n`` directly for assertion and release. Only their crossings into ``clk`` are synchronized.
     - ``jtag``
   * - R-05
     - The crossings from south-west to north-west and from north-east to south-east span the 300 um band plus pin offsets and cell insets, so one latch halfway leaves hops of 180 to 215 um, 32 times. The chains as drawn also never visit the input stage, descrambler, despreader, retimer or output stage.
     - high
     - Each band crossing carries a top scan flop at about a third and the top lockup latch at about two thirds. Every top flop is on a chain. Hops are measured from pin to cell as well as from cell to cell.
     - the scan chain and hop check, the scan shift simulation
   * - R-06
     - Chain k ends in the south-east partition's lockup latch near the die centre and runs 880 um down the spine with no element. The latch launches at 20 ns and the 18 ns output delay needs the bit at the pin by 22 ns, so 1.75 ns must cover the latch, about 2 ns of clock latency and the wire. The hop also breaks the 150 um rule.
     - high
     - Top scan flops at most 150 um apart along the spine in both directions. The last element of every chain is a rising-edge top flop beside its ``scan_out`` pin.
     - shift-mode timing in sign-off, the hop check
   * - R-07
     - At three lanes with lanes 0 and 1 bound to antenna 0 and lane 2 to antenna 1, lane 2 carries 64 taps, so the output takes 64 cycles and one training pass ends at chip 960.
     - medium
     - One joint stream of 128 taps fed by both macros, of which lane i takes every ``LANES``-th tap. A staging buffer holds taps ahead of use, and updated taps are written as 32-bit halves under ``A_BM``.
     - ``tests/lanes3``, which builds the partition at ``LANES`` = 3 and checks one pass, one output chip and the 43 cycles in ``OUTPUT_CYCLES``
   * - R-08
     - A MAC symbol spans chips 400 to 463 and 560 to 623. Switching sets at chip 560 filters its halves with two bursts' taps, and since W_i and W_i+64 differ only in the sign of the second half, a 1 rad phase step between the sets leaks about -5 dB between those indices.
     - medium
     - The set switches at chip 400, which needs D of at least 369 chips. D is 440.
     - ``mac``, with a channel change between bursts and MAC symbols checked bit for bit
   * - R-09
     - With 65 MAC symbols, the one referenced at chip 624 shares its reference with code 0 of the next data symbol, so two symbols are due in one cycle.
     - low
     - At most 16 MAC slots per carrier (chips 560 to 575). A write of more than 16 to ``MAC_COUNT`` stores 16 and sets the carrier's bit in ``MAC_CLAMP``.
     - ``mac``
   * - R-10
     - With ports on the partitions' east edges, the roughly 222 port signals of each north partition must cross the 60 um gap into the band on vertical layers, against about 172 usable tracks before the spine's own cells.
     - high
     - Both macro rows are pushed to the partition's west edge, which frees about 60 um of south edge at the south-east corner. All ports stand there, and face the band in all four orientations.
     - global-route overflow of the top, the floorplan check of pin sides (``scripts/check_floorplan.py``)
   * - R-11
     - Keeping the column gap equal in both rows leaves a plain channel of 60 x 550 um between the north partitions, against the limit of 25 um.
     - high
     - The north gap is at most 25 um and holds no logic. The spine stands only between the south partitions.
     - the floorplan check of channel widths
   * - R-12
     - The sign-off limits hold 34,000 and 24,000 cells, so synthesis may reach 51,000 and 36,000 before the size check fails, and an oversized partition would set a taller outline.
     - medium
     - No change. The limit is a ceiling at twice each level's estimate, because synthesis settings alone move the count by about half. The planned 17,000 and 12,000 stand in the specification, and the README reports the count against them.
     - sign-off's size check, and the cell count of each synthesis in the run table
   * - S-01
     - Nothing identified the on-time sample, so a carrier started on whichever sample came first could lock half a chip off. A chip index written over the ``cfg_`` path could also land one chip before or after the sample it was meant for.
     - high
     - The start command travels in stream order with the samples and names the chip index of the carrier's next sample, which becomes its on-time sample. Anchors are decided in the input stage in stream order (interface, section "Carrier start and the chip cadence").
     - ``cadence``, ``restart``
   * - S-02
     - An MBIST run that ends, or is aborted through the run bit, without ``rst_n`` left the retimer blocked by March data and the taps and rings full of March data for the next start.
     - high
     - A run stops every carrier and empties the retimer and the despreader. Each partition zeroes its taps again when its group's test ends, and starts are refused for 100 cycles after the run.
     - ``mbist_traffic``, ``reset_tap``
   * - S-03
     - The run-bit synchronizer reset to 0. With the run bit still at 1, its output rose two cycles after ``rst_n`` was released, the edge detector saw a rising edge, and MBIST started again.
     - high
     - Every stage of the run-bit synchronizer and the edge detector's previous value reset to 1.
     - ``reset_min``, ``mbist_traffic``
   * - S-04
     - Carrier 0 is anchored in cycle 1,000 and carrier 1 in cycle 1,960, ten chips later. Their release cycles coincide whenever carrier 0's reference period is ten more than carrier 1's, so two symbols are due in one cycle every chip.
     - medium
     - An anchor a multiple of 96 cycles from the anchor of another running carrier is refused and sets the carrier's bit in ``CLASH``, and the carrier stays stopped. Running carriers never share a release phase.
     - ``clash``
   * - S-05
     - All 16 chains passed from top flops straight into the south-west partition's first flops, on another clock branch, with no lockup latch, so shift hold rested on the skew between the two branches.
     - high
     - The upward spine part of each chain ends with a top lockup latch on the top clock beside the south-west partition's scan inputs (``scan_lockup_K_climb``).
     - shift-mode timing in sign-off (not run on the top yet) and the scan shift simulation, which passes on the placed top
   * - S-06
     - The 36 input registers at the west edge lie about 1,700 um from the band's centre, with no flops between, so no chain could reach them in hops of 150 um.
     - high
     - One more register stage of all 36 input bits in the input stage. Placement is not steered, and the chains reach the input registers through stepping latches where no flop lies within 125 um.
     - the hop check, which passes on the placed top (longest hop 138 um)
   * - P-01
     - A carrier is restarted at chip index 392. The burst of that half-slot is trained and the new set filters chips from 400 on. The regressors of chips 400 to 407 reach back to chips 384 to 391, before the anchor, where the ring still holds the previous start's samples (or March data after an MBIST run). The arithmetic takes those samples as zero, so the half-slot's MAC symbols differ from the model if only words unwritten since reset read as zero.
     - medium
     - The sample windows read every sample from before period 0 of the current anchor as zero, judged from the period count. This also covers power-up and reset, so no marks per ring word are kept.
     - ``restart``, with a restart at chip index 392, and ``mbist_traffic``, with a start at chip index 392 after an aborted run
   * - P-02
     - A test program polls MBIST_STATUS at the end of a run. busy falls and done rises in the same ``clk`` cycle, and with a synchronizer on each bit the capture can take busy new and done old, which reads as an aborted run. In the same way a capture during a failure can show fail with first failing macro 31.
     - medium
     - The controller passes a held copy of its status to the TCK side through a request and acknowledge handshake, each through two flops, refreshed continuously. Capture-DR sees one consistent state, at most 8 ``tck`` cycles old.
     - ``jtag``, polling the status across the end of a run, and the crossing check of sign-off
   * - P-03
     - The north-west partition's segment k leaves at its ``scan_out[k]`` pin and the north-east partition's begins at its ``scan_in[k]`` pin, across the 25 um gap where no top element may stand. With both pins 55 um from their port corners the hop is 25 + 55 + 55 = 135 um between pins, and the insets of the latch and the first flop take it past 150 um.
     - low
     - The pin order puts all 32 scan pins within 20 um of the port corner, so this hop is at most 65 um between pins.
     - the hop check
   * - P-04
     - The plan allowed D + d up to 449. At D = 441 and d = 8, chip 623 leaves the partition in cycle 48 of period 1064, and the top may write the MAC symbols as late as period 1072, whose first cycle is when slot 0 is due.
     - low
     - The window is 384 + M to 448 chips. D + d = 448 (D = 440, d = 8) is its upper end and leaves the top about 810 cycles from chip 623 to the release of slot 0.
     - ``mac``, which checks the release cycle of every MAC slot

First full pass
---------------

The first pass of both levels through layout and sign-off (run records "First full sign-off of the routed top", "Top detailed route: the stall at the pin fields" and "Own checks on the routed databases") was reviewed in the same way. Rows Q-01 to Q-10 are its findings. The revised floorplan that answers Q-01 to Q-04 replaces the fixes of R-10, R-11 and P-03, which put the ports at the partition's south-east corner, kept the north gap at most 25 um and crossed it in one direct hop. Floorplan check figures come from placements of both levels on the revised floorplan, the top's on views of the placed partition. Where no run has closed a row yet, the last column says open and what will close it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Q-01
     - The partition came out 1,098.72 um tall instead of the planned 857 um (39,556 cells against 17,000). With the 300 um band and the 60 um spine the top's die was 3,424.80 x 2,557.80 um, 1.34:1 against about 1.6:1, and the floorplan check failed on the aspect.
     - high
     - The band shrinks to 199.92 um and the spine widens to 499.68 um and runs the full height, which gives 3,864.48 x 2,457.84 um, 1.572:1 and 9,498,274 um². The floorplan check holds the aspect to 1.55 to 1.60:1 and the die area to the goal of at most 9,500,000 um² in the top's limits.
     - the floorplan check, which measures that outline on a trial placement of the top; open until the flow's own placed top passes it
   * - Q-02
     - Each partition brought its 182 ports out on every Metal2 and Metal4 track of a 48 um stretch of its edge. With the band's cells and the partition diodes packed up to the pins, the top's detailed route stalled at about 1,400 markers, all within 25 um of the four fields. Keep-outs in front of the fields let it reach no marker in 15 iterations, but the repair round on extracted wires then stood at 318 markers after ten iterations of its incremental route.
     - high
     - The ports move to the southern part of the partition's east edge, one every 1.26 um on Metal3 and Metal5 in turn (every sixth track of each layer) over 240.66 um, behind a 4.8 um keep-out inside the partition. At the top a keep-out 10 um deep and 5 um longer than the field at both ends stands in front of each field.
     - the floorplan check of pin sides, layers and keep-out widths; open until the top's detailed route and repair round reach no marker on the revised floorplan
   * - Q-03
     - The partition's abstract LEF had no ``ANTENNAGATEAREA`` on its inputs and no ``ANTENNADIFFAREA`` on its outputs. Sign-off's antenna check of the top left the partition's inputs unchecked, so a top wire ending on a partition input had no ratio to fail, and the top's antenna repair had no gate area to work from there.
     - medium
     - Every signal pin of the abstract gets its areas from the partition's own cells. An input carries the summed gate area of its sinks, antenna diodes left out, which errs on the safe side. An output carries the diffusion area of its driver and of any diodes on its net. The views stage stops on a pin that it cannot give an area, and lists an unread input without one.
     - sign-off's antenna check of the top; open until the top is routed on views that carry the areas
   * - Q-04
     - The south partitions stood at x = 30.48 and 1,742.64 um, 0.24 um off the 0.48 um grid, because half the 60 um spine is 62.5 track pitches. Every south pin lay halfway between two of the top's Metal2 or Metal4 tracks, and the 311 markers left in the stalled route stood on the south fields, between neighbouring port nets.
     - medium
     - Every partition origin stands on the 0.48 x 0.42 um routing grid, at (30.24, 1,328.88), (2,182.08, 1,328.88), (30.24, 30.24) and (2,182.08, 30.24) um. The floorplan stage stops on a partition size, spine or band that is off the grid.
     - the floorplan check of grid origins, which fails on a copy of the placed top with the south-west partition 0.24 um off the grid
   * - Q-05
     - The repair round on extracted wires was left out of the top's chain because its incremental route stalled (Q-02). Sign-off of the routed top then listed what that round mends: one antenna net (``net12052``, ratio 200.81 against 200), 18 pins over their slew limit, 14 over capacitance, four retimer ``A_DOUT`` pins at 69 to 71 fF against 64 fF, and hold misses of -0.018 ns on despreader SCD pins.
     - high
     - The round is back in the top's chain, between the detailed route and fill, now that the pin fields no longer hold up the route.
     - open, the top's repair stage on the revised floorplan and then sign-off's antenna, electrical and slack checks
   * - Q-06
     - Sign-off's RTL match found 414 of 4,151 registers' next states different from the RTL (despreader ring entries, ``u_despreader.gen_ring[0].entry[0][0]`` first) and 1,235 RTL registers with no partner, and both matches found 64 of 1,004 partition inputs different. The design was not at fault. The partitions' ``scan_in`` pins were not described as inserted scan, so the chains that drive them in the layout were compared with the RTL's tie to 0, and the match paired renamed ring words with the wrong registers.
     - medium
     - An ``[[inserted]]`` entry in the top's sign-off configuration holds ``u_carrier*/scan_in*`` at the RTL's 0 from the layout stage on, with its reason. A partition reads those pins only while ``scan_en`` is 1.
     - sign-off's equiv and rtl checks, closed: rtl proves 5,394 of 5,394 registers and 1,004 of 1,004 macro inputs equal to the RTL, and equiv 5,383 of 5,383 registers equal to the synthesized netlist
   * - Q-07
     - The final netlist fails every gate-level run from seed 2, while seeds 1 and 3 and the all-ones start pass and the synthesized netlist passes from all four. ``nlms_loop_bound`` fires in ``u_carrier3`` at the first clock edge, 4 ns, as if that partition's reset had not yet arrived.
     - high
     - The partitions are simulated as RTL, whose registers clear only on a falling edge of their reset. Seed 2 starts the top's reset synchronizer output at 0, so the partitions' reset never falls and ``u_carrier3`` keeps its random state. At power-on the testbench now holds ``test_mode`` high, which makes every reset pin follow ``rst_n``, drives ``rst_n`` from 1 to 0 and leaves test mode with ``rst_n`` still low, all before the first clock edge. Silicon clears on the level and needs no such edge.
     - closed: sign-off's gate-level runs pass from all four starts on the last routed top's final netlist (20 of 20) and on the partition (20 of 20)
   * - Q-08
     - On the routed netlists the own MBIST run reported the two retimer SRAMs, macros 16 and 17, failing in its clean run (map 110000000000000000 after 10,445 cycles), and its faulty run named them beside macro 11. The synthesized and placed netlists passed. The bench ran at zero delay, where every clock buffer adds a delta cycle. The controller's command flops sit 20 buffers from ``clk`` and the retimer collar's flops 27 cells from ``clk`` behind a clock gate, so the collar took commands launched at the same edge.
     - medium
     - The own MBIST bench gives every flop and latch of its cell models a clock-to-output delay of 0.1 ns, while clock buffers, clock gates and logic keep zero delay. Real hold is left to sign-off's timing, and the collar's command flops meet it by +0.354 ns at the fast corner in mbist mode (``u_retimer_collar.sram_bist_addr[0]``, on the hand-off netlist and SPEF).
     - the own MBIST run on the routed netlists, closed: the clean run ends with map 000000000000000000 after 10,445 cycles, and the faulty run names macro 11 alone
   * - Q-09
     - The partition signs off setup at exactly 0 ns in every mode and corner. The path is a scan path between two latches that are open while ``clk`` is low (``scan_lockup_step83`` to the segment's lockup latch ``scan_lockup_14``). The timer lets the data borrow into the open phase and reports the path at 0, so the figure gives no margin, and the worst slack of an edge-triggered endpoint (+0.098 ns into ``u_error_step.total_i[19]`` in func at the slow corner) does not show in the summary.
     - medium
     - Not a constraint error. A latch that is open when its data arrives lends the path the time it needs, so its slack prints as 0 and the borrowed time is checked at the next stage (one example borrowed 2.49 ns of 4.09 ns). On the east-edge layout the summary shows the latch misses of ``ceq_carrier:slack`` instead.
     - closed as explained; the latch paths' own misses are open in ``signoff/pending``
   * - Q-10
     - The plan puts top scan flops at most 150 um apart along the spine. The first pass's spine held about 190 ``clk`` flops for 32 climbs and descents, so most hops were bridged by stepping latches instead, about 290 on the placed top and 89 in the routed partition. The latches brought failures of their own: setup of -0.984 ns in func and capture from ``scan_lockup_10_climb`` into ``u_carrier2/scan_in[10]`` (208 endpoints), -1.040 ns in flat timing from stepping latches into partition SCD pins, 22 hops over 150 um on the routed top (longest 254 um) where legalization pushed latches apart, and the latch paths of Q-09.
     - medium
     - The spine runs the full height and takes cells everywhere, and the top's flops are shared among five legs of every chain in lens groups and lanes, so that the chains walk flops wherever there are some. A hop that would cross a macro turns a corner beside it. Stepping latches remain where no flop lies within 125 um.
     - open, the hop check and flat timing on the placed and routed top of the revised floorplan

Floorplan revision
------------------

The floorplan revision was then reviewed in turn. F-01 to F-05 are the faults that it found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F-01
     - Sign-off took the power of the workload run over the whole run, 680,003 ns, while the IR-drop limit applies at the peak, when all four carriers train and filter. The partition draws 30.55 mW over the run and 49.98 mW in the peak window, so its drop was judged about 40% low, and the top counted each partition at the lower figure.
     - high
     - Both levels' sign-off configurations count the workload run's activity in the peak window that the run prints (``peak_start_ns`` to ``peak_end_ns``, 172,049 to 308,883 ns).
     - sign-off's power and ir checks; open until both levels are signed off with the window, the partition first, since the top counts each partition with the power of the partition's own run
   * - F-02
     - The floorplan check accepted any aspect from 1.45 to 1.75:1. With the frozen partition the die height is 2,257.44 um plus the band, and under the 9,500,000 um² goal the band may be at most 179 um at 1.60:1, 142 um at 1.65:1 and 72 um at 1.75:1. Above 1.60:1 that leaves too little for the retimer pair (135.94 um with its halos and pin strip) and an output stage, so the upper part of the window could never be met.
     - medium
     - The window is 1.55 to 1.60:1, where the band may be 179 to 218 um, and the check holds the die area to the goal in the top's limits. The band was then widened within the window, to 199.92 um at 1.572:1, because the channel under the retimer pair overflowed at global route at 170.10 um (*Lyrebird-CEQ physical design*, section "Top floorplan").
     - the floorplan check, which fails on a copy of the placed top made 1.49:1 and 10,070,112 um²
   * - F-03
     - With the spine running the full height, its part north of the band stands between the north partitions, 499.68 um wide and 1,098.72 um long. Kept free of logic like the earlier north gap, it would be a plain channel twenty times the 25 um limit of R-11.
     - high
     - The spine is placement area over its whole height, and the north leg of every chain walks its flops. The floorplan check fails any hard keep-out whose narrow side is over 25 um, and a spine whose width differs between the rows.
     - the floorplan check of channel widths, which fails on a copy of the placed top with a 40 x 40 um keep-out in the band
   * - F-04
     - With the ports on the east edge the pins are horizontal Metal3 and Metal5 shapes, whose tracks are 0.42 um apart in y. The origins were still set from the 30 um margin and the band, 30.00 um being 71.43 pitches, so every partition pin would have stood between two of the top's tracks, as the south row did in x in Q-04. The earlier south-edge pins were on vertical layers, where only x mattered.
     - medium
     - The origins are rounded up from the margin to the grid (30.24 um both ways) and built from sizes that are whole multiples of the grid, which the floorplan stage checks.
     - the floorplan check of grid origins, which fails on a copy of the placed top with one partition off the grid
   * - F-05
     - The partition's floorplan stage still computed the height from the netlist's cell area at 52% utilization, although the outline had been frozen with the RTL. Any later change to the netlist, from a synthesis setting or an ECO, would have moved the north macro row, and with it the top's die and every partition origin.
     - medium
     - The outline stands in the floorplan script as numbers (core 1,650.24 x 1,096.20 um, die 1,652.16 x 1,098.72 um), and the utilization is only reported. The partition's limits hold the die to at most 1,815,300 um², and the floorplan check holds the starting utilization within 0.01 of 0.52, so a netlist that has outgrown the outline fails instead of growing the die.
     - the floorplan check of die area and starting utilization, 1,815,261 um² and 0.523 on the revised placed partition, which fails on a copy 0.48 um wider

Closure round
-------------

The trials of the closure round (run record "Closure round: partition slack, the top's ring update, repair and antenna rounds") found C-01 to C-05.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C-01
     - Hold repair on extracted wires left the partition's stepping latches behind ``scan_in`` at -0.084 ns with RSZ-0064, although the flow no longer timed their setup. A borrowing latch reads exactly zero setup slack at its D pin, and the repairer treats any delay there as a loss.
     - high
     - The repair round puts a delay cell in front of each latch D pin that still misses hold, once a round (28 cells, +0.064 ns).
     - the partition's sign-off slack check, hold +0.018 ns in every mode
   * - C-02
     - The repair round repaired no setup, and detailed routing cost the top's long nets up to 0.77 ns against their global-route estimates, so sign-off read -1.300 ns on the output stage and -0.347 ns reset recovery in the test modes.
     - high
     - Setup repair on extracted wires runs ahead of hold in the same incremental route.
     - the top's final report, 0.000 ns setup in the flow's own mode
   * - C-03
     - The repair round's antenna diodes come after its slew and capacitance repair, and left two retimer data pins at three times their slew limit and four nets over the antenna ratio.
     - medium
     - A top stage after the repair round adds diodes first, then repairs slew and capacitance with them in place, and routes up to two more antenna rounds.
     - the top's sign-off antenna and electrical checks
   * - C-04
     - Each ring clock lag buffer had the name of the net it is fed from, so SPEF readers took the net's nodes for the buffer's pins and dropped their parasitics (STA-1652 on all 24 nets).
     - medium
     - The top's antenna stage gives any net that shares an instance's name a suffix before extraction.
     - the hand-off session's log, with no STA-1652 warning on the final SPEF
   * - C-05
     - Legalization after the repair round's edits moves neighbours of every new cell, so 840 nets of a trial top were routed again, and in the channel under the retimer pair the incremental route sent some far round (one net from 358 um to 1,602 um of wire, -3.00 ns).
     - high
     - A trial that held unchanged cells ``LOCKED`` around that legalization routed 277 nets again and ended at -0.427 ns. The built top of this round routed its 887 nets again without such a detour. The top's ECO rounds now lock every unchanged cell and route 108 and then 16 nets again. The repair round, which the partition shares, still moves neighbours, because a change there would route the signed-off partition again.
     - the top's ECO stage log (``7_eco.txt``)

The ECO rounds on the routed top (run record "Top ECO rounds at sign-off's corner scale") found C-06 to C-09.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C-06
     - The flow timed both corners on the extraction rules' nominal capacitance, while sign-off scales it by 1.12 at the slow corner and 0.88 at the fast one. The routed top read 0.000 ns in the flow's final report and -0.630 ns in sign-off on five band-crossing endpoints.
     - high
     - The top's ECO rounds extract, write one SPEF per corner with sign-off's scale and repair on it. Their first round read -0.630 ns, as sign-off had.
     - sign-off ``slack`` on the layout of commit 4202694's flow
   * - C-07
     - Six retimer SRAM input pins were over their slew limit (``A_DIN[16]`` 2.30 ns against 0.595 ns). One net ran 2.1 mm round the macro for a 420 um span, another was driven by a ``sg13g2_buf_1`` over 450 um. ``repair_design`` mends drivers against their own limits and left these load pins.
     - high
     - A buffer 20 um off the pin edge in front of each such pin, in the ECO rounds.
     - sign-off ``electrical``
   * - C-08
     - ``scan_tail_5`` stood on a short branch of the register tree, 0.514 ns before the port registers' mean against 0.5 ns, and the same early clock cost the hold at ``scan_out[5]`` (-0.025 ns).
     - medium
     - A clock buffer in front of any port register more than 0.2 ns before the mean, in the ECO rounds.
     - sign-off ``clocks`` and ``slack``
   * - C-09
     - With every unchanged cell locked during the ECO's legalization, resized cells moved up to 44 um, and each reroute gave back about 0.2 ns on the descrambler's path from ``chp_data[16]`` (-0.074 ns after a first trial of two rounds at a 0.02 ns margin).
     - medium
     - Setup is repaired to 0.1 ns, in up to three rounds. The stage ended in its third round with no miss outside the scan controls. Locking only cells away from the changed ones was not tried.
     - sign-off ``slack``

A trial rebuild of the top with its chain ends beside their pins (run record "Top rebuilt with the chain ends beside their pins") and the clock studies that ran beside it (run records "The partitions' clock in the top's context" and "Partition clock ECO, a trial on a scratch copy") found C-10 to C-15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C-10
     - Global placement moved every ``scan_tail`` flop and ``scan_out`` port buffer away from its pin (tails 137 to 323 um, buffers 119 to 153 um), and the descent was planned to the tails' places, so every chain's last hop on the routed top was 172 to 348 um.
     - medium
     - Tried: the top's scan stage put the tails, their tie cells and the port buffers back in front of the pin field before the descent was planned. On the trial's routed top every last hop was under 150 um, but chain 12's first hop read 160 um (the tails crowd the room in front of the shared pin field and pushed the port's cells north). Taken back out with the trial (C-15); it stands in commit 51a0d86.
     - own chain check on the trial's routed top; ``scan_hops_top`` stays open on the signed-off top
   * - C-11
     - The shared hop repair plans a stepping latch halfway along a long hop. Planned inside a retimer macro's outline, it was pushed out by legalization and left a hop of 156 um on the placed top.
     - low
     - Tried: the top repeated the repair after each legalization, up to three rounds (9, 2, then 0 hops on the trial's placed top, longest 140 um). Taken back out with the trial (C-15); it stands in commit 694e2ac.
     - own chain check on the trial's placed top
   * - C-12
     - In the flat netlist a net inside a partition does not list the partition's port pin, so the SDC's search for the register that drives a scan data pin stopped at the partition's ``scan_in`` buffer, and the stepping latch behind every ``scan_in`` pin stayed timed outside shift (512 paths at 0.000 ns in the own flat timing check).
     - low
     - The search crosses a hierarchical instance's input pin through a table of the instances' pins by their inside nets. Sign-off reads the partitions as views and is not affected.
     - own flat timing check (``flat_timing``)
   * - C-13
     - The partition's view gives its port registers' insertion delay from an ideal edge at its clock port. Behind the top's ``sg13g2_buf_16``, which drives two partitions' clock inputs over 0.594 pF, the path is about 0.3 ns longer at the slow corner (1.894 against 1.596 ns to ``u_ports.sample_valid``), so the tree, balanced to the view, clocks the partitions' port registers 0.13 to 0.22 ns after the top's flops on their ports (0.424 ns of spread against 0.30 ns).
     - medium
     - Tried (commit 02bdd36): the view's port-register arrivals measured with an ``sg13g2_buf_16`` as the clock port's driver (0.03 ns more, kept), and a buffer of its own beside each partition clock pin, tapped on placement parasitics. The routed rebuild read 0.560 ns, since placement parasitics read the top's twenty-level tree 0.66 ns slow and the partitions' short branches only 0.39 ns slow; the branch step was taken back out (commit e0cacd5). With the two balancing steps on scratch copies before it, three attempts; the class stays open at 0.424 ns on the signed-off top.
     - own clock check (``clock_ports_top_slow``)
   * - C-14
     - Nine partition flops clock 0.10 to 0.15 ns ahead of all others at the slow corner, two behind the normalizer's clock gate and seven on leaves of the register tree, and the partition's skew reads 0.317 ns against 0.30 ns.
     - low
     - The scripted ECO stage that buffers the clock pins of early flops (``flow/scripts/eco_carrier.tcl``) is in the partition's chain (commit 02bdd36): 0.213 ns on the signed-off partition.
     - own clock check (``clock_skew_partition_slow``, met)
   * - C-15
     - The top's ECO rounds read -0.006, -0.099, -0.057 and -0.020 ns after rounds two to five, the -0.057 ns on ``u_carrier2/chp_data[0]`` to ``u_descrambler.chip_real[52]`` (a 37-stage path; the worst path of the other rounds was not printed), while repair aimed at +0.1 ns, so each reroute gave back 0.1 to 0.2 ns, and ``repair_design`` stopped the fifth round with ``RSZ-0074``.
     - high
     - Tried: a setup margin of 0.2 ns from the fourth round, and a repair step that stops logged while the round goes on. ``RSZ-0074`` then stopped every repair of rounds four and five, and the trial ended at -0.047 ns, so its scan and ECO changes were taken back out (commit 70a96e1) and the signed-off top stays. A fresh global route before each round's repair was not tried.
     - the trial's ECO log; run record "Top rebuilt with the chain ends beside their pins"

The rebuild of both levels at commit 02bdd36 (run records "The partitions' clock in the top's context", section "Third attempt", and "Partition clock ECO, a trial on a scratch copy", section "In the partition's chain") found C-16 to C-18.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C-16
     - Setup repair in an ECO round swaps the inputs of commutative gates. Such a cell keeps its place and master, so the round's list of nets to route again (cells added, moved or resized) missed its nets, their global routes stayed at the old pins, and the next round's ``repair_design`` stopped with ``RSZ-0074`` ("found route to 1 pins, expected 2") on the rebuilt top, as on the earlier trial's fourth round (C-15).
     - high
     - The top's ECO rounds compare each cell's pin-to-net map before and after the repairs; a cell whose pins changed nets has every net of it routed again and its pins connected again, so that the incremental global route takes them up (commit dd635a6). The rebuilt top's rounds then ran to their end without the stop (509, 300 and 8 nets routed again). The partition's stage keeps the old list (one swap on the signed-off partition, which passed DRC and LVS), since the change would route 608 more nets there and change its views.
     - the ECO logs; sign-off ``drc`` and ``lvs`` at both levels
   * - C-17
     - The top's hand-off Liberty took its port registers from every clock, so the TAP's ``tck`` registers put the ``tck`` half period into the ``clk`` pin's clock tree paths (0.742 to 20.772 ns at the slow corner).
     - medium
     - The views take their port registers from the registers on ``clk`` alone (commit e0cacd5): 102 port registers, 2.763 to 2.936 ns at the slow corner on the signed-off top. The partition's views are unchanged by it (byte for byte).
     - the views' log lines; no check reads the top's hand-off Liberty
   * - C-18
     - The top rebuilt at commit 02bdd36 did not reproduce the signed-off top's placement: its scan table differs throughout and it has 392 stepping latches against 354, eight of which in a row before ``scan_tail_0`` miss setup by 0.208 ns in every mode but shift; its ECO rounds left the MBIST collar's ``fail[0]`` at -0.060 ns, four drivers at 322 to 326 fF against 300 fF, and the SRAM early branch on a full leaf (fanout 9).
     - high
     - The changed inputs of its first stages were the views' text (the rebuilt partition's clock insertion) and the SDC of commit 51a0d86; which of them moved the timing-driven placement was not tested. Each of the four misses was taken to its cause instead (C-19 to C-22) and the top was rebuilt from its synthesis at commit 9720616 (run record "The top rebuilt by the committed flow"). With them and a last stage that puts a delay cell in front of every ``scan_out`` port buffer (commit 9e97357; the first sign-off of the rebuild missed output hold there by 0.007 ns), ``signoff run signoff/lyrebird_ceq.toml --record`` from a clean checkout of commit 9e97357 ended ``SIGNOFF PASS lyrebird_ceq: 30 passed`` (setup 0.000 ns, hold +0.033 ns, 228.55 mW, 576,021 um², IR 0.577%, DRC and LVS clean), so the committed flow now gives the signed-off top.
     - sign-off of the rebuilt top; run record "The top rebuilt by the committed flow"

The causes of C-18 (run record "The top rebuilt by the committed flow") are C-19 to C-22.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C-19
     - The flow's SDC cut setup from every scan latch in the flow's mode, but a chain's tail flop has its scan enable tied high and samples the stepping latches before it in every mode, which sign-off times at the core period. All latches of such a run open at the same falling edge, so the run and the tail's setup share 4.24 ns; eight latches before ``scan_tail_0`` missed by 0.208 ns, and no flow stage had seen the path.
     - high
     - The flow's mode keeps the latches before a flop with its scan enable tied high timed, to a fixed point along the run (commit 2f926de); the flow then read the rebuild's path at -0.208 ns, as sign-off did. The top's scan stage cuts a tail stretch that would need more than five latches by scan-only flops, each a bit of its chain (three on the rebuild, runs of 3 to 5 latches). A stretch spaced at the 140 um repair length instead made hop repair add a latch to nearly every hop (ten in a row on chain 2) and was stopped.
     - sign-off ``slack`` in func, capture, mbist and jtag; the ECO rounds' own setup figure
   * - C-20
     - The top's ECO rounds timed every net that repair changed with wire load models, that is with no wire (``EST-0027``), because they read only extracted wires and a changed net loses them; setup repair judged the collar path mended by two pin swaps and it came back at -0.060 ns.
     - high
     - Every net is estimated from placement before the extracted wires are read, so a changed net falls back to its estimate (commit b76e100). Over all nets of 5 to 1,000 fF the extracted total is 1.06 to 1.14 times that estimate. The margin of 0.1 ns stays.
     - the ECO log (no ``EST-0027``); sign-off ``slack``
   * - C-21
     - ``repair_design`` judges a net by its own wire estimate, and in every ECO round it reported four drivers of 880 um band-crossing nets repaired while resizing and buffering nothing (placement estimate 0.57 of the extracted capacitance); they stayed at 302 to 326 fF against 300 fF. The collar path's ``o21ai_1`` and ``nand4_1`` drove such wires with 1.89 ns and 1.69 ns edges.
     - high
     - Each ECO round reads the slow corner once more with 15% more capacitance, gives a driver over its limit the next drive strength of its cell, and gives a net whose edge is slower than 1.5 ns a stronger driver or an ``sg13g2_buf_4`` beside a driver that has none (commits b76e100 and 9720616). The first version also took the SRAM inputs' own 0.595 ns limit, sized two retimer address drivers, and their nets came back from the incremental route at ten times their capacitance (-7.385 ns); that run was stopped.
     - sign-off ``electrical`` and ``slack``
   * - C-22
     - The shared clock stage's early SRAM branch taps a tree net by its arrival alone, and took a leaf that already drove eight sinks, 700 um away (fanout 9 against IHP's 8).
     - medium
     - The top's rebuffer stage gives a clock net over the limit a copy of its buffer, fed from the same net, which takes the SRAM branches first (commit 2f926de). The shared stage is unchanged, since a change there would build the signed-off partition's tree again.
     - sign-off ``electrical`` (``max_fanout``)

Check against IS-856 and the register timing
--------------------------------------------

A check of the design against the standards that the specification names and against its own register timing found V-01 to V-05. Laying both levels out again from the mended RTL found C-23 to C-28, and mending the layouts' scan hops and port clock span found C-29 to C-33. C-34 and C-35 are faults of the top's GDS under rules of the kit that sign-off does not run. C-36 came up while the top was laid out again for them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V-01
     - IS-856 (forward MAC channel) covers MAC index i with W128 of floor(i / 2), on I for even and on Q for odd i. The plan and the despreader used W128 of i itself, so only index 0 reached its own channel: carrier 2 with ``MAC_INDEX[2][0]`` = 1 gave I = 18 for its first trained MAC symbol where W0 on Q gives 3, and index 2 read the channel of index 4.
     - high
     - The plan's formula, the model (``mac_cover``), the synthetic forward link and the despreader take floor(i / 2) (commit 8beb109). The ``mac`` vectors hold indices 1, 2, 3 and 5 among their slots and active channels.
     - ``mac``, ``workload``, ``mbist_traffic``, ``reset_tap``: on the earlier RTL 15 output differences in ``mac``
   * - V-02
     - The despreader compared each MAC slot with the live ``MAC_COUNT`` in the cycle in which it reached that slot, so a write during the walk of chip 400 (4 to 16 in cycle 58 of chip 840's period) enabled slots 0 to 3 and 8 to 15.
     - medium
     - The count read with slot 0 is held for slots 1 to 15 (commit 8beb109). ``MAC_INDEX[c][j]`` is read as slot j is reached, which the interface states.
     - ``mac_count_window``
   * - V-03
     - A stop, a restart or an MBIST start accepted in cycle 65 of a training period cancelled the capture of the error after the last product, so no ``load_error`` came and ``nlms_loop_bound`` stopped simulation on a legal command.
     - medium
     - The loop checks rest from a stop or anchor until the next ``product_last`` (commit 8beb109). The counter leaves synthesis; the partition's netlist changed in cell order only, and a combinational equivalence check with the flops matched by name proved it equal to the one before.
     - ``training_abort``
   * - V-04
     - One pending key held each own script: ``scan_hops`` passed a run with 15 chains or unbalanced chains as a listed miss, and ``clock_tree`` a partition skew of 0.450 ns.
     - medium
     - Each target has its own key, and a listed key passes only when every failing line names a listed key (commit fc75daa).
     - ``scripts/own_check.sh`` on fake failing commands
   * - V-05
     - The hold-cell count took only cells named ``hold*``, and left out the delay cells of the latch, ECO and ``scan_out`` stages.
     - low
     - Every delay cell and every cell named by a hold stage is counted (commit fc75daa).
     - own hold-cell check
   * - C-23
     - The partition's ECO rounds kept the global routes of nets whose pins changed in place, as the top's did before C-16, and round 2 stopped with ``RSZ-0074``.
     - high
     - The partition's rounds route those nets again, as the top's do (commit bd0851d).
     - the partition's ECO log
   * - C-24
     - With placement estimates active, a clock buffer made in the database alone leaves the estimator's state stale, and the next ``repair_design`` stops with ``EST-0104``.
     - medium
     - The top's rounds insert their port-register clock buffers with ``insert_buffer``, and the partition's rounds go without the placement estimates (commit 57fc330).
     - a scratch session on the partition's hold-round database
   * - C-25
     - Within one ``repair_timing``, a pin swap left its net's global route at the old pin, and a later move on that net stopped with ``RSZ-0074``.
     - medium
     - The partition's setup repair runs without pin swaps (commit bb40d3b); its rounds read -0.263, -0.005 and 0.000 ns. The top's rounds keep them.
     - the partition's ECO log
   * - C-26
     - The top's ECO rounds did not converge (-0.503, -1.122, -1.147, -0.869, -0.805 ns). Their setup repair's rebuffer move built two chains of 20 and 22 single-fanout buffers within 60 um, where the database before the rounds had none, and sign-off's worst path, from ``u_descrambler.gen_carrier[3].state_q[14]`` to ``chip_real[60]``, spent 2.79 ns in the 22. The path read -1.147 ns in round 3, about round 2's worst slack of -1.122 ns, and no round takes buffers out.
     - high
     - The rounds' setup repair leaves out the rebuffer move, as the stage after the tree does (commit 4fe0541). Sizing alone then left the descrambler's ``chip_real[68]`` to ``[71]`` at -0.200 ns (45 cells from the PN state, with 6.4 ns to spare behind their Q), so from round 2 a flop that still misses with 1 ns more than its miss to spare behind its Q gets up to three clock buffers in front of its clock pin.
     - the top's ECO log; sign-off's slack
   * - C-27
     - Sign-off read 296.62 ps at the typical corner at ``u_retimer.read_data[109]`` and ``[66]``, against 150 ps: the clock-tree stage left the branch buffer ``clkbuf_6_43_0_clk_regs`` 1.1 mm west of the six sinks on its net, across a partition.
     - medium
     - The top's rounds put an ``sg13g2_buf_2`` beside any register clock pin over 0.150 ns at the slow corner (commit 4fe0541); round 1 buffered the two, and round 2 read none over. The tree itself was not mended.
     - sign-off's clocks
   * - C-28
     - The own flat timing and clock checks read the nominal SPEF at both corners, where sign-off reads it with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. On the top of commit 8beb109's RTL and flow bb40d3b flat timing therefore read -0.011 ns against sign-off's -0.805 ns, and the difference was put down to the partition view's arcs, which was wrong.
     - medium
     - Both checks read a scaled copy of each SPEF per corner (commit 6ca9e64). Read so, flat timing on that layout reads func at the slow corner -0.805 ns, 4.243 ns in all, as sign-off does.
     - a run of the flat check on that layout, func at the slow corner
   * - C-29
     - The cells that hold repair, the latch stage and resizing put on a scan hop were placed wherever there was room, off the line between the hop's two elements: on the partition of commit 8beb109's RTL the hop from ``scan_in[7]`` to ``scan_lockup_step31``, 35 um apart, ran through three such cells for 242 um, and five chains had a hop over 150 um.
     - medium
     - Every stage that inserts or resizes cells after routing, and the top's rebuffer-chain stage, sets each hop's cells on free sites along its line and holds them in place while legalization moves their neighbours aside (commit 86b35fa). Left to legalization alone, the cells by the port edge moved 30 um on average and the hop stayed over the limit. The partition's longest hop is 136 um.
     - own chain check, partition
   * - C-30
     - The top's ECO rounds gave useful skew to flops that the port clock span holds: three ``chip_real`` flops on the partitions' paths were clocked up to 0.33 ns late, and the span read 0.628 ns at the slow corner against the 0.399 ns listed before.
     - medium
     - The rounds find the span's flops as the own clock check does and give none of them useful skew. A held flop that misses is mended on its data path instead: the single buffers on its worst path come out, and a launch flop that the span does not hold may take its clock from a tree level higher; the span's other flops are balanced toward their mean.
     - own clock check, top
   * - C-31
     - Clock pins moved, buffers taken out and hop cells copied in the database under placement estimates leave the estimator stale, and the next ``repair_design`` stops with ``EST-0104``, as C-24 found for clock buffers.
     - medium
     - Such edits come after a round's repairs, and each round estimates every net again before it reads its extracted wires (a scratch session on the top's antenna-round database repaired after the estimates were made again).
     - scratch sessions on the top's routed database
   * - C-32
     - With every legal hop cell and chain element held in place, a chain flop that the round had resized overlapped a locked neighbour, and the top's legalization stopped (``DPL-0033``, in a trial of the rounds).
     - medium
     - In the top's ECO rounds and ``scan_out`` stage, a hop cell or chain element that the stage changed, and that the alignment did not set on a site, is left to legalize. The partition's ECO rounds hold such cells in place still; no overlap occurred on its layout.
     - a trial of the top's rounds on a scratch copy
   * - C-33
     - A hop with no cell between its two stepping latches has nothing for the alignment to set on its line. On the top laid out at commit 25e1566, placement's hop repair had left ``scan_lockup_step226`` to ``scan_lockup_fix6`` at 151 um (140 um or less after its own legalization), and no later stage moved chain elements.
     - low
     - The top's ``scan_out`` stage moves the stepping latch at an end of any direct hop over 150 um in to a site where the hop is about 140 um, and stops if either of the latch's hops is still over the limit. The placement stage's repair is unchanged.
     - own chain check on a probe of the stage on the top's hold-round database (144 um)
   * - C-34
     - The ring's north and south sides were TopMetal2 rails 12 um wide and 2 um apart over the whole die width. TopMetal2 lines wider than 5 um that run side by side for more than 50 um must stand 5 um apart (the kit's recommended rule TM2.bR), which sign-off's DRC does not run; the kit's deck marked the ring at the die's centre line, north and south.
     - medium
     - The ring keeps its core offset and outer edge, with 10.5 um rails 5 um apart (``RING_WIDTH``, ``RING_SPACING``); a 10.5 um side may carry 168 mA at the kit's current density, against about 40 mA from each tap.
     - ``scripts/gds_tm2br.drc`` on the top's GDS (``make gds-rules``); open until the top laid out by this flow is finished
   * - C-35
     - Read on the GDS with the gates and wire inside the macros, and with a diode or driver counted only from the metal that joins it, the first retimer SRAM's ``A_ADDR[6]`` stood at 223 against 200 on Metal4. ``check_antennas`` judges a macro pin by its abstract's areas only, and the SRAM's own wire behind a pin takes up to 41% of the ratio, so the top's antenna repair with its 30% margin left that net.
     - medium
     - The top's global-route stage puts a diode beside every retimer SRAM input, fixed right below its pin in the first row clear of the halo and the pin-edge keep-out, and beside every gate that an SRAM output drives, as it does for the partitions' pins. Inputs tied off by a tie cell within 20 um have none.
     - ``scripts/gds_antenna.sh`` on the top's GDS (``make gds-rules``); open until the top laid out by this flow is finished
   * - C-36
     - After routing, the incremental global router reads the detailed wires against its own derated capacity and, where that overflows beside the first retimer SRAM, rips up every net across the overflowed cells, round after round. On the top laid out for C-34 and C-35 its hold round sent 13 nets that no stage had touched round the south-east partition (up to 2.3 mm beyond their pins' box; a clock net from 0.21 to 0.62 pF), and the first ECO round read port registers clocked 1.1 ns late, hold at -0.518 ns, and spent over 50 minutes in its own incremental global route.
     - high
     - Before its first round the ECO stage routes again every net whose guides' box runs more than 400 um beyond its pins' box, with its guides cleared; the incremental global routes of the ECO, ``scan_out`` and GDS antenna stages and their antenna repairs pass ``-allow_congestion``. The hold round's routes stop after iteration 4, since the antenna round's route follows and clears their markers.
     - ECO stage log (``detours:`` lines); round 1 read -1.111 ns setup and -0.082 ns hold after the reroute of 12 nets; the hold round and the antenna round still route without ``-allow_congestion``; open until the top is signed off
