run,record,stage reached,setup WNS slow (ns),setup TNS slow (ns),setup WNS fast (ns),hold WNS slow (ns),hold WNS fast (ns),global-route overflow (tracks),router violations,synthesized cells,area at last stage (um2),commit
r01,r01_first_tree.rst,clock tree,-0.395,-7.26,2.071,0.141,0.100,,,98152,3149597,46b5dbe
r02,r02_trees_and_first_global_route.rst,global route,-0.260,-1.41,2.183,0.188,0.059,5292,,98152,3120694,dd6ffd6
r03,r03_channel_straps.rst,global route,-0.283,-1.16,2.353,0.112,0.040,628,,98138,3111227,50d61bd
r04,r04_channel_density_limit.rst,global route (failed),-0.638,-43.78,2.282,0.177,0.100,failed,,98138,3100130,not kept
r05a,r05_first_detailed_routes.rst,detailed route,,,,,,628,13143,98138,3111227,50d61bd
r05b,r05_first_detailed_routes.rst,detailed route,,,,,,749,394,98138,3106779,50d61bd
r06,r06_clean_route_and_eco.rst,ECO and GDS,0.147,0.00,2.389,0.288,0.110,645,0,98138,3122343,9f47241
r07a,r07_signoff.rst,sign-off run 1,-9.945 (recovery scan_shift),,,0.097,,645,0,98138,3122343,9f47241
r07b,r07_signoff.rst,sign-off run 2,-4.026 (recovery hdr_on),,,0.036,,721,0,98138,,9edd60b
r07c,r07_signoff.rst,sign-off run 3,-0.169,-0.67,,,,604,0,98138,,455ecc0
r07d,r07_signoff.rst,sign-off run 4,-0.421,-3.66,,,,629,0,98138,,ecee4c0
r07e,r07_signoff.rst,sign-off run 5 (present layout),-0.410,-10.86,,0.024,,3236,0,98144,3100547,ec04fe4
r08,r08_equivalence.rst,equivalence of routed netlist and RTL (no answer),,,,,,,,98124,,353996f
r09,r09_timing_closure.rst,sign-off run 6,0.293,0.00,,0.043,,,0,98219,3130129,541432c
r10,r10_equivalence.rst,equivalence of synthesized netlist and RTL (no answer),,,,,,,,98239,,e032dcb
r11,r11_power_grid.rst,sign-off run 7 (present layout),0.308,0.00,2.035,0.263,0.054,8705,0,98219,3156753,d293b0e
r12,r12_equivalence.rst,equivalence of routed netlist and RTL (proved in two steps),,,,,,,,98239,,1d0e49d
r13,r13_handoff_views.rst,sign-off run 8 and hand-off views (r11 layout rebuilt),0.308,0.00,2.035,0.263,0.054,8705,0,98219,3156753,65e81c2
r14,r14_metal_fill.rst,sign-off run 9 with metal fill and density rules,0.308,0.00,2.035,0.263,0.054,8705,0,98219,3156753,31608c8
r15,r15_model_derates.rst,hand-off models without derate (r14 layout),0.308,0.00,2.035,0.263,0.054,8705,0,98219,3156753,28313e5
r16,r16_release_run.rst,make signoff from a clean clone (sign-off run 10),0.308,0.00,2.035,0.263,0.054,8705,0,98219,3156753,517beb1
r17,r17_route_adjustments.rst,ECO (trial of smaller route adjustments; flow's figures),0.324,0.00,2.191,0.234,0.102,925,0,98219,3155948,406daad with the trial setting (not kept)
r18,r18_scan_enable_timing.rst,sign-off timing checks only (r16 layout; scan_en free in scan_shift),0.308,0.00,2.035,0.263,0.054,,,98219,,3b09475
r19,r19_block_density_setting.rst,make signoff from a clean clone (sign-off without the chip-wide density rules),0.308,0.00,2.035,0.263,0.054,8705,0,98219,3156753,0bd964d
r20,r20_always_on_loads.rst,make signoff in the build (always-on loads kept off the switched scan enable tree),0.338,0.00,2.146,0.317,0.032,8993,0,98219,3140213,067a15d
r21,r21_closing_run.rst,make signoff from a clean clone (closing run),0.338,0.00,2.146,0.317,0.032,8993,0,98219,3140213,7ae22dd
r22,r22_release_1_0.rst,make signoff from a clean clone (release 1.0),0.338,0.00,2.146,0.317,0.032,8993,0,98219,3140213,ca54aaa
r23,r23_fill_bound.rst,fill bound on the release layout (own extraction with grounded fill),0.302,0.00,2.022,0.294,-0.008,,,98219,,e42f503
r24,r24_eco1_dry_run.rst,ECO 1 dry run and sign-off of its first layout (clock slew and fanout failed),0.314,0.00,2.146,0.263,0.033,,0,98174,,37b7afa
r25,r25_eco1_signoff.rst,ECO 1 sign-off with --record (SIGNOFF OPEN on mutants),0.195,0.00,2.146,0.317,0.033,,0,98174,,569f61d
r26,r26_release_1_1.rst,make signoff from a clean clone (release 1.1; ECO 1 and the frozen design),0.195,0.00,2.146,0.317,0.033,,0,98174,,c8edde1
r28a,r28_grade_power_grid.rst,final layout and sign-off ir (grid A: TopMetal1 17 um and Metal5 6 um east of the tiers and in the channels; working tree on 30aa7de),-1.522,-17.71,1.834,0.215,0.099,8890,2160,98765,3193584,30aa7de
r28b,r28_grade_power_grid.rst,final layout and sign-off power and ir (grid B: A with VSS 6 um along the middle band; working tree on 30aa7de),0.258,0.00,1.726,0.265,0.098,12200,0,98765,3145824,30aa7de
r28c,r28_grade_power_grid.rst,final layout and sign-off ir (grid C: A with the strip via fix),-2.147,-33.36,1.717,0.210,0.096,6160,0,98765,3183683,c9c99ae
r27,r27_lane_product_study.rst,synthesis of one lane and of the regression array against the 4.73 ns stage (no layout),,,,,,,,,,cdcccad
r29,r29_gap_table.rst,ECO and GDS; sign-off slack (gap table of release 1.1's RTL at 6.06 ns),-1.344,-14.71,1.700,0.308,0.058,6929,0,99824,,48504bb
r30,r30_correlation.rst,flow's timing against sign-off's on r29's and r32's final layouts (no new layout),,,,,,,,,,7d1db8c
r31,r31_closure_1.rst,ECO and GDS; sign-off slack,-0.438,-4.32,1.688,0.322,0.083,11857,0,99725,,035e8ab
r32,r32_closure_2.rst,ECO and GDS; sign-off slack clocks and electrical,0.268,0.00,1.908,0.245,0.083,5543,0,99725,,eddc977
r33,r33_release_attempt.rst,make signoff from a clean clone (SIGNOFF FAIL: six endpoints and the missing record row),-0.264,-0.80,1.955,0.232,0.064,4124,0,99821,1751673,222d634
r34,r34_record_run.rst,make signoff from a clean clone with the second ECO round (SIGNOFF FAIL on the record row alone) and --record,0.096,0.00,1.955,0.295,0.075,4124,0,99821,1752259,90578e1
r35,r35_release_2_0.rst,make signoff from a clean clone (release 2.0; SIGNOFF OPEN on mutants),0.096,0.00,1.955,0.295,0.075,4124,0,99821,1752259,4dbe1bd
r36,r36_solver_strap_mesh.rst,make signoff on a new machine (release 2.0 rebuilt byte for byte; SIGNOFF OPEN on mutants),0.096,0.00,1.955,0.295,0.075,4124,0,99821,1752259,bcbd498
r37,r37_channel_full_stacks.rst,ECO and GDS with full rail stacks in the channels; sign-off power and ir only (not kept),0.310,0.00,1.813,0.207,0.086,5579,0,99821,,not committed
r38,r38_channel_metal5.rst,ECO and GDS with Metal5 over every pin channel; sign-off power ir slack and routing,0.260,0.00,1.958,0.231,0.065,4776,0,99821,1739937,f9147db
r39,r39_release_attempt.rst,make signoff from a clean clone (SIGNOFF OPEN on mutants; make marked ir-maps failed on the self-test's line),0.260,0.00,1.958,0.231,0.065,4776,0,99821,1739937,5bd1210
r40,r40_release_2_1.rst,make signoff from a clean clone (release 2.1; SIGNOFF OPEN on mutants; make fails in check-supply on its tool: row),0.260,0.00,1.958,0.231,0.065,4776,0,99821,1739937,a87dd07
r41,r41_mutant_proof_time.rst,sign-off mutants only with patience 20 in a scratch configuration (not kept; same six survivors),,,,,,,,99821,,53fad91
r42,r42_power_breakdown.rst,sign-off power and ir only on release 2.1's routed layout in the steady-state window (225.48 mW; VSS 1.181%),,,,,,,,99821,,a87dd07
r43,r43_gated_sample_delay.rst,sign-off power ir and slack only on the first layout of the gated sample delay (194.84 mW in the window),0.238,0.00,1.892,0.224,0.078,3107,0,100357,3119268,54fcad6
r44,r44_gates_centred_recovery.rst,sign-off power ir and slack only with the clock gates at their sinks and the router's power recovery tried (194.96 mW; recovery taken back),0.245,0.00,1.884,0.265,0.080,3102,0,100357,3117116,8ce2c43
r46,r46_flow_power_correlation.rst,the flow's own power on release 2.1's layout at three stages against run r42's sign-off power (router 191.29 mW; openroad 225.71 mW),,,,,,,,99821,,a87dd07
r45,r45_record_attempt.rst,whole sign-off with --record on run r44's layout (SIGNOFF FAIL: rtl check read the sample buffer's unpacked array as a memory; 194.96 mW),0.245,0.00,1.884,0.265,0.080,3102,0,100357,3117116,8ce2c43
r47,r47_release_2_2_layout.rst,make final and whole sign-off with --record (SIGNOFF OPEN on mutants; 195.95 mW in the window),0.340,0.00,1.958,0.193,0.079,3169,0,100357,3129225,4e2d99e
r48,r48_release_2_2.rst,make signoff from a clean clone (release 2.2; SIGNOFF OPEN on mutants; 195.95 mW in the window; make fails in check-supply on its tool: row),0.340,0.00,1.958,0.193,0.079,3169,0,100357,3129225,d48f08b
r49,r49_spares_placed.rst,placement with the spare stage (2503 spares) and early checks: sign-off's structure equiv gatesim and rtl and the project's netlist and floorplan checks pass,-0.146,-4.56,1.946,-0.597,-0.247,,,100357,3111789,7fa485f
r50,r50_spares_trial.rst,make final and whole sign-off of the first routed layout with spares (SIGNOFF FAIL on record alone: setup +0.206 ns against release 2.2's +0.340; 194.37 mW; recovery taken back),0.206,0.00,1.932,0.178,0.068,3055,0,100357,3162057,7fa485f
r51,r51_release_2_3_layout.rst,make final without the power recovery and whole sign-off with --record (SIGNOFF OPEN on mutants; 194.36 mW in the window; setup +0.220 ns),0.220,0.00,1.931,0.179,0.068,3055,0,100357,3162057,6234320
r52,r52_release_attempt.rst,make signoff from a clean clone of 1123c48 (SIGNOFF OPEN on mutants; make fails in check-supply and in handoff: the views reader warned on the spares' open outputs),0.220,0.00,1.931,0.179,0.068,3055,0,100357,3162057,1123c48
r53,r53_release_2_3.rst,make signoff from a clean clone (release 2.3; SIGNOFF OPEN on mutants; 194.36 mW in the window; make fails in check-supply on its tool: row),0.220,0.00,1.931,0.179,0.068,3055,0,100357,3162057,7cc0546
r54,r54_eco2_insertion_and_gates.rst,insertion study of ECO 2 on release 2.3's final layout and sign-off SPEF (register 2 chosen) and the gate table,,,,,,,,100357,,138bc96
r55,r55_release_2_3_setup_review.rst,setup review of release 2.3 against release 2.2 (release 2.2 rebuilt with sign-off's timing group only; the two layouts' paths timed on sign-off's SPEF; no new layout),,,,,,,,100357,,d48f08b and 7cc0546
r56,r56_eco2_dry_run.rst,ECO 2 dry run: layout stages on release 2.3's database and sign-off's timing equiv rtl frozen and goals (equiv undecided on one regression register; cells_added 2),0.213,0.00,1.931,0.181,0.068,,0,100537,3162057,60c6476
r57,r57_eco2_record.rst,release 2.4's layout with whole sign-off and --record (27 passed; equiv and goals failed before their pending rows; 194.44 mW),0.213,0.00,1.931,0.181,0.068,,0,100537,3162057,60c6476
r58,r58_release_attempt.rst,make signoff from a clean clone of b11ae97 (release 2.3 as run r53; the ECO's sign-off without files.synth; stopped),0.220,0.00,1.931,0.179,0.068,3055,0,100357,3162057,b11ae97
r59,r59_release_2_4.rst,make signoff from a clean clone (release 2.3 rebuilt byte for byte and SIGNOFF OPEN on mutants; release 2.4 SIGNOFF OPEN on mutants equiv and goals; make fails in check-supply and the ECO's view checks on its tool: row),0.213,0.00,1.931,0.181,0.068,,0,100537,3162057,4da9afd
r60,r60_eco2_equivalence.rst,ECO 2 equivalence after the CI miss (one-step proof timed on 1 to 8 threads; synthesis built like release 2.3's: sign-off equiv and rtl pass) and retries of the tool: rows (goals and supply unchanged),,,,,,,,100402,,a63e39f
r61,r61_release_2_4_equiv.rst,make signoff from a clean clone (both layouts rebuilt byte for byte; release 2.3 SIGNOFF OPEN on mutants; release 2.4 SIGNOFF OPEN on mutants and goals with equiv and rtl passing on the synthesis built alike; make fails in check-supply on its tool: row),0.213,0.00,1.931,0.181,0.068,,0,100402,3162057,a63e39f
r62,r62_eco2_pending_items.rst,ECO 2 sign-off with the pending rows keyed to their items (SIGNOFF OPEN on mutants:all and goals:cells_added alone; release 2.3 rebuilt byte for byte; check-supply fails on its tool: row),0.213,0.00,1.931,0.181,0.068,,0,100402,3162057,845d412
r63,r63_release_2_5_first_layout.rst,make final (two ECO rounds) and sign-off slack and electrical on release 2.5's first RTL (setup missed by 0.414 ns on a tensor path whose second-round buffer detours round the tensor SRAM tier; mutants 26 of 30 and 17 of 20),-0.414,-0.55,1.804,0.118,0.045,4697,0,,3162220,82802fb
r64,r64_third_eco_round.rst,third ECO round (sizing alone on the extracted second-round result) on run r63's layout and sign-off slack and electrical (setup met),0.090,0.00,1.804,0.118,0.045,4697,0,,3162325,67a3481
r65,r65_release_2_5_review.rst,review of release 2.5's control (CR-1 to CR-8) with its mends and bench tests; layouts of the mended RTL (first ECO round's repair took -1.417 ns in its own reading and was limited to sizing and pin swaps),,,,,,3857,,100436,3164815,69af95e
r66,r66_release_2_5_record_attempt.rst,whole sign-off with --record of the reviewed RTL's layout (SIGNOFF FAIL on crossings and scan_shift removal from pm_rst_n at the held stop's flops; all else passed),0.129,0.00,1.891,0.164,-1.212,3857,0,100416,3164815,69af95e
r67,r67_held_stop_without_test_reset.rst,layout with the held stop unreset in test mode and sign-off slack and electrical (setup missed by 0.046 ns and one slew limit; given up),-0.046,-0.06,,,0.083,,0,,,a21477a
r68,r68_release_2_5_record.rst,run r66's layout rebuilt byte for byte from commit 40ac594 and whole sign-off with --record (SIGNOFF PASS; project checks pass but check-supply on its tool: row and the spare distance listed),0.129,0.00,1.891,0.164,0.084,3857,0,100416,3164815,40ac594
r69,r69_release_attempt.rst,make signoff from a clean clone of d2922fd (layout rebuilt byte for byte; SIGNOFF PASS; make fails in check-supply on its tool: row and in handoff where the views check misread two flat lines of pix_rst_n),0.129,0.00,1.891,0.164,0.084,3857,0,100416,3164815,d2922fd
r70,r70_release_2_5.rst,make signoff from a clean clone of 28627ce (release 2.5: layout rebuilt byte for byte; SIGNOFF PASS with 30 checks; make fails in check-supply on its tool: row alone),0.129,0.00,1.891,0.164,0.084,3857,0,100416,3164815,28627ce
r71,r71_spare_distance_row.rst,floorplan check on release 2.5's final and placed layouts with the bounded spare_distance row and five changed rows (passes on the committed row; fails on each changed one),,,,,,,,,,1769c9d
r72,r72_supply_check_again.rst,sign-off ir alone on release 2.5's final layout (passes; VDD_HDR 0.930%) and the supply check on its current files (fails as before on the tool: row's Metal1 and tap-link figures),,,,,,,,,,ae5c059
