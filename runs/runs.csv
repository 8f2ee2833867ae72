run,date,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area,note
r01_first_synthesis,2026-12-25,6f16e00 with uncommitted RTL,global placement (stopped in repair),-7172 ps at synthesis,-15669635 ps at synthesis,,,,14169 um2 cells,114132 cells and 13691 flops; timing-driven placement rebuffered for 25 minutes and was stopped
r02_scan_enable_tree,2026-12-25,6f16e00 with uncommitted RTL,global placement (stopped in repair),,,,,,,repair_design spent over 15 minutes on the 14187-pin scan_en net; buffer tree by location added
r03_first_placement,2026-12-25,6f16e00 with uncommitted RTL,placement,-9616.9 ps func and bist,-22124386 ps func,-9.9 ps ideal clocks,congestion estimate 1.108,not routed,24110 um2 with macros,53.6% utilization; drop VDD 1.96% VSS 2.08% at a 150 mW virus estimate (3.46% while one tie cell was counted as toggling)
r04_ci_flow,2026-12-25,ad85d94 (RTL of 7f5aad1),placement and early,-9793.8 ps func and bist,-22493336 ps func,-10.0 ps ideal clocks,not routed,not routed,24279 um2 with macros,make ci-flow in 25 min 48 s (synthesis 15 min); early 5 of 5 passed; check fails only on chain balance (45 against 441)
r05_clock_tree_and_route,2026-12-25,01d0fde with the flow stages of 82437d3,global route (stopped after 35 extra rounds with overflow once the hold rounds added 13958 buffers),-10823.8 ps at global route,-21019683 ps after the tree,-465.4 ps at global route (SS and FF),0 at adjustment 0.15 (480 at 0.25 on the r04 netlist),not routed,25393 um2 with macros after the tree,12673 hold buffers after the tree; core skew 116 ps and clock slew 74 ps at SS; setup repair left out beyond a tenth of the period
r06_parallel_front,2026-12-25,outside the design (serial front of 01d0fde in the tree),stage-level synthesis and harness placement,stage 5 at 5.5 ns (word facts); loop alone at 1.12 ns (table select),,,,,front 77.8k cells (word facts) against 29.7k serial,three parallel forms bit-exact against the unit test and the bench; none meets 943.4 ps; placed-timing stays pending
r07_routed,2026-12-25,5751efd (flow) on the RTL of 01d0fde,detailed route (0 markers); ECO stage stopped in its second detailed route,-11400.2 ps on extracted wires (-10852.5 on global routes),-25066425 ps on extracted wires,-250.2 ps on extracted wires (550 endpoints; -214.0 on global routes),0 at adjustment 0.15 (40.5% of tracks),0 after 9 passes (263 left after 12 passes with the double-width trunk rule),25176 um2 with macros,scan chains reordered by clock leaf; 6727 hold buffers before routing (26631 in r05); 1541658 um of signal wire
r08_signoff,2026-12-25,"e39c4e2, 18a318b and c5b1525 (flow) on the RTL of 01d0fde",GDS and full sign-off (SIGNOFF FAIL),-11071.4 ps at sign-off (SS; -2014.7 in shift),-23630000 ps at sign-off (SS),-129.0 ps at FF (411 endpoints; -56.8 at SS),0 (ECO global route at 41.3% of tracks),1 router marker after the ECO stage (M2 spacing at context bank 0); DRC deck passed on 95 of 475 windows,25361 um2 with macros,ECO stage: 802 slew buffers and 313 hold buffers then a full re-route; IR VDD 2.66% VSS 2.50% at 101.5 mW; skew 410.4 ps and insertion up to 743.9 ps at SS on extracted wires
r09_clean_signoff,2026-12-26,"bf95671 (stages, unchanged up to 769c621) with the bench and sign-off configuration of 769c621",GDS and full sign-off from a clean clone (SIGNOFF OPEN),-11071.4 ps at sign-off (SS),-23630000 ps at sign-off (SS),-129.0 ps at FF (411 endpoints; -56.8 at SS),0 (ECO global route),1 router marker (as r08); DRC deck passed,25361 um2 with macros,"every stage database byte for byte as r08 except the global-route database (20 bytes, same figures); 22 checks passed, gatesim and rtl now among them"
r09_handoff_reports,2026-12-26,report scripts of bb31c1e (drop) and f9e0f49 (timing) on r09's final database,hand-off reports on the final database (no stage run),-11071.4 ps func and bist at SS (-2014.8 ps shift at SS),-23631887 ps func at SS,-129.0 ps func at FF (-89.5 ps shift at FF with 11543 gated clock pins untimed),,,,"timing by mode equal to sign-off's worst slacks to 0.1 ps; own static drop for the virus VDD 2.56% VSS 2.44% at 101.5 mW (3.19% 3.05% at 1.25 times), BIST 2.11% 2.07% at 45.0 mW, shift 0.27% 0.32% at 14.1 mW; the virus at twice its cell power refused"
r10_gate_copies,2026-12-26,this record's commit (clock tree stage) on the placed database of r08,global route (trial; not routed),-10831.2 ps on global routes (-10852.5 for r08's tree),-23942823 ps on global routes,-60.9 ps on global routes (-53.6 for r08's tree),0 at adjustment 0.15 (40.27% of tracks),,25975 um2 with macros after global routing,"651 gate copies (1147 gates); on global-route parasitics at SS insertion 287.7 to 471.3 ps, skew 202.4 ps, clock pin slew at most 63.9 ps (r08's tree: 301.3 to 695.5 ps, 414.4 ps, 245.2 ps)"
r11_clock_tree,2026-12-26,this record's commit (clock tree and routing stages) on the placed database of r08,global route (trial t5e; not routed),-10770.2 ps on global routes,-23695011 ps on global routes,5.0 ps on global routes (-60.9 in r10),0 at adjustment 0.15 (39.70% of tracks),,25129 um2 with macros after global routing,"gates drive their flops directly and ungated leaves hang from the gates' feeds; 3235 clock delay buffers from the balance on global routes; on global-route parasitics at SS clock pins 336.4 to 370.5 ps (skew 34.1 ps), clock pin slew at most 58.1 ps (read in the stage; a fresh global route of the result read 336.3 to 394.5 ps and up to 158.6 ps on tree buffer pins); only new and resized cells legalized after hold repair; detailed route not run"
r12_floorplan_grid,2026-12-26,d7bcc52 (with cache regions) and this record's commit (final; stages run by hand on the synthesized netlist of r09),clock tree and a global route of three rounds without pin access (the flow's global route stage not run on the final placement),-9938.8 ps placed func (-10037.9 after the tree),-20179008 ps placed func,-6.7 ps after the tree (slow and fast corners),1515 after three rounds (37.73% of tracks); 10520 with cache regions,not routed,23679 um2 with macros placed,reset-gated outputs +34.0/+58.1/+111.7 ps on the tree database (-340.5/-458.6/-325.8 ps at r08 sign-off); drop by the flow's estimate on the tree database VDD 2.73% VSS 2.09% (1.72%/2.07% with cache regions; 2.77%/2.42% on r09's); 52 track blockages beside macro edges; cache regions tried and withdrawn
r13_loop_harness,2026-12-26,this record's commit (tests/harness),placement and timing repair of the stage-5 loops alone,+61.2 ps at SS with 5% OCV (repair aimed 150 ps beyond the clock),0,,,,2745 um2 (harness; 2369 um2 after synthesis),"three loops of the revised parser front: control value, first-line data, counter with look-ahead; first form with the bypass at the cycle start -4.9 ps; loop module not yet simulated"
r14_extractor_timing,2026-12-26,0ce1bee and this record's commit (input skid),extractor harness placement with timing repair; design placement,+0.8 ps extractor harness with repair aimed 150 ps beyond the clock (-14.3 ps for the r09 RTL); -1326.5 ps outside the front at design placement (-1407.2 ps in r09),0 extractor harness (-899.3 ps for the r09 RTL),,not routed,not routed,5361 um2 extractor harness (4972 um2 for the r09 RTL); 24302 um2 design with macros,"2240 endpoints outside the front worse than -47 ps at design placement (2670 in r09); ABC fills every path to the deepest one, so a 256-stage chain beside the harness cost stage 6 650 ps and stage 7 350 ps"
r15_front_model,2026-12-26,this record's commit (tests/harness and tests/unit),functional model in simulation and placement of the exact stage-5 loop alone,+97.8 ps at SS with 5% OCV (repair aimed 150 ps beyond the clock; -385.3 ps for its first form),0,,,,4063 um2 (loop harness with its table; 1478 um2 the loop alone with scan),exact loop checked against the lane walk at every finish: parser unit test 16 seeds and the full bench 15 of 15 on the model; stage 2 unit +150.2 ps and 2817 um2
r16_merged_global_route,2026-12-26,57e4235 (stages) on the placed database of r12,global route of the merged clock tree and placement stages (trial; not routed),-10721.6 ps on global routes,-24064367.7 ps on global routes,+5.0 ps after the routing stage's repair,0 at 39.41% of tracks,,,"r11 tree and balance on r12 grid and placement: 789 gate copies, 2449 clock delay buffers, leaf drivers 329.3 to 374.0 ps, clock pin slew at most 55.9 ps at the tree stage"
r17_clock_tree_levels,2026-12-26,this record's commit (clock tree and routing stages) on the placed database of r12,global route (trial t7; not routed),-10766.9 ps on global routes,-23536902.6 ps on global routes,+5.0 ps after the routing stage's repair,0 at 39.96% of tracks,,24994 um2 with macros after global routing,"first tree level removed, no dummy loads, a buffer halfway from the clock pin to the root, slew passes that only size, clock wires at 28.8 ohm and 0.202 fF per um; on a fresh global route at SS clock pins 297.7 to 378.3 ps (skew 80.6 ps; r16 320.3 to 403.6 ps and 83.3 ps), tree slew at most 108.9 ps at SS with 30 pins over 60 ps and 106.3 ps at TT with 18 (r16 185.2 ps, 75 and 56); insertion, skew and slew targets still missed; detailed route not run"
r18_front_first,2026-12-26,850ce52 (unit) and this record's commit (harness),placement and timing repair of stages 3 and 4 of the first-line summaries alone (harness),"+78.7 ps stage 3, +154.6 ps stage 4 at SS with 5% OCV (repair aimed 150 ps beyond the clock; -96.0 and +71.7 ps after design repair; +23.0 and +46.6 ps with stage 2 in the harness)",0,,,,943 um2 unit with scan (925 um2 after synthesis); 1551 um2 harness,"all 30 first-line fields equal to the reference tables on 19 seeds (21,089 to 31,089 words each); first form 1,090 um2; body room from the reference, unit not joined to the loop"
r19_front_blocks,2026-12-26,43e2688 (tests/harness and tests/unit),placement and timing repair of stages 3 and 4 alone,+1.0 ps at SS with 5% OCV (stage 4; stage 3 +6.5 ps; repair aimed 150 ps beyond the clock),0,,,,3266 um2 (unit with scan; 7162 um2 harness with stage 2),"first blocks, nodes and restart outcomes checked against the reference word tables on 3 seeds of 22376 words; region table of 14 fixed entries (loop harness +72.9 ps and 4548 um2, r15 +97.8 ps and 4063 um2); the front's area is over the 60% cap"
r20_lane_stage,2026-12-26,"359de52 (units, harness and test)",placement and timing repair of the lane stage harness alone,-642.4 ps at SS with 5% OCV (stage 6 -641.9 ps; lane outputs -239.0 ps),-454822.4 ps,,,,6797 um2 (harness); stage 6 2665 um2 and word facts 3134 um2 after synthesis,lane stage (stage 6) with its word facts and first piece beside stage 5; exact against the reference walk on 9 seeds (6405361 lanes); 20ec7fc placed at -819.2 ps and 5941b49 at -809.5 ps; over the 3620 um2 left at the fixed outline
r21_pipeline,2026-12-26,"81b32e4, 5895a39, dc9b565 and dbb13ca (RTL; dbb13ca placed through a copy of the placement stage, see the record)",design placement of each commit and the extractor harness,-1269.5 ps outside the front at dbb13ca (-1269.8 ps at 9f91468); front -10338.8 ps placed func,-22105892 ps placed func,,not routed,not routed,24901 um2 with macros at dbb13ca (24339 at 9f91468),"pipeline to the specification's table (stage-7 register, assembly into the descriptor FIFO, piece at stage 8, 11 cache entries), latency 10 and lost cycles 0 as before, bench 15 of 15; stall, write-back, payload ready and stage-1 groups from -575.7 ps to none below -47 ps; extractor and counters still miss in the design; extractor harness -1.2 ps after repair; make place stops on dbb13ca with RSZ-3006 at the tready gate"
r22_revised_front_integrated,2026-12-26,3bd891a (bench) and 4a560bd (synthesis and placement),"synthesis; placement refused at the fixed outline (GPL-0301), placed at a trial outline of 298.5 x 229.6 um","-1666.3 ps placed func at the trial outline, ideal clocks, before timing repair",-6440112.5 ps,-9.9 ps,,,38236 um2 placed at the trial outline; 84.2% of the fixed core with scan flops (cap 60%),"revised front integrated: bench 15 of 15 and make bench-revised 11 of 11 runs (lost_cycles 0, latency_cycles 10); 218,670 cells and 26,903 flops synthesized; kept as a parser model under tests because it does not fit the outline"
r23_routed_present_netlist,2026-12-26,"342b3ea (RTL of r21 and stages of r12 and r17; synthesized netlist of the CI rehearsal of 6c3c177, equal stamp)","the ECO stage's route (fill, GDS and sign-off not run)",-11677.9 ps on the routed wires (SS),-27290678.3 ps on the routed wires (SS),"-12.7 ps before the ECO repair, +5.4 ps after (SS and FF)",0 at 42.28% of tracks,0 markers after the ECO stage's route (7 after the routing stage),26680 um2 with macros after global routing,"first routed layout of the present netlist; routed clock skew 70.5 ps, insertion 397.2 to 467.7 ps, tree pin slew up to 281.2 ps at SS (81 pins over 60 ps) with 6,348 balance cells; 5,059 slew and 34 capacitance misses on extracted wires before the ECO repair, 1,374 and 7 after; detailed route 2 h 21 min partly swapped out"
r24_clock_tree_clusters,2026-12-26,28da018 (clock tree stage; fb43d85 shortens its comments) and 4544a81 (routing stage) on the placed database of r23,global route (trial t7; not routed),-11339.2 ps on global routes,-25672307.0 ps on global routes,+5.1 ps after the routing stage's repair,0 at 43.06% of tracks,,26222 um2 with macros after global routing,"gate clusters of 8 within 20 um, gates and leaves dealt to the nearest cluster buffer with room for 40 fF of clock pins, fourth level doubled, balance at the measured step; on a fresh global route at SS clock pins 283.1 to 338.5 ps (skew 55.4 ps; r23 329.8 to 434.3 ps and 104.5 ps), tree slew at most 68.9 ps at SS with 4 pins over 60 ps and 64.1 ps at TT with 2 (r23 145.2 ps, 41 and 141.8 ps, 19); 1208 clock delay buffers (r23 6348); insertion, skew and slew targets still missed; detailed route not run"
r25_grid_hot_spots,2026-12-26,a2560f0 (grid stage) on the synthesized netlist and floorplan of r23,global route (not routed),-11122.8 ps on global routes (r23 -11176.1),-25278712.3 ps on global routes,+5.0 ps after the routing stage's repair,0 at 42.86% of tracks (r23 0 at 42.28%),,26674 um2 with macros after global routing,"M5 at half pitch outside the pass-through column and strap pairs beside every macro edge that faces rows; flow's drop estimate on the tree database VDD 2.02% VSS 1.42% at 169.0 mW (r23 2.27% 2.26% at 168.8 mW), on the global route database 2.15% and 1.42% at 183.0 mW; detailed route, DRC and sign-off's ir not run"
r26_front_area,2026-12-26,"ee07f4c to 0088c25 (model and audit), 5dbf1d4 and d6277dd (harnesses)",synthesis of the front alone at each step; placement and timing repair of the loop and stage 2 harnesses,+69.6 ps loop harness at SS with 5% OCV (repair aimed 150 ps beyond the clock; +71.8 ps on 342b3ea),0,,,,16786 um2 front alone with scan flops (18234 on 342b3ea; budget 7417),"second attempt at front-area: pass register in place of the 4/5 skid, lane classes formed again in stages 2 and 3, chunk sizes by groups of three lanes and only the open line's name code and digit count in stage 2, word for later passes from the stage-6 register; 12876 flops (15559); parser unit test and make bench-revised pass at every step; stage 2 harness +106.6 ps with the classes formed in stage 2 (+150.2 ps before); still 2.26 times the budget"
r27h_handoff_documents,2026-12-27,529cdd6 (RTL and bench) with the documents and cases of this record's commit,RTL simulation (bench and directed cases; no flow stage),,,,,,,"bench 15 of 15 on two cores (virus window 278.008 to 2210.376 ns, lost_cycles 0, latency_cycles 10); four cases in tests/cases pass (first word at edge R+3 after a core reset; a bist_start held through the reset starts a run); scan shift (32 chains, 14571 flops), four-state reset and BIST (5125 cycles, a planted fault refused in each of the 13 macros) pass on the netlist of r23's final database; the register port passes resets from 5.0 ns (core) and 6.0 ns (fabric) in 24 phases, against a derived chain of 8.9 ns and the 24 ns minimum"
r27f_front_area,2026-12-27,"27fd541 (specification); 909014a, 696533f and 342984d (model); dfc7717, d2538d7 and 9bb3b83 (tests)",synthesis of the front alone at each step; placement and timing repair of the loop harness,+36.6 ps loop harness at SS with 5% OCV (repair aimed 150 ps beyond the clock; +69.6 ps on 529cdd6),0,,,,16218 um2 front alone with scan flops (16890 on 529cdd6; budget 7417),"third and last attempt at front-area: a look-ahead region end takes a pass of its own so the first pass reads no restart outcome, every pass writes its pieces (row I10), the pass register keeps the chunk restarts and one message outcome; 11908 flops (12876); parser unit test, make unit and make bench-revised pass (lost_cycles 0, latency_cycles 10); directed cases for rows I6 to I12, which planted faults of rows I6 to I11 fail; the parts that do not depend on the table take 8208 um2, above the budget alone; still 2.19 times the budget"
r27_route_r24_tree_r25_grid,2026-12-27,"0e6a509 and 4b97fad (global route repair, ECO stage in the routing session) with the stages of r24 and r25; synthesized netlist equal to r23's by its stamp","detailed route and the ECO stage's repair (its incremental route stopped; fill, GDS and sign-off not run; routing database lost)",-11131.6 ps on the routed wires (SS),-24398874 ps on the routed wires (func SS),"+19.4 ps SS, +1.0 ps TT, -14.5 ps FF before the ECO repair; +5.1 ps SS and FF after it",0 at 42.97% of tracks,25 markers after the routing stage,26573 um2 with macros after global routing,"routed clock insertion 319.9 to 391.5 ps, skew 71.5 ps, tree pin slew 157.7 ps SS (42 pins over 60 ps) and 156.2 ps TT (26); electrical repair on global routes to 0 there, 1,526 slew and 3 capacitance misses on routed wires (worst 456.8 ps), 425 and 3 after the ECO repair; every routed miss at 60% to 100% of the limit on global routes, so a 70% target was tried (1,591 cells) and taken into the stage; detailed route 1 h 46 min; flow drop estimate 2.02% and 1.41% at 177.6 mW"
r28_full_run,2026-12-27,89eed8c (stages; final checks rerun with 640d09c) in r27's build folder up to global routing,"sign-off, views, final checks, timing and IR reports (not from a clean clone)",-10723.0 ps at sign-off (func and bist SS),-23374065 ps (func SS),"+20.6 ps SS, +9.1 ps TT, +5.0 ps FF (all modes pass)",0 at 42.97% of tracks,"21 markers after the routing stage, 65 after the ECO route; DRC 8 errors, LVS 6 shorts",26853 um2 with macros after the ECO stage (61%),"detailed route 1 h 53 min (47.8 GB peak); routed wires 2 slew and 0 capacitance misses (r27: 1,526 and 3); ECO repair 25 cells, hold -15.4 to +5.0 ps; ECO route of the 25 changed nets 46 min; slew, capacitance, hold, pulse width and static drop (VDD 1.66%, VSS 1.11% at 102 mW) pass at sign-off; clock skew 75.4 ps and insertion 394.9 ps (own check); two pass-through outputs over budget by 12.6 ps; 49 ports without a buffer"
r29_clean_clone,2026-12-27,"55d9a03, clean clone with an empty build folder","ECO stage, fill, GDS, views, final checks and timing report; sign-off refused --record with --release, and a sign-off run with --record alone had judged all but exceptions, clocks, constrained, sdc, routing, goals and record when recorded","-10723.0 ps at sign-off (func and bist SS, as r28)","-23374058 ps (func SS, timing report)","+20.6 ps SS, +9.1 ps TT, +5.0 ps FF (timing report, as r28)",0 at 42.97% of tracks (7 extra iterations),"21 router markers after the ECO route's 30 passes (the routing stage's 21); sign-off DRC 1 error (V1.S.2), LVS no short",26851 um2 with macros after global routing (61%),"clean clone to GDS 3 h 57 min, to views 4 h 08 min; detailed route 1 h 32 min (47.8 GB peak), ECO stage 1 h 00 min with 30 route passes (1,758 markers after the first, 65 after the tenth, 21 after the last); stages to the ECO repair give r28's figures; 16 of the 21 markers are signal wires against supply straps on M3 north of context bank 0"
r30_port_buffers_clock_balance,2026-12-27,cf2747d and eba16b8 (trials C and D) on r29's synthesized netlist,"global route (trials by hand or make at 4 or 8 threads beside r29, partly in swap)",-10426.2 ps on global routes (trial D; r29 -10446.3),-23637851 ps (trial D),+5.0 ps on global routes (trial D),"0 after 12 extra iterations (trial D), 14 (trial C); trials A and B stopped with overflow after 30 and 18",not routed,"27221 um2 with macros (trial D, 62%)","buffer_ports at placement (2,123 cells) left global routing in overflow (stopped); 83 (trial C) or 93 (trial D) bare-port buffers in the global route stage; the clock tree balanced before hold repair (trial D): on global routes 0 failing pt_in_data input paths against 475 in r29 (worst -257.4 ps), 3,561 hold cells against 4,355, 4,410 clock delay buffers against 1,581; not routed in detail"
r31_clean_clone_record,2026-12-28,"8738033, clean clone with an empty build folder","sign-off with --record, views, final checks, timing and IR reports",-10884.0 ps at sign-off (func and bist SS),"-23669183 ps (func SS, timing report)","+22.2 ps SS, +11.2 ps TT, +4.4 ps FF (timing report; every mode passes at sign-off)",0 at 44.84% of tracks (12 extra iterations),"38 router markers after the routing stage and after the ECO route's 30 passes; sign-off DRC 0 errors on 95 windows, LVS passes",27234 um2 with macros after the ECO stage (62%),"clean clone to GDS 3 h 39 min; detailed route 1 h 31 min (47.8 GB peak), ECO stage 47 min (145 cells, 50 routed slew violations, hold -12.1 to +5.0 ps); 93 port buffers and 4,410 clock delay buffers; input paths over budget 83 (r28 552, none from pt_in_data); one pass-through output over by 2.1 ps; 4 pins over the kit's slew limit at SS; clock skew 70.2 ps and insertion 439.8 ps (own check); clock slew 64.3 ps at TT; IR 1.81% and 1.17% at sign-off"
r32_bench_throughput,2026-12-28,f1badca,"bench only (signoff run --only lock,design,bench --record, and --only bench,goals)",,,,,,,"lost_cycles now counts stalls beyond the requirements' events only: 706 in test=directed (576 on 600 back-to-back responses with five-byte Content-Length bodies, 807 words in 1,383 cycles, 0.584 words per cycle), 0 in the other runs that measure; design_lost_cycles (body ends allowed) 0 in every run; goal bench_max_lost_cycles fails (open); bench 15 of 15; runs/signoff.csv bench figures renewed"
