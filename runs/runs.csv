run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow_bringup,ceq_carrier,place,-1.628,-3.681,-0.679,,,307334
carrier_first_rtl,ceq_carrier,place,-0.491,-6.916,-0.630,,,648809
carrier_setup_repair,ceq_carrier,place,-0.619,-12.186,-0.653,,,580702
check_floorplan_bad_input,ceq_carrier,place,,,,,,
top_first_place,lyrebird_ceq,place,-1.224,-29.538,-0.558,,,503589
top_first_place,lyrebird_ceq,global route,-1.108,-55.648,,7,,503589
top_setup_repair,lyrebird_ceq,place,-0.047,-0.047,-0.558,,,503677
top_setup_repair,lyrebird_ceq,global route,-0.650,-8.625,,5,,503677
place_both_levels,ceq_carrier,place,-0.055,-0.055,-0.627,,,573004
place_both_levels,lyrebird_ceq,place,-0.127,-0.127,-0.527,,,504322
place_both_levels,lyrebird_ceq,global route,-0.369,-8.416,,8,,504322
ci_clean_checkout,ceq_carrier,place,-0.013,-0.013,-0.652,,,576985
ci_clean_checkout,lyrebird_ceq,place,0.010,0.000,-0.540,,,504334
ci_clean_checkout,lyrebird_ceq,global route,-0.325,-2.235,,9,,504334
carrier_clock_tree,ceq_carrier,clock tree,0.016,0.000,0.030,,,616751
carrier_global_route,ceq_carrier,global route,,,,563,,616751
carrier_global_route,ceq_carrier,global route,-0.135,-0.806,0.032,0,,621078
carrier_routed,ceq_carrier,detailed route,0.261,0.000,-0.050,,0,621334
carrier_routed,ceq_carrier,hold round,0.151,0.000,0.033,,0,621468
carrier_routed,ceq_carrier,final,0.212,0.000,0.029,0,0,622063
carrier_signoff,ceq_carrier,signoff,0.124,0.000,0.018,0,0,622060
top_clock_tree,lyrebird_ceq,place,0.045,0.000,-0.575,,,504752
top_clock_tree,lyrebird_ceq,clock tree,0.032,0.000,0.029,,,543494
top_clock_tree,lyrebird_ceq,global route,-0.023,-0.106,0.008,0,,552594
top_clock_tree,lyrebird_ceq,detailed route,,,,,1326,552594
carrier_scan_hops,ceq_carrier,place,0.000,0.000,-0.622,,,578491
carrier_scan_hops,ceq_carrier,global route,-0.099,-0.553,0.034,0,,607599
carrier_scan_hops,ceq_carrier,final,0.000,0.000,0.029,0,0,608454
carrier_scan_hops,ceq_carrier,signoff,0.000,0.000,0.019,0,,608450
top_scan_latches,lyrebird_ceq,place,-0.713,-58.507,-0.493,,,519561
top_scan_latches,lyrebird_ceq,clock tree,-1.588,-136.982,-0.683,,,563620
top_scan_latches,lyrebird_ceq,detailed route,,,,,1155,569781
carrier_signoff_pass,ceq_carrier,signoff,0.000,0.000,0.016,0,0,608807
top_signoff_first,lyrebird_ceq,signoff,-0.984,,-1.460,0,0,579970
top_route_stall,lyrebird_ceq,detailed route (run 5 at iteration 4; stopped),,,,,1423,
top_route_stall,lyrebird_ceq,global route (run 6),-0.095,-0.198,-0.022,0,,579541
top_route_stall,lyrebird_ceq,detailed route (run 6),,,,,0,
top_route_stall,lyrebird_ceq,repair round on extracted wires (stopped),-0.25,,-0.03,,318,
top_route_stall,lyrebird_ceq,final (flow mode),-0.248,-1.730,-0.027,,0,579971
carrier_signoff_pass,ceq_carrier,final,0.000,0.000,0.025,,0,608807
own_checks_routed,both,own checks,-1.040,,-1.388,,,
floorplan_revision,ceq_carrier,place,-0.145,-0.145,-0.624,,,583498
floorplan_revision,ceq_carrier,clock tree,-0.204,-6.223,-0.091,,,607733
floorplan_revision,ceq_carrier,global route,-0.321,-4.652,-0.094,0,,611966
floorplan_revision,ceq_carrier,detailed route,,,,,0,
floorplan_revision,ceq_carrier,final (flow mode),-0.348,-0.446,-0.092,,0,612946
floorplan_revision,lyrebird_ceq,clock tree (trial 4),-1.030,-8.490,0.030,,,571199
floorplan_revision,lyrebird_ceq,rebuffer chains removed (trial 4),-0.610,-2.080,0.030,,,
floorplan_revision,lyrebird_ceq,clock tree (trial 5),0.000,0.000,0.030,,,556003
floorplan_revision,lyrebird_ceq,global route (trial 5; 1850 overflow after three iterations),,,,1850,,
floorplan_revision,lyrebird_ceq,global route (trial 6; 15% reduction),-5.163,,0.033,0,,
floorplan_revision,lyrebird_ceq,global route (trial 6; 5% reduction),0.000,0.000,0.030,0,,
carrier_signoff_east,ceq_carrier,signoff,-0.377,,-0.065,0,0,612946
floorplan_revision,lyrebird_ceq,place,-0.670,-6.440,-0.360,,,
floorplan_revision,lyrebird_ceq,clock tree,-0.465,-4.954,0.030,,,566715
floorplan_revision,lyrebird_ceq,rebuffer chains removed,-0.510,-1.970,0.030,,,
floorplan_revision,lyrebird_ceq,global route,-0.608,-2.841,0.034,0,,573363
floorplan_revision,lyrebird_ceq,detailed route (first route),,,,,0,
floorplan_revision,lyrebird_ceq,detailed route (after antenna round; stopped),,,,,32,
closure_round,ceq_carrier,final (repair round with latch delay cells),-0.083,-0.083,0.020,,0,613211
closure_round,lyrebird_ceq,rings delayed (trial on the revision's clock tree),-0.030,-0.090,0.020,,,
closure_round,lyrebird_ceq,global route (trial on the revision's clock tree),-0.189,-0.757,0.032,0,,575916
closure_round,lyrebird_ceq,final (trial with setup repair and the antenna stage),-2.076,-3.971,0.017,,0,576197
closure_round,lyrebird_ceq,final (trial with unchanged cells locked in the repair round),-0.427,-0.508,0.028,,0,575814
closure_round,lyrebird_ceq,place,-0.252,-0.252,-0.513,,,518659
closure_round,lyrebird_ceq,clock tree,-0.366,-1.333,0.031,,,558525
closure_round,lyrebird_ceq,global route,-0.120,-0.250,0.031,0,,567073
closure_round,lyrebird_ceq,detailed route,,,,,0,
closure_round,lyrebird_ceq,final,0.000,0.000,0.020,,0,571411
closure_round,lyrebird_ceq,signoff (trial on the revision's routed top; scratch configuration),-1.300,-33.55,,0,0,576030
closure_round,lyrebird_ceq,signoff (trial with setup repair and the antenna stage; slack and electrical only),-3.003,-29.22,0.023,,,
closure_round,ceq_carrier,signoff,0.000,,0.018,0,0,613211
closure_round,lyrebird_ceq,signoff (stopped in DRC; checks that ended),-0.630,,-0.025,0,,
top_eco_rounds,lyrebird_ceq,eco (first trial: two rounds at a 0.02 ns margin; flow figures at sign-off's scale),-0.074,,0.030,,0,571719
top_eco_rounds,lyrebird_ceq,signoff (scratch configuration on the first trial; every check but DRC and the function checks),-0.074,,0.030,,,571720
top_eco_rounds,lyrebird_ceq,eco (three rounds at a 0.1 ns margin; flow figures at sign-off's scale),0.000,,0.031,,0,571750
top_eco_rounds,lyrebird_ceq,signoff,0.000,,0.031,0,0,571750
top_eco_rounds,lyrebird_ceq,signoff (repeated on commit f8c4e5c with the new bench run; record check passes),0.000,,0.031,0,0,571750
sdf_shift,both levels,own check (scan shift with SDF at slow and fast; commit 2b1a5e8),,,,,,
top_eco_rounds,ceq_carrier,signoff (repeated on commit acf4799 with +test=zeroing; build/signoff/ceq_carrier_b),0.000,,0.018,0,0,613211
top_eco_rounds,lyrebird_ceq,signoff function checks only (commit acf4799; bench 16 of 16; mutants 90%; gate-level 24 of 24),,,,,,
top_eco_rounds,both levels,own checks on the ECO'd top (flat timing met but its scan_in item fails; clock_tree 0.424 ns; scan_hops 348 um; the rest pass),0.000,,0.017,,,
partition_rebuild_empty,ceq_carrier,final (make from an empty build folder; DEF equal to the signed-off one),,,,,0,
partition_release,ceq_carrier,signoff --release,0.000,,0.018,0,0,613211
carrier_eco_trial,ceq_carrier,eco (scratch copy of the hold round; not in the chain),0.000,0.000,0.030,,0,
top_scan_ends,lyrebird_ceq,place (trial),-0.252,-0.252,-0.513,,,518978
top_scan_ends,lyrebird_ceq,global route (trial),-0.119,-0.485,0.030,0,,567566
top_scan_ends,lyrebird_ceq,eco (trial; three rounds),-0.057,,0.031,,0,
top_scan_ends,lyrebird_ceq,eco (trial; five rounds; RSZ-0074 from the fourth),-0.047,,0.032,,,
top_scan_ends,lyrebird_ceq,signoff (signed-off layout with the SDC of commit 51a0d86; clean checkout of 70a96e1; record check passes),0.000,,0.031,0,0,571750
top_scan_ends,both levels,own flat timing on the signed-off top with the new SDC (every mode and corner; no path through scan_in),0.000,,0.017,,,
release_1_0,lyrebird_ceq,signoff --release (clean checkout of 70a96e1; SIGNOFF PASS 32 passed),0.000,,0.031,0,0,571750
release_1_0,both levels,own clock check on the signed-off top with the new SDC (0.424 ns top/partition ports; 0.317 ns partition; listed miss),,,,,,
release_1_0,both levels,CI .ci/run on a clean clone of 730c6f7 (empty HOME; exit 0; 14 minutes),,,,,,
carrier_eco_trial,ceq_carrier,signoff --record (clock ECO stage in the chain; clean checkout of 02bdd36; SIGNOFF PASS 30 passed),0.000,,0.031,0,0,613509
carrier_eco_trial,ceq_carrier,own clock check (skew among the flops 0.213 ns slow / 0.097 ns fast; met),,,,,,
partition_clock_context,lyrebird_ceq,ECO rounds of the rebuild at 02bdd36 (stopped in round 3 by RSZ-0074 from input swaps),-0.036,,0.031,,,
partition_clock_context,lyrebird_ceq,ECO rounds of the rebuild at dd635a6 (swapped cells' nets routed again; four rounds measured),-0.060,,0.031,,0,
partition_clock_context,lyrebird_ceq,signoff of that rebuild (stopped; slack -0.208 ns scan_lockup_step22 to scan_tail_0; 4 drivers over 300 fF; fanout 9; rebuilt scan table differs),-0.208,,,,,
partition_clock_context,both levels,own clock check on that rebuild (partition branches; top/partition ports 0.560 ns slow / 0.270 ns fast),,,,,,
release_1_0,both levels,CI .ci/run on a clean clone of e0cacd5 (empty HOME; exit 0; 12 minutes),,,,,,
partition_clock_context,lyrebird_ceq,signoff --record (layout of 4202694's flow with the partition of 02bdd36's flow; clean checkout of dd635a6; SIGNOFF PASS 31 passed),0.000,,0.031,0,0,571750
partition_clock_context,both levels,own checks on that pair (flat timing; shift; SDF shift; hold buffers; MBIST; X-check; IR sum pass; scan_hops 348 um and clock_tree top 0.424 ns listed misses),0.000,,,,,
carrier_eco_trial,ceq_carrier,scratch run of the ECO stage that routes again every net of a cell whose pins changed nets (13 such cells; 656 nets to route again against 48; not kept),0.000,,0.025,,0,
partition_clock_context,lyrebird_ceq,first re-signoff of the signed-off top with the new partition (stopped; the partition's own run was not in that build folder so lvs stopped with an error and drc ran the partitions flat),,,,,,
top_rebuild,lyrebird_ceq,placement with the tail stretch's latches at 140 um (hop repair then added a latch to nearly every hop: chain 2 had ten in a row; stopped at the clock tree stage),,,,,,
top_rebuild,lyrebird_ceq,scratch ECO rounds on the antenna database of the 02bdd36 rebuild with the new SDC (round 2 -0.978 ns; stopped in round 3),,,,,,
top_rebuild,lyrebird_ceq,ECO rounds of commit 5ff637b on the rebuild (slow-edge rule took the SRAM pins' limit; round 2 -7.385 ns on retimer A_ADDR[1]; stopped),-7.385,,0.027,,,
top_rebuild,lyrebird_ceq,ECO rounds of commit 9720616 (round 4: setup 0.000 ns by borrowing; hold 0.031 ns; no SRAM pin over its slew limit; 0 markers),0.000,,0.031,,0,
top_rebuild,lyrebird_ceq,signoff --record (clean checkout of 2c6e5a9; stopped after slack failed output hold at scan_out[12] by 0.007 ns at the fast corner),-0.007,,,,,
top_rebuild,lyrebird_ceq,signoff --record (top rebuilt by the flow of 9e97357 with the partition of 02bdd36's flow; clean checkout of 9e97357; SIGNOFF PASS 30 passed),0.000,,0.033,0,0,576021
top_rebuild,both levels,own checks on that pair (xcheck; shift; hold buffers; MBIST; flat timing; IR sum pass; scan_hops 691 um and clock_tree top 0.399 ns listed misses),0.000,,0.039,,,
top_rebuild,lyrebird_ceq,scratch rebuffer stage on the CTS database of the 02bdd36 rebuild (clknet_leaf_355_clk_regs over the fanout limit split; 1 pin moved to clock_split_1),,,,,,
top_rebuild,both levels,CI .ci/run on a clean clone of 9720616 (empty HOME; exit 0),,,,,,
top_rebuild,both levels,CI .ci/run on a clean clone of c5cb791 (empty HOME; exit 0; 13 minutes),,,,,,
rtl_mends,both levels,bench on commit 358dbd1's RTL with the new vectors and tests (mac 15 output differences; mac_count_window slots 0xff0f; training_abort nlms_loop_bound),,,,,,
rtl_mends,both levels,bench with coverage and mutants at commit 5848b35 (mutants 2 of 2 items; top survivors 8 19 23),,,,,,
rtl_mends,ceq_carrier,synthesis of 8beb109 against 358dbd1 (netlists differ in cell order; ABC cec with flops matched by name: equivalent),,,,,,
rtl_mends,ceq_carrier,ECO rounds of commit 358dbd1's script (round 2 RSZ-0074 on _47630_/Y; stopped),-0.149,,0.030,,,
rtl_mends,ceq_carrier,ECO rounds of commit bd0851d with placement estimates (round 1 EST-0104 after database-made clock buffers; stopped),-0.263,,0.015,,,
rtl_mends,ceq_carrier,ECO rounds of commit 57fc330 (round 3 RSZ-0074 on _04590_ within one repair; stopped),-0.073,,0.024,,,
rtl_mends,ceq_carrier,ECO rounds of commit bb40d3b without pin swaps (-0.263 then -0.005 then 0.000),0.000,,0.025,,,
rtl_mends,ceq_carrier,signoff --record (laid out again from 8beb109 by the flow of bb40d3b; clean checkout of ece30ea; SIGNOFF PASS 29 passed),0.000,,0.025,,0,609400
rtl_mends,both levels,CI .ci/run on a clean clone of ffe36ee (empty HOME; exit 0; 12 minutes),,,,,,
rtl_mends,lyrebird_ceq,ECO rounds of commit bb40d3b's flow on the top laid out from 8beb109 (-0.503 then -1.122 then -1.147 then -0.869; ended after four rounds),-0.805,,0.032,0,0,
rtl_mends,lyrebird_ceq,signoff (not --record; clean checkout of 8a37356; SIGNOFF FAIL 28 passed: slack -0.805 ns; clocks slew 296.62 ps at 2 pins typ; record),-0.805,-4.242,0.032,,0,583750
rtl_mends,both levels,own checks on that pair (xcheck; shift; hold cells; chain count ends balance; MBIST; IR sum; partition clock pass; flat timing -0.011 ns; top clock span 0.363 ns; hops 242 and 658 um),-0.011,,,,,
rtl_mends,both levels,CI .ci/run on a clean clone of a3bc8b1 (empty HOME; exit 0; 14 minutes),,,,,,
top_eco_again,lyrebird_ceq,ECO rounds of commit 4fe0541 on the top laid out from 8beb109 (-0.503 then -4.824 then 0.000 then -0.029 then 0.000; 0 markers),0.000,,0.032,0,0,
top_eco_again,lyrebird_ceq,signoff --record (clean checkout of 0738c79; SIGNOFF PASS 30 passed),0.000,,0.034,,0,585197
top_eco_again,both levels,own sdf_shift on that pair (both corners; PASS),,,,,,
top_eco_again,both levels,CI .ci/run on a clean clone of 24ec8a3 (empty HOME; exit 0; 13 minutes),,,,,,
top_eco_again,lyrebird_ceq,trial round 1 on a scratch session of the routed top (repair only; with the rebuffer move -0.14 on estimates and 30 buffers; without it -0.23 and none),-0.230,,,,,
top_eco_again,lyrebird_ceq,first ECO run without the rebuffer move and with clock-pin buffers (-0.503 then -4.824 then -0.212 then -0.217 then -0.200; lost before writing its database because its script was edited while it ran),-0.200,,0.032,,,
top_eco_again,lyrebird_ceq,own flat timing with sign-off's capacitance scale on the earlier layout (func slow; -0.805 ns and 4.243 ns in all as sign-off),-0.805,-4.243,,,,
top_eco_again,lyrebird_ceq,signoff --record (clean checkout of f6a0ad4; stopped after slack and clocks failed only on their stale pending rows),0.000,,,,,
top_eco_again,both levels,own checks on the signed-off pair (xcheck; shift; hold cells 0.93% and 3.10%; chains; MBIST; flat timing pass; IR sum 0.666%; partition clock 0.160 ns pass; top port clock span 0.628 ns; hops 242 and 658 um),0.000,,0.025,,,
top_eco_again,both levels,CI .ci/run on a clean clone of e4b79b9 (empty HOME; exit 0; 14 minutes),,,,,,
hops_and_span,ceq_carrier,hold round and ECO rounds with scan hops set on their lines (flow of 86b35fa; rounds -0.276 then -0.014 then 0.000; own chain check 136 um),0.000,,0.030,,0,
hops_and_span,ceq_carrier,signoff --record (clean checkout of 86b35fa; SIGNOFF PASS 29 passed),0.000,,0.032,,0,609470
hops_and_span,lyrebird_ceq,ECO rounds of 0d52cb3 tried on a scratch copy of the earlier top's antenna-round database (6 threads; -0.503 then -2.798 then 0.000),0.000,,0.030,,0,
hops_and_span,lyrebird_ceq,detailed route of the top laid out again against the new partition (flow of 25e1566; 2 h 20 min; own chain check 151 um),,,,,0,
hops_and_span,both levels,CI .ci/run on a clean clone of 71066af (empty HOME; exit 0; 15 minutes),,,,,,
hops_and_span,ceq_carrier,scan-hop alignment trials on a scratch copy of the ECO database (longest hop 172 then 162 then 163 then 142 um; the last form committed),,,,,,
hops_and_span,lyrebird_ceq,buffer removal trial in a scratch session on the earlier top's antenna-round database (chip_real[69] -0.319 to +0.390 ns on placement estimates; resizer unbuffer removed none),,,,,,
hops_and_span,lyrebird_ceq,first ECO trial of the new rules on a scratch copy of the earlier top (round 2 -10.094 ns and 94 slow clock pins; mended before commit 0d52cb3),-10.094,,-1.512,,,
hops_and_span,lyrebird_ceq,hold round of the top laid out again (1709 nets routed again; 0 markers; own chain check 151 um),,,,,0,
hops_and_span,lyrebird_ceq,scan_out stage probe on the new top's hold-round database (scan_lockup_fix6 moved 7.7 um; own chain check 144 um; 0 markers),,,,,0,
hops_and_span,lyrebird_ceq,antenna round of the top laid out again (262 nets routed again; 0 markers),,,,,0,
hops_and_span,lyrebird_ceq,ECO rounds of the top laid out again (-1.340 then -8.671 then 0.000; span flops 3.006 to 3.215 ns in the rounds' reading),0.000,,0.027,,0,
hops_and_span,lyrebird_ceq,scan_out stage of commit 6bbbe6d (fix6 moved in; 146 nets routed again; 0 markers),,,,,0,
hops_and_span,lyrebird_ceq,signoff --record (clean checkout of 71a7994; SIGNOFF PASS 30 passed; 228.19 mW),0.000,,0.022,,0,574218
hops_and_span,both levels,own checks on the new pair at 71a7994 (all pass; hops 144 and 136 um; port clock span 0.210 ns slow; flat timing setup 0.000 hold +0.050 slow +0.029 fast),0.000,,0.029,,,
hops_and_span,both levels,CI .ci/run on a clean clone of 0d762fe (empty HOME; exit 0; 15 minutes),,,,,,
hops_and_span,both levels,signoff lock in the working checkout after the top's sign-off (LOCK PASS; 0 of 2 locked files missing or changed),,,,,,
gds_rules,ceq_carrier,laid out again from an empty build folder (flow of 46c37bc; ECO rounds -0.276 then -0.014 then 0.000 as recorded before),0.000,,0.030,,0,
gds_rules,ceq_carrier,signoff --record (clean checkout of 46c37bc; SIGNOFF PASS 29 passed; runs/signoff.csv unchanged),0.000,,0.032,,0,609470
gds_rules,ceq_carrier,kit antenna rule on the GDS with a diode counted only from the metal that joins it (scripts/gds_antenna.sh; 0 markers),,,,,0,
gds_rules,lyrebird_ceq,global route with SRAM input diodes left to legalization (one output-stage net 5 mm round the die; stopped before detailed route),-7.204,-7.39,-0.20,0,,
gds_rules,lyrebird_ceq,global route without SRAM diodes on the same database (4 threads; comparison),0.00,0.00,,0,,
gds_rules,lyrebird_ceq,global route with SRAM input diodes fixed below their pins (flow of e97f491; 500 diodes; 372 below input pins),-0.01,-0.06,0.02,0,,
gds_rules,lyrebird_ceq,detailed route (flow of e97f491; 65 minutes; 0 markers; 4 antenna nets left),,,,,0,
gds_rules,lyrebird_ceq,GDS probe of the detailed-route database (TM2.bR 0 markers; antenna reading 6 gates of top cells at 201.5 to 625.5; no SRAM pin),,,,,,
gds_rules,lyrebird_ceq,hold round (1794 nets routed again; second route at 67 markers after a 59.5 minute guides-tiles iteration; still running),,,,,,
gds_rules,both levels,CI .ci/run on a clean clone of 8be5830 (empty HOME; 13 minutes; before the GDS checks joined make ci),,,,,,
gds_rules,both levels,CI .ci/run on a clean clone of 448917b (empty HOME; exit 0; 12 minutes; GDS checks fail on their bad inputs),,,,,,
gds_rules,lyrebird_ceq,GDS antenna round trial on the detailed-route database (52 markers; 12 gates in 6 cells; 14 diodes; 545 nets routed again; route at 69 markers and still running),,,,,,
gds_rules,both levels,CI .ci/run on a clean clone of f721078 (empty HOME; exit 0; 15 minutes),,,,,,
gds_rules,lyrebird_ceq,power grid stage with the earlier ring settings on the new floorplan (comparison; same 260 and 130 stubs; 22372 TopVia1 cuts; 154 PDN-0110 warnings as with the new ring),,,,,,
gds_rules,lyrebird_ceq,kit deck TopMetal2 table with recommended rules on a synthetic pair 12 um wide 2 um apart (run_drc.py deep and flat; 0 markers; TM2.bR as written finds nothing under KLayout 0.30.8),,,,,,
gds_rules,both levels,GDS checks on their bad inputs (TM2.bR 1 marker; antenna Metal1 ratio 250; both fail as required),,,,,,
gds_rules,lyrebird_ceq,hold round with routes to the end iteration (second route: iterations 5 and 6 one-thread guide tiles of 59.5 and 60.0 minutes on 72 to 67 markers; stopped at 3 markers after 2 h 20 min),,,,,,
gds_rules,lyrebird_ceq,hold round with routes stopped after iteration 4 (1794 nets routed again; 75 antenna diodes; 502 markers left; about 30 minutes),,,,,502,
gds_rules,lyrebird_ceq,antenna round with routes stopped after iteration 4 then its first ECO round (setup and hold as below; port registers at 4.322 and 4.344 ns; incremental global route over 50 minutes; stopped),-1.917,,-0.518,,225,
gds_rules,lyrebird_ceq,antenna round routed to the end iteration then its first ECO round (same readings; cap not the cause),-1.912,,-0.518,,0,
gds_rules,lyrebird_ceq,probe: nets with guides over 400 um beyond their pins' box (0 after detailed route; 13 after hold round; 12 after antenna round; up to 2335 um),,,,,,
gds_rules,lyrebird_ceq,probe: detour reroute on the antenna round's database (12 nets; -allow_congestion global route 16 s; 0 left),,,,,,
gds_rules,lyrebird_ceq,ECO round 1 after the detour reroute (flow of d9d41e9; 1814 nets routed again; route 0 markers),-1.111,,-0.082,,0,
gds_rules,both levels,CI .ci/run on a clean clone of b3c47f2 (empty HOME; exit 0; 12.6 minutes),,,,,,
gds_rules,lyrebird_ceq,probe: first ECO round up to its incremental global route with -verbose (4 threads; GRT-0009 rerouting 688 nets; a new pass about every three minutes; stopped after 10 minutes),,,,,,
gds_rules,lyrebird_ceq,ECO stage by the flow of 6c7a48f (detour reroute of 12 nets; 0 left; round 1 read as below; stopped in its first repair with EST-0104),-1.111,,-0.082,,,
