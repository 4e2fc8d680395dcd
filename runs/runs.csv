run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,instances
r01_place,2026-12-24,1f7298b,place,-78.4,-10609.3,-13.9,0.0996,,25136.1,179562
r02_synth_833,2026-12-24,1f7298b,place,-397.6,-635530.4,-13.8,,,25079.5,180134
r02_synth_833_repaired,2026-12-24,1f7298b,place,-272.8,-1017.6,-13.8,,,25286.4,180082
r03_place_repair,2026-12-24,1f7298b,place,-89.8,-160.0,-13.9,,,25242.6,179490
r04_lane_regions,2026-12-24,1f7298b,place,-272.5,-117338.1,,,,24918.7,175757
r05_lane_regions_tall,2026-12-24,1f7298b,place,-2419.8,-8314936.1,,,,,
r06_four_lanes,2026-12-24,c0966b9,place,-90.5,-207.9,-14.3,0.0993,,18518.0,130442
r07_clock_gates_8,2026-12-24,c0966b9,place,-40.2,-40.2,-11.6,,,16730.1,109117
r07_clock_gates,2026-12-24,c0966b9,place,19.9,0.0,-14.3,,,16555.8,108804
r08_clock_tree,2026-12-24,0f41ad3,cts,27.0,0.0,7.3,,,17538.5,117300
r09_global_route,2026-12-24,0f41ad3,grt,19.7,0.0,8.6,9,,17661.3,118613
r10_routed_base,2026-12-24,0f41ad3,route,25.9,0.0,9.2,9,0,17661.3,118613
r10_routed_base_833,2026-12-24,0f41ad3,route,-10.3,-198.2,9.2,9,0,17661.3,118613
r11_rtl_ce54416,2026-12-24,ce54416,route,1.8,0.0,10.3,4,0,17507.6,117830
r11_rtl_ce54416_833,2026-12-24,ce54416,route,-34.5,-1068.1,10.3,4,0,17507.6,117830
r12_signoff,2026-12-24,423e3db,signoff,7.3,0.0,10.2,,0,17507.6,113327
r13_signoff_fixed,2026-12-24,5f1c32d,signoff,19.7,0.0,7.2,,0,17355.4,115770
r14_signoff_frozen,2026-12-24,a016fa9,signoff,19.7,0.0,7.2,,0,17355.4,115770
r15_eco,2026-12-24,363d588,eco route at 833 ps,6.4,0.0,7.4,,0,17383.9,116111
r16_signoff_both,2026-12-24,363d588,signoff,19.7,0.0,7.2,,0,17355.4,115770
r16_signoff_both_eco,2026-12-24,363d588,signoff at 833 ps,13.2,0.0,7.2,,0,17383.9,116111
r17_bench_eight_lanes,2026-12-24,806880b,bench at 8 lanes,,,,,,,
r18_scan_capture,2026-12-24,edb9b7e,route,11.6,0.0,6.8,,0,17323.2,115680
r18_scan_capture_eco,2026-12-24,edb9b7e,eco route at 833 ps,9.5,0.0,9.2,,0,17348.6,115971
r19_signoff_reset_crossings,2026-12-24,62cf497,signoff stopped,,,,,,,
r20_reset_timing,2026-12-24,f62d65f,route,6.3,0.0,6.8,,0,17265.9,115345
r20_reset_timing_eco,2026-12-24,251e7e1,eco route at 833 ps,2.7,0.0,9.2,,0,17285.9,115589
r21_release,2026-12-24,46e0c4c,signoff,13.9,0.0,6.8,,0,17265.9,115345
r21_release_eco,2026-12-24,46e0c4c,signoff at 833 ps,5.4,0.0,9.0,,0,17285.9,115589
r22_sram_clock_gates,2026-12-25,5301bc8,route,0.7,,,,0,,
r23a_sram_clock_aim,2026-12-25,01c51d9,"route, try a",11.9,0.0,6.2,,0,,115677
r23b_sram_clock_aim,2026-12-25,01c51d9,"route, try b",12.9,0.0,2.9,,0,,115842
r23c_sram_clock_aim,2026-12-25,01c51d9,"route, try c",7.8,0.0,9.0,,0,,116514
r23d_sram_clock_aim,2026-12-25,01c51d9,"route, try d",8.0,0.0,7.7,,0,,
r23e_sram_clock_aim,2026-12-25,5cb62c5,"route, try e",15.5,0.0,8.9,,0,17296.4,115612
r23e_sram_clock_aim_eco,2026-12-25,5cb62c5,"eco route at 833 ps, try e",9.8,0.0,8.1,,0,17321.6,115922
r24_release,2026-12-25,b6f9264,signoff,22.6,0.0,8.7,,0,17296.4,115612
r24_release_eco,2026-12-25,b6f9264,signoff at 833 ps,14.0,0.0,8.1,,0,17321.6,115922
r25_spare_probe,2026-12-25,88d3230,"sign-off probe: structure, equiv, rtl, gatesim",,,,,,,
r26_clock_skew,2026-12-25,897a775,route with the tree evened,14.8,0.0,8.0,,0,17386.0,116571
r26_clock_skew_eco,2026-12-25,897a775,eco route at 833 ps,8.8,0.0,9.4,,0,17407.5,116812
r27_metal_round,2026-12-25,897a775,metal round at 833 ps,8.8,0.0,9.4,,0,17407.5,116812
r28_release_figures,2026-12-25,0a5b7d0,signoff,21.6,0.0,7.8,,0,17386.0,116571
r28_release_figures_eco,2026-12-25,0a5b7d0,signoff at 833 ps,13.3,0.0,9.1,,0,17407.5,116812
r28_release_figures_metal,2026-12-25,0a5b7d0,signoff at 833 ps,11.4,0.0,9.1,,0,17407.5,116812
r29_release,2026-12-25,91f5059,signoff --release,21.6,0.0,7.8,,0,17386.0,116571
r29_release_eco,2026-12-25,91f5059,signoff --release at 833 ps,13.3,0.0,9.1,,0,17407.5,116812
r29_release_metal,2026-12-25,91f5059,signoff --release at 833 ps,11.4,0.0,9.1,,0,17407.5,116812
r30_dpd8_rtl,2026-12-25,3f2e4ab,synth (four-lane netlists unchanged),,,,,,,
r31_tile_synth,2026-12-25,72fbc2f,synth (tile),-37.9,-680.6,,,,1896.8,13071
r31_tile_place,2026-12-25,72fbc2f,place (tile),43.0,0.0,11.0,,,,14296
r31_tile_route,2026-12-25,72fbc2f,route (tile),32.2,0.0,10.6,0,0,2336.0,15439
r31_tile_signoff,2026-12-25,72fbc2f,signoff --record (tile),37.7,0.0,10.1,,0,2332.4,15439
r32_top_synth,2026-12-25,9b58d23,synth (top),-132.8,,,,,,33731
r32_top_grt_34um,2026-12-25,9b58d23,global route (top, 34 um spine),-328.7,,,,,,
r32_top_grt_48um,2026-12-25,9b58d23,global route (top, 48.6 um spine),-14.0,,,,,,
r32_top_route,2026-12-25,9b58d23,route (top),3.1,0.0,10.4,0,0,,58128
r33_tile_signoff,2026-12-25,b4779de,signoff --record (tile),37.2,0.0,10.2,,0,2347.7,15687
r33_top_signoff,2026-12-25,b4779de,signoff (top),-215.7,,5.4,,0,7747.9,58079
r34_top_signoff,2026-12-25,45a88b5,signoff (top),1.2,0.0,-11.7,,0,7743.4,58048
r34_flat_timing,2026-12-25,45a88b5,flat timing (both levels),5.6,0.0,-18.8,,,,
r35_ci_time,2026-12-25,a626921,.ci/run 52 of 52 in 1704 s,,,,,,,
r36_bench,2026-12-25,2a34443,bench of five configurations and mutants (top 26 of 30 by its own bench),,,,,,,
r37_post_cts_shared,2026-12-25,e1cbaaf,final DEFs and netlists of base eco and metal equal release 1.2,,,,,,,
r38_tile_route,2026-12-25,e1cbaaf,route (tile on M2 to M5),9.7,0.0,9.5,0,0,2329.5,24106
r39_top_fp_grt,2026-12-25,uncommitted,global route (top on the early abstract),-71.3,-5019.1,3.5,0,,,66233
r39_top_try2_route,2026-12-25,uncommitted,route (top),-8.3,-8.3,9.9,0,0,,
r39_top_try6_route,2026-12-25,uncommitted,route (top),6.3,0.0,8.7,0,0,7973.2,60625
r39_top_try10_route,2026-12-25,bb439e8,route (top),22.4,0.0,8.2,0,0,,
r40_tile_signoff,2026-12-25,e1cbaaf,signoff (tile; record open),26.8,0.0,8.2,,0,2329.5,15327
r40_top_try6_signoff,2026-12-25,uncommitted,signoff (top; pending row and levels),10.9,0.0,8.0,,0,7973.2,60625
r40_top_try10_slack,2026-12-25,bb439e8,signoff --only slack (top),25.1,0.0,6.2,,,,
r40_flat_timing,2026-12-25,bb439e8,flat timing (both levels),24.8,0.0,4.7,,,,
r41_ci_dpd8_group,2026-12-26,c024efa,CI eight-lane group 13 of 13 in 1033 s of steps (abstract top -26.3 ps listed),,,,,,,
r43_tile_signoff,2026-12-26,040f99b,signoff --record (tile) in clean-clone make signoff,26.8,0.0,8.2,,0,2329.5,15327
r43_top_signoff,2026-12-26,040f99b,signoff --record (top) in clean-clone make signoff,25.1,0.0,6.2,,0,7936.9,60494
r44_handoff_views,2026-12-26,acf8e9e,hand-off views of both levels checked against their databases (router extraction 3.6/5.9 ps median from sign-off parasitics; OpenRCX views within 1.1 ps),,,,,,,
r45_release,2026-12-26,acf8e9e,clean-clone make signoff --release: SIGNOFF PASS for all five configurations in 145.9 min,,,,,,,
r45_tile_release,2026-12-26,acf8e9e,signoff --release (tile),26.8,0.0,8.2,,0,,15327
r45_top_release,2026-12-26,acf8e9e,signoff --release (top),25.1,0.0,6.2,,0,,60494
r46_ci_release,2026-12-26,bca7187,.ci/run 53 of 53 steps in 1857 s (5201df9 stopped at dpd8-early: tile hand-off views not yet built),,,,,,,
r47_tile_budgets,2026-12-26,14ea614,tile route on the port budgets from run r47's needs (sign-off timing),22.8,0.0,10.4,,0,,
r48_grt_repair_probe,2026-12-26,7e04f97,global route: the repair's buffers with and without the noise cures (probe),,,,,,,
r49_try11_top,2026-12-26,b857386,top route on the hand-off views (sign-off timing; superseded),16.1,0.0,10.1,,,6785.7,46625
r49_try12_top,2026-12-26,7f4a88a,top route; sign-off clock check failed: clock slew 67.0 ps at TT against 60,26.1,0.0,10.2,,,6782.5,46699
r49_try13_top,2026-12-26,394e492,top route (sign-off timing); its tile failed CI's equivalence,33.2,0.0,10.0,,,6739.6,45998
r49_try14_tile,2026-12-26,04a8d83,tile route after the scan-order fix (sign-off timing),25.6,0.0,10.4,,0,2390.5,16151
r49_try14_top,2026-12-26,04a8d83,top route on try 14's tile (sign-off timing),28.4,0.0,9.6,,0,6865.1,47600
r50_record,2026-12-26,3ac5114,clean-clone make signoff --record: SIGNOFF PASS for all five configurations in 160.2 min (CI beside it),,,,,,,
r50_tile_record,2026-12-26,3ac5114,signoff --record (tile),25.6,0.0,10.4,,0,2390.5,16151
r50_top_record,2026-12-26,3ac5114,signoff --record (top),28.4,0.0,9.6,,0,6865.1,47600
r51_ci,2026-12-26,b5851a5,.ci/run 53 of 53 steps in 1965 s with an empty home on an otherwise idle machine (release 2.1's record figures committed; not the release commit),,,,,,,
r52_release,2026-12-26,a09590b,clean-clone make signoff --release: SIGNOFF PASS for all five configurations in 141.8 min (nothing else on the machine),,,,,,,
r52_tile_release,2026-12-26,a09590b,signoff --release (tile),25.6,0.0,10.4,,0,2390.5,16151
r52_top_release,2026-12-26,a09590b,signoff --release (top),28.4,0.0,9.6,,0,6865.1,47600
r53_ci,2026-12-26,a09590b,.ci/run 53 of 53 steps in 1841 s with an empty home on an otherwise idle machine (the release commit of release 2.1),,,,,,,
r54_tree_depth,2026-12-26,394e492,try 13 rebuilt beside run r52's try 14: the tree builder's tree 2 stages deeper (depth 5-14 vs 3-12; root at the port vs the centre) on a placement changed by the tile's model; mean register latency 401.9 vs 339.2 ps,,,,,,,
r55_base_route,2026-12-27,e8d1c71,route (mended RTL; flow's report),20.4,0.0,7.4,,0,17355.1,111567
r55_eco_route,2026-12-27,56b0267,ECO round to 833.333 ps on r55's base (flow's report),9.7,0.0,7.3,,0,17380.5,111878
r55_top_route,2026-12-27,e8d1c71,top route on release 2.1's tile (mended RTL; flow's report),33.3,0.0,10.9,,0,6741.8,46334
r56_base_record,2026-12-27,2fafc60,signoff --record (base; sign-off timing),31.2,0.0,3.7,,0,17355.1,111567
r57_ci,2026-12-27,94ebddc,.ci/run 53 of 53 steps in 2916 s with an empty home; not alone: the record sign-off of run r56 ran beside it and its ECO run was killed when memory ran out,,,,,,,
r56_eco_record,2026-12-27,afaf476,signoff --record (ECO revision; sign-off timing at 833.333 ps),14.3,0.0,7.3,,0,17380.5,111878
r56_top_record,2026-12-27,6a2990a,signoff --record (eight-lane top; sign-off timing),18.2,0.0,9.4,,0,6741.8,46334
r56_dpd8_flat,2026-12-27,6a2990a,make dpd8-flat-timing on r56's top and r58's tile: hold -3.2 ps at FF shift from rst_n to the core reset synchronizer's first stage (listed in signoff/pending),31.0,0.0,-3.2,,,,
r58_base_release,2026-12-27,94ebddc,signoff --release (base): SIGNOFF PASS 30 checks; record 21 of 21,31.2,0.0,3.7,,0,17355.1,111567
r58_tile_release,2026-12-27,afaf476,signoff --release (tile; release 2.1's layout): SIGNOFF PASS 29 checks; record 18 of 18,25.6,0.0,10.4,,0,2390.5,16151
r58_eco_release,2026-12-27,6a2990a,signoff --release (ECO revision): SIGNOFF PASS 31 checks; record 21 of 21,14.3,0.0,7.3,,0,17380.5,111878
r59_top_layout,2026-12-27,ea6c09e,route (eight-lane top; reset synchronizer's early clock from a leaf; rst_n shift hold kept at 25 ps in the flow; router's extraction),31.0,0.0,10.7,0,0,,46475
r59_metal_record,2026-12-27,f1e19c1,signoff --record (metal revision; run r55's layout): SIGNOFF PASS 30 checks,14.3,0.0,7.3,,0,17380.5,111878
r59_top_record,2026-12-27,ea6c09e,signoff --record (eight-lane top; run r59's layout): SIGNOFF PASS 30 checks,19.2,0.0,10.5,,0,6782.8,46475
r59_dpd8_flat,2026-12-27,ea6c09e,make dpd8-flat-timing on r59's top and r58's tile: PASS in both modes at SS and FF,28.4,0.0,10.4,,,,
r60_metal_release,2026-12-27,0880222,signoff --release (metal revision): SIGNOFF PASS 31 checks; record 21 of 21,14.3,0.0,7.3,,0,17380.5,111878
r60_top_release,2026-12-27,903f33d,signoff --release (eight-lane top; run r59's layout): SIGNOFF PASS 31 checks; record 22 of 22,19.2,0.0,10.5,,0,6782.8,46475
r61_ci,2026-12-27,52670d6,.ci/run on a clean clone with an empty HOME: 53 of 53 steps in 2495 s; CI's top on the early abstract -43.5 ps SS (pending dpd8-abstract-top-flow-slack),,,,,,,
