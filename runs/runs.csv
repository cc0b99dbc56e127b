run,date,commit,carriers,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
r01,2026-12-25,2e0b3e5,8,detailed placement,0.518,0.000,,,,,38964,r01_first_placement.rst
r02,2026-12-25,2e0b3e5,7,detailed placement,,,,,,653215,35211,r02_carrier_count.rst
r03,2026-12-25,c9f933e,7,GDS,0.955,0.000,0.046,0,0,713342,37794,r03_first_route.rst
r04,2026-12-25,1dc04b0,7,sign-off,0.932,0.000,0.017,0,0,715935,37920,r04_signoff.rst
r05,2026-12-25,1dc04b0,7,CI (global placement),,,,,,,,r05_ci.rst
r06,2026-12-25,7771edc,6,GDS and sign-off trial,0.534,0.000,0.060,0,0,617580,32215,r06_six_carrier_layout.rst
r07,2026-12-25,5df8127,6,sign-off (release 1.0),0.540,0.000,0.042,0,0,620278,32438,r07_release.rst
r08,2026-12-26,4875c2b,6,sign-off from a clean clone,0.540,0.000,0.042,0,0,620278,32438,r08_clean_checkout.rst
r09,2026-12-26,456d198,6,ECO on the release-1.0 layout (layout checks),0.538,0.000,0.044,0,0,629138,33413,r09_functional_eco.rst
r10,2026-12-26,335ad0c,6,sign-off of the release-1.0 database,0.540,0.000,0.042,0,0,620278,32438,r10_release10_signoff.rst
r11,2026-12-26,2f8acf5,6,sign-off (release 1.1),0.538,0.000,0.044,0,0,629138,33413,r11_release11.rst
r12,2026-12-26,40bf483,8,synthesis and floorplan of trofa_fsync8,,,,,,743806,35675,r12_fsync8_trial.rst
r13,2026-12-26,38099b6,8,GDS of trofa_fsync8 and sign-off timing,0.637,0.000,0.055,0,0,827517,44099,r13_fsync8_first_layout.rst
r14,2026-12-26,148c98a,6,sign-off of release 1.1 in the release-2.0 run,0.538,0.000,0.044,0,0,629138,33413,r14_release20.rst
r14,2026-12-26,148c98a,8,sign-off of trofa_fsync8 (release 2.0),0.637,0.000,0.055,0,0,827517,44099,r14_release20.rst
r15,2026-12-26,7013731,8,mutant proofs of trofa_fsync8 (outside CI),,,,,,,,r15_fsync8_mutant_proofs.rst
r16,2026-12-26,6fd1a34,8,power by group and register bank of release 2.0 (r14 sign-off folder),,,,,,,,r16_fsync8_power_baseline.rst
r17,2026-12-26,46a1de7,8,lock count proof of trofa_fsync8 (outside CI),,,,,,,,r17_fsync8_lock_count_proof.rst
r18,2026-12-26,a3cd12b,8,trial trees of the gated netlist; trial 5 is the release-2.1 layout,0.595,0.000,0.059,,,,,r18_fsync8_trial_trees.rst
r19,2026-12-26,46a1de7,8,whole sign-off of the gated layout (mutants 25 of 30),0.595,0.000,0.059,0,0,785833,37144,r19_fsync8_gated_signoff.rst
r20,2026-12-26,68fd987,6,sign-off of release 1.1 in the release-2.1 run,0.538,0.000,0.044,0,0,629138,33413,r20_release21.rst
r20,2026-12-26,68fd987,8,release 2.1 sign-off of trofa_fsync8 (SIGNOFF OPEN on mutants),0.595,0.000,0.059,0,0,785833,37144,r20_release21.rst
r21,2026-12-26,925ea2b,8,mutant proofs of the gated trofa_fsync8 (outside CI),,,,,,,,r21_fsync8_mutant_proofs_21.rst
r22,2026-12-26,342bcf8,6,bench cases of F1 and F2 on the RTL of releases 1.1 and 1.2,,,,,,,,r22_reset_handover_tests.rst
r22,2026-12-26,342bcf8,8,bench cases of F1 and F2 on the RTL of releases 2.1 and 2.2,,,,,,,,r22_reset_handover_tests.rst
r23,2026-12-26,342bcf8,6,metal-only ECO of release 1.2 and its sign-off in the working tree (only the record open),0.538,0.000,0.044,0,0,629140,33413,r23_metal_only_eco.rst
r23,2026-12-26,342bcf8,8,metal-only ECO of release 2.2 and its timing and layout sign-off in the working tree,0.595,0.000,0.059,0,0,785830,37144,r23_metal_only_eco.rst
r24,2026-12-27,428af86,6,release 1.2 sign-off (SIGNOFF PASS),0.538,0.000,0.044,0,0,629138,33413,r24_release12_22.rst
r24,2026-12-27,428af86,8,release 2.2 sign-off (SIGNOFF OPEN on mutants),0.595,0.000,0.059,0,0,785833,37144,r24_release12_22.rst
r25,2026-12-27,e618bb8,6,trial of release 1.3 as an ECO on release 1.2 (logic timing and function groups),0.453,0.000,0.045,0,,654013,,r25_release13_trial.rst
r26,2026-12-27,d2d5dac,8,trial of release 2.3 in release 2.2's floorplan (logic timing and function groups),0.571,0.000,0.050,0,0,,,r26_release23_trial.rst
r27,2026-12-27,a6bce10,8,release 2.3 with the bank-buffer rule (logic timing power layout and deck groups),0.608,0.000,0.051,0,0,817224,39710,r27_release23_bank_buffer.rst
r28,2026-12-27,6cc007d,6,release 1.3 own checks hand-off views goals and layout and deck groups,0.453,0.000,0.045,0,0,654013,35459,r28_release13_checks.rst
r29,2026-12-27,c2a8a29,6,bench cases for the aligner's cut mutants (function group),,,,,,,,r29_cut_mutant_cases.rst
r29,2026-12-27,c2a8a29,8,bench cases for the aligner's cut mutants (function group),,,,,,,,r29_cut_mutant_cases.rst
r30,2026-12-27,956a329,6,release 1.3 sign-off (SIGNOFF PASS),0.453,0.000,0.045,0,0,654013,35459,r30_release13_23.rst
r30,2026-12-27,956a329,8,release 2.3 sign-off (SIGNOFF PASS; own floorplan utilization check fails),0.608,0.000,0.051,0,0,817224,39710,r30_release13_23.rst
r31,2026-12-27,c0194cb,6,lagging-carrier cut scenario cut-word probe and zero-word cut probes (function group),,,,,,,,r31_cut_probes.rst
r31,2026-12-27,c0194cb,8,lagging-carrier cut scenario cut-word probe and zero-word cut probes (function group),,,,,,,,r31_cut_probes.rst
r32,2026-12-27,5b65b17,6,release 1.3 sign-off again with drain_lead_cut_rev (SIGNOFF PASS),0.453,0.000,0.045,0,0,654013,35459,r32_release13_23.rst
r32,2026-12-27,5b65b17,8,release 2.3 sign-off again with drain_lead_cut_rev (SIGNOFF PASS; own floorplan utilization check fails),0.608,0.000,0.051,0,0,817224,39710,r32_release13_23.rst
r33,2026-12-27,34753e4,6,reload test before and after the mend (reload probe),,,,,,,,r33_reload_split.rst
r33,2026-12-27,34753e4,8,reload test before and after the mend (reload probe),,,,,,,,r33_reload_split.rst
r34,2026-12-27,725cfe0,6,release 1.4 ECO on release 1.3 and sign-off groups,0.453,0.000,0.045,0,,654200,35486,r34_release14_24.rst
r34,2026-12-27,725cfe0,8,release 2.4 ECO on release 2.3 and sign-off groups (own floorplan utilization check fails),0.608,0.000,0.051,0,,817550,39753,r34_release14_24.rst
r35,2026-12-27,ed5ea34,6,release 1.4 sign-off (SIGNOFF PASS),0.453,0.000,0.045,0,0,654200,35486,r35_release14_24.rst
r35,2026-12-27,ed5ea34,8,release 2.4 sign-off (SIGNOFF PASS; own floorplan utilization check fails),0.608,0.000,0.051,0,0,817550,39753,r35_release14_24.rst
r36,2026-12-28,f5ba31e,6,staggered_lock before and after the mend (release 1.4 RTL: 7 of 9 cases fail),,,,,,,,r36_staggered_lock.rst
r36,2026-12-28,f5ba31e,8,staggered_lock before and after the mend (release 2.4 RTL: 8 of 9 cases fail),,,,,,,,r36_staggered_lock.rst
r37,2026-12-28,794e33b,6,release 1.5 ECO on release 1.4 and sign-off groups,0.316,0.000,0.045,0,0,657609,35724,r37_release15_25.rst
r37,2026-12-28,794e33b,8,release 2.5 ECO on release 2.4 and sign-off groups (own floorplan utilization check fails),0.608,0.000,0.051,0,0,822477,40137,r37_release15_25.rst
r38,2026-12-28,dfbe11b,6,release 1.5 sign-off (SIGNOFF PASS),0.316,0.000,0.045,0,0,657609,35724,r38_release15_25.rst
r38,2026-12-28,dfbe11b,8,release 2.5 sign-off (SIGNOFF PASS; own floorplan utilization check fails; stopped in the random-start bench),0.608,0.000,0.051,0,0,822477,40137,r38_release15_25.rst
