# Lyrebird-CEQ

Lyrebird-CEQ is the four-carrier chip equalizer of an EV-DO Rev B forward link, in IHP SG13G2 at 117.9648 MHz (96 cycles per chip). It sits between the digital front end and the turbo decoder. Each carrier has its own hardened partition, `ceq_carrier`, which keeps one half-slot of half-chip samples from two antennas, trains a 128-tap fractionally spaced NLMS equalizer on every 96-chip pilot burst and filters the chips that follow. The top level, `lyrebird_ceq`, places the partition four times, descrambles and despreads the equalized chips into soft symbols, releases every soft symbol exactly 49,152 cycles after its reference sample, and holds the configuration packet handler, the MBIST controller and an IEEE 1149.1 TAP.

![Routed top level: four partitions round the band and spine](runs/lyrebird_ceq_routed.png)

![Routed partition](runs/ceq_carrier_routed.png)

The design is **not signed off** as a whole. The RTL is frozen (doc/plan.rst, section "RTL freeze"). Figures below come from commit e4fbfd3's flow, built from an empty build folder, unless a row says otherwise.

- The partition `ceq_carrier` is signed off: `signoff run signoff/ceq_carrier.toml` ended `SIGNOFF PASS ceq_carrier: 28 passed` on the routed partition of commit 3a05b44 (run record `runs/carrier_signoff_pass.rst`), and commit e4fbfd3 does not change the partition's flow.
- The top `lyrebird_ceq` is routed to GDS with no router marker (`runs/top_route_stall.rst`), and its first full `signoff run` ended `SIGNOFF FAIL lyrebird_ceq: 20 passed; failed: gatesim, equiv, rtl, crossings, antenna, ir, drc, slack, clocks, electrical, record`. Each miss stands in `signoff/pending` with its figure and cause, where found.

## Targets and measured results

Figures name their run records in `runs/` and the commit whose flow made them. The top's figures come from commit e4fbfd3's layout (first full top sign-off, `build/signoff/lyrebird_ceq`), the partition's from commit 3a05b44; the RTL figures from the sign-off runs' `bench`, `coverage` and `mutants` checks.

| target | specification | measured | state |
|---|---|---|---|
| latency, sample to soft symbol | exactly 49,152 cycles | every soft symbol of all vector runs at its exact cycle (RTL); the partition's gate-level runs pass in sign-off; the top's synthesized netlist passes, its final netlist fails seed 2 of every run (`gatesim`) | met on RTL and partition; top final netlist open |
| output cycles per chip (`bench_output_cycles`) | at most 32 | 32 (RTL, workload run) | met |
| NLMS passes per burst (`bench_nlms_passes`) | at least 2 | 2 (RTL, workload run) | met |
| partition cells | about 17,000 planned, 34,000 locked | 39,556 without ABC buffers | over the plan |
| top cells | about 12,000 planned, 24,000 locked | 21,303 without ABC buffers | over the plan |
| outlines (frozen) | top about 1.6:1 | partition 1,652.16 x 1,098.72 um, top 3,424.80 x 2,557.80 um (1.34:1) | top aspect missed (`floorplan_top`) |
| setup and hold, every mode, both corners, extracted | no violation | partition: `slack` passes in all four modes at both corners, setup 0.000 ns, hold 0.016 ns (sign-off, commit 3a05b44); top: setup -0.984 ns in func and capture (stepping latch into a partition's scan_in, 208 endpoints), hold -0.018 ns in func, -1.460 ns in shift (sign-off) | partition met; top open (`lyrebird_ceq:slack`) |
| top global-route overflow | 0 | 0 | met |
| utilization (cells without fill over free rows) | reported at each level | partition 44.9%, top 73.1% (routed, `scripts/own_clock.py`) | reported |
| top detailed route | no marker | 0 markers after 15 iterations, with keep-outs at the partitions' pin fields (`runs/top_route_stall.rst`) | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, power 30.55 mW, cell area 608,807 um² (commit 3a05b44, `runs/carrier_signoff_pass.rst`) | met |
| top sign-off | SIGNOFF PASS | fails antenna, crossings, electrical, slack, clocks, gatesim, ir, equiv, rtl, drc and record, power 150.73 mW; DRC 6 TopVia1 spacing markers over a retimer macro, record not written; LVS, mutants, power, placement, routing and the others pass | open |
| static IR drop at 1.25 x peak | 2% summed (0.5% partition, 1.1% top) | sum 4.80% (VSS) and 3.80% (VDD) at 1.25 x peak; top alone 2.69% and 2.13% at the workload, partition 0.12% (`scripts/own_ir.py` on both sign-off runs) | open (`ir_sum`, `lyrebird_ceq:ir`) |
| hold buffers | under 10% of cell area | partition 0.69%, top 3.28% on the routed databases (`scripts/own_holdbuf.py`) | met |
| scan chains | 16, within 5% | 16 segments of 219 or 220 flops per partition, top chains within 0.4% | met |
| scan hops | at most 150 um, pins included | partition 139 um routed; routed top 254 um, 22 hops over (`scripts/own_chains.py`) | partition met; top open (`scan_hops`) |
| clock skew at the top | 0.30 ns between top port flops and partition port registers | 0.641 ns (slow), 0.276 ns (fast) on the routed top; partition 0.251 ns among its flops (`scripts/own_clock.py`) | open (`clock_tree`) |
| flat timing across the hierarchy | no negative slack | routed top with its four partitions: setup -1.040 ns (slow) in func, capture, mbist and jtag from stepping latches into partition SCD pins; shift -0.213 ns setup, -1.388 ns hold; other modes meet hold (`scripts/own_flat_timing.py`) | open (`flat_timing`) |
| MBIST | March C- on 18 macros within 20,000 cycles on routed netlists | 10,445 cycles on the routed netlists, but the clean run reports the two retimer SRAMs failing; passed on the RTL, synthesized and placed netlists | open (`mbist`) |
| mutants | 26 of 30 and 14 of 20 | `mutants` passes at both levels in the full sign-off runs; partition by its own bench alone 76.7% (all), which binds at a release | met |
| coverage (RTL lines, branches) | 90%, 90% | top 99.3%, 97.7%; partition 99.2%, 96.4% | met |
| three-lane partition (R-07) | 43 cycles, one pass, bit-exact | 43, 1, bit-exact (`tests/lanes3`) | met |

`LANES` is 4. At three lanes the partition synthesizes to about 16% fewer cells, which is nearer the planned 17,000, but it misses both locked throughput goals (43 cycles per chip and one pass), so the planned cell count is what moves. The IHP library has no full-adder cell, and each lane's complex 16x8 multiplier takes about 2,300 cells.

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`), the physical design (`doc/physical.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the bit-exact reference model (`model/`), its 35 self-tests and the vectors it writes (`tests/cases/`);
- the RTL of both levels, at four and at three lanes, frozen at commit 2788ea8;
- the self-checking testbench (ten runs) and the partition's own bench (four runs), passing; mutants and coverage at both levels, in CI;
- the partition: routed to GDS and signed off (SIGNOFF PASS), with its hand-off views;
- the top: routed to GDS with no router marker, its first full sign-off run, and its hand-off views (`make handoff`);
- own checks that pass on the routed databases and hand-off netlists: the four-state reset simulation, the scan shift through every chain, hold-buffer area, chain count and balance.

Open (each stands in `signoff/pending` with its figure and cause):

- the top's sign-off misses: one antenna net, the missing `[[crossing]]` entries, slew and capacitance on extracted wires, setup from stepping latches into the partitions' `scan_in` (the partition's timing view keeps that arc), small hold misses and a shift-mode hold into a synchronizer, clock slew on a leaf that the strip above the retimer macros allowed, the final netlist's gate-level runs with seed 2, IR drop (2.69% against 1.1%), six TopVia1 spacing markers over a retimer macro, and the equivalence and RTL match on the partitions' `scan_in` pins and 414 despreader registers;
- the top's repair round on extracted wires, which is out of the top's chain because its incremental route stalled at 318 markers (`runs/top_route_stall.rst`);
- scan hops on the routed top (254 um), MBIST on the routed top netlist (the retimer SRAMs report a failure), flat timing (-1.040 ns setup), clock skew across the boundary (0.641 ns) and the summed IR drop (4.80%);
- the top's die aspect (`floorplan_top`);
- at a release, the partition's mutant score by the design's own bench alone (76.7%).

Weaknesses found and not yet mended: the south partitions stand half a track pitch off the top's Metal2 and Metal4 grid, so their pins are reached off-track (the route still converged); the top's antenna check cannot see the partitions' inputs, whose LEF has no antenna values; sign-off's DRC did not check density at either level.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the hand-off views and runs both sign-off runs and the own checks; it fails today on the top's misses above. `signoff run` is the project's sign-off, and no check of it is repeated by the project's own scripts.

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
