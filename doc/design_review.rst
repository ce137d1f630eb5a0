Lyrebird-CEQ design review
==========================

The plan of Lyrebird-CEQ was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults that could be shown with a failing case were kept. Rows R-01 to R-12 come from the first review and S-01 to S-06 from the second. P-01 to P-04 were found while the specification was written, when its budgets were worked out again. The fixes are part of the specification.

Names in code type in the last column are runs of the top-level testbench, except ``tests/lanes3``, which builds the partition on its own. The scan chain and hop check (``scripts/own_chains.py``), the scan shift simulation (``scripts/own_shift.py``) and the four-state reset simulation (``scripts/own_xcheck.py``) have run on the placed databases and on the routed partition; the routed top does not exist yet.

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
     - The tap writer zeroes all 64 words of both tap macros after ``rst_n``, after an MBIST run and at every anchor (64 cycles). Samples before period 0 read as zero (P-01). Training starts on the first burst whose regressors all lie at or after period 0.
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
     - A run stops every carrier and empties the retimer and the despreader. The partitions zero their taps again when the run ends, and starts are refused for 100 cycles after it.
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
