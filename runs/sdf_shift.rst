Scan shift with routed delays
=============================

The partition and the top were shifted through all 16 scan chains on their routed netlists, with the delays of the routed layouts back-annotated from SDF, at the slow corner with the late delays and at the fast corner with the early ones. ``make own-sdf-shift`` runs ``scripts/own_sdf_shift.py`` under the key ``sdf_shift`` on the final databases and SPEFs of both levels and on the hand-off scan tables, which match the committed copies in ``handoff/``.

For each level one openroad session reads the Liberty of both corners (the standard cells of ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, the SRAM views in ``build/views/``, and at the top the partition's timing views), the final database and its SPEF, and the level's SDC with ``MODE=shift`` as sign-off reads it. With propagated clocks it writes the netlist without fill and antenna cells and one SDF per corner. The session also checks that the shift constraints give ``clk`` the 40 ns period that the bench runs at, and the script checks that both scan tables give shift mode as ``scan_en`` 1 and ``test_mode`` 1. Icarus Verilog 13.0 then runs the zero-delay check's bench (the pattern source, the 40 ns clock, ``tck`` in phase with ``clk`` at the top) with the kit's cell and SRAM models, compiled with specify blocks and ``-Tmax`` at the slow corner or ``-Tmin`` at the fast one. All 16 chains shift at once, for the longest chain's length plus 64 cycles. A chain passes when the last 32 bits out equal the bits in exactly its table length earlier, and every element of the table is probed in the low phase of the last 16 cycles for the bit that its place implies.

How the SDF reaches Icarus
--------------------------

Icarus finds every SDF instance and port name by a linear search of the scope it is given. In a first run that annotated the partition's SDF from the design's scope, Icarus had read 2.4 MB of the 24.7 MB file after 4.5 minutes, all of it in that search. Each cell is therefore annotated on its own, with the cell as the scope of its ``$sdf_annotate`` call and a small SDF cut from the corner's file. Icarus annotates wire delays only between two sibling modules, so the script wraps each of the kit's cell models in a module with the same ports that passes every input through a one-arc buffer (``wire_PIN``). The wire of each INTERCONNECT is given as that buffer's arc on the load's side, so every load pin keeps its own wire delay. On a single wrapped buffer the output moved by the sum of its wire and its arc, to the picosecond, under both ``-Tmin`` and ``-Tmax``. The rest of the rewriting is listed below.

- Escaped names become plain identifiers in the netlist and the SDF, because Icarus splits SDF names at every dot.
- The kit's models are compiled at 1 ps instead of 10 ps, so that delays are not rounded to 10 ps. Their state conditions are removed, because Icarus drops the edge-sensitive ``ifnone`` paths and would switch an arc whose conditions are all false at zero delay.
- Icarus has no state-dependent delays, so each unconditional arc takes the smallest early and the largest late delay of the arc's COND entries. The widest gap between an unconditional arc and its COND entries is 0.51 ns at the slow corner and 0.20 ns at the fast one. In the partition at the slow corner, gaps over 0.05 ns are found mostly on XOR, XNOR and ``a221oi`` cells.
- A wire from a port of the level to a cell is that cell's input wire. A wire to an output port is added to the arcs of the cell that drives it, which drives nothing else.
- Wires to antenna diodes and from tie cells to ports are dropped, since neither can change a transition time.
- At the top the partition's timing model in the top's SDF gives way to the partition's own SDF, annotated in each of the four instances. The top's wire to each partition pin is added to the partition's wire from that port to each cell behind it. The top was not written as one flat SDF.
- The SRAMs' arcs and input wires are left out. Each chain runs from one element's output to the next one's SCD or D pin, and in shift the clock gates are held open by ``scan_en``, so an SRAM output can reach neither a chain nor a clock pin. This follows from the scan tables and the shift constraints and was not traced in the netlist.
- The TIMINGCHECK entries are left out too, because Icarus has no timing checks, so setup, hold, recovery and pulse width were not simulated.

Results
-------

The run took 35 minutes with two simulations at a time, nearly all of it in the top's two simulations. The script's own lines::

    ceq_carrier: 115 drivers without parasitics, 0 partly annotated, netlist and SDFs in 27 s
    lyrebird_ceq: 237 drivers without parasitics, 0 partly annotated, netlist and SDFs in 24 s

    level         corner  cells    arcs   wires ports  pins diode tie  SRAM   COND spread  checks missed  sim s  result
    ceq_carrier   fast    42604   89146   99553    70     0    73   4  1380  52236  0.193   65172      0     68  ok
    ceq_carrier   slow    42604   89146   99553    70     0    73   4  1380  52236  0.493   65171      0     67  ok
    lyrebird_ceq  fast   194096  404439  461847   331   432  1352  16  6212 234587  0.199  358165      0   1659  ok
    lyrebird_ceq  fast   16 of the 432 wires to the partitions' pins end on pins that no cell inside reads
    lyrebird_ceq  slow   194096  404439  461847   331   432  1352  16  6212 234587  0.506  358161      0   1782  ok
    lyrebird_ceq  slow   16 of the 432 wires to the partitions' pins end on pins that no cell inside reads

    ceq_carrier slow: all 16 chains return the pattern after exactly their length (219 to 220 bits), 284 cycles at 40 ns
    ceq_carrier fast: all 16 chains return the pattern after exactly their length (219 to 220 bits), 284 cycles at 40 ns
    lyrebird_ceq slow: all 16 chains return the pattern after exactly their length (1211 to 1216 bits), 1280 cycles at 40 ns
    lyrebird_ceq fast: all 16 chains return the pattern after exactly their length (1211 to 1216 bits), 1280 cycles at 40 ns
    note: Icarus has no timing checks, so setup, hold, width and recovery were not simulated, and the SRAMs' arcs and input wires were left out, as no SRAM output reaches a chain or a clock pin while scan_en is 1
    SDF SHIFT PASS

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - cells with arcs
     - arcs
     - wires
     - left out
     - chains
     - elements in place
     - simulation
     - result
   * - ceq_carrier
     - slow
     - 42,604
     - 89,146
     - 99,553
     - 1,380 SRAM, 73 diode, 4 tie
     - 16 of 16, 219 to 220 bits
     - 3,638 of 3,638
     - 67 s
     - pass
   * - ceq_carrier
     - fast
     - 42,604
     - 89,146
     - 99,553
     - 1,380 SRAM, 73 diode, 4 tie
     - 16 of 16, 219 to 220 bits
     - 3,638 of 3,638
     - 68 s
     - pass
   * - lyrebird_ceq
     - slow
     - 194,096
     - 404,439
     - 461,847
     - 6,212 SRAM, 1,352 diode, 16 tie
     - 16 of 16, 1,211 to 1,216 bits
     - 20,348 of 20,348
     - 1,782 s
     - pass
   * - lyrebird_ceq
     - fast
     - 194,096
     - 404,439
     - 461,847
     - 6,212 SRAM, 1,352 diode, 16 tie
     - 16 of 16, 1,211 to 1,216 bits
     - 20,348 of 20,348
     - 1,659 s
     - pass

The top's figures count the four partition instances. The wires are those given to a load's input buffer. Besides them, 70 wires to output ports in the partition (331 at the top) were added to their drivers' arcs, and at the top the 432 wires to partition pins were added to the partition's wires behind them. Sixteen of those end on the ``cfg_wdata`` bits above 15, which the partition does not read. Icarus printed no SDF message in any run, and its compile logs hold only its 186 warnings that the models' timing checks are not supported. OpenSTA reported 115 drivers without parasitics in the partition and 237 at the top. Their wires carry no delay in the SDF, and this check does not look at them.

``make own-sdf-shift OWN_JOBS=4`` on commit 2b1a5e8, the script as committed, ran all four simulations again in 39 minutes and ended ``SDF SHIFT PASS`` and ``OWN CHECK sdf_shift: PASS`` with the same counts.

Bad inputs
----------

Two cases under ``tests/cases/sdf_shift/`` were run on the partition at the slow corner (``--levels ceq_carrier --corners slow``, with ``--edit`` for the second). Both runs also report the three simulations they leave out as not run, which fails the check on its own. In ``ceq_carrier_scan_swapped.txt`` elements 2 and 3 of chain 0 trade places. The length still matches, and the probes find both flops holding the other's bit::

    ceq_carrier slow out of place: chain 0 dut.u_ports_access_write__DFF_PN0_.Q (bit 1)
    ceq_carrier slow out of place: chain 0 dut.u_ports_chp_rdata_12___DFF_PN0_.Q (bit 2)
    ceq_carrier slow: 2 elements hold bits other than their place implies
    SDF SHIFT FAIL

``slow_clock_to_q.txt`` sets the clock-to-Q arc of element 100 of chain 3 (``u_window1.ring_word[23]``) to 41 ns, past the shift period. The edit reaches the unconditional arc and its two COND entries. Icarus cancels every change of the flop's output that the next edge overtakes, so no lag matches and every element from it on is out of place::

    ceq_carrier   slow   3 arcs set by tests/cases/sdf_shift/slow_clock_to_q.txt
    ceq_carrier slow chain  3: expected   220 measured    -1 WRONG
    ceq_carrier slow: 127 elements hold bits other than their place implies
    SDF SHIFT FAIL

Not checked
-----------

Setup, hold, recovery and width checks were not simulated, so the runs show that the chains shift with the routed delays, not that they shift with margin. The partition's SDF was written with the partition's own port constraints (``sg13g2_buf_4`` on the inputs, 20 fF on the outputs), so the slews at its ports inside the top differ from those in the top's layout. The MBIST simulation was not run with SDF. At the top's rate of about 30 ns of simulated time per second its 10,445 cycles at 8.48 ns would take close to an hour per corner.
