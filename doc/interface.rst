Lyrebird-CEQ interface
======================

Lyrebird-CEQ takes one 32-bit word per cycle from the digital front end and returns one 32-bit word per cycle to the turbo decoder. Input words carry half-chip samples of four carriers and configuration packets. Output words carry soft symbols and register read-backs. Everything runs on ``clk`` (117.9648 MHz, 96 cycles per chip) except the TAP, which runs on ``tck``.

In this document a cycle is a rising edge of ``clk``. A word is *accepted* in the cycle in which ``in_valid`` is sampled high while the core is out of reset. An output is in cycle X when it is present at edge X, that is, registered at edge X - 1. The arithmetic that turns samples into soft symbols is given in the specification (section "Datapath arithmetic" of the plan), and this document refers to it by name.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.4771 ns; 40 ns from the tester in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a word is present
   * - ``in_carrier``
     - in
     - 2
     - ``clk``
     - carrier of a sample word, ignored for packet words
   * - ``in_config``
     - in
     - 1
     - ``clk``
     - the word is a configuration packet
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - sample or packet
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a word is present
   * - ``out_config``
     - out
     - 1
     - ``clk``
     - the word is a read-back
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - soft symbol or read-back
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 25 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck`` rising
     - IEEE 1149.1
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - IEEE 1149.1, driven in Shift-IR and Shift-DR, else 0
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in capture
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, tied low in the RTL and driven by the chains after scan insertion

All outputs are registered. In functional operation ``test_mode`` and ``scan_en`` are 0.

Input words
-----------

Sample word (``in_config`` = 0)
  One half-chip sample of both antennas of carrier ``in_carrier``.

  ============  ==========================
  bits          field
  ============  ==========================
  ``[7:0]``     antenna 0, I, two's complement
  ``[15:8]``    antenna 0, Q
  ``[23:16]``   antenna 1, I
  ``[31:24]``   antenna 1, Q
  ============  ==========================

Packet word (``in_config`` = 1)
  ============  ==========================
  bits          field
  ============  ==========================
  ``[31:30]``   op: 0 no operation, 1 write, 2 read, 3 carrier command
  ``[29:27]``   unit: 0 to 3 carrier, 4 top, 5 to 7 invalid
  ``[26:20]``   register address
  ``[19:0]``    write data, or the command
  ============  ==========================

  A carrier command (op 3) goes to a carrier unit and ignores the address. Its data is ``[11:10]`` = 1 for start and 2 for stop, and ``[9:0]`` the chip index of the carrier's next sample (start only). Bits ``[19:12]`` are ignored. A packet with an invalid unit, op 3 to unit 4, or a command code of 0 or 3 does nothing and counts in ``BAD_PACKET``.

Carrier start and the chip cadence
----------------------------------

A carrier is started by a start command. The next sample word of that carrier accepted after the command is its *anchor*: the on-time sample of the chip whose index within the half-slot is the command's chip index ``c0``. Nothing else marks a sample as on-time, so the front end must send the start command between the half-late sample of one chip and the on-time sample of the next.

Let ``t0`` be the anchor's acceptance cycle. Chip period ``p`` (p = 0, 1, ...) is the window of cycles ``t0 + 96p`` to ``t0 + 96p + 95``, and the chip index of period ``p`` is ``(c0 + p) mod 1024``. Within each window:

- the first sample of the carrier accepted in the window is the on-time sample ``s[2p]``;
- the second is the half-late sample ``s[2p+1]``;
- a third or later sample is dropped and counted in ``EXTRA``;
- a sample missing when the window ends is written as zero and counted in ``MISSING`` (0, 1 or 2 a window);
- an on-time sample accepted after the window's first cycle counts in ``LATE``.

So an on-time sample that arrives one cycle late is still the on-time sample of its chip, and one that arrives one cycle early is the third sample of the previous window. The ring never slips by half a chip.

Start refusal. A start command accepted up to edge 101 after the release of ``rst_n`` (edges numbered as in section "Resets"), during an MBIST run or in the 100 cycles after its end is refused at once and counts in ``REFUSED``, even when the carrier's next sample comes after that window. A start still pending when an MBIST run starts is cancelled and counts in ``REFUSED``. Only the clash is judged at the anchor. If the anchor's acceptance cycle lies at a multiple of 96 cycles from the anchor of another running carrier, the anchor is refused. The sample is dropped and the carrier stays stopped, its bit in ``CLASH`` is set, and the start counts in ``REFUSED``. Two running carriers therefore never have soft symbols due in the same cycle.

A start of a running carrier restarts it. A stop halts the carrier. Soft symbols due up to 4 cycles after a stop or restart command is accepted still leave, and none later. The carrier's chips in flight, its partial symbols and the rest of its retimer queue are discarded.

Half-slot structure
-------------------

A half-slot is 1,024 chips. By chip index:

=============  ===============
chips          content
=============  ===============
0 to 399       data
400 to 463     MAC, first half
464 to 559     pilot
560 to 623     MAC, second half
624 to 1023    data
=============  ===============

A data symbol is 16 chips starting at a chip index that is a multiple of 16 (25 symbols in each data part). A MAC symbol is the 128 chips 400 to 463 and 560 to 623 of one half-slot.

Output words
------------

Soft symbol (``out_config`` = 0)
  ============  ==========================
  bits          field
  ============  ==========================
  ``[11:0]``    I, or the value of a MAC symbol, two's complement
  ``[23:12]``   Q, two's complement (0 for a MAC symbol)
  ``[28:24]``   Walsh code k (data) or slot j (MAC)
  ``[29]``      0 data, 1 MAC
  ``[31:30]``   carrier
  ============  ==========================

Read-back (``out_config`` = 1)
  ============  ==========================
  bits          field
  ============  ==========================
  ``[19:0]``    register value
  ``[20]``      0
  ``[27:21]``   register address
  ``[30:28]``   unit
  ``[31]``      0
  ============  ==========================

``out_data`` is 0 whenever ``out_valid`` is 0.

Release rule
------------

Every soft symbol has a reference sample. For Walsh code k of the data symbol that starts at chip period m, it is the on-time sample of period m + k. For MAC slot j of a half-slot, it is the on-time sample of the period whose chip index is 560 + j. A soft symbol leaves with ``out_valid`` = 1 in cycle ``t0 + 96n + 49152``, where n is the period of its reference sample. This is the nominal cycle of the reference plus 512 chips, whether the sample arrived on time, late or not at all.

Symbols are produced only from chips equalized after the anchor: a data symbol whose first period would be before period 0 is skipped, and so is a MAC symbol whose chip 400 lies before period 0.

A read-back leaves in the first cycle that is at least 16 cycles after its read packet was accepted, in which no soft symbol is due and no earlier read-back is waiting. Up to 8 read-backs wait. A read-back that leaves in the cycle in which a read is accepted no longer counts among them. A read that finds 8 waiting is dropped and counts in ``RB_DROPPED``. A read-back and a soft symbol never meet in one cycle, because the symbol always has the cycle.

Register map
------------

Registers are 20 bits wide, and unused bits read 0. A write to a status counter clears it, whatever the data. ``LATE``, ``MISSING`` and ``EXTRA`` are kept across starts and stops. An unmapped address reads 0 and ignores writes.

Carrier unit (0 to 3), one set in each partition:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``MU``
     - rw ``[7:0]``
     - 0x40
     - NLMS step, mu = MU / 256
   * - 0x01
     - ``TARGET``
     - rw ``[7:0]``
     - 0x40
     - pilot amplitude T
   * - 0x02
     - ``PN_I``
     - rw ``[15:0]``
     - 0x0001
     - I short PN state at the anchor
   * - 0x03
     - ``PN_Q``
     - rw ``[15:0]``
     - 0x0001
     - Q short PN state at the anchor
   * - 0x08
     - ``STATUS``
     - ro
     - 0x44, and 0x40 once the taps are zeroed (four lanes)
     - ``[0]`` running, ``[1]`` training, ``[2]`` zeroing taps, ``[3]`` in-use tap set, ``[7:4]`` LANES
   * - 0x09
     - ``LATE``
     - ro, clear on write
     - 0
     - 16-bit saturating count
   * - 0x0A
     - ``MISSING``
     - ro, clear on write
     - 0
     - 16-bit saturating count
   * - 0x0B
     - ``EXTRA``
     - ro, clear on write
     - 0
     - 16-bit saturating count
   * - 0x0C
     - ``OUTPUT_CYCLES``
     - ro
     - 0
     - lane cycles that the output filter took for its last chip (32 at four lanes)
   * - 0x0D
     - ``NLMS_PASSES``
     - ro
     - 0
     - NLMS passes run over the last trained burst
   * - 0x0E
     - ``BURSTS``
     - ro, clear on write
     - 0
     - bursts trained since the carrier was started, 16-bit saturating

Top unit (4):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - ro
     - 0xCE042
     - design identifier
   * - 0x01
     - ``CARRIERS``
     - ro
     - 0
     - ``[3:0]`` running carriers
   * - 0x02
     - ``CLASH``
     - ro, clear on write
     - 0
     - ``[3:0]`` sticky: a start was refused for a phase clash
   * - 0x03
     - ``REFUSED``
     - ro, clear on write
     - 0
     - refused starts, 16-bit saturating
   * - 0x04
     - ``BAD_PACKET``
     - ro, clear on write
     - 0
     - ignored packets, 16-bit saturating
   * - 0x05
     - ``RB_DROPPED``
     - ro, clear on write
     - 0
     - dropped reads, 16-bit saturating
   * - 0x06
     - ``MAC_CLAMP``
     - ro, clear on write
     - 0
     - ``[3:0]`` sticky: a ``MAC_COUNT`` write above 16 was clamped
   * - 0x10 + c
     - ``MAC_COUNT[c]``
     - rw ``[4:0]``
     - 0
     - number of MAC slots of carrier c, at most 16
   * - 0x40 + 16c + j
     - ``MAC_INDEX[c][j]``
     - rw ``[6:0]``
     - 0
     - MAC index of slot j of carrier c

A ``MAC_COUNT`` write compares the whole 20-bit write data with 16. A value above 16 stores 16 and sets the carrier's bit in ``MAC_CLAMP``, so a write of 0x21 stores 16. Slots j below ``MAC_COUNT`` are enabled, and slot j references chip 560 + j.

Timing of register writes
-------------------------

Writes take effect in the cycle after acceptance, but the sequencer reads most registers only at fixed points, so the order of a write against the work in progress is defined as follows.

- ``MU`` and ``TARGET`` are read when the training of a burst starts. A write during training applies to the next burst.
- ``PN_I`` and ``PN_Q`` are read at the anchor. A write to a running carrier applies at its next start. The top keeps a copy of both for its descrambler, written by the same packet.
- ``MAC_COUNT[c]`` is read once, as slot 0 of chip 400 of a half-slot is despread, and holds for all 16 slots of that half-slot. ``MAC_INDEX[c][j]`` is read as slot j of chip 400 is despread, j cycles later. A write between chips 400 and 623 applies to the next half-slot.
- A read and a write of one register in successive packets are seen in packet order.

Training and the tap sets
-------------------------

Each partition zeroes both tap sets of both antennas after reset, when its group's MBIST test ends and at every start, and the in-use set is then set 0. A burst is trained when its 96 pilot chips and the regressors of all of them lie at or after period 0. Training runs ``NLMS_PASSES`` passes (2 at four lanes, 1 at three) as given in the plan (section "Datapath arithmetic"). The output filter switches to the newly trained set at the first chip of the same half-slot whose index is 400 or more. Every other chip is filtered with the set in use before it. ``STATUS[1]`` is set from the chip period of index 576 to that of index 770 (769 at three lanes) in every half-slot whose burst is trained. ``STATUS[3]`` reads 0 while the carrier is stopped, and so during an MBIST run.

Resets
------

Each clock domain has its own reset.

``rst_n``
  Asserted asynchronously. Released through two flip-flops on ``clk`` at the top and two more in each partition. If ``rst_n`` is first sampled high at edge 0, input words are accepted from edge 2 on. The minimum low time is 3 cycles of ``clk``. It clears the core: the carriers stop, the retimer and despreader empty, registers take their reset values, the taps are zeroed, and an MBIST run is aborted with its status cleared. It does not touch the TAP, its instruction or its data registers. A run bit left at 1 in the TAP does not start a new MBIST run after ``rst_n``. A run bit set in Update-DR before edge 2 counts as left at 1 and starts no run, so it must be set after edge 2. The zeroing of the taps after ``rst_n`` shows in bit 2 of each carrier's ``STATUS``, which a read accepted from edge 2 to edge 63 returns set and a read accepted at edge 64 or later returns clear.

``trst_n``
  Asserted and released asynchronously, with no synchronizer, so the TAP leaves Test-Logic-Reset on the first ``tck`` edge after release when TMS is low. The minimum low time is 40 ns (one ``tck`` period). It resets the TAP controller to Test-Logic-Reset, selects IDCODE and clears the MBIST run bit, which aborts a run in progress two to three ``clk`` cycles later and drops all BIST enables. It does not touch the core's traffic, except that the end of an aborted run has the effect of any end of a run.

Holding both resets together gives both effects.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001 and selects IDCODE after ``trst_n`` and in Test-Logic-Reset. There is no boundary register. Every data register is shifted least significant bit first, through one shift register that is loaded in Capture-DR and has no reset of its own. The run bit and the TAP's copy of the MBIST status are held outside it and are reset by ``trst_n``. Test-Logic-Reset reached by TMS also clears the run bit and aborts a run, as ``trst_n`` does.

The two tables below are also read by the MBIST simulation, which takes its instruction codes, register lengths and field positions from them and compares the IDCODE and the status it reads with their values.

.. csv-table:: Instructions and data registers
   :file: tap_registers.csv
   :header-rows: 1

.. csv-table:: Data register fields
   :file: tap_fields.csv
   :header-rows: 1

IDCODE and BYPASS have no reset, so their reset column gives the captured value. The IDCODE reads 0x1CE040D3 (version 1, part number 0xCE04, manufacturer field 0x069). MBIST_STATUS holds the status word that the MBIST controller last handed over to ``tck``, which is refreshed every few ``tck`` periods, so one capture always shows fields of one and the same word. Bits shifted into MBIST_STATUS are discarded.

The macro index gives a macro's bit in ``fail_map`` and is the value of ``first_fail``.

.. csv-table:: Macro indices
   :file: mbist_macros.csv
   :header-rows: 1

MBIST
-----

A run starts on a rising edge of the run bit, synchronized to ``clk``. It clears the status, stops all carriers, empties the retimer and the despreader, and runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) over 512 addresses on every macro through its BIST port, in two groups: carriers 0 and 1 with the two retimer macros, then carriers 2 and 3. A collar skips addresses beyond its macro's depth. The run ends about 10,280 cycles after the run bit reaches ``clk``, always within 10,400. While it runs, starts are refused and samples are dropped. Each partition zeroes its taps again when its group's test ends (carriers 0 and 1 about 5,140 cycles into the run), and starts are refused for 100 cycles after the run ends. Clearing the run bit during a run aborts it. Setting it again starts a new run.

A run is driven from the TAP as follows, starting in Test-Logic-Reset with ``rst_n`` released. An instruction scan goes from Run-Test/Idle with TMS 1, 1, 0, 0 to Shift-IR, shifts the 4 code bits with TMS 1 on the last, and returns with TMS 1, 0 through Update-IR. A data scan does the same with TMS 1, 0, 0 to Shift-DR.

1. Hold TMS low for one ``tck`` cycle to reach Run-Test/Idle.
2. Scan the MBIST_CTRL code 0b1000 into the instruction register.
3. Scan 1 into MBIST_CTRL. The run bit is set in Update-DR, and the run starts a few cycles of ``clk`` later.
4. Scan the MBIST_STATUS code 0b1001 into the instruction register.
5. Repeat 26-bit data scans of MBIST_STATUS until ``done`` reads 1. At 25 MHz one scan takes about 1.2 us, and a run takes about 90 us.
6. Take ``fail``, ``fail_map`` and ``first_fail`` from the last scan.
7. Scan MBIST_CTRL back in and shift 0 to clear the run bit. This captures 1 and leaves the status of a finished run unchanged.

For example, a run in which only the second tap macro of carrier 2 fails ends with ``done`` 1, ``fail`` 1, ``fail_map`` 0x00800 (bit 11) and ``first_fail`` 11.
