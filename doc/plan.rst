Lyrebird-CEQ plan
=================

Lyrebird-CEQ equalizes the four forward-link carriers of EV-DO Rev B in our handset modem, between the digital front end and the turbo decoder. Each carrier has its own partition, which stores one half-slot of samples from two receive antennas, trains a fractionally spaced NLMS equalizer of 64 half-chip taps per antenna on every 96-chip pilot burst, and filters the chips around the burst with the trained taps. The top level splits the input stream by carrier, descrambles and despreads the equalized chips into soft symbols, and releases every soft symbol exactly 512 chips after its reference sample, because the decoder's slot timing assumes that latency. The top also holds the configuration packet handler, the MBIST controller and an IEEE 1149.1 TAP. The kit is IHP SG13G2 and the core clock is 117.9648 MHz, 96 cycles per chip.

This document is the specification. What is seen at the ports and registers is given in *Lyrebird-CEQ interface*. The floorplan, power grid and clock tree are derived in *Lyrebird-CEQ physical design*.

Levels
------

The design has two levels. The partition is hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells, planned
     - own cells, synthesized
     - macros
   * - top
     - ``lyrebird_ceq``
     - 1
     - 12,000
     - 21,303
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (retimer)
   * - partition
     - ``ceq_carrier``
     - 4, ``u_carrier0`` to ``u_carrier3``
     - 17,000 each
     - 39,556 each
     - two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (rings), two ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (taps)

The planned figures add up to about 80,000 cells and 18 macros. The synthesized counts are those of ORFS synthesis without the ABC buffers (run record "CI and placement from a clean checkout"), and come to about 180,000 cells, so the plan's estimates are corrected to them. Most of the difference is arithmetic: the kit has no full-adder cell, so each lane's complex 16x8 multiplier takes about 2,300 cells, and the error and step unit, the normalizer's squarers and divider and the despreader's accumulator rings are of the same kind. The sign-off limits hold a ceiling at twice the first estimates (34,000 and 24,000 cells), and the synthesized netlist may hold 1.5 times that, so both levels stay within them. The partition's outline was frozen with the RTL and no longer follows the cell count (section "Floorplan").

The partition has one sizing parameter, ``LANES``, the number of complex MAC lanes. It is planned at 4, the most that the two tap macros can feed and the only value that meets the throughput goals (32 cycles per output chip and two NLMS passes per burst). Three is the fewest lanes we accept, and the partition must still build and work at three.

Floorplan
~~~~~~~~~

The partition outline was frozen with the RTL. It is given to the flow as numbers, a die of 1,652.16 x 1,098.72 um round a core of 1,650.24 x 1,096.20 um, and does not follow the netlist after the freeze. The starting utilization, 52% when the outline was set, is only reported, and the floorplan check holds it to within 0.01 of that figure. The two ring macros form a row along the north edge with their pins facing south, and the two tap macros a row along the south edge, flipped so that their pins face north. Both rows are pushed to the west edge, which leaves a free column of about 60 um along the east edge. Every partition port stands on the southern part of that edge, below its middle, with scan ports nearest the south-east corner. Antenna 0 is the west half and antenna 1 the east half. The logic fills the band between the rows, with the lanes against the tap pins, the sample windows against the ring pins, and the error, step and sequencer at the centre, within about 900 um of every lane.

The top places the partitions in two rows, ``R0`` at north-west, ``MY`` at north-east, ``MX`` at south-west and ``R180`` at south-east. A spine of top logic 499.68 um wide runs the full height between the partition columns, and every partition's east edge faces it, with the southern part of that edge, where the ports are, towards the band. Every partition origin stands on the top's routing grid, 0.48 um across and 0.42 um up, so that the partition pins meet the top's tracks. A band of top logic 199.92 um high runs between the rows, with the input path in its west half and the retimer pair in its east half. The band was first planned at about 170 um. At 170.10 um the 46 um channel under the retimer pair, which carries both macros' data pins and the output stage, overflowed at global route, so the band was widened to what the area goal leaves at this aspect, and the channel is now about 76 um. The spine is placement area over its whole height and reaches the test pins at the middle of the south edge. Samples and packets enter on the west edge of the band, and soft symbols leave on the east edge, level with the output stage under the retimer pair. The die is about 1.6:1, within 1.55 to 1.60:1, and at most 9.5 mm² (3,864.48 x 2,457.84 um, 1.572:1 and 9.498 mm² as floorplanned). No top signal crosses a partition. The power grid of each level is signed off in the power window of the peak, when all four carriers train and filter (section "Power").

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - source
   * - ``clk``
     - ``clk``
     - 8.4771 ns (117.9648 MHz, 96 x 1.2288 MHz), 40 ns in scan shift
     - the chip's core clock, or the tester through the chip's test port in shift
   * - ``tck``
     - ``tck``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - the chip's JTAG port

Setup is timed at the slow corner (1.08 V, 125 C) with maximum RC, and hold at the slow corner and at the fast corner (1.32 V, -40 C) with minimum RC. Every path carries a 5% derate for on-chip variation, 0.25 ns of setup uncertainty and 50 ps of hold uncertainty. Every mode closes at both corners.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``tck``
     - case analysis
     - what is timed
   * - ``func``
     - 8.4771 ns
     - 40 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
     - mission traffic and register access
   * - ``shift``
     - 40 ns
     - 40 ns, in phase with ``clk``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan chains and lockup latches
   * - ``capture``
     - 8.4771 ns
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 0
     - at-speed capture, resets driven from the port
   * - ``mbist``
     - 8.4771 ns
     - 40 ns
     - ``test_mode`` = 0, ``scan_en`` = 0, the MBIST enable register at 1
     - the BIST ports of all 18 macros
   * - ``jtag``
     - 8.4771 ns
     - 40 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
     - the TAP, its data registers and their crossings into ``clk``

The partition has the first four modes only, because ``tck`` does not enter it.

Port budgets
~~~~~~~~~~~~

The top's ports are timed against these budgets. Inputs are driven by ``sg13g2_buf_4`` and outputs see 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - reason
   * - ``in_valid``, ``in_carrier``, ``in_config``, ``in_data``
     - ``clk``
     - input delay 0 to 3.4 ns
     - the front end is adjacent
   * - ``out_valid``, ``out_config``, ``out_data``
     - ``clk``
     - output delay 0 to 4.2 ns
     - the decoder is across the die
   * - ``tdi``, ``tms``
     - ``tck`` rising
     - input delay 0 to 16 ns
     - chip JTAG port
   * - ``tdo``
     - ``tck`` falling
     - output delay 0 to 18 ns
     - chip JTAG port
   * - ``scan_in``
     - ``clk`` in ``shift``
     - input delay 0 to 16 ns
     - chip test port
   * - ``scan_out``
     - ``clk`` in ``shift``
     - output delay 0 to 18 ns
     - chip test port

Every partition port is registered at both ends (section "Partition ports"), so each path between the levels is one cycle from flop to flop.

Resets
~~~~~~

What each reset does, and its minimum length, is specified in the interface (section "Resets"). In the RTL, ``rst_n`` passes two flops at the top, and each partition passes the top's synchronized reset through two more, so a partition leaves reset two cycles after the top. The top has at least two register stages between ``in_`` and any partition port (the west-edge input register and the second input stage), so a word accepted at edge 2 reaches a partition's port registers at edge 4, its first edge out of reset. With ``test_mode`` at 1 the synchronizers are bypassed and the port drives every reset, which lets capture test them. ``trst_n`` reaches the TAP controller, the instruction register and the TCK data registers directly, for assertion and release.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - ``rst_n`` release
     - port to ``clk``
     - reset synchronizer, two flops at the top and two in each partition
   * - MBIST run bit
     - ``tck`` to ``clk``
     - two-flop synchronizer and an edge detector, all three flops reset to 1 by ``rst_n``
   * - MBIST status, 26 bits
     - ``clk`` to ``tck``
     - held copy with a request and acknowledge pair, each through two flops (section "MBIST")
   * - ``trst_n``
     - port to ``tck``
     - none, asserted and released directly

Because the run-bit synchronizer and the edge detector both come out of reset at 1, a run bit left at 1 in the TAP does not look like a rising edge after ``rst_n``, so no MBIST run starts.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge and runs along the band to the centre of the die, where the four partition clock pins are. The top's tree allows for the latency that the partition views give. Each SRAM has ``A_CLK`` and ``A_BIST_CLK`` tied together and fed from an early branch, about 0.5 ns ahead of the flops at the slow corner. IHP's fanout limit of 8 binds the tree. Clock gates (``sg13g2_slgcp_1`` behind the ``ceq_clock_gate`` wrapper, with ``scan_en`` as test enable) stop the training datapath outside training, the normalizer, the MAC despreader and the MBIST collars when they are idle. The tree itself is derived in the physical design document.

.. list-table::
   :header-rows: 1

   * - path at the slow corner
     - figure
     - consequence
   * - 512x64 ``A_DOUT``, clock to output
     - 6.42 to 6.56 ns
     - about 1.3 ns left with derate and uncertainty, so it is registered at the macro pins and the SRAM clock runs early
   * - 64x64 and 256x64 ``A_DOUT``
     - 5.15 to 5.29 ns
     - about 2.6 ns left, registered at the pins
   * - SRAM ``A_DIN`` and ``A_ADDR`` hold
     - 0.53 to 1.05 ns (0.34 to 0.41 ns fast)
     - mostly absorbed by the early SRAM clock, a delay cell remains on some ``A_DIN`` bits
   * - ``out_`` ports
     - 8.4771 - 4.2 - 0.25 = 4.03 ns from the ``clk`` edge at the pin
     - the output flops at the east edge must reach their clock in under about 3 ns
   * - ``tdo``
     - 20 - 18 - 0.25 = 1.75 ns after the falling ``tck`` edge
     - the last TDO flop sits at its pin on a short ``tck`` branch
   * - ``scan_out`` in ``shift``
     - 40 - 18 - 0.25 = 21.75 ns
     - met by a rising-edge top flop beside each pin

How a carrier is processed
--------------------------

Chip periods
~~~~~~~~~~~~

A carrier is started by a start command that names the chip index of its next sample, and that sample becomes its anchor (interface, section "Carrier start and the chip cadence"). From the anchor on, the carrier works in chip periods of 96 cycles. In each period the partition receives the on-time and the half-late sample of one chip, writes them to its rings, and forms one equalized chip 440 chips older. The sequencer counts the chip index within the half-slot, which tells it where the pilot burst and the MAC chips lie (interface, section "Half-slot structure").

The four carriers run on their own anchors, so their periods start in different cycles. A start of a running carrier acts as a stop followed by the start. The carrier's chips in flight, partial symbols and queued soft symbols are discarded, and the taps are zeroed at the new anchor.

Rings
~~~~~

Each antenna's ring is one 512x64 macro holding the last 1,024 chips, exactly one half-slot. Sample h of the half-slot (h = 2 x chip index for the on-time sample, plus 1 for the half-late one) sits in word h >> 2, in bits ``[16(h mod 4) + 15 : 16(h mod 4)]`` with I in the low byte. So the word address is the chip index halved, and the ring wraps with the half-slot. The ring writer writes a word every second period, once the window of its second chip has closed, with zero for a missing sample. ``A_BM`` of the rings is tied high.

A sample window reads 17 words for the 64 samples of one regressor, because a regressor need not start on a word boundary, and hands each lane the sample of its tap. The windows read every sample from before period 0 as zero, whatever the ring holds. This is what keeps ring contents left by power-up, an earlier start or an MBIST run out of the datapath. The oldest sample the output filter reads is 456 chips old (D = 440 plus the 16 chips that a regressor reaches back), well inside the ring.

Tap sets
~~~~~~~~

Each tap macro holds one antenna's two tap sets, addressed {set, tap pair} as given in section "Datapath arithmetic". At any time one set is in use by the output filter (``STATUS[3]``) and the other belongs to training. The tap writer zeroes all 64 words of both macros after reset, when ``bist_en`` falls and at every anchor, which takes 64 cycles, and the in-use set is then 0.

For the lanes, the 128 taps of both antennas form one joint stream. Tap 2p + h of antenna a (h = 0 or 1) is joint tap j = 4p + 2a + h, so one read of word p in both macros delivers joint taps 4p to 4p + 3. Lane i takes every joint tap with j mod ``LANES`` = i. At four lanes each lane always takes the same half of the same macro's word, so lanes 0 and 1 serve antenna 0 and lanes 2 and 3 antenna 1. At three lanes every lane takes taps from both macros, and a small staging buffer holds the taps that a read delivers ahead of use. Updated taps are then written back as 32-bit halves under ``A_BM``, because the two taps of a word can finish in different cycles.

Chip-period schedule
~~~~~~~~~~~~~~~~~~~~

In each period the lanes first form the output chip from the in-use set, which reaches ``chp_`` in cycle 48 of the period, and then run one step of the NLMS pass described in section "NLMS passes". A step updates each tap with the pending scaled error and then multiplies the new tap with the current pilot chip's regressor, so every tap costs one read, one write and two lane cycles. Both macros are single-port, and at four lanes the reads and writes of the training step and the output filter's reads fill all 96 cycles.

.. list-table::
   :header-rows: 1

   * - resource, in one period
     - 4 lanes
     - 3 lanes
   * - each lane, output filter
     - 32 cycles
     - 43 cycles
   * - each lane, training
     - 64 cycles, one step (32 updates and 32 products)
     - 53 cycles, about 0.6 of a step (a step takes 86)
   * - each tap macro, output filter
     - 32 reads of the in-use set
     - 32 reads of the in-use set
   * - each tap macro, training
     - 32 reads and 32 writes
     - about 20 reads and 26 writes (32 reads and 42 or 43 writes per step, some of them half words)
   * - each tap macro, total
     - 96 of 96
     - about 78 of 96
   * - each ring
     - 17 reads for the output, 17 for training, one write every second period
     - 17 reads for the output, about 11 for training, one write every second period

At four lanes the first step of the second pass needs two regressors, the last pilot chip's for the pending update and the first pilot chip's for the products, so it reads 34 ring words for training instead of 17. At three lanes a step does not fit in one period, so each step spans two periods (22 lane cycles in the first, 21 in the second) and one pass runs per burst. The pass takes 194 periods, from the period of chip 576 to that of chip 769. Packing steps across period edges would bring it near the 156 periods that the lane cycles allow, but no output depends on it, because the set switch at chip 840 still has 71 chips of margin.

NLMS loop
~~~~~~~~~

The recursion is the one loop that no pipelining can stretch. From the last product of a pilot chip, the scaled error must be registered in every lane within 6 cycles, and both antennas' taps update from that one error before the next pilot chip is filtered.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - work
   * - 0
     - lanes
     - last product of the pilot chip registered
   * - 1
     - lanes
     - product added into each lane's sum
   * - 2
     - lanes to centre
     - the lane sums registered at the error unit, up to 900 um away
   * - 3
     - error
     - four sums added, ``rnd_12``, difference from the pilot reference, ``sat12``
   * - 4
     - step
     - e times the 32-bit gain MU x r, partial products registered
   * - 5
     - step
     - final sum, ``rnd_20`` and ``sat16`` give g
   * - 6
     - centre to lanes
     - g registered in every lane, up to 900 um away

Each of the two long hops has a whole cycle for its wire. The normalizer keeps the regressor energy as a running sum, adding ``I^2 + Q^2`` of the four newest samples and dropping the four oldest each period, and computes r for the next pilot chip during the current step. The gain MU x r is therefore ready before the loop needs it, and neither the reciprocal nor ``MU`` is in the loop. At four lanes the loop is hidden, since the next step starts only after the next period's 32 output cycles. The partition RTL asserts the 6-cycle bound.

Training and the set switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The burst of a half-slot lies at chips 464 to 559. The regressor of its last pilot chip ends with the on-time sample of chip 575, so training starts in the period of chip 576. At four lanes each pass takes 96 periods, and the new set is ready after the final update in the period of chip 768. At three lanes the single pass ends in the period of chip 769.

The output filter runs D = 440 chips behind the input. It reaches chip 400 of the same half-slot, the first MAC chip, in the period of input chip 840, and switches to the new set there. Both halves of every MAC symbol are therefore filtered with one set. The trained taps then serve the MAC chips around the burst and the 800 data chips that follow it. The next burst's training starts at chip 576 of the next half-slot and writes the set that went out of use at the switch.

.. list-table::
   :header-rows: 1

   * - input chip of half-slot k
     - event
   * - 464 to 559
     - pilot burst arrives
   * - 576
     - training starts, reading the in-use set and writing the other
   * - 672
     - second pass starts
   * - 768
     - final update, new set ready (769 at three lanes)
   * - 840
     - the output filter reaches chip 400 of half-slot k and switches sets
   * - 576 of half-slot k + 1
     - the next training starts on the set that went out of use

The switch needs D of at least 369 chips, so that the new set is ready before chip 400 is filtered (400 + D > 768). The upper bound on D comes from the retimer (section "Latency and the retimer"), and we take the largest value it allows, 440, which leaves training 72 chips of margin at four lanes and 96 at three.

Datapath arithmetic
-------------------

This section fixes every number that a soft symbol depends on. The reference model (``model/``) implements it line by line, and the RTL must match it bit for bit. ``>>>`` is an arithmetic shift right, ``sat_n`` clamps to the n-bit two's complement range, and ``rnd_s(v)`` is ``(v + 2^(s-1)) >>> s``. Complex values are pairs of integers, and every operation applies to the I and Q parts alike unless a formula says otherwise.

Samples and regressors
~~~~~~~~~~~~~~~~~~~~~~

Each antenna a (0 or 1) has a sample sequence ``s_a[h]`` indexed by half-chip h = 2p (on-time) and 2p + 1 (half-late) of chip period p. Samples before period 0 are zero. The regressor of period n on antenna a is

    x_{a,n}[k] = s_a[2n + 32 - k],  k = 0 .. 63

so tap 0 meets the on-time sample of period n + 16 and tap 63 the half-late sample of period n - 16.

Taps are I16/Q16 with 14 fractional bits. Tap k of antenna a sits in word k >> 1 of tap macro a, in bits ``[31:0]`` for even k and ``[63:32]`` for odd k, with I in the low half of each. The word address is {set, k >> 1}.

Filter
~~~~~~

    y_n = sum over a, k of w_a[k] * x_{a,n}[k]   (complex, full precision)

    z_n = sat16(rnd_12(y_n))                       (equalized chip, I and Q)

The equalizer lag D is 440 chips: the partition presents z_n on its ``chp_`` port in cycle a + 96 (n + 440) + 48, where a is the cycle in which the anchor appeared on its ``smp_`` port.

Pilot reference and error
~~~~~~~~~~~~~~~~~~~~~~~~~

The short PN generators (one for I, one for Q) each hold a 15-bit shift register S and a hold bit H, loaded from ``PN_I`` or ``PN_Q`` (``[14:0]`` = S, ``[15]`` = H) at the anchor. S[j] is the output of j + 1 chips ago. In each chip period the generator gives one bit b:

- if S[13:0] = 0 and H = 0: b = 0 and H becomes 1, S is unchanged (the inserted zero);
- otherwise b = f(S), S becomes {S[13:0], b} and H becomes 0.

f is the exclusive or of S[1], S[5], S[6], S[7], S[9], S[14] for I (x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1) and of S[2], S[3], S[4], S[8], S[9], S[10], S[11], S[14] for Q (x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1). The bits of period p are those given in the step from period p to p + 1, so period 0 uses the loaded state. The period of both sequences is 32,768.

For pilot chip n with PN bits (bI, bQ), the reference is d_n = (T (1 - 2 bI), T (1 - 2 bQ)) with T = ``TARGET``, and

    e_n = sat12(d_n - rnd_12(y_n))

Step and scaled error
~~~~~~~~~~~~~~~~~~~~~

    E_n = sum over a, k of (I^2 + Q^2) of x_{a,n}[k]
    r_n = floor((2^32 - 1) / max(E_n, 256))        (24 bits)
    g_n = sat16(rnd_20(e_n * MU * r_n))             (scaled error, I and Q)

Tap update
~~~~~~~~~~

An update of tap w with scaled error g and sample x is

    u = g * conj(x) = (gI xI + gQ xQ, gQ xI - gI xQ)
    w = sat16(w + rnd_8(u))

NLMS passes
~~~~~~~~~~~

The pilot chips of a burst are numbered i = 0 to 95 (chip indices 464 to 559), and n_i is the period of pilot chip i. A pass is 96 steps. Step i of a pass first updates every tap with the pending scaled error and its regressor, if one is pending, and then forms y, e and g of pilot chip i from the updated taps:

    for each tap: if pending: w = update(w, g_prev, x_prev[k])
    y = sum of w * x_{n_i}
    g_prev = g_{n_i}, x_prev = x_{n_i}, pending = 1

The first pass starts from the in-use set with nothing pending. The second pass continues with the taps and the pending error that the first left. After the last pass, one more update applies the pending error. The result, after 192 updates at four lanes or 96 at three, becomes the new set. ``MU`` and ``TARGET`` are read once, when the first step starts.

Descrambling and despreading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top runs its own copy of the short PN generators of each carrier, from the same ``PN_I`` and ``PN_Q`` values, so chip n is descrambled with the PN bits of period n. With pI = 1 - 2 bI and pQ = 1 - 2 bQ:

    v_n = (zI pI + zQ pQ, zQ pI - zI pQ)          (17 bits each)

A data symbol that starts at period m gives 16 soft symbols, one for each Walsh code k, with W16_k[c] = (-1)^popcount(k AND c):

    S_k = sum over c = 0 .. 15 of W16_k[c] * v_{m+c}
    out = (sat12(rnd_4(S_k.I)), sat12(rnd_4(S_k.Q)))

MAC slot j with MAC index i = ``MAC_INDEX[c][j]`` is covered by the 128-ary Walsh function of floor(i / 2), on the I part of v for even i and on the Q part for odd i, as in IS-856 (3GPP2 C.S0024, *cdma2000 High Rate Packet Data Air Interface Specification*, section "Forward MAC Channel"). With the 128 MAC chips of the half-slot numbered c = 0 to 127 (chip indices 400 to 463, then 560 to 623) and W128_w[c] = (-1)^popcount(w AND c):

    M_j = sum over c of W128_{floor(i/2)}[c] * v_c (I part for even i, Q part for odd i)
    out = (sat12(rnd_5(M_j)), 0)

The despreading delay d is 8 chips. A data symbol is written to the retimer by the time of its chip 15 plus D + d = 448 chips, and a MAC symbol by chip 623 + 448 = 1071, one chip before its first release.

Latency and the retimer
-----------------------

Every soft symbol leaves exactly 49,152 cycles (512 chips) after the nominal cycle of its reference sample (interface, section "Release rule"). The equalizer and the despreader must have the symbol in the retimer before then, and the retimer holds it until its cycle comes.

Let L = D + d. The partition presents chip n on ``chp_`` in period n + D, and the top takes at most d more chips to descramble it, complete the symbol, round it and write it. So a symbol whose last chip is n is in the retimer during period n + L. The bounds on L follow from the half-slot:

- A data symbol that starts at chip m has its last chip at m + 15 and is written during period m + 15 + L. Its code k is due in the first cycle of period m + k + 512, so it waits 497 - L + k chips.
- The MAC symbols' last chip is 623, and slot j is due in the first cycle of period 1072 + j. They must be written during period 1071 at the latest, so L is at most 448.
- A carrier's queue holds at most 512 - L data entries plus its MAC entries, of which there are at most M = 16. The queue has 128 entries, so L must be at least 384 + M = 400.
- The set switch needs D of at least 369 chips (section "Training and the set switch").

The window is therefore 400 to 448. We take L = 448 (D = 440, d = 8), its upper end, which keeps the queues shortest and gives training the most margin. Note that 448 is the last value that works, because at 449 the MAC symbols could be written as late as period 1072, whose first cycle is when slot 0 is due. The top has about 810 cycles from the cycle in which chip 623 leaves a partition (cycle 48 of period 1063) to the release of slot 0, and that includes the retimer's read ahead of release.

.. list-table::
   :header-rows: 1

   * - entries in one carrier's queue at L = 448
     - at most
   * - data, four symbols written 16 chips apart, each entry waiting 49 to 64 chips
     - 64
   * - MAC, written during period 1071, leaving in periods 1072 to 1087
     - 16
   * - both together (the first-half data symbols have all left by period 911, and the next data symbol is written during period 1087, when at most one MAC entry remains)
     - 17
   * - largest
     - 64 of 128

The retimer keeps one FIFO per carrier in the two 256x64 macros, carriers 0 and 1 in the first and carriers 2 and 3 in the second, with 128 entries each. An entry holds the 32-bit output word and the period of its release. Within one carrier the symbols are written in release order (first-half data symbols, then the MAC symbols, then second-half data symbols), so each FIFO is released from its head. The retimer reads a head a few cycles before its release cycle, registers ``A_DOUT`` at the macro pins, and the output stage drives the word in exactly its cycle. Each macro sees at most two reads per period and writes in bursts of 16 (one data symbol, or the MAC symbols), which a single port serves with room to spare.

No two soft symbols are ever due in one cycle. Within a carrier each period is the reference of at most one symbol (data codes refer to chips 0 to 399 and 624 to 1023, MAC slots to chips 560 to 575), so its releases fall in distinct periods, always at the phase of its anchor. Between carriers, the clash rule refuses an anchor that lies a multiple of 96 cycles from the anchor of another running carrier, so running carriers have distinct phases. Read-backs take the cycles in which no symbol is due.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - placed
   * - port registers
     - register every ``smp_``, ``chp_``, ``cfg_`` and ``bist_`` port
     - at the ports, south-east corner
   * - reset synchronizer
     - two flops on the top's synchronized ``rst_n``, bypassed in test mode
     - at the ports
   * - ring writer
     - packs four samples per antenna into a word, zero for a missing sample, and writes both rings every second period
     - under the ring pins
   * - sample windows (2)
     - each reads one ring, registers ``A_DOUT`` at the pins, reads samples before period 0 as zero and hands each lane the sample of its tap
     - against the ring pins
   * - MAC lanes (``LANES``)
     - one complex 16x8 multiplier, an accumulator and a tap update adder each, used for both filtering and the update
     - against the tap pins, lane 0 under ``A_DOUT[31:0]`` and lane 1 under ``A_DOUT[63:32]`` of tap macro 0, lanes 2 and 3 likewise under tap macro 1
   * - error and step
     - adds the lane sums, forms e and g, and registers g in every lane
     - centre of the band
   * - normalizer
     - running regressor energy, the reciprocal r one step ahead, and the gain MU x r
     - centre of the band
   * - pilot reference
     - the two short PN generators, loaded at the anchor, with the pilot bits kept for both passes
     - centre of the band
   * - tap writer
     - zeroes both sets, packs updated taps into words and drives ``A_BM``
     - along the tap pins
   * - sequencer
     - chip index, period schedule, pass count, set switch, status counters, and the assertion on the 6-cycle loop
     - centre of the band
   * - registers
     - the carrier unit's registers (interface, section "Register map"), read and written over ``cfg_``
     - near the ports
   * - MBIST collar
     - drives the four macros' BIST ports from the broadcast command, skips addresses beyond a macro's depth, compares the registered ``A_DOUT`` with the background and keeps one sticky fail bit per macro
     - beside the macro pins

The macros' own BIST ports carry MBIST traffic, selected by ``A_BIST_EN`` inside the macro, so no test multiplexer sits in the functional paths, the NLMS loop included. ``A_BIST_BM`` is tied high, ``A_DLY`` is tied to 1 and ``A_BM`` of the rings is tied high.

Partition ports
---------------

Every input and output of ``ceq_carrier`` is registered at its edge (except ``clk``, ``rst_n`` and the static test inputs), so a signal crosses between the top and a partition in one cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, reset (synchronized again inside)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - chain segments, ``scan_out`` tied low in the RTL
   * - ``smp_valid``
     - in
     - 1
     - a sample of this carrier
   * - ``smp_start``
     - in
     - 1
     - with ``smp_valid``: this sample is the anchor
   * - ``smp_stop``
     - in
     - 1
     - stop the carrier
   * - ``smp_chip``
     - in
     - 10
     - chip index of the anchor, with ``smp_start``
   * - ``smp_data``
     - in
     - 32
     - the sample word
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - register access
   * - ``cfg_addr``
     - in
     - 7
     - register address
   * - ``cfg_wdata``
     - in
     - 20
     - write data
   * - ``chp_valid``
     - out
     - 1
     - an equalized chip
   * - ``chp_data``
     - out
     - 32
     - z_n, I in ``[15:0]``, Q in ``[31:16]``
   * - ``chp_rvalid``
     - out
     - 1
     - read data
   * - ``chp_rdata``
     - out
     - 20
     - read data, 3 cycles after ``cfg_valid``
   * - ``bist_en``
     - in
     - 1
     - BIST mode for all four macros
   * - ``bist_clear``
     - in
     - 1
     - clear the fail bits
   * - ``bist_write``, ``bist_read``
     - in
     - 1
     - March operation
   * - ``bist_addr``
     - in
     - 9
     - address, skipped where beyond a macro's depth
   * - ``bist_data``
     - in
     - 1
     - data background, all bits equal
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bit of each macro: ring 0, ring 1, tap 0, tap 1

The top sends ``smp_start`` only for an anchor it has accepted (its start command accepted outside the refusal windows and its phase free), so the partition never refuses an anchor. ``smp_stop`` is also sent for every carrier at the start of an MBIST run. The partition zeroes its taps after reset, when ``bist_en`` falls and at every anchor, which takes 64 cycles and ends long before the taps are first read. The top's 100-cycle refusal window after reset and after a run covers the zeroing.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - placed
   * - reset synchronizer
     - two flops on ``rst_n``, bypassed in test mode
     - near the ``rst_n`` pin
   * - input stage
     - registers ``in_`` at the edge, registers all 36 bits again in a second stage, splits samples by carrier tag, decides anchors, refusals and clashes in stream order, and passes packet words to the packet handler
     - west edge, second stage spread along the west half of the band
   * - packet handler
     - decodes packets, writes and reads the top and partition registers, queues up to 8 read-backs
     - centre of the band, with its registers along the spine
   * - PN descrambler
     - one pair of short PN generators per carrier, loaded from the top's copy of ``PN_I`` and ``PN_Q`` at the anchor and stepped once per equalized chip
     - band, east of the centre
   * - Walsh despreader
     - a 16-point fast Walsh transform for data symbols and 128-chip accumulators for the enabled MAC slots, shared by the four carriers
     - band, east of the centre
   * - retimer
     - one FIFO per carrier in the two 256x64 macros, each symbol released in its exact cycle
     - upper part of the band's east half, macros side by side with pins facing south
   * - output stage
     - soft symbols first, read-backs in free cycles, registers ``out_``
     - east edge
   * - MBIST controller
     - March C- on all 18 macros in two groups, the broadcast command, the fail map and first failing macro, and the status copy for the TAP
     - spine
   * - TAP
     - 1149.1 controller, instruction register and the data registers of IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS
     - spine, near the test pins
   * - test-port logic
     - the top lockup latches and the last flop of each chain beside its ``scan_out`` pin
     - spine and band

The input stage judges a start command as it arrives, and refuses it at once (``REFUSED``) if the command was accepted in a refusal window, wherever the carrier's next sample falls. A start that is not refused stays pending until the next sample of its carrier, and only the clash is judged there. The start is refused with the carrier's ``CLASH`` bit, and counted in ``REFUSED``, if the sample's cycle lies a multiple of 96 cycles from the anchor of another running carrier. Otherwise the sample goes to the partition with ``smp_start`` and the command's chip index. A later start for the same carrier replaces a pending one, and a stop or the start of an MBIST run cancels it.

The descrambler takes its PN state at the anchor, as the partition does, so a write of ``PN_I`` or ``PN_Q`` to a running carrier applies at its next start at both levels. The despreader must accept one equalized chip in every cycle, from any carrier, because the clash rule keeps the carriers' chips in distinct cycles but not apart, and two carriers' chips can arrive in consecutive cycles.

Unit area
---------

The flow synthesizes each level flat, so its report gives one area per level. For the area of each unit we run a second, hierarchical synthesis of both levels that keeps every module and is used for nothing else. It reads the RTL files of the level's design description with the flow's settings (slang front end, ABC area script at 8,477 ps, the platform's don't-use cells excluded), maps to the kit's typical Liberty (sg13g2_stdcell_typ_1p20V_25C) and the macros' typical views, and counts each module's own cells. A row adds up every instance of a unit and leaves out the units inside it, and each SRAM macro type has its own row, so the shares add up to 100%. The wrapper rows (``ceq_sram_512x64`` and the like) hold only tie cells. Figures are from synthesis, before scan insertion, placement buffering and the clock tree.

The tables below are generated by ``python3 scripts/unit_area.py``, which writes them under its work folder, and were copied here unchanged.

.. list-table:: ceq_carrier
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area (um²)
     - share
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 2
     - 300,205
     - 32.0%
   * - ``ceq_mac_lane``
     - 4
     - 21,084
     - 220,879
     - 23.5%
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2
     - 2
     - 100,978
     - 10.8%
   * - ``ceq_error_step``
     - 1
     - 6,883
     - 78,356
     - 8.3%
   * - ``ceq_sample_stream``
     - 6
     - 4,986
     - 69,009
     - 7.4%
   * - ``ceq_normalizer``
     - 1
     - 3,261
     - 41,356
     - 4.4%
   * - ``ceq_tap_writer``
     - 1
     - 2,246
     - 35,941
     - 3.8%
   * - ``ceq_sequencer``
     - 1
     - 1,828
     - 24,201
     - 2.6%
   * - ``ceq_sample_window``
     - 2
     - 758
     - 15,760
     - 1.7%
   * - ``ceq_ring_writer``
     - 1
     - 999
     - 15,744
     - 1.7%
   * - ``ceq_registers``
     - 1
     - 746
     - 12,507
     - 1.3%
   * - ``ceq_pilot_reference``
     - 1
     - 586
     - 8,811
     - 0.9%
   * - ``ceq_port_registers``
     - 1
     - 211
     - 7,715
     - 0.8%
   * - ``ceq_mbist_collar``
     - 1
     - 613
     - 6,564
     - 0.7%
   * - ``ceq_carrier``
     - 1
     - 27
     - 249
     - 0.0%
   * - ``ceq_reset_sync``
     - 1
     - 7
     - 145
     - 0.0%
   * - ``ceq_clock_gate``
     - 3
     - 3
     - 93
     - 0.0%
   * - ``ceq_sram_512x64``
     - 2
     - 2
     - 15
     - 0.0%
   * - ``ceq_sram_64x64``
     - 2
     - 2
     - 15
     - 0.0%
   * - total
     -
     - 44,246
     - 938,541
     - 100.0%

.. list-table:: lyrebird_ceq
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area (um²)
     - share
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 2
     - 186,361
     - 32.6%
   * - ``ceq_despreader``
     - 1
     - 5,875
     - 173,355
     - 30.3%
   * - ``ceq_packet_handler``
     - 1
     - 4,961
     - 83,237
     - 14.6%
   * - ``ceq_descrambler``
     - 1
     - 4,350
     - 54,926
     - 9.6%
   * - ``ceq_retimer``
     - 1
     - 2,117
     - 36,938
     - 6.5%
   * - ``ceq_input_stage``
     - 1
     - 743
     - 15,642
     - 2.7%
   * - ``ceq_mbist_controller``
     - 1
     - 405
     - 6,889
     - 1.2%
   * - ``ceq_tap``
     - 1
     - 350
     - 6,840
     - 1.2%
   * - ``ceq_retimer_collar``
     - 1
     - 348
     - 3,752
     - 0.7%
   * - ``ceq_output_stage``
     - 1
     - 145
     - 2,803
     - 0.5%
   * - ``ceq_sync``
     - 3
     - 8
     - 308
     - 0.1%
   * - ``lyrebird_ceq``
     - 1
     - 25
     - 196
     - 0.0%
   * - ``ceq_clock_gate``
     - 5
     - 5
     - 154
     - 0.0%
   * - ``ceq_reset_sync``
     - 1
     - 7
     - 145
     - 0.0%
   * - ``ceq_sram_256x64``
     - 2
     - 2
     - 15
     - 0.0%
   * - ``ceq_carrier``
     - 4
     - 
     - black box
     - 
   * - total
     -
     - 19,343
     - 571,561
     - 100.0%

The partition adds up to 938,541 um², 3.5% below the flow's flat synthesis report (972,825 um²). The difference is mostly buffering, since ABC buffers the flat partition as one network and places 108,693 um² of buffers there against 33,345 um² here. The hierarchical run has 35,969 um² more logic and 104 more flops, because nothing is optimized across a module boundary. The top adds up to 571,561 um², 0.6% above its flat report (568,047 um²). Both top figures leave out the four partitions, which the top reads as black boxes, so the chip's standard cells and macros add up to about 571,561 + 4 x 938,541 = 4,325,725 um² at synthesis.

Test
----

Scan chains
~~~~~~~~~~~

There are 16 scan chains, one per scan pair of the chip's test port. Each partition is cut into 16 segments of equal length (to within one flop), which start and end at its scan pins on the east edge, nearest the band, and end in a lockup latch on the partition's clock. The scan ports stand in the partition RTL with ``scan_out`` tied low, so that its LEF and RTL agree. Scan flops are swapped in and the chains stitched by placement after global placement. Chain k runs as follows.

.. list-table::
   :header-rows: 1

   * - part of chain k
     - elements
     - clock
   * - ``scan_in[k]``, middle of the south edge
     - top flops of the spine's west half, south of the band
     - top
   * - before the south-west partition
     - a top lockup latch in front of its scan inputs
     - top
   * - south-west partition
     - segment k, ending in its lockup latch
     - south-west
   * - across to the north-west partition
     - top flops along the band's west arm, then a top lockup latch
     - top
   * - north-west partition
     - segment k, ending in its lockup latch
     - north-west
   * - across to the north-east partition
     - top flops of the spine from the band's south edge to the north edge, then a top lockup latch
     - top
   * - north-east partition
     - segment k, ending in its lockup latch
     - north-east
   * - across to the south-east partition
     - top flops along the band's east arm, round the retimer pair, then a top lockup latch
     - top
   * - south-east partition
     - segment k, ending in its lockup latch
     - south-east
   * - down the spine
     - top flops of the spine's east half, south of the band
     - top
   * - ``scan_out[k]``
     - last element, a rising-edge top flop beside the pin
     - top

A lockup latch is an ``sg13g2_dllrq_1`` with its reset tied off. It is transparent while its clock is low, so it passes the bit from the last flop half a cycle later and gives the next clock branch half a cycle of hold margin. A latch stands wherever a chain leaves one clock branch for another (the top, a partition, or ``tck``), always on the clock of the side it leaves. So every partition entry has a top lockup latch in front of it, and every segment ends in one of its partition's. Chain 15 also carries the TCK-domain data registers, between a latch on ``clk`` before them and a latch on ``tck`` after them.

No hop is longer than 150 um, and where a chain passes a pin the pin-to-cell distances count too. The chains leave and enter every partition on its east edge, so each crossing between partitions runs through the spine or along the band, and the top's flops there serve as stepping stones. Hops are planned at 125 um. Where no top flop lies within that reach, stepping latches on ``clk`` are spaced evenly along the hop. A bit passes any number of them in the same low phase, so they add no shift cycle. Their number follows from the placement, so it is not planned here. The top's placement stage log gives it for each build, and the run record of the routed top for the final one.

No chain is more than 5% longer than the shortest. The partition segments are equal, so the top's flops even the chains out. The top flops of each region are shared among the chains, and the largest region makes up each chain's total, so that whole chains differ by at most a flop once chain 15's TCK-domain registers are counted. The TAP controller and the instruction register are not scanned, because they hold the TAP state during shift. No chain ends on a synchronizer's first stage.

MBIST
~~~~~

The controller runs March C- through the macros' BIST ports with ``A_BIST_EN`` set::

    w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); r0

That is 10 operations per address, one per cycle. Every collar sees the same sweep of 512 addresses and skips those beyond its macro's depth (64 for the tap macros, 256 for the retimer). The macros run in two groups, carriers 0 and 1 with the two retimer macros first, then carriers 2 and 3. A run therefore takes

    2 groups x 10 x 512 = 10,240 cycles

plus 8 cycles of setup and 12 of drain in each group, 10,280 cycles in all. That stays under the 10,400 cycles that the interface gives and is about half the target of 20,000.

Splitting the macros keeps the total macro activity below the mission peak. Group one makes about 5.5 macro accesses per cycle (four rings in every cycle, four tap macros in one cycle of eight, the two retimer macros in one of two) and group two about 4.5, against about 11 when all four carriers train and filter. Note that a ring macro is accessed in every cycle during MBIST, about three times its mission rate.

The controller broadcasts a registered command (``bist_en``, ``bist_clear``, ``bist_write``, ``bist_read``, ``bist_addr``, ``bist_data``) to the four partitions and to its own collar for the retimer. Each collar registers ``A_DOUT``, compares all 64 bits with the background and sets its macro's sticky fail bit. The controller gathers the 18 fail bits into the fail map and the first failing macro. Starting, aborting and the effect of a run on traffic are specified in the interface (section "MBIST"), and the status layout in section "Test access port".

The status reaches the TAP through a handshake. The controller loads a held copy of its 26 status bits and toggles a request. The TCK side sees the toggle through two flops, loads the held copy into its own register and toggles an acknowledge, which returns through two ``clk`` flops, and then the controller loads the copy again. The held copy never changes while the TCK side may load it, so Capture-DR of MBIST_STATUS always sees one consistent state, at most 8 ``tck`` cycles old.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no boundary register, since the block has no pads and the chip's own boundary scan covers its pins. The instructions, data registers, IDCODE value and status layout are given in the interface (section "Test access port"). ``tdo`` changes on the falling edge of ``tck``. The run bit crosses into ``clk`` through the synchronizer of section "Resets", and the status comes back through the handshake above.

Power
-----

The peak workload is all four carriers training and filtering at once. The static IR-drop limit is 2% of the 1.2 V supply per rail at 1.25 times that peak. Static drop scales with current, so the limit at the peak itself is 1.6%. The drops of the two levels add, and the 1.6% is shared out between them. A partition's supply pins are TopMetal1 straps over all of its rows, so its own drop is small, and most of the 1.6% goes to the top.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share at the peak
     - at 1.2 V
   * - partition
     - from its TopMetal1 supply pins to every cell and macro pin
     - 0.25%
     - 3.0 mV
   * - top
     - from the six taps per rail to the partition pins and the top's own cells
     - 1.35%
     - 16.2 mV
   * - both
     -
     - 1.6% (2% at 1.25 times the peak)
     - 19.2 mV

Each level is signed off against its own share, with the activity of the workload run in its peak window. The run prints the interval in which all four carriers train (172,049 to 308,883 ns), and the power is taken over that interval only. A partition draws 49.98 mW there, against 30.55 mW over the whole run. Partitions route signals on Metal1 to Metal5 and have their grid on Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps over the whole partition, which are also its supply pins. The top routes signals up to TopMetal1, and its grid is TopMetal1 over the band and spine and TopMetal2 over the whole die, fed by six taps per rail, three along the north edge and three along the south. TopMetal1 stubs join the ends of the partitions' straps to the ring at the die edge, and the west partitions' straps to the band's. The strap widths and pitches are derived in the physical design document.

Hold budget
-----------

Hold buffers and delay cells must stay under 10% of the cell area at each level, which is about 33,000 um² of a partition's 330,000 um² of cells and about 23,000 um² of the top's 230,000 um² (12,000 cells at the partition's mean cell size). Our estimate is under 4% at both levels.

.. list-table::
   :header-rows: 1

   * - source of hold repair
     - partition
     - top
   * - SRAM data, mask, address and control inputs, at most one delay cell (16.3 um²) on each driven pin
     - about 480 pins, 7,800 um²
     - about 180 pins, 2,900 um²
   * - ``in_`` inputs with a 0 ns minimum delay, registered on a short branch near the clock root
     -
     - 36 cells, 600 um²
   * - ``scan_in`` inputs with a 0 ns minimum delay
     -
     - up to four cells on each of 16 inputs, 1,000 um²
   * - short scan hops within one clock branch
     - a few hundred cells, about 4,000 um²
     - a few hundred cells, about 4,000 um²
   * - share of the cell area
     - about 3.6%
     - about 3.6%

The early SRAM clock keeps each SRAM input to one delay cell at most. Scan paths between clock branches need no repair, because each such crossing has a lockup latch.

What is measured where
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - output filter cycles per chip
     - at most 32
     - the workload run, which reads ``OUTPUT_CYCLES`` of every carrier through read-back packets and prints ``FIGURE output_cycles N``
   * - NLMS passes per burst
     - at least 2
     - the workload run, from ``NLMS_PASSES``, printing ``FIGURE nlms_passes N``
   * - latency
     - exactly 49,152 cycles
     - every testbench run, which checks the cycle of every soft symbol against the reference model
   * - cells
     - 17,000 and 12,000 planned
     - sign-off's size check on the synthesized netlist, and the README
   * - setup and hold, every mode at both corners, port budgets
     - no negative slack
     - sign-off, with parasitics extracted from the final layout
   * - flat timing across the hierarchy
     - no negative slack
     - a project script on the flattened final netlists
   * - static IR drop
     - 0.25% partition, 1.35% top, at the peak
     - sign-off, with the workload run's activity in its peak window
   * - hold buffer area
     - under 10% of cell area at each level
     - a project script on each level's final netlist
   * - clock skew and insertion delay
     - as derived in the physical design document
     - a project script at every level
   * - utilization, keep-outs, pin sides, macro orientation, channel widths, routing layers
     - as in the physical design document
     - the floorplan check (``scripts/check_floorplan.py``), in CI on the placed design
   * - chain count, lengths and hops
     - 16 chains within 5%, hops of at most 150 um
     - ``scripts/own_chains.py`` on the placed and routed databases
   * - scan shift through every chain
     - passes on the routed netlists
     - ``scripts/own_shift.py`` on the netlists written from the routed databases
   * - MBIST
     - passes within 20,000 cycles on the routed netlists
     - the ``mbist_traffic`` run, on the final netlists through sign-off's gate-level runs, and ``scripts/own_mbist.py`` with one faulty macro
   * - control outputs after reset
     - none unknown
     - ``scripts/own_xcheck.py``, a four-state reset simulation in Icarus
   * - DRC, LVS, antennas, routing
     - no violation
     - sign-off

RTL freeze
----------

The RTL is frozen at commit 8beb109, the last commit that changed ``rtl/``. It despreads MAC index i with the Walsh cover of floor(i / 2) (section "Descrambling and despreading"), holds one ``MAC_COUNT`` value for all slots of a half-slot, and rests the NLMS loop assertions from a stop or anchor until the next pilot chip's last product. The assertion change leaves the partition's logic as it was, and both levels were laid out again from this RTL. An RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI with the mutants.

The freeze fixes the partition's outline, and the top's outline was settled round four copies of it (section "Floorplan"). Both are given in um.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
   * - partition ``ceq_carrier``
     - 1,652.16 x 1,098.72 (1,815,261 um²)
     - (0.96, 3.78) to (1,651.20, 1,096.20)
   * - top ``lyrebird_ceq``
     - 3,864.48 x 2,457.84 (9,498,274 um², 1.572:1)
     - (30.24, 30.24) to (3,834.24, 2,426.76)

