run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
r01_first_synthesis,before 8cd60da,synthesis,-0.59,,,,,282998,24191
r01_first_synthesis_bounded,before 8cd60da,synthesis,0.04,,,,,281271,24147
r02_first_floorplan,before 8cd60da,floorplan,,,,,,325571,24270
r03_first_placement,before 8cd60da,placement,-0.459,-0.609,0.320,,,355511,28911
r03_routability_trial,before 8cd60da,placement,-3.419,-4.192,0.306,31863,,359368,29269
r04_core_margins,before 8cd60da,placement,0.363,0.000,0.309,31881,,356845,28901
r04_soft_middle_channels,before 8cd60da,placement,-0.959,-0.960,0.316,27329,,356716,28816
r04_repair_after_legalize,before 8cd60da,placement,0.388,0.000,0.309,,,357224,28964
r04_soft_bands,before 8cd60da,placement,-0.013,-0.013,0.312,,,357336,28872
r05_sessions_32,bb2207d,placement,-0.046,-0.110,0.299,,,476745,38602
r06_floorplan_48_blocked,after 90cdf6e,global route,0.866,0.000,,15335,,,
r06_floorplan_42_shares,after 90cdf6e,global route,0.285,0.000,,850,,,
r06_floorplan_40_shares,after 90cdf6e,global route,0.396,0.000,,203,,,
r06_detail_route_t13,after 90cdf6e,detailed route,,,,,754,,
r06_detail_route_t16,after 90cdf6e,detailed route,,,,,379,,
r07_first_signoff,after 028a458,sign-off,1.189,0.000,0.051,5152,3,518639,42305
r07_second_signoff,bcc3d2f,sign-off,1.220,0.000,0.051,5152,0,519312,42477
r08_t48_base,e15fdd6,global route,-0.266,-5.519,0.297,9083,,471052,37607
r08_t48_north,e15fdd6,global placement,,,,,,,
r08_t457_s30,e15fdd6,global route,0.466,0.000,0.299,13871,,459396,36732
r08_rot,e15fdd6,global route,0.510,0.000,0.300,67089,,473848,38198
r09_t42_s32,8aaa7f6,global route,,,,28448,,472024,37596
r09_t42_s30,8aaa7f6,detailed route,-0.238,-0.238,0.295,18865,0,459378,36623
r09_t45_s30,8aaa7f6,detailed route,-0.974,-4.126,0.296,39086,147436,458806,36719
r09_signoff,108d876,sign-off,1.288,0.000,0.047,18865,1,516962,41604
r10_eco_r09,a52b9fb,ECO route,,,0.072,,35,,
r11_signoff,14375c3,sign-off,1.288,0.000,0.047,,0,516972,41607
r11_eco,aa123b7,sign-off,0.330,0.000,0.058,,0,522451,43220
r12_t48_s30,b2b4401,detailed route,,,,28943,214562,,
r13_handoff,efb8bce,hand-off views,,,,,,,
r15_eco,e17e08a,sign-off,0.060,0.000,0.062,,0,521634,43033
r16a_t48_banks,b567527,global placement,,,,10930,,,
r16b_t48_banks_split,5247ef3,global placement,,,,4221,,,
r16c_t48,5247ef3,detailed route,0.173,0.000,0.059,11419,1805,,
r16d_t48,dcfe231,detailed route,0.853,0.000,0.022,8092,16,,
r17a_t48,9fe2d26,detailed route,0.335,0.000,0.015,11643,2473,,
r17b_t48_middle,cb1eee1,global route,-0.002,,-0.066,98268,,,
r17c_t48_corners,cb1eee1,global route,-2.697,,-0.043,20834,,,
r17d_t48_middle_corners,cb1eee1,global route,-0.149,,-0.109,75275,,,
r17e_t48_open,cb1eee1,global route,0.756,,-0.098,33360,,,
r17f_42,b615a73,sign-off,1.325,0.000,0.051,3549,0,,
r17g_t48_split,9b9ebdf,detailed route,1.131,0.000,0.037,8614,16,,
r17h_t48_split_halo,276408f,detailed route,0.111,0.000,0.061,8171,0,,
r18_t48_eco_hold,0ab24f4,eco repair,0.056,0.000,0.060,,,,
r19_t48_port_leaves_slew,0ab24f4 and trial code,final,0.961,0.000,0.028,,11,,
r20_release_1.1,0ab24f4,sign-off,1.325,0.000,0.051,,0,,41259
r20_release_1.1_eco,0ab24f4,sign-off,0.914,0.000,0.073,,0,,42182
r21_t48_port_leaves,0ab24f4 and trial code,detailed route (stopped),,,,,1403,,
r22_t48_port_leaves_slew,0ab24f4 and trial code,detailed route (stopped),,,,,1180,,
r23_t48_eco_port_leaves,0ab24f4 and trial code,eco repair,0.056,0.000,0.060,,,,
r24_42_eco_port_leaves,0ab24f4 and trial code,eco repair,0.965,0.000,0.066,,,,
r25_t48_plain_hold,ed2bf45 and trial code,repair (stopped),0.935,0.000,0.039,,2,,
r26a_t48_tree_copies,58cc477,detailed route,,,,12049,2443,,
r26c_t48_tree_copies_400,8e5b42b,detailed route,,,,9478,1163,,
r26d_t48_tree_plain,9912829 and trial file,detailed route (stopped),,,,10876,1510,,
r26e_t48_tree,b884f1f,detailed route,,,,10693,1854,,
r26f_t48_release_tree,7d855c7,final,0.159,0.000,0.051,8171,0,,
r26g_t48_release_tree_early,7872960,detailed route (stopped),,,,11230,1831,,
r27a_42_tree_copies_400,8e5b42b,final,0.872,0.000,0.055,,0,,
r27a_42_eco_one_call,cef5c57,ECO final,0.727,0.000,0.083,,0,,41955
r27c_42_tree,b884f1f,sign-off timing,1.129,0.000,0.047,2867,0,,41225
r27c_42_eco,dfffe68,ECO final,0.727,0.000,0.040,,0,,41297
r27d_42_tree_no_wide_rule,dfffe68 and trial file,final,1.362,0.000,0.069,3047,0,,
r28_t48_release_tree_eco,9cc720b,ECO route (stopped),,,,,2245,,
r29_release_1.2,8576ba1,sign-off,1.129,0.000,0.047,,0,,41225
r29_release_1.2_eco,8576ba1,sign-off,0.731,0.000,0.044,,0,,41297
r30_t48_room_at_placement,before 32fe086,route (stopped),,,,10146,1177,,
r30a_t48_room_after_tree,before 32fe086,repair,0.878,0.000,0.032,8268,19,,
r30b_t48_room_leaves_channels,before 32fe086,repair,,,,7864,890,,
r30c_t48_room_leaves_150,before 32fe086,route (stopped),,,,9991,1149,,
r30d_t48_room_channels,32fe086 and trial file,route (stopped),,,,7867,910,,
r30e_r26f_eco_beside_registers,before 49919f7,ECO route (stopped),,,0.024,,1531,,
r30f_r30a_eco_room_on_landing,before 49919f7,ECO route (stopped),,,-0.069,,1289,,
r30g_r30a_eco_room_released,before 49919f7,ECO route (stopped),,,-0.069,,1393,,
r30h_r30a_eco_ends_mended,before 49919f7,ECO route (stopped),,,0.024,,1349,,
r30i_r30a_eco_chains,49919f7,ECO route (stopped),,,0.024,,1168,,
r30j_r30a_eco_ports_held,0165f90,ECO shift,,,0.024,,,,
r31_42_eco_hold_room_ports_held,0165f90,sign-off,1.129,0.000,0.047,,0,,41225
r31_42_eco_hold_room_ports_held_eco,0165f90,sign-off,0.731,0.000,0.044,,0,,41297
r32_starting_sn_die_from_cells,e08ef5f,sign-off (stopped before the ECO),0.532,0.000,0.029,,0,,42790
r33_starting_sn_kept_outline,367f565,sign-off,0.981,0.000,0.049,,0,,43713
r33_starting_sn_kept_outline_eco,367f565,sign-off,0.596,0.000,0.048,,0,,43861
r34_starting_sn_clean_checkout,6dd3bea,sign-off,0.981,0.000,0.049,,0,,43713
r34_starting_sn_clean_checkout_eco,6dd3bea,sign-off,0.596,0.000,0.048,,0,,43861
r35_state_link_reset_sync_gate,517c882,frozen sign-off stopped (20 pins over slew),0.422,0.000,0.057,,0,,
r36_state_link_sync_bit_gate,ed29728,frozen sign-off (1 pin over slew),1.411,0.000,0.058,,0,,
r37_state_link_repair_limits,f87d2c6,sign-off,1.411,0.000,0.058,,0,,43885
r37_state_link_repair_limits_eco,f87d2c6,sign-off,0.915,0.000,0.025,,0,,44123
r38_state_link_clean_checkout,50cd221,sign-off,1.411,0.000,0.058,,0,,43885
r38_state_link_clean_checkout_eco,50cd221,sign-off,0.915,0.000,0.025,,0,,44123
