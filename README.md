# Lyrebird-CEQ

Lyrebird-CEQ is the four-carrier chip equalizer of an EV-DO Rev B forward link, in IHP SG13G2 at 117.9648 MHz (96 cycles per chip). It sits between the digital front end and the turbo decoder. Each carrier has its own hardened partition, `ceq_carrier`, which keeps one half-slot of half-chip samples from two antennas, trains a 128-tap fractionally spaced NLMS equalizer on every 96-chip pilot burst and filters the chips that follow. The top level, `lyrebird_ceq`, places the partition four times, descrambles and despreads the equalized chips into soft symbols, releases every soft symbol exactly 49,152 cycles after its reference sample, and holds the configuration packet handler, the MBIST controller and an IEEE 1149.1 TAP.

![Top level at global route: four partitions round the band and spine](runs/lyrebird_ceq_placed.png)

![Routed partition](runs/ceq_carrier_routed.png)

The design is **not signed off**. The RTL is frozen (doc/plan.rst, section "RTL freeze"). The partition is routed to GDS, and its full `signoff run` on the routed database of commit 6b1d7ab failed only `crossings` (a reset synchronizer's first stage on a scan chain, fixed since) and `record` (figures changed since they were recorded); `electrical` and `mutants` now pass. The top is placed, has its clock tree and is globally routed with no overflow, but its detailed route stalls at about 1,150 to 1,350 markers, so it has no GDS and no sign-off run yet.

## Targets and measured results

Figures name their run records in `runs/` and the commit of the scripts that made them. The partition's routed figures come from commit 6b1d7ab (run record `runs/scan_hops.rst`); the top's clock-tree and global-route figures from commit 411fef1 on views of the routed partition of commit a151cb7 (run record `runs/top_clock_tree.rst`); the RTL figures from `signoff run --only lock,design,bench,coverage,mutants` at commit 4be7e72.

| target | specification | measured | state |
|---|---|---|---|
| latency, sample to soft symbol | exactly 49,152 cycles | every soft symbol of all vector runs at its exact cycle (RTL); the partition's gate-level runs pass in sign-off | met on RTL and partition netlists; top netlists not run |
| output cycles per chip (`bench_output_cycles`) | at most 32 | 32 (RTL, workload run) | met |
| NLMS passes per burst (`bench_nlms_passes`) | at least 2 | 2 (RTL, workload run) | met |
| partition cells | about 17,000 planned, 34,000 locked | 39,556 without ABC buffers | over the plan |
| top cells | about 12,000 planned, 24,000 locked | 21,303 without ABC buffers | over the plan |
| outlines (frozen) | top about 1.6:1 | partition 1,652.16 x 1,098.72 um, top 3,424.80 x 2,557.80 um (1.34:1) | top aspect missed (`floorplan_top`) |
| setup and hold, every mode, both corners, extracted | no violation | partition: `slack` passes in all four modes at both corners, setup slack 0.000 ns, hold 0.019 ns (sign-off); top: WNS -0.023 ns, hold +0.008 ns at global route (flow, commit 411fef1) | partition met; top open |
| top global-route overflow | 0 | 0 | met |
| top detailed route | no marker | about 1,326 markers after nine iterations (commit 411fef1) and 1,155 after ten (commit 408769c), still falling slowly | open |
| partition layout checks | sign-off | DRC, LVS, placement, routing, antenna, grid, macros, equivalence, RTL match, structure, clocks, electrical, power (30.5 mW) and gate-level runs pass; `crossings` failed on the reset synchronizer, since fixed | partition open until rerun |
| static IR drop at 1.25 x peak | 2% summed (0.5% partition, 1.1% top) | partition 0.11% at the workload, 0.17% at 1.25 x peak (`scripts/own_ir.py`); top not run | open (`ir_sum`) |
| hold buffers | under 10% of cell area | partition 0.6%; top 0.8% after its clock tree | met where measured |
| scan chains | 16, within 5% | 16 segments of 219 or 220 flops per partition, top chains within 0.4% | met |
| scan hops | at most 150 um, pins included | partition 139 um routed; top 138 um placed (`scripts/own_chains.py`) | met where measured; routed top open |
| clock skew at the top | 0.30 ns between top port flops and partition port registers | 0.826 ns (slow) on the clock-tree database with estimated parasitics (`scripts/own_clock.py`) | open (`clock_tree`) |
| flat timing across the hierarchy | no negative slack | not run on routed databases; on the clock-tree database all paths between levels pass | open (`flat_timing`) |
| MBIST | March C- on 18 macros within 20,000 cycles on routed netlists | 10,445 cycles, pass, faulty macro 11 reported, on the RTL, synthesized and placed netlists | routed netlists open |
| mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 20 of 20; partition 28 of 30 and 18 of 20 with the partition bench | met |
| coverage (RTL lines, branches) | 90%, 90% | top 99.3%, 97.7%; partition 99.2%, 96.4% | met |
| three-lane partition (R-07) | 43 cycles, one pass, bit-exact | 43, 1, bit-exact (`tests/lanes3`) | met |

`LANES` is 4. At three lanes the partition synthesizes to about 16% fewer cells, which is nearer the planned 17,000, but it misses both locked throughput goals (43 cycles per chip and one pass), so the planned cell count is what moves. The IHP library has no full-adder cell, and each lane's complex 16x8 multiplier takes about 2,300 cells.

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`), the physical design (`doc/physical.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the bit-exact reference model (`model/`), its 35 self-tests and the vectors it writes (`tests/cases/`);
- the RTL of both levels, at four and at three lanes, frozen at commit 2788ea8;
- the self-checking testbench (ten runs) and the partition's own bench (four runs), passing;
- the mutants at both levels, and coverage in CI;
- scan stitching under the 150 um hop rule with buffered scan ports, the south-west entry latch (S-05), tail flops by the scan outputs (R-06) and the TCK registers on chain 15;
- the partition's layout to GDS, and its hand-off views (`make handoff`).

Open (each own check stands in `signoff/pending`):

- the top's detailed route, GDS and full `signoff run`; the partition's sign-off must be run again on its latest layout, with `--record`;
- the own checks that need a routed top: flat timing, clock skew, summed IR drop, and scan shift, MBIST, hold-buffer area and the four-state reset simulation on routed netlists;
- the top's clock skew across the boundary (0.826 ns against 0.30 ns);
- the top's die aspect (`floorplan_top`);
- at a release, the partition's mutant score by the design's own bench alone (76.7%), since an extra bench does not count there.

`make signoff` fails today at the top's detailed route. `signoff run` is the project's sign-off, and no check of it is repeated by the project's own scripts.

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

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off, together with OpenROAD-flow-scripts and OpenROAD (with `sta`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy and pytest, GNU make and bash. `.ci/run` installs pytest from PyPI.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, the testbench, coverage and the mutants at both levels, the three-lane test, the partition's flow through global placement with its floorplan check, the top's synthesis and the early sign-off run of both levels. It takes about 8 minutes on 15 cores.

Other targets: `make signoff` builds both levels to GDS and their hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of every mode, in `build/handoff/`), runs the full sign-off of each and the own checks (`make own-checks`); `make vectors` rewrites `tests/cases/`, `make bench` runs the testbench alone, `make flow-place` takes both levels through placement and the top's global route, `make check-floorplan` checks both placed levels, and `make flow-pictures` draws the layout pictures. Build output goes to `build/`.
