First full sign-off of the routed top
=====================================

``signoff run signoff/lyrebird_ceq.toml -j 10`` ran on the routed top of commit e4fbfd3 (``build/lyrebird_ceq/final``), with views of the signed-off partition. Its check lines and verdict::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 18 s
    FAIL  antenna      0 of 1 items passed, 82 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  structure    7 of 7 items passed, 150 s
    PASS  bench        14 of 14 items passed, 152 s
    FAIL  crossings    4 of 8 items passed, 194 s
    PASS  macros       11 of 11 items passed, 195 s
    PASS  parasitics   3 of 3 items passed, 231 s
    FAIL  electrical   31 of 46 items passed, 236 s
    PASS  corners      21 of 21 items passed, 244 s
    FAIL  slack        76 of 99 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 262 s
    FAIL  gatesim      10 of 20 items passed, 462 s
    PASS  exceptions   3 of 3 items passed, 465 s
    PASS  constrained  40 of 40 items passed, 466 s
    FAIL  clocks       35 of 40 items passed, 466 s
    PASS  sdc          48 of 48 items passed, 467 s
    PASS  power        4 of 4 items passed, 477 s
    PASS  routing      6 of 6 items passed, 576 s
    FAIL  ir           0 of 2 items passed, 804 s
    FAIL  equiv        5 of 6 items passed, 865 s
    FAIL  rtl          4 of 6 items passed, 964 s
    PASS  mutants      2 of 2 items passed, 1000 s
    PASS  lvs          11 of 11 items passed, 1036 s
    FAIL  drc          3 of 4 items passed, 3398 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL lyrebird_ceq (not signed off): 20 passed; failed: gatesim, equiv, rtl, crossings, antenna, ir, drc, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

The failing items, as the tool printed them (cut at 300 characters)::

    fail nets: 1 nets break an antenna rule: net12052 on Metal4 at place12051/A (ratio 200.81, at most 200.00); see build/signoff/lyrebird_ceq/antenna/antenna.rpt
    fail unlisted/func: 216 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.second_stage (clk), scan_lockup_tck_leave_1 (tck) to scan_lockup_step397 (clk), scan_lockup_tck_leave_2 (tck) to scan_lockup_step417 (clk) and 9 more. Mend the design, or list them (drafts in /
    fail unlisted/capture: 2264 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_retimer_collar.sram_bist_wen (clk), scan_lockup_tck_leave_1 (tck) to scan_lockup_step397 (clk), scan_lockup_tck_leave_2 (tck) to scan_lockup_step417 (clk) and 9 more. Mend the design, or list them (dr
    fail unlisted/mbist: 216 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.second_stage (clk), scan_lockup_tck_leave_1 (tck) to scan_lockup_step397 (clk), scan_lockup_tck_leave_2 (tck) to scan_lockup_step417 (clk) and 9 more. Mend the design, or list them (drafts in 
    fail unlisted/jtag: 216 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.second_stage (clk), scan_lockup_tck_leave_1 (tck) to scan_lockup_step397 (clk), scan_lockup_tck_leave_2 (tck) to scan_lockup_step417 (clk) and 9 more. Mend the design, or list them (drafts in /
    fail slew/func/slow_1p08V_125C: 18 pins over; worst _15497_/A1 2.862 ns (at most 2.507), place11217/A 2.86 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 14 pins over; worst place13082/X 325.1 fF (at most 300), place13091/X 315.8 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.98362 ns (at least 0), scan_lockup_10_climb/Q to u_carrier2/scan_in[10]; 208 of 11917 endpoints miss, by 92.13 ns in all
    fail hold/func/slow_1p08V_125C: -0.017759 ns (at least 0), u_despreader.gen_ring[3].entry[1][95]$_DFF_P_/Q to u_despreader.gen_ring[1].entry[0][136]$_DFF_P_/SCD; 2 of 11905 endpoints miss, by 0.03382 ns in all
    fail hold/shift/slow_1p08V_125C: -1.4596 ns (at least 0), u_tap.status_ack$_DFFE_PN0P_/Q to u_mbist_controller.u_ack_sync.first_stage$_DFF_PN0_/D; 3 of 11912 endpoints miss, by 1.493 ns in all
    fail final/test=workload: fails from seed2: %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_u_carrier3.nlms_loop_bound: 'assert' failed.; see build/signoff/lyrebird_ceq/gatesim/final/run.test=workload.seed2.log
    fail final/test=cadence: fails from seed2: %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_u_carrier3.nlms_loop_bound: 'assert' failed.; see build/signoff/lyrebird_ceq/gatesim/final/run.test=cadence.seed2.log
    fail final/test=reset_core: fails from seed2: %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_u_carrier3.nlms_loop_bound: 'assert' failed.; see build/signoff/lyrebird_ceq/gatesim/final/run.test=reset_core.seed2.log
    fail final/test=reset_tap: fails from seed2: %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_u_carrier3.nlms_loop_bound: 'assert' failed.; see build/signoff/lyrebird_ceq/gatesim/final/run.test=reset_tap.seed2.log
    fail final/test=mbist_traffic: fails from seed2: %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_u_carrier3.nlms_loop_bound: 'assert' failed.; see build/signoff/lyrebird_ceq/gatesim/final/run.test=mbist_traffic.seed2.log
    fail final/test=mac: fails from seed2: %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_u_carrier3.nlms_loop_bound: 'assert' failed.; see build/signoff/lyrebird_ceq/gatesim/final/run.test=mac.seed2.log
    fail final/test=clash: fails from seed2: %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_u_carrier3.nlms_loop_bound: 'assert' failed.; see build/signoff/lyrebird_ceq/gatesim/final/run.test=clash.seed2.log
    fail final/test=restart: fails from seed2: %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_u_carrier3.nlms_loop_bound: 'assert' failed.; see build/signoff/lyrebird_ceq/gatesim/final/run.test=restart.seed2.log
    fail final/test=jtag: fails from seed2: %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_u_carrier3.nlms_loop_bound: 'assert' failed.; see build/signoff/lyrebird_ceq/gatesim/final/run.test=jtag.seed2.log
    fail final/test=reset_min,seed=1: fails from seed2: %Error: ceq_carrier.sv:681: Assertion failed in lyrebird_ceq_tb.dut.u_u_carrier3.nlms_loop_bound: 'assert' failed.; see build/signoff/lyrebird_ceq/gatesim/final/run.test=reset_min,seed=1.seed2.log
    fail slew/func/typ_1p20V_25C: 293.56 ps (at most 150), u_despreader.gen_ring[3].entry[0][64]$_DFF_P_/CLK; 84 of 5889 pins over
    fail drop/VSS: 2.6924 % (at most 1.1), 32.3 mV at clkbuf_leaf_64_clk_regs (386.284, 1270.46)
    fail drop/VDD: 2.1357 % (at most 1.1), 25.6 mV at clkbuf_6_22_0_clk_regs (327.12, 1274.37)
    fail macros: 64 of 1004 macro inputs differ from the synthesised netlist: u_carrier1/scan_in[0], u_carrier1/scan_in[1], u_carrier1/scan_in[2], u_carrier1/scan_in[3], u_carrier1/scan_in[4] and 59 more
    fail registers: 414 of 4151 registers' next states differ from the RTL: u_despreader.gen_ring[0].entry[0][0], u_despreader.gen_ring[0].entry[0][10], u_despreader.gen_ring[0].entry[0][11], u_despreader.gen_ring[0].entry[0][12], u_despreader.gen_ring[0].entry[0][13] and 409 more
    fail macros: 64 of 1004 macro inputs differ from the RTL: u_carrier1/scan_in[0], u_carrier1/scan_in[1], u_carrier1/scan_in[2], u_carrier1/scan_in[3], u_carrier1/scan_in[4] and 59 more
    fail rule/TV1.b: 6 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (2590.81, 1353.64) in lyrebird_ceq, (2591.23, 1353.64) in lyrebird_ceq, (2590.81, 1353.64) in lyrebird_ceq and 3 more

The same items fail in the other modes and corners where the tool names them; ``build/signoff/lyrebird_ceq/report.json`` holds them all. Each failing check has a row in ``signoff/pending`` with its cause, where one was found:

- antenna, electrical and the small hold misses are what the repair round on extracted wires mends, and that round is out of the top's chain (``runs/top_route_stall.rst``).
- setup in func and capture runs from stepping latches into the partitions' ``scan_in``: the partition's Liberty view keeps a setup arc there that ``scan_en = 0`` does not switch off.
- clock slew: despreader registers placed in the 19 um strip that the larger retimer clearance opened above the macros, one leaf net reaching round a macro over 570 um.
- crossings: the top's configuration has no ``[[crossing]]`` entries yet.
- gatesim (seed 2 of the final netlist), IR drop, DRC (TopVia1 over a retimer macro), equiv and rtl (the partitions' ``scan_in`` pins and 414 despreader registers): causes not found or not analysed in this run.

Figures::

    figures: bench_output_cycles=32 bench_nlms_passes=2 bench_cycles=80208 synth_cells=19108 die_area_um2=8.76e+06 core_area_um2=8.3933e+06 cell_area_um2=5.7997e+05 wire_length_um=1.8649e+06 power_mw=150.73 period_ns=8.4771 setup_slack_ns=-0.98362 hold_slack_ns=-1.4596 timed_endpoints=70351 exceptions=15 excepted_endpoints=9064 max_delays_ns=28
