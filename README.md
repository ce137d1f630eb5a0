# Lyrebird-CEQ

Lyrebird-CEQ is the four-carrier chip equalizer of an EV-DO Rev B forward link, in IHP SG13G2 at 117.9648 MHz (96 cycles per chip). It sits between the digital front end and the turbo decoder. Each carrier has its own hardened partition, `ceq_carrier`, which keeps one half-slot of half-chip samples from two antennas, trains a 128-tap fractionally spaced NLMS equalizer on every 96-chip pilot burst and filters the chips that follow. The top level, `lyrebird_ceq`, places the partition four times, descrambles and despreads the equalized chips into soft symbols, releases every soft symbol exactly 49,152 cycles after its reference sample, and holds the configuration packet handler, the MBIST controller and an IEEE 1149.1 TAP.

The RTL is frozen at commit 8beb109 (doc/plan.rst, section "RTL freeze"). Both levels were laid out from it by the committed flow, from an empty build folder: the partition and the top's stages up to its antenna stage by the flow of commit bb40d3b, and the top's ECO rounds and the stages after them by the flow of commit 4fe0541 (run record `runs/rtl_mends.rst`, sections "Both levels laid out again from the mended RTL" and "Top ECO rounds again"). Both levels end **SIGNOFF PASS**, each run with `--record` from a clean checkout (partition: commit ece30ea; top: commit 0738c79), and their rows in `runs/signoff.csv` are those runs. The figures below come from those two runs and from the own checks on the same pair of layouts. Release 1.0 (doc/release.rst) predates the RTL mends of commit 8beb109, and no release has been made since.

- Partition `ceq_carrier`: `SIGNOFF PASS ceq_carrier: 29 passed` (setup 0.000 ns by latch time borrowing, hold +0.025 ns, 50.23 mW, 609,400 um², DRC and LVS clean).
- Top `lyrebird_ceq`: `SIGNOFF PASS lyrebird_ceq: 30 passed` (setup 0.000 ns by latch time borrowing, hold +0.034 ns, 228.93 mW with its four partitions, 585,197 um², IR 0.533% (VDD), clock-pin slew 85.55 ps at the typical corner, DRC and LVS clean). Its ECO rounds read -0.503, -4.824, 0.000, -0.029 and then 0.000 ns with no router marker.
- The ECO rounds at the top repair setup without the rebuffer move, which had built chains of 20 and 22 buffers in series and cost sign-off's worst path 2.79 ns (review case C-26), buffer any register clock pin over 0.150 ns at the slow corner (C-27), and from round 2 give a flop that still misses setup, with room behind its Q, up to three clock buffers in front of its clock pin.
- The RTL mends: MAC index i is despread with the IS-856 cover W128 of floor(i / 2), on I for even and on Q for odd i; one `MAC_COUNT` value holds for all slots of a half-slot; the NLMS loop assertions rest from a stop or anchor until the next pilot chip's last product (review cases V-01 to V-03, tests `mac`, `mac_count_window` and `training_abort`, each failing on the earlier RTL).
- The own flat timing and clock checks read each corner with sign-off's capacitance scale (C-28); read at the nominal capacitance, flat timing had put the top's earlier miss at -0.011 ns where sign-off read -0.805 ns.

![Routed top level: four partitions round the band and the full-height spine](runs/lyrebird_ceq_routed.png)

![Routed partition](runs/ceq_carrier_routed.png)

## Targets and measured results

The figures come from the layouts named above and their sign-off runs, and the RTL figures from the sign-off runs' `bench`, `coverage` and `mutants` checks.

| target | specification | measured | state |
|---|---|---|---|
| latency, sample to soft symbol | exactly 49,152 cycles | every soft symbol of all vector runs at its exact cycle (RTL); sign-off's gate-level runs on the synthesized and final netlists from all four starts (24 of 24 items at each level) | met |
| output cycles per chip (`bench_output_cycles`) | at most 32 | 32 (RTL, workload run) | met |
| NLMS passes per burst (`bench_nlms_passes`) | at least 2 | 2 (RTL, workload run) | met |
| partition cells | about 17,000 planned, 34,000 locked | 47,499 as synthesized, buffers included (sign-off `size`) | over the plan |
| top cells | about 12,000 planned, 24,000 locked | 18,975 as synthesized, buffers included (sign-off `size`) | over the plan |
| partition outline (frozen) | at most 1,815,300 um² | 1,652.16 x 1,098.72 um, 1,815,261 um² | met |
| top outline | about 1.6:1, at most 9,500,000 um² | 3,864.48 x 2,457.84 um, 1.572:1, 9,498,274 um² | met |
| setup and hold, every mode, both corners, extracted | no violation | partition: setup 0.000 ns (latch time borrowing), hold +0.025 ns; top: setup 0.000 ns (latch time borrowing), hold +0.034 ns | met |
| power at the peak (all four carriers training) | reported | partition 50.23 mW, top 228.93 mW with its four partitions, in the window the workload run prints (172,049 to 308,883 ns) | reported |
| static IR drop | 0.25% in the partition, 1.35% from the taps, 2% summed at 1.25 x peak | partition 0.11%; top 0.533% (VDD) and 0.511% (VSS) from its taps; summed at 1.25 times the peak 0.666% (VDD) and 0.640% (VSS) (`scripts/own_ir.py`) | met |
| hold cells | under 10% of cell area | partition 0.93% (306 cells), top 3.10% (1,097 cells), delay cells included, on the final databases (`scripts/own_holdbuf.py`) | met |
| scan chains | 16, within 5% | 16 segments of 219 or 220 bits per partition (spread 0.5%); top chains of 1,211 to 1,216 flops with their segments (spread 0.4%) | met |
| scan hops | at most 150 um, pins included | partition 242 um (chains 1, 2, 7, 9 and 11 have one hop each of 155 to 242 um; the longest runs through three hold cells in a row between `scan_in[7]` and its first stepping latch, 35 um apart); top 658 um (every chain has one to three hops over the limit, chains 0 to 2 up to 612 to 658 um, the others 151 to 203 um, some of them the partition's own) | open (`scan_hops_partition`, `scan_hops_top`) |
| clock tree skew (own check, with sign-off's capacitance scale) | 0.30 ns | partition flops 0.160 ns (slow), 0.063 ns (fast); top port flops against partition port registers 0.628 ns (slow), 0.242 ns (fast): the ECO rounds clock `u_descrambler.chip_real[69]` to `[71]` up to 0.33 ns later to meet their setup, and without those three the span is 0.377 ns, since the tree builder hangs two partitions on one buffer over a long wire (`runs/partition_clock_context.rst`) | top open (`clock_ports_top_slow`), partition met |
| flat timing (own check, with sign-off's capacitance scale) | no violation | setup 0.000 ns (latch time borrowing) and hold +0.069 ns (slow), +0.025 ns (fast) in every mode; paths between the levels +0.104 ns setup (`u_carrier2/u_ports.chp_data[16]` to `u_descrambler.chip_real[51]`) and +0.217 ns hold | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed with `--record` (clean checkout of commit ece30ea); DRC and LVS clean | signed off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed with `--record` (clean checkout of commit 0738c79); DRC and LVS clean | signed off |
| MBIST | March C- on 18 macros within 20,000 cycles on routed netlists | clean run reads done 10,445 cycles from the Update-DR that sets the run bit to the Capture-DR of the first status scan to show it, on the hand-off netlists of both levels, and the faulty-macro run names macro 11 (`scripts/own_mbist.py`) | met |
| scan shift on the routed netlists | every chain shifts | every chain of both levels returns its pattern after exactly its length, with every element in the place that the hand-off scan table gives it (`scripts/own_shift.py`); and with routed delays from SDF at both corners (`scripts/own_sdf_shift.py`) | met |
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
- the sign-off of both levels on that RTL (SIGNOFF PASS, `--record`: partition from a clean checkout of commit ece30ea, top from a clean checkout of commit 0738c79);
- the hand-off: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of every mode, and the scan definitions (DEF `SCANCHAINS` and a table) and pin orders of both levels; the tables and pin orders are committed in `handoff/`, and the sign-off runs hold them to the built ones (`[[rebuilt]]`), while the DEF stays in the build, because the repository keeps no layout files;
- the own checks on that pair (`make own-checks` targets with the final databases and hand-off netlists, at commits 75fa81a and after): reset X-check, scan shift, scan shift with routed SDF delays at both corners, hold cells, chain count, ends, first stages and balance at both levels, MBIST, flat timing in every mode at both corners, the summed IR drop and the partition's clock skew pass.

Open (each miss stands in `signoff/pending` with its figure and cause):

- the scan hops of both levels: partition 242 um (`scan_hops_partition`), top 658 um (`scan_hops_top`), through hold cells on the scan paths; no attempt made at hold cells;
- the own clock check's top part, 0.628 ns at the slow corner (`clock_ports_top_slow`): the ECO rounds' useful-skew rule leaves out the top's own port registers but not the flops on the partitions' ports, and it clocked three `chip_real` flops up to 0.33 ns late to meet their setup; without them the span is 0.377 ns, after three attempts at the tree;
- `make signoff` in one go from an empty build folder was not run (this pass ran it in several starts of `make`).

Weaknesses found and not yet mended: the ECO rounds' useful-skew rule should leave out the flops on the partitions' ports as it does the top's port registers, and the descrambler's `chip_real` paths (45 cells from the PN state) then need another mend. The partition's ECO rounds time the nets that repair changes with wire load models (`EST-0027`), as on its layout signed off before, because their database-made clock buffers and the placement estimates do not go together (C-24); its setup repair runs without pin swaps, while the top's keeps them and routes swapped nets again between rounds only (C-25), and it keeps the rebuffer move that made the top's chains (C-26), though no chain showed on its layout. Rerouting a net after a resize still comes back far slower at times (the first retimer SRAM's address pins read -4.8 ns in round 2 of the top's rounds, mended by the SRAM input buffers of that round). The repair round that both levels share still moves the neighbours of every new cell during legalization (C-05). The ECO rounds' port budgets take their reference register when the constraints are read, before the rounds change the clock, and the delay cells in front of the `scan_out` port buffers mend the one case that sign-off showed, not the cause. The own MBIST simulation gives every flop a 0.1 ns clock-to-output delay, so it cannot see a hold fault from clock skew, which is left to sign-off's timing. The SDF shift runs in Icarus without timing checks and leaves out the SRAMs' arcs. Sign-off's DRC did not check density. The partition's view of its clock insertion is about 0.3 ns short of the top's context behind the tree builder's shared buffer (C-13). `MAC_INDEX[c][j]` is read as slot j of chip 400 is despread, so a write of one entry in those 16 cycles applies to the half-slot or the next by its slot (interface, section "Timing of register writes"). A stage's script must not be edited while the stage runs, since the tool reads it as it goes (one run of the top's rounds was lost so). The ECO rounds are stages of the flow's chain (`flow/scripts/eco_top.tcl`, `flow/scripts/eco_carrier.tcl`); the top's rounds as they were before commit 4fe0541, which made the layout that sign-off failed, are the file at commit bb40d3b, and no ECO script or metal patch outside the chain exists.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the hand-off views and runs both sign-off runs and the own checks; the own checks' listed misses do not fail it while their rows stand. This pass ran the flow from an empty build folder in several starts of `make`, each after a committed change to a stage that had stopped; the whole target in one go was not run. Stage hashes depend on the checkout's path, because the synthesized netlists name it. `signoff run` is the project's sign-off, and no check of it is repeated by the project's own scripts.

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

It runs the model's self-tests, the testbench, coverage and the mutants at both levels, the three-lane test, the partition's flow through global placement with its floorplan check, the top's synthesis and the early sign-off run of both levels. It took 13 minutes in a clean clone of commit 24ec8a3 with an empty HOME (exit 0); the commits after it change only the README and the run record and table.

Other targets: `make signoff` builds both levels to GDS and their hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of every mode, in `build/handoff/`), runs the full sign-off of each and the own checks (`make own-checks`); `make vectors` rewrites `tests/cases/`, `make bench` runs the testbench alone, `make flow-place` takes both levels through placement and the top's global route, `make check-floorplan` checks both placed levels, `make flow-pictures` draws the placed pictures and `make carrier-picture top-picture` the routed ones. Build output goes to `build/`.
