# Lyrebird-CEQ

Lyrebird-CEQ is the four-carrier chip equalizer of an EV-DO Rev B forward link, in IHP SG13G2 at 117.9648 MHz (96 cycles per chip). It sits between the digital front end and the turbo decoder. Each carrier has its own hardened partition, `ceq_carrier`, which keeps one half-slot of half-chip samples from two antennas, trains a 128-tap fractionally spaced NLMS equalizer on every 96-chip pilot burst and filters the chips that follow. The top level, `lyrebird_ceq`, places the partition four times, descrambles and despreads the equalized chips into soft symbols, releases every soft symbol exactly 49,152 cycles after its reference sample, and holds the configuration packet handler, the MBIST controller and an IEEE 1149.1 TAP.

Both levels end **SIGNOFF PASS**. The RTL is frozen (doc/plan.rst, section "RTL freeze"). The partition's layout comes from the flow of commit 02bdd36, which adds a clock ECO stage to the partition's chain (run record `runs/carrier_eco_trial.rst`), and the top's is the one that the committed flow builds: rebuilt from its synthesis by the flow of commit 9e97357, which mends the four causes of the earlier rebuild's misses (review cases C-18 to C-22) and adds a delay cell in front of every `scan_out` port buffer (run record `runs/top_rebuild.rst`). The figures below come from those layouts' sign-off runs, recorded in `runs/signoff.csv` (`--record`, partition from a clean checkout of commit 02bdd36, top from one of commit 9e97357), and from the own checks on them. **Release 1.0** stands at the commit that adds doc/release.rst, with open items: `signoff run --release` ended SIGNOFF PASS at both levels from clean checkouts (partition: commit 51a0d86, 31 passed; top: commit 70a96e1, 32 passed), while two of the project's own checks still fail (listed below) and the top was not rebuilt from an empty build folder before its release run. The release notes are doc/release.rst.

- The partition `ceq_carrier`, rebuilt from its hold round with the clock ECO stage in its chain: `SIGNOFF PASS ceq_carrier: 30 passed` (`--record`, from a clean checkout of commit 02bdd36; hold +0.031 ns, 50.26 mW, 613,509 um²); the own clock check now passes its part (skew among its flops 0.213 ns at the slow corner). The partition of commit ecb782d's flow before it: 30 passed with `--record` from a clean checkout of commit 9c52fba, and with the release bars, `signoff run --release` from a clean checkout of commit 51a0d86: `SIGNOFF PASS ceq_carrier: 31 passed` (mutants 26 of 30 by the design's bench alone, survivors 7, 13 and 17). `make` rebuilt the partition from an empty build folder at commit 694e2ac, and its DEF, views, hand-off netlist, scan table and pin order came out byte for byte equal to the signed-off ones (its GDS and SPEF differ only in their date lines).
- The top `lyrebird_ceq`, rebuilt by the flow of commit 9e97357 around the partition of commit 02bdd36's flow: `SIGNOFF PASS lyrebird_ceq: 30 passed` (`--record`, from a clean checkout of commit 9e97357, with the partition's own run in its build folder; setup 0.000 ns, hold +0.033 ns, 228.55 mW, 576,021 um², IR 0.577%, DRC and LVS clean; `record` is not applicable in a `--record` run). The first sign-off of that rebuild, at commit 2c6e5a9, missed output hold on three `scan_out` ports by up to 0.007 ns at the fast corner, which the delay cells of commit 9e97357 mend. The top signed off before it, the layout of commit 4202694's flow with the rebuilt partition: `SIGNOFF PASS lyrebird_ceq: 31 passed` (`--record`, from a clean checkout of commit dd635a6; setup 0.000 ns, hold +0.031 ns, 227.82 mW, 571,750 um², IR 0.559%). Before the partition's rebuild: `SIGNOFF PASS lyrebird_ceq: 31 passed` (`--record`, from a clean checkout of commit 8044dcb), and 32 passed, `record` included, from one of commit f8c4e5c. With the SDC of commit 51a0d86 the full run was repeated from a clean checkout of commit 70a96e1 and ended `SIGNOFF PASS lyrebird_ceq: 32 passed`, its `record` check holding every recorded figure (setup 0.000 ns, hold +0.031 ns, power 227.76 mW, cell area 571,750 um²).
- The top's SDC traces scan data across the partitions' input pins when the levels are linked flat (commit 51a0d86), and in the flow's own mode it keeps the stepping latches before a chain's tail timed, which sign-off times in every mode (commit 2f926de, review case C-19). The top's scan stage cuts a tail stretch that would need more than five latches by scan-only flops (three on the rebuild); its rebuffer stage splits a clock net over the fanout limit (C-22); its ECO rounds time changed nets on placement estimates instead of no wire, size drivers for their extracted load and for edges over 1.5 ns, and run up to four rounds (C-20, C-21).
- A trial rebuild of the top with its chain ends beside their pins fixed every chain's last hop but ended its ECO rounds at -0.047 ns, and was taken back out (`runs/top_scan_ends.rst`).
- The third attempt at the top's clock skew, a buffer of its own beside each partition clock pin tapped on placement parasitics with the views measured behind it, was built and routed at commit 02bdd36 and read 0.560 ns against the signed-off 0.424 ns, so the branch step was taken back out; the views keep their driver (`runs/partition_clock_context.rst`, section "Third attempt"). Its ECO rounds showed why the earlier trial's repair stopped with `RSZ-0074` (input swaps whose nets were not routed again), which the top's ECO rounds now mend (review case C-16).
- The top's hand-off Liberty had the `tck` half period in its `clk` insertion (20.77 ns); the views now take the registers on `clk` alone (commit e0cacd5, review case C-17).

![Routed top level: four partitions round the band and the full-height spine](runs/lyrebird_ceq_routed.png)

![Routed partition](runs/ceq_carrier_routed.png)

## Targets and measured results

Figures name their run records in `runs/` and the commit whose flow made them: the partition's layout is that of commit 02bdd36's flow, the top's that of commit 9e97357's flow, and the RTL figures come from the sign-off runs' `bench`, `coverage` and `mutants` checks.

| target | specification | measured | state |
|---|---|---|---|
| latency, sample to soft symbol | exactly 49,152 cycles | every soft symbol of all vector runs at its exact cycle (RTL); gate-level runs on the synthesized and final netlists of both levels from all four starts (22 of 22 items at each level) | met |
| output cycles per chip (`bench_output_cycles`) | at most 32 | 32 (RTL, workload run) | met |
| NLMS passes per burst (`bench_nlms_passes`) | at least 2 | 2 (RTL, workload run) | met |
| partition cells | about 17,000 planned, 34,000 locked | 39,556 without ABC buffers | over the plan |
| top cells | about 12,000 planned, 24,000 locked | 21,303 without ABC buffers | over the plan |
| partition outline (frozen) | at most 1,815,300 um² | 1,652.16 x 1,098.72 um, 1,815,261 um² | met |
| top outline | about 1.6:1, at most 9,500,000 um² | 3,864.48 x 2,457.84 um, 1.572:1, 9,498,274 um² | met |
| setup and hold, every mode, both corners, extracted | no violation | partition: setup 0.000 ns (latch time borrowing), hold +0.031 ns; top: setup 0.000 ns (time borrowing at stepping latches), hold +0.033 ns (`runs/top_rebuild.rst`) | met |
| top global-route overflow | 0 | 0 (5% reduction on every layer) | met |
| power at the peak (all four carriers training) | reported | partition 50.26 mW, top 228.55 mW with its four partitions, in the window the workload run prints (172,049 to 308,883 ns) | reported |
| static IR drop | 0.25% in the partition, 1.35% from the taps, 2% summed at 1.25 x peak | partition 0.123% (VDD) and 0.103% (VSS); top 0.578% (VDD) and 0.526% (VSS) from its taps; summed at 1.25 times the peak 0.722% (VDD) and 0.657% (VSS) (`scripts/own_ir.py`) | met |
| hold buffers | under 10% of cell area | partition 0.64% (240 buffers), top 3.01% (1,046 buffers), on the routed levels (`scripts/own_holdbuf.py`, commit 9e97357) | met |
| scan chains | 16, within 5% | 16 segments of 219 or 220 bits per partition; top chains of 1,211 to 1,216 flops with their segments (spread 0.4%) | met |
| scan hops | at most 150 um, pins included | partition 149 um; rebuilt top: chains 0 to 3 and 8 to 14 have no hop over the limit, chains 4 to 7 have one to three hops of 604 to 691 um and chain 15 one of 160 um; the longest runs through a hold delay cell that hold repair put 260 um from the two flops it joins (`runs/top_rebuild.rst`). On the earlier signed-off top every chain's last hop was over the limit (172 to 348 um) | top open (`scan_hops`) |
| clock tree skew (own check) | 0.30 ns | rebuilt top: top port flops against partition port registers 0.399 ns (slow), 0.211 ns (fast); earlier signed-off top 0.424 ns (slow), 0.267 ns (fast), because the tree builder hangs two partitions on one buffer over a long wire and the partitions clock 0.13 to 0.22 ns late; three attempts, the last (a branch per partition, commit 02bdd36) 0.560 ns (`runs/partition_clock_context.rst`); partition flops 0.213 ns (slow), 0.097 ns (fast) with the clock ECO stage (`runs/carrier_eco_trial.rst`) | top open (`clock_tree`), partition met |
| flat timing (own check) | no violation | setup and hold met in every mode at both corners (setup 0.000 ns by time borrowing, hold +0.039 ns fast, +0.160 ns between the levels), no setup path left through the partitions' `scan_in` pins outside shift (rebuilt top of commit 9e97357 with the partition of commit 02bdd36's flow: FLAT TIMING PASS) | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed with `--record` (layout of commit 02bdd36's flow, from a clean checkout of that commit); setup 0.000 ns (latch time borrowing), hold +0.031 ns, power 50.26 mW, cell area 613,509 um², IR 0.123%, DRC and LVS clean. The layout of commit ecb782d's flow before it: 30 passed, and with `--release` 31 passed (commit 51a0d86) | signed off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed with `--record` (the top rebuilt by the flow of commit 9e97357 with the partition of commit 02bdd36's flow, from a clean checkout of commit 9e97357); setup 0.000 ns (latch time borrowing), hold +0.033 ns, power 228.55 mW, cell area 576,021 um², IR 0.577%, DRC and LVS clean. The earlier top (layout of commit 4202694's flow): 31 passed with `--record` (commit dd635a6). With the partition of commit ecb782d's flow: 31 passed with `--record` (commit 8044dcb), 32 passed (commits f8c4e5c and 70a96e1), and with `--release` 32 passed (commit 70a96e1) | signed off |
| MBIST | March C- on 18 macros within 20,000 cycles on routed netlists | clean run done in 10,445 cycles on the hand-off netlists of both levels, and the faulty-macro run names macro 11 (`scripts/own_mbist.py`, rebuilt top of commit 9e97357) | met |
| scan shift on the routed netlists | every chain shifts | every chain of both levels returns its pattern after exactly its length, with every element in the place that the hand-off scan table gives it (routed databases, `scripts/own_shift.py`, rebuilt top of commit 9e97357); with routed delays from SDF at the slow and fast corners in Icarus, which has no timing checks (`scripts/own_sdf_shift.py`, `runs/sdf_shift.rst`), on the rebuilt top too (SDF SHIFT PASS, commit 9e97357) | met |
| mutants | 26 of 30 and 14 of 20 | partition 93.3% (28 of 30) with its own bench, 86.7% (26 of 30) by the design's bench alone, which binds at a release (the `+test=zeroing` run catches mutant 15); control 90% | met |
| coverage (RTL lines, branches) | 90%, 90% | partition 99.7%, 97.4% | met |
| three-lane partition (R-07) | 43 cycles, one pass, bit-exact | 43, 1, bit-exact (`tests/lanes3`) | met |

`LANES` is 4. At three lanes the partition synthesizes to about 16% fewer cells, which is nearer the planned 17,000, but it misses both locked throughput goals (43 cycles per chip and one pass), so the planned cell count is what moves. The IHP library has no full-adder cell, and each lane's complex 16x8 multiplier takes about 2,300 cells. The plan gives the area of every unit of both levels (doc/plan.rst, section "Unit area").

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`, with the TAP and test register map as tables in `doc/` that the MBIST simulation reads), the physical design (`doc/physical.rst`), the review table with the reviews of the first full pass, the floorplan revision, the closure round and the ECO rounds (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the bit-exact reference model (`model/`), its self-tests and the vectors it writes (`tests/cases/`);
- the RTL of both levels, frozen at commit 2788ea8;
- the self-checking testbench and the partition's own bench, passing; mutants and coverage at both levels, in CI; the partition's mutant score by the design's own bench reaches the release bar (26 of 30) with the new `+test=zeroing` run;
- the floorplans of both levels, held by `scripts/check_floorplan.py`;
- sign-off of both levels, SIGNOFF PASS with `--record`, the partition with its clock ECO stage and the top as the committed flow rebuilds it (`runs/top_rebuild.rst`);
- the partition's clock skew in the own clock check (0.213 ns, `runs/carrier_eco_trial.rst`);
- the hand-off: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of every mode, and the scan definitions (DEF `SCANCHAINS` and a table) and pin orders of both levels; the tables and pin orders are committed in `handoff/`, and the sign-off runs hold them to the built ones (`[[rebuilt]]`), while the DEF stays in the build, because the repository keeps no layout files;
- the own checks reset X-check, scan shift (also with routed delays from SDF at both corners), hold buffers, MBIST, flat timing and the summed IR drop, on the routed databases and hand-off netlists;
- the release bars at both levels (`signoff run --release`, SIGNOFF PASS), the partition's rebuild from an empty build folder, equal to the signed-off layout, and release 1.0 with its notes (doc/release.rst).

Open (each stands in `signoff/pending` with its figure and cause):

- the top's scan hops, row `scan_hops`: on the rebuilt top chains 0 to 3 and 8 to 14 have no hop over 150 um, but chains 4 to 7 have hops of 604 to 691 um and chain 15 one of 160 um; the longest runs through a hold delay cell that hold repair put 260 um from the two flops, 72 um apart, that it joins, and no attempt has yet been made at hold cells on the chains. On the earlier signed-off top every chain's last hop was over the limit (172 to 348 um); a trial rebuild that put the `scan_tail` flops and port buffers back beside their pins brought the longest hop to 160 um, but its ECO rounds ended at -0.047 ns and it was taken back out (commits 51a0d86, 694e2ac, 86c045a and ab7488e hold it);
- the own clock check's top part, row `clock_tree`: 0.399 ns on the rebuilt top (0.424 ns on the earlier one) between the top's port flops and the partitions' port registers at the slow corner, since the tree builder hangs two partitions on one buffer over a long wire and the partitions clock 0.13 to 0.22 ns late. Three attempts have not closed it; the last, a buffer of its own beside each partition pin tapped on placement parasitics, read 0.560 ns routed, because placement parasitics read the top's twenty-level tree 0.66 ns slow and the partitions' short branches only 0.39 ns slow, so a tap chosen on extracted wires would be the next step. The partition's part passes (0.213 ns);
- `make signoff` from an empty build folder in one go was not run. The top's stages of commit 9e97357 ran in one build folder across several starts of `make`, each after a committed change, with the partition's stages found up to date, and the top they built is the signed-off one; stage hashes depend on the checkout's path, because the synthesized netlists name it, so a checkout elsewhere builds both levels again. Release 1.0's open item (the top not rebuilt from an empty build folder) stands.

The recorded top run (commit 8044dcb) used the bench without `+test=zeroing`. On commit acf4799, which adds it, the partition's full sign-off run and the top's function checks (bench, coverage, mutants, gate-level runs) were run again; their results are in `runs/top_eco_rounds.rst`.

Weaknesses found and not yet mended: the partition's ECO stage does not route again the nets of a gate whose inputs setup repair swapped in place (one such swap on the signed-off partition, whose DRC and LVS passed; the top's rounds now do, C-16). The repair round that both levels share still moves the neighbours of every new cell during legalization (review case C-05), which the top's ECO rounds avoid by locking unchanged cells; those rounds repair setup to 0.1 ns because the repair sees the nets of changed cells on placement estimates rather than their wires (C-09, C-20). The ECO rounds' port budgets take their reference register when the constraints are read, before the rounds change the clock, so the rounds could not see the `scan_out` hold miss that sign-off found on the rebuild; the delay cells in front of the port buffers mend that case, not the cause. The slow-edge rule sized drivers of SRAM address pins on its first version, and an incremental route then took their nets ten times their length; why the router took that way was not found. The own MBIST simulation gives every flop a 0.1 ns clock-to-output delay, so it cannot see a hold fault from clock skew, which is left to sign-off's timing; MBIST was not simulated with SDF. The SDF shift runs in Icarus without timing checks, leaves out the SRAMs' arcs (no SRAM output reaches a chain in shift, by reasoning rather than a netlist trace) and takes each arc's widest COND delays. The exception that cuts scan data outside shift rests on the timer's constant propagation under case analysis. Sign-off's DRC did not check density. The top's ECO rounds share one incremental global route across rounds; the `RSZ-0074` stop of the trial rebuild came from input swaps whose nets kept their old routes (C-16), mended at commit dd635a6 and seen mended on the rebuild at that commit, whose rounds ran to their end. The ECO script's comment on the trial's rounds names one path for all of them, where only the -0.057 ns round's path was seen; the script is at its signed-off version now. The partition's view of its clock insertion is about 0.3 ns short of the top's context behind the tree builder's shared buffer (review case C-13).

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the hand-off views and runs both sign-off runs and the own checks; the two own checks that still fail are listed misses in `signoff/pending`, so they do not fail the target while their rows stand. At this commit it gives the signed-off partition again (its views came out byte for byte equal after the last change to the view script) and the signed-off top (run record `runs/top_rebuild.rst`). From an empty build folder the partition took 1.5 hours to its hand-off on 8 threads (commit 694e2ac, 10 minutes of it paused), and the trial top 1.6 hours from its floorplan to its final database with three ECO rounds; the full target has not been run from an empty folder in one go. `signoff run` is the project's sign-off, and no check of it is repeated by the project's own scripts.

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

It runs the model's self-tests, the testbench, coverage and the mutants at both levels, the three-lane test, the partition's flow through global placement with its floorplan check, the top's synthesis and the early sign-off run of both levels. It took 13 minutes in a clean clone of commit c5cb791 with an empty HOME (exit 0), on 15 cores shared with an own-check run.

Other targets: `make signoff` builds both levels to GDS and their hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of every mode, in `build/handoff/`), runs the full sign-off of each and the own checks (`make own-checks`); `make vectors` rewrites `tests/cases/`, `make bench` runs the testbench alone, `make flow-place` takes both levels through placement and the top's global route, `make check-floorplan` checks both placed levels, `make flow-pictures` draws the placed pictures and `make carrier-picture top-picture` the routed ones. Build output goes to `build/`.
