# Lyrebird-CEQ

Lyrebird-CEQ is the four-carrier chip equalizer of an EV-DO Rev B forward link, in IHP SG13G2 at 117.9648 MHz (96 cycles per chip). It sits between the digital front end and the turbo decoder. Each carrier has its own hardened partition, `ceq_carrier`, which keeps one half-slot of half-chip samples from two antennas, trains a 128-tap fractionally spaced NLMS equalizer on every 96-chip pilot burst and filters the chips that follow. The top level, `lyrebird_ceq`, places the partition four times, descrambles and despreads the equalized chips into soft symbols, releases every soft symbol exactly 49,152 cycles after its reference sample, and holds the configuration packet handler, the MBIST controller and an IEEE 1149.1 TAP.

The RTL is frozen at commit 8beb109 (doc/plan.rst, section "RTL freeze"). The figures below name their layouts and runs; the run records are `runs/rtl_mends.rst` (both levels laid out from that RTL), `runs/hops_and_span.rst` (the scan-hop and clock-span mends) and `runs/gds_rules.rst` (the kit's rules on the GDS that sign-off does not run). Release 1.0 (doc/release.rst) predates commit 8beb109, and no release has been made since.

- Partition `ceq_carrier`: laid out again from its hold round by the flow of commit 86b35fa, whose stages after routing set the cells of every scan hop on the line between the hop's two chain elements (review case C-29). `SIGNOFF PASS ceq_carrier: 29 passed` with `--record` from a clean checkout of commit 86b35fa (setup 0.000 ns by latch time borrowing, hold +0.032 ns, 50.23 mW, 609,470 um², DRC and LVS clean); its row in `runs/signoff.csv` is that run. Longest scan hop 136 um (own chain check). Laid out again from an empty build folder by the flow of commit 46c37bc, whose partition stages do what those of 86b35fa did, it gave `SIGNOFF PASS ceq_carrier: 29 passed` with `--record` from a clean checkout of 46c37bc and left every recorded figure as it was; the kit's antenna rule read on its GDS (`scripts/gds_antenna.sh`) finds no marker.
- Top `lyrebird_ceq`, as signed off: laid out against that partition, from its floorplan, by the flow of commit 6bbbe6d (its stages before the `scan_out` stage are those of commit 25e1566, from which the layout started). `SIGNOFF PASS lyrebird_ceq: 30 passed` with `--record` from a clean checkout of commit 71a7994 (setup 0.000 ns by latch time borrowing, hold +0.022 ns, 228.19 mW, 574,218 um², IR 0.554% / 0.532% from the taps, DRC and LVS clean); its row in `runs/signoff.csv` is that run. Its ECO rounds give no flop that the port clock span holds useful skew (C-30), and its `scan_out` stage moves a stepping latch in on a direct hop over 150 um (C-33). Its GDS breaks two rules of the kit that sign-off does not run (section "Known issues").
- Top `lyrebird_ceq` at this commit: the flow now draws the supply ring's TopMetal2 rails 5 um apart (C-34), puts a diode right below every retimer SRAM input (C-35), and after its `scan_out` stage reads the kit's antenna rule on a GDS of the routed database and puts diodes at the cells it finds over the ratio (GDS antenna round). Its hold round's routes stop after iteration 4 (their markers are cleared by the antenna round's route), its ECO stage first routes again every net that the incremental global router has sent round a partition, and its stages after routing let that router leave overflow to the detailed router. The top laid out by it from an empty build folder is done through its antenna round (0 markers; stages up to detailed route by the flow of commit e97f491, hold round by that of 30623c0, antenna round by that of 2ea1e28); its ECO rounds (flow of d9d41e9) were running at this commit (round 1 read -1.111 ns setup and -0.082 ns hold after the detour reroute, its route ended at 0 markers, and its antenna passes were routing), and `scan_out`, the GDS antenna round, fill, final, GDS, hand-off, sign-off, own checks and GDS checks have not run on it. The top's row in `runs/signoff.csv` and the top's figures below are of the layout signed off at commit 71a7994, not of this flow.
- Every own check passes on the pair signed off (run at commit 71a7994): longest scan hop 144 um at the top and 136 um in the partition; the top's port flops and the partitions' port registers within 0.210 ns at the slow corner against the plan's 0.30 ns (0.399 ns listed before the RTL mends); flat timing met in every mode at both corners. `signoff/pending` is empty.

![Routed top level: four partitions round the band and the full-height spine](runs/lyrebird_ceq_routed.png)

![Routed partition](runs/ceq_carrier_routed.png)

## Targets and measured results

The partition's figures come from its layout and its sign-off run of commit 86b35fa (the same at commit 46c37bc), the top's from its layout and its sign-off run of commit 71a7994, which the flow at this commit no longer makes, and the own checks' figures from their runs at commit 71a7994 on those two final databases; the RTL figures come from the sign-off runs' `bench`, `coverage` and `mutants` checks.

| target | specification | measured | state |
|---|---|---|---|
| latency, sample to soft symbol | exactly 49,152 cycles | every soft symbol of all vector runs at its exact cycle (RTL); sign-off's gate-level runs on the synthesized and final netlists from all four starts (24 of 24 items at each level) | met |
| output cycles per chip (`bench_output_cycles`) | at most 32 | 32 (RTL, workload run) | met |
| NLMS passes per burst (`bench_nlms_passes`) | at least 2 | 2 (RTL, workload run) | met |
| partition cells | about 17,000 planned, 34,000 locked | 47,499 as synthesized, buffers included (sign-off `size`) | over the plan |
| top cells | about 12,000 planned, 24,000 locked | 18,975 as synthesized, buffers included (sign-off `size`) | over the plan |
| partition outline (frozen) | at most 1,815,300 um² | 1,652.16 x 1,098.72 um, 1,815,261 um² | met |
| top outline | about 1.6:1, at most 9,500,000 um² | 3,864.48 x 2,457.84 um, 1.572:1, 9,498,274 um² | met |
| setup and hold, every mode, both corners, extracted | no violation | partition: setup 0.000 ns (latch time borrowing), hold +0.032 ns; top: setup 0.000 ns (latch time borrowing), hold +0.022 ns | met |
| power at the peak (all four carriers training) | reported | partition 50.23 mW; top 228.19 mW with its four partitions, in the window the workload run prints (172,049 to 308,883 ns) | reported |
| static IR drop | 0.25% in the partition, 1.35% from the taps, 2% summed at 1.25 x peak | partition 0.100% (VDD), 0.108% (VSS); top 0.554% (VDD) and 0.532% (VSS) from its taps; summed at 1.25 times the peak 0.693% (VDD) and 0.666% (VSS) (`scripts/own_ir.py`) | met |
| hold cells | under 10% of cell area | partition 0.93% (306 cells); top 2.91% (1,008 cells), delay cells included (`scripts/own_holdbuf.py`) | met |
| scan chains | 16, within 5% | 16 segments of 219 or 220 bits per partition (spread 0.5%); top chains of 1,211 to 1,216 flops with their segments (spread 0.4%) | met |
| scan hops | at most 150 um, pins included | partition 136 um (242 um before, C-29); top 144 um (151 um on its routed database before its `scan_out` stage, C-33; 658 um on the earlier top) | met |
| clock tree skew (own check, with sign-off's capacitance scale) | 0.30 ns | partition flops 0.158 ns (slow), 0.063 ns (fast); top port flops against partition port registers 0.210 ns (slow), 0.117 ns (fast) (0.628 ns on the earlier top, C-30) | met |
| flat timing (own check, with sign-off's capacitance scale) | no violation | setup 0.000 ns (latch time borrowing) and hold +0.050 ns (slow), +0.029 ns (fast) in every mode; paths between the levels +1.148 ns setup, +0.231 ns hold | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed with `--record` (clean checkout of commit 86b35fa); DRC and LVS clean | signed off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed with `--record` (clean checkout of commit 71a7994); DRC and LVS clean | signed off |
| MBIST | March C- on 18 macros within 20,000 cycles on routed netlists | on the hand-off netlists: done 10,445 cycles from the Update-DR that sets the run bit to the Capture-DR of the first status scan to show it, and the faulty-macro run names macro 11 (`scripts/own_mbist.py`) | met |
| scan shift on the routed netlists | every chain shifts | every chain of both levels returns its pattern after exactly its length, with every element in the place that the hand-off scan table gives it (`scripts/own_shift.py`), also with routed delays from SDF at both corners, in Icarus without timing checks (`scripts/own_sdf_shift.py`) | met |
| mutants | 26 of 30 and 14 of 20 | partition 93.3% (28 of 30, survivors 13 and 17), control survivors 96 and 103; top 90% (27 of 30, survivors 8, 19 and 23; 3 set aside), control 20 of 20 | met |
| coverage (RTL lines, branches) | 90%, 90% | partition 99.2%, 96.7% by the design's own bench | met |
| three-lane partition (R-07) | 43 cycles, one pass, bit-exact | 43, 1, bit-exact (`tests/lanes3`) | met |

`LANES` is 4. At three lanes the partition synthesizes to about 16% fewer cells, which is nearer the planned 17,000, but it misses both locked throughput goals (43 cycles per chip and one pass), so the planned cell count is what moves. The IHP library has no full-adder cell, and each lane's complex 16x8 multiplier takes about 2,300 cells. The plan gives the area of every unit of both levels (doc/plan.rst, section "Unit area").

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`, with the TAP and test register map as tables in `doc/` that the MBIST simulation reads), the physical design (`doc/physical.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the bit-exact reference model (`model/`), its self-tests and the vectors it writes (`tests/cases/`);
- the RTL of both levels, frozen at commit 8beb109, with the IS-856 MAC cover, one `MAC_COUNT` per half-slot and the NLMS loop assertions at a stop;
- the self-checking testbench and the partition's own bench, passing; mutants and coverage at both levels, in CI;
- the floorplans of both levels, held by `scripts/check_floorplan.py`;
- the partition's layout with its scan hops on their lines, signed off (SIGNOFF PASS, `--record`, clean checkout of commit 86b35fa), with its own chain and hold-cell checks passing (longest hop 136 um, hold cells 0.93%);
- the partition's hand-off (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of every mode, scan definitions and pin order in `build/handoff/ceq_carrier`); its committed scan table and pin order came out unchanged;
- the top laid out against that partition, signed off (SIGNOFF PASS, `--record`, clean checkout of commit 71a7994), with its hand-off in `build/handoff/lyrebird_ceq` (its scan table, committed, changed with the new stitching; its pin order did not), though its GDS breaks the two rules in "Known issues";
- the flow's mends of those two rules (supply ring 5 um apart on TopMetal2, C-34; retimer SRAM input diodes and the GDS antenna round, C-35), and checks of both on the GDS (`make gds-rules`), each seen to fail on its bad input (`make gds-rules-bad`, in CI);
- the own checks of the pair (X-check, scan shift, SDF shift, hold cells, chains, MBIST, flat timing, clock, summed IR), all passing at commit 71a7994, with no row left in `signoff/pending`; the port clock span at 0.210 ns meets the plan's 0.30 ns.

Open:

- the top laid out by the flow at this commit: done through its antenna and electrical round; its ECO rounds were running at this commit, and its `scan_out` stage, GDS antenna round, fill, final stage, GDS, hand-off, `signoff run signoff/lyrebird_ceq.toml --record`, own checks and `make gds-rules` have not run on it; `make handoff` continues from the last finished stage. Both known issues stay open until its final GDS passes `make gds-rules`;
- `make signoff` in one go from an empty build folder was not run; the layouts were made in several starts of `make` (run record "Scan hops on their lines and the top's port clock span");
- no release has been made of this pair (Release 1.0 predates the RTL freeze).

Weaknesses found and not yet mended: The kit's antenna rule read on the GDS keeps in its sum the lower-layer wire that no diode or driver joins at that layer, while the flow's antenna repair works from `check_antennas`, which judges the sum by the diode's limit once a diode joins; on a GDS of the detailed-route database of the top laid out by this commit's flow the reading found six gates of top-level cells at 201.5 to 625.5, one of them on a net that `check_antennas` passed (run record "The kit's rules on the GDS that sign-off does not run"). The top's GDS antenna round mends what the reading finds after the `scan_out` stage, once, so a net that its own route puts over the ratio would stand, and a trial of it on the detailed-route database was still routing at this commit, so its effect has not been read; on the partition no such round runs (its GDS has no marker). The partition's own SRAM inputs have no diodes beside them (its GDS has no marker). The kit's deck writes TM2.bR as a separation check that finds nothing under KLayout 0.30.8; `scripts/gds_tm2br.drc` reads it as a space check. With its routes run to the end iteration, the hold round of the new top spent two single-thread "guides tiles" iterations of about an hour each on 72 to 67 markers beside the first retimer SRAM's south-west corner; the hold round's routes now stop after iteration 4 and leave 502 markers, which the antenna round's route clears (0 markers), so the hold round's own antenna check reads unfinished wires. After routing, the incremental global router rips up every net across cells where the detailed wires overflow its derated capacity, and on the new top its hold round sent 13 untouched nets round the south-east partition (up to 2.3 mm; a clock net from 0.21 to 0.62 pF); the ECO stage routes such nets again before its first round, but the hold round (its script is shared with the partition) and the antenna round still route without `-allow_congestion`, and the ECO rounds' round-2 miss at the first retimer SRAM's address pins on the signed-off top may have had the same cause, which was not traced. The detour check judges a net by its guides' box against its pins' box with a 400 um limit; a net that has to run round a macro for good reason would be routed again each time, and none was found on the detailed-route database. The placement stage's own hop repair (a stepping latch on any hop over 140 um after legalization) let a 151 um hop between two latches through on the top signed off at commit 71a7994; the top's `scan_out` stage mends such a hop after routing (C-33), and the partition has no stage that does. The hop alignment sets straight every hop more than 10 um off its line, and each stage after routing finds about 100 such hops again (the signed-off top's hold round set 147 cells and moved their neighbours, and 1,709 nets were routed again there, 691 on the top before it), so the alignment does not settle from stage to stage. The partition's ECO rounds hold a resized chain element in place during legalization, where the top's leave it to legalize (C-32); no overlap occurred on the partition's layout. The stages before routing (clock tree, global route) leave their hold cells off their hops; the first stage after them sets them straight. The ECO rounds' buffer removal works on the worst path of each held miss only; on the signed-off top no held flop missed, so it took out no buffer, and it has run only in the trial on the earlier top. The top's ECO rounds read a setup miss of -8.671 ns at the first retimer SRAM's address pins after round 1's route on the signed-off top, as on the top before it (-4.824 ns), which the next round's SRAM input buffers mended; why that route slows those pins was not found. The partition's ECO rounds time the nets that repair changes with wire load models (`EST-0027`), as on its layout signed off before (C-24); its setup repair runs without pin swaps, while the top's keeps them and routes swapped nets again between rounds only (C-25), and it keeps the rebuffer move that made the top's chains (C-26), though no chain showed on its layout. Rerouting a net after a resize still comes back far slower at times. The repair round that both levels share still moves the neighbours of every new cell during legalization (C-05). The ECO rounds' port budgets take their reference register when the constraints are read, before the rounds change the clock, and the delay cells in front of the `scan_out` port buffers mend the one case that sign-off showed, not the cause. The own MBIST simulation gives every flop a 0.1 ns clock-to-output delay, so it cannot see a hold fault from clock skew, which is left to sign-off's timing. The SDF shift runs in Icarus without timing checks and leaves out the SRAMs' arcs. Sign-off's DRC did not check density. The partition's view of its clock insertion is about 0.3 ns short of the top's context behind the tree builder's shared buffer (C-13). `MAC_INDEX[c][j]` is read as slot j of chip 400 is despread, so a write of one entry in those 16 cycles applies to the half-slot or the next by its slot (interface, section "Timing of register writes"). A stage's script must not be edited while the stage runs, since the tool reads it as it goes. Detailed routing at the top spends most of its time in one-thread "guides tiles" iterations (2 h 20 min for the signed-off top's detailed route, 65 minutes for that of the top laid out by this commit's flow). The ECO rounds are stages of the flow's chain (`flow/scripts/eco_top.tcl`, `flow/scripts/eco_carrier.tcl`), and so is the top's `scan_out` stage; the top's rounds that made the earlier top, signed off at commit 0738c79, are the file at commit 4fe0541, and no ECO script or metal patch outside the chain exists.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the hand-off views and runs both sign-off runs, the own checks and the GDS checks; the own checks' listed misses do not fail it while their rows stand. The layouts here were made in several starts of `make`; the whole target in one go was not run. Stage hashes depend on the checkout's path, because the synthesized netlists name it. `signoff run` is the project's sign-off, and no check of it is repeated by the project's own scripts.

## Known issues

Faults of a layout under the kit's rules or the project's own limits that `signoff run` does not show. Both below are on the GDS of the top signed off at commit 71a7994, the top that the build of commit f94fca2 makes; "the new top" is the top laid out by the flow at this commit. Neither row belongs in `signoff/pending`, which lists misses of sign-off's own checks.

| name | fault | state |
|---|---|---|
| `lyrebird_ceq:drc:rule/TM2.bR` | 2 markers of "Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um" at (1932.24, 15.24) and (1932.24, 2441.76) in `lyrebird_ceq`: the ring's north and south TopMetal2 sides, 12 um rails 2 um apart over the whole die width | the flow at this commit draws them 10.5 um wide and 5 um apart (C-34); `scripts/gds_tm2br.drc` finds 0 markers on a GDS made from the new top's detailed-route database; open until the new top's final GDS passes `make gds-rules` |
| `lyrebird_ceq:antenna` | `u_retimer.gen_macro[0].u_sram.u_macro/A_ADDR[6]` (net `net11015`): 223 on Metal4, against 200, with the gates and wire inside the macros and a diode or driver counted only from the metal that joins it | the flow at this commit puts a diode right below every retimer SRAM input and beside every gate an SRAM output drives (C-35); on a GDS of the new top's detailed-route database `scripts/gds_antenna.sh` finds no SRAM pin over the ratio, but six gates of top-level cells at 201.5 to 625.5 before the later stages' antenna rounds; open until the new top's final GDS passes `make gds-rules` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (SRAM, clock-gate and synchronizer wrappers), `carrier/` (the partition), `top/` |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the signal source and the vector generator |
| `tests/` | `cases/` (vectors, generated), `lanes3/` (the partition at three lanes) |
| `constraints/` | SDC by mode for both levels, and the partition's port budgets |
| `flow/` | ORFS synthesis settings and our own openroad stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the floorplan check and the runner of our own checks |
| `doc/` | specification, interface, physical design, review table, integration notes |
| `runs/` | run records, the table of runs and layout pictures |
| `handoff/` | the scan tables and pin orders of both levels, generated by the hand-off stage and held to the built ones by sign-off |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off, together with OpenROAD-flow-scripts and OpenROAD (with `sta`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy and pytest, GNU make and bash. `.ci/run` installs pytest from PyPI.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, the testbench, coverage and the mutants at both levels, the three-lane test, the GDS checks on their bad inputs, the partition's flow through global placement with its floorplan check, the top's synthesis and the early sign-off run of both levels. It took 15 minutes in a clean clone of commit f721078 with an empty HOME (exit 0); the commits after it change only the README, the run record and the run table.

Other targets: `make signoff` builds both levels to GDS and their hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of every mode, in `build/handoff/`), runs the full sign-off of each, the own checks (`make own-checks`) and the GDS checks (`make gds-rules`); `make vectors` rewrites `tests/cases/`, `make bench` runs the testbench alone, `make flow-place` takes both levels through placement and the top's global route, `make check-floorplan` checks both placed levels, `make gds-rules` runs the GDS checks of the kit's antenna rule (both levels) and of TM2.bR (the top) on the final GDS, `make gds-rules-bad` runs them on their bad inputs, `make flow-pictures` draws the placed pictures and `make carrier-picture top-picture` the routed ones. Build output goes to `build/`.
