# Lyrebird-CEQ

Lyrebird-CEQ is the four-carrier chip equalizer of an EV-DO Rev B forward link, in IHP SG13G2 at 117.9648 MHz (96 cycles per chip). It sits between the digital front end and the turbo decoder. Each carrier has its own hardened partition, `ceq_carrier`, which keeps one half-slot of half-chip samples from two antennas, trains a 128-tap fractionally spaced NLMS equalizer on every 96-chip pilot burst and filters the chips that follow. The top level, `lyrebird_ceq`, places the partition four times, descrambles and despreads the equalized chips into soft symbols, releases every soft symbol exactly 49,152 cycles after its reference sample, and holds the configuration packet handler, the MBIST controller and an IEEE 1149.1 TAP.

![Placed top level: four partitions round the band and spine](runs/lyrebird_ceq_placed.png)

The design is **not signed off**. Both levels are synthesized and placed on the designed floorplan and the testbench passes on the RTL. The partition is routed to GDS, and its full `signoff run` at commit a151cb7 ends SIGNOFF OPEN: every check passes, DRC and LVS included, except `electrical` (18 scan ports without a port buffer) and `mutants` (23 of 30), both listed in `signoff/pending`. Its figures are recorded in `runs/signoff.csv`. The top is placed and globally routed but not yet routed, and RTL is not frozen.

## Targets and measured results

Figures are from commit 45a1b93 unless a row says otherwise; the partition's routed figures are from commit a151cb7 (run records `runs/carrier_routed.rst` and `runs/carrier_signoff.rst`). The RTL figures come from `signoff run --only lock,design,bench,mutants` at both levels, and the placement figures from `.ci/run` followed by `make top-groute check-floorplan` in a clean checkout of that commit (run record `runs/ci_clean_checkout.rst`).

| target | specification | measured | state |
|---|---|---|---|
| latency, sample to soft symbol | exactly 49,152 cycles | every soft symbol of all vector runs at its exact cycle (RTL) | met on RTL; not yet on netlists |
| output cycles per chip (`bench_output_cycles`) | at most 32 | 32 (RTL, workload run) | met |
| NLMS passes per burst (`bench_nlms_passes`) | at least 2 | 2 (RTL, workload run) | met |
| partition cells | about 17,000 planned, 34,000 locked | 39,556 without ABC buffers | over the plan, under 1.5 x the lock |
| top cells | about 12,000 planned, 24,000 locked | 21,303 without ABC buffers | over the plan |
| partition starting utilization | 52% | 52.0% (54.1% placed), core 1,650.24 x 1,096.20 um | met; outline taller than planned |
| top outline | about 1.6:1 | 3,424.80 x 2,557.80 um, 1.34:1 | missed, follows the partition's height |
| setup at placement, slow corner, 5% OCV | WNS no worse than -0.42 ns | partition -0.013 ns, top +0.010 ns (-0.325 ns at global route) | met |
| top global-route overflow | 0 | 9 | open |
| setup and hold, every mode, both corners, routed | no violation | partition: `slack` passes 78 of 78 items (4 modes, slow and fast, extracted, 5% OCV), flow figures WNS +0.212 ns, hold +0.029 ns; top not routed | partition met; top open |
| partition layout checks | sign-off | DRC, LVS, placement, routing, antenna, grid, macros, equivalence, RTL match, crossings, structure, clocks, power (35.8 mW) and gate-level runs pass; `electrical` fails on 18 scan ports | partition open on `electrical` |
| static IR drop at 1.25 x peak | 2% per rail (0.5% partition, 1.1% top) | partition 0.11% on VDD (sign-off `ir`, workload activity, fed over its TopMetal1 pins); top not run; the summed figure at 1.25 x peak not computed | partition met; top open |
| hold buffers | under 10% of cell area | partition 0.6% (3,952 of 622,063 um², clock-tree and extraction rounds); top not run | partition met |
| scan chains | 16, within 5% of the shortest | 16 segments of 220 or 221 elements per partition, 16 top chains of 336 to 338 elements | balance met at placement; every chain shifts correctly on the placed netlists (`make own-shift`) |
| scan hops | at most 150 um | longest 1,042 um (partition), 2,372 um (top), pins included (`make own-chains`, placed databases) | missed |
| MBIST | March C- on 18 macros within 20,000 cycles on routed netlists | done 10,445 cycles after the run bit is set, pass, and a faulty macro 11 reported alone and first, on the RTL, the synthesized and the placed netlists (`make own-mbist`) | met before routing |
| mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 20 of 20; partition 23 of 30 and 18 of 20 | top met; partition listed |
| coverage (RTL lines, branches) | 90%, 90% | top 99.3%, 97.7%; partition 99.2%, 96.4% | met |
| three-lane partition (R-07) | 43 cycles, one pass, bit-exact | 43, 1, bit-exact (`tests/lanes3`) | met |

`LANES` is 4. At three lanes the partition synthesizes to about 16% fewer cells, which is nearer the planned 17,000, but it misses both locked throughput goals (43 cycles per chip and one pass), so the planned cell count is what moves. The plan's cell figures are estimates that this RTL does not reach: the IHP library has no full-adder cell, and each lane's complex 16x8 multiplier takes about 2,300 cells.

## What is closed and what is open

Closed at commit 45a1b93:

- the specification (`doc/plan.rst`, `doc/interface.rst`), the physical design (`doc/physical.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the bit-exact reference model (`model/`) and its 35 self-tests, and the vectors it writes (`tests/cases/`);
- the RTL of both levels, at four and at three lanes;
- the self-checking testbench, ten runs in about 5 s of simulation, passing at both levels;
- constraints by mode, and both levels through global placement, with early sign-off passing at both levels.

Open:

- the partition's mutant score (`signoff/pending`);
- the partition's `electrical` item, and the top's clock tree, routing, GDS and full `signoff run` (`make signoff` fails there today, since the top has no routed database);
- scan hops, chain 15's TCK-domain segment and the lockup latch at the south-west entry (review case S-05), and the placement of the second input stage along the band (S-06);
- the project's own sign-off scripts on routed netlists: scan shift, MBIST, the four-state reset simulation and hold-buffer area run today on the placed databases (`make own-checks`, run record `runs/own_checks.rst`), and flat timing, skew and insertion delay and the summed IR drop are not written yet;
- RTL freeze.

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

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off, together with OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator 5, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy and pytest, GNU make and bash. `.ci/run` installs pytest from PyPI.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, the testbench, coverage and the mutants at both levels, the three-lane test, the partition's flow through global placement with its floorplan check, the top's synthesis and the early sign-off run of both levels. It takes about 8 minutes on 15 cores.

Other targets: `make signoff` builds both levels as far as the flow goes, runs the full sign-off of each and the own checks; `make vectors` rewrites `tests/cases/`, `make bench` runs the testbench alone, `make flow-place` takes both levels through placement and the top's global route, `make check-floorplan` checks both placed levels, and `make flow-pictures` draws the layout pictures. Build output goes to `build/`.
