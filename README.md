# Lyrebird-CEQ

Lyrebird-CEQ is the four-carrier chip equalizer of an EV-DO Rev B forward link, in IHP SG13G2 at 117.9648 MHz (96 cycles per chip). It sits between the digital front end and the turbo decoder. Each carrier has its own hardened partition, `ceq_carrier`, which keeps one half-slot of half-chip samples from two antennas, trains a 128-tap fractionally spaced NLMS equalizer on every 96-chip pilot burst and filters the chips that follow. The top level, `lyrebird_ceq`, places the partition four times, descrambles and despreads the equalized chips into soft symbols, releases every soft symbol exactly 49,152 cycles after its reference sample, and holds the configuration packet handler, the MBIST controller and an IEEE 1149.1 TAP.

The design is **not signed off**. The RTL is frozen (doc/plan.rst, section "RTL freeze"). This pass closed the partition's scan-path misses and built the top on the revised floorplan with four timing and routing fixes found on trials (run record `runs/closure_round.rst`). The partition's layout comes from the flow of commit ecb782d and the top's from the flow of commit 953a618, and the figures below come from those layouts' sign-off runs (`build/signoff/ceq_carrier`, recorded in `runs/signoff.csv`, and `build/signoff/lyrebird_ceq`, not yet finished) and the own checks on them.

- The partition `ceq_carrier` meets setup and hold in every mode and corner. Its first sign-off run on this layout ended `SIGNOFF FAIL ceq_carrier: 29 passed; failed: slack`, where the one failing item was the stale pending row (`nothing fails under the pending row ceq_carrier:slack: remove the row`). The row went, and the second full run is given below.
- The top `lyrebird_ceq` is routed to GDS with no router marker and no antenna violation. Its sign-off run on this layout passes antenna, IR, power, gate-level runs, equivalence, RTL match, crossings and the constraint checks, and fails slack (-0.630 ns setup and -0.025 ns hold at the slow corner), electrical (six retimer SRAM input pins over their slew limit) and clocks (one port register 0.514 ns from the port registers' mean against 0.5 ns). LVS and levels, which read the partition's sign-off folder while the partition's second run was rewriting it, pass in a run of their own. The full run was still in DRC when this README was written, so its verdict line and its row in `runs/signoff.csv` are not there yet.

![Routed top level: four partitions round the band and the full-height spine](runs/lyrebird_ceq_routed.png)

![Routed partition](runs/ceq_carrier_routed.png)

## Targets and measured results

Figures name their run records in `runs/` and the commit whose flow made them: the partition's layout is that of commit ecb782d's flow, the top's that of commit 953a618's flow, and the RTL figures come from the sign-off runs' `bench`, `coverage` and `mutants` checks.

| target | specification | measured | state |
|---|---|---|---|
| latency, sample to soft symbol | exactly 49,152 cycles | every soft symbol of all vector runs at its exact cycle (RTL); gate-level runs on the synthesized and final netlists of both levels from all four starts (22 of 22 items at each level) | met |
| output cycles per chip (`bench_output_cycles`) | at most 32 | 32 (RTL, workload run) | met |
| NLMS passes per burst (`bench_nlms_passes`) | at least 2 | 2 (RTL, workload run) | met |
| partition cells | about 17,000 planned, 34,000 locked | 39,556 without ABC buffers | over the plan |
| top cells | about 12,000 planned, 24,000 locked | 21,303 without ABC buffers | over the plan |
| partition outline (frozen) | at most 1,815,300 um² | 1,652.16 x 1,098.72 um, 1,815,261 um² | met |
| top outline | about 1.6:1, at most 9,500,000 um² | 3,864.48 x 2,457.84 um, 1.572:1, 9,498,274 um² | met |
| setup and hold, every mode, both corners, extracted | no violation | partition: setup 0.000 ns (latch time borrowing), hold +0.018 ns; top: setup -0.630 ns at the slow corner on 5 endpoints of long band nets (the flow's own report, on nominal extraction at both corners, read 0.000 ns), hold -0.025 ns at the slow corner from `scan_tail_5` to `scan_out[5]` | partition met; top open (`lyrebird_ceq:slack`) |
| top global-route overflow | 0 | 0 (5% reduction on every layer) | met |
| power at the peak (all four carriers training) | reported | partition 50.25 mW (the top's power check passes, and its figure is written when the run ends), in the window the workload run prints (172,049 to 308,883 ns) | reported |
| static IR drop | 0.25% in the partition, 1.35% from the taps, 2% summed at 1.25 x peak | partition 0.123% (VDD) and 0.103% (VSS); top 0.30% (VDD) and 0.31% (VSS) from its taps; summed not run, because the own check reads the top's finished report (the two drops add to 0.43% at the peak and 0.54% at 1.25 times it, by hand) | partition and top met; sum open (`ir_sum`) |
| hold buffers | under 10% of cell area | partition 0.60% (227 buffers), top 1.84% (637 buffers), on the routed levels | met |
| scan chains | 16, within 5% | 16 segments of 219 or 220 bits per partition; top chains of 1,211 to 1,216 flops with their segments (spread 0.4%) | met |
| scan hops | at most 150 um, pins included | partition 149 um; top: every chain's last hop, through the hold cells in front of `scan_out`, is over the limit (up to 348 um) | top open (`scan_hops`) |
| clock tree skew (own check) | 0.30 ns | top port flops against partition port registers 0.422 ns (slow), 0.265 ns (fast); partition flops 0.317 ns (slow), 0.141 ns (fast) | open (`clock_tree`) |
| flat timing (own check) | no violation | setup -0.007 ns (slow, a partition port register into the descrambler), hold -0.027 ns (fast, inside one level), and 512 scan_in paths to stepping latches at 0.000 ns | open (`flat_timing`) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed (second run on the layout of commit ecb782d's flow, from a clean checkout of commit 9c52fba); setup 0.000 ns (latch time borrowing), hold +0.018 ns, power 50.25 mW, cell area 613,211 um², IR 0.123%, DRC and LVS clean | signed off |
| top sign-off | SIGNOFF PASS | not yet given: the run was in DRC when these figures were taken; slack, electrical and clocks fail, LVS and levels pass in a run of their own, every other check passes | open |
| MBIST | March C- on 18 macros within 20,000 cycles on routed netlists | clean run done in 10,445 cycles on the hand-off netlists of both levels, and the faulty-macro run names macro 11 (`scripts/own_mbist.py`) | met |
| scan shift on the routed netlists | every chain shifts | every chain of both levels returns its pattern after exactly its length, with every element in the place that the hand-off scan table gives it (routed databases, `scripts/own_shift.py`) | met |
| mutants | 26 of 30 and 14 of 20 | partition 93.3% (28 of 30) with its own bench, 83.3% (25 of 30) by the design's bench alone, which binds at a release; control 90% | met; at a release open |
| coverage (RTL lines, branches) | 90%, 90% | partition 99.7%, 97.4% | met |
| three-lane partition (R-07) | 43 cycles, one pass, bit-exact | 43, 1, bit-exact (`tests/lanes3`) | met |

`LANES` is 4. At three lanes the partition synthesizes to about 16% fewer cells, which is nearer the planned 17,000, but it misses both locked throughput goals (43 cycles per chip and one pass), so the planned cell count is what moves. The IHP library has no full-adder cell, and each lane's complex 16x8 multiplier takes about 2,300 cells. The plan gives the area of every unit of both levels (doc/plan.rst, section "Unit area").

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`, with the TAP and test register map as tables in `doc/` that the MBIST simulation reads), the physical design (`doc/physical.rst`), the review table with the reviews of the first full pass, the floorplan revision and the closure round (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the bit-exact reference model (`model/`), its self-tests and the vectors it writes (`tests/cases/`);
- the RTL of both levels, frozen at commit 2788ea8;
- the self-checking testbench and the partition's own bench, passing; mutants and coverage at both levels, in CI;
- the floorplans of both levels, held by `scripts/check_floorplan.py`;
- the partition's scan-path slack: the flow-mode setup cut on the scan latches, and delay cells in front of latch inputs that hold repair leaves;
- the top's despreader ring update (its rings clock 0.6 ns late behind their clock gates), setup repair on extracted wires in the repair round, and the top's antenna and electrical round;
- the hand-off: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of every mode, and the scan definitions (DEF `SCANCHAINS` and a table) and pin orders of both levels; the tables and pin orders are committed in `handoff/`, and the sign-off runs hold them to the built ones (`[[rebuilt]]`), while the DEF stays in the build, because the repository keeps no layout files;
- MBIST on the routed netlists of both levels.

Open (each stands in `signoff/pending` with its figure and cause, or in the top's sign-off verdict):

- the top's setup at the slow corner (-0.630 ns on 5 endpoints of long band nets) and its hold on `scan_out[5]` (-0.025 ns), row `lyrebird_ceq:slack`; the flow times both corners on nominal extraction, and sign-off times the slow corner at 1.12 times the nominal capacitance, so the repair round did not see these misses;
- six retimer SRAM input pins over their slew limit, row `lyrebird_ceq:electrical`; the repair mends drivers against their own limits, and only the SRAM's view gives these pins' limits;
- the top's port skew, 0.514 ns against 0.5 ns on `scan_tail_5`, row `lyrebird_ceq:clocks`;
- the top's scan hops at every chain's end (up to 348 um, through the hold cells in front of `scan_out`), row `scan_hops`;
- the own clock check (0.422 ns between the top's port flops and the partitions' port registers at the slow corner, 0.317 ns among the partition's flops), row `clock_tree`;
- the own flat timing (-0.007 ns setup between the levels, -0.027 ns hold inside one level at the fast corner, and scan_in paths that end at stepping latches at 0.000 ns), row `flat_timing`;
- at a release, the partition's mutant score by the design's own bench alone (25 of 30 against 26), where the three mutants that the partition's own bench catches change nothing at the top's ports that a fault-free bench can see without reaching inside the design;
- release 1.0, which waits for the top to sign off.

Weaknesses found and not yet mended: legalization after the repair round's edits moves the neighbours of every new cell, so hundreds of nets are routed again, and in the channel under the retimer pair a trial's incremental route sent some of them far round (one net from 358 um to 1,602 um, -3.00 ns); the built top did not show it, and a trial that locked unchanged cells routed a third as many nets again, but the flow does not lock them yet (review case C-05). The own MBIST simulation gives every flop a 0.1 ns clock-to-output delay, so it cannot see a hold fault from clock skew, which is left to sign-off's timing. The exception that cuts scan data outside shift rests on the timer's constant propagation under case analysis.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the hand-off views and runs both sign-off runs and the own checks; it fails today on the misses above. `signoff run` is the project's sign-off, and no check of it is repeated by the project's own scripts.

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

It runs the model's self-tests, the testbench, coverage and the mutants at both levels, the three-lane test, the partition's flow through global placement with its floorplan check, the top's synthesis and the early sign-off run of both levels. It took 17 minutes in a clean clone of commit 980b339 with an empty HOME, on 15 cores shared with other runs.

Other targets: `make signoff` builds both levels to GDS and their hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of every mode, in `build/handoff/`), runs the full sign-off of each and the own checks (`make own-checks`); `make vectors` rewrites `tests/cases/`, `make bench` runs the testbench alone, `make flow-place` takes both levels through placement and the top's global route, `make check-floorplan` checks both placed levels, and `make flow-pictures` draws the layout pictures. Build output goes to `build/`.
