run,stage,num_lanes,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
place_first_rtl,place,2,-0.218,-3.603,0.660,,,5785757,180387
place_first_rtl,place,1,-0.113,-1.025,0.356,,,5233517,139138
place_first_rtl_free_scan,place,2,-0.089,-0.223,0.702,,,5751593,180387
place_first_rtl_free_scan,place,1,-0.317,-3.278,0.354,,,5220706,139138
place_first_rtl_layers,place,2,0.081,0.000,0.538,,,5754428,180387
place_first_rtl_layers,place,1,-0.114,-0.270,0.333,,,5199105,139138
route_fill_padding,route,1,,,,8119,,,121470
route_first_layout,route,1,-0.914,-290.142,0.100,7390,0,4954630,121470
route_first_layout_eco,eco,1,-0.300,-54.130,0.101,,0,4961797,121470
route_rule_estimates,route,1,0.048,0.000,0.108,9765,0,4985446,121470
route_rule_estimates_eco,eco,1,0.113,0.000,0.108,,0,4985703,121470
outline_58pct_band250,groute,1,0.048,0.000,,32908,,,120870
outline_58pct,route,1,0.021,0.000,0.091,0,0,4966925,120870
clock_mux_free,eco,1,0.113,0.000,0.092,0,0,4995271,120870
case_lifted,eco,1,0.030,0.000,0.098,0,0,,120870
rx_taps,eco,1,0.054,0.000,0.098,0,0,,120870
rx_trunk,eco,1,0.067,0.000,0.078,0,0,,120870
scan_out_gated,eco,1,0.032,0.000,0.028,0,0,4975032,120870
ci_clean_clone,eco,1,0.094,0.000,0.019,0,0,,120870
lane_delays,eco,1,0.094,0.000,0.019,0,0,4988460,120870
clusters_40,eco,1,0.076,0.000,0.085,0,0,,120870
clock_balance,eco,1,0.185,0.000,0.089,0,0,4989143,120870
npc_swap,eco,1,0.082,0.000,0.085,0,0,4989348,120870
signoff_first_full,signoff,1,,,,,,,
signoff_second_full,signoff,1,0.164,,0.012,,,4988460,120870
signoff_third_full,signoff,1,0.164,,0.011,,82,4988460,120870
signoff_fourth_full,signoff,1,0.180,,0.086,,0,4989348,120870
clock_trunk_7,eco,1,0.008,0.000,0.093,0,0,5030207,120870
clock_trunk_8,eco,1,0.044,0.000,0.099,0,0,5010637,120870
signoff_release,signoff,1,0.097,,0.068,,0,5010637,120870
signoff_release2,signoff,1,0.097,,0.068,,0,5010637,120870
r11_base,place,1,0.337,0.000,0.147,,,4971445,120870
r11_rb,place,1,0.031,0.000,0.080,,,4929673,120870
r11_speed,place,1,0.534,0.000,0.167,,,4963548,146070
r11_td,eco,1,0.211,0.000,0.087,,,4983512,120870
r11_period,eco,1,0.084,0.000,0.100,,,5014461,147776
r11_new,eco,1,0.116,0.000,0.081,,,4956220,120243
r11_dense,eco,1,0.062,0.000,0.097,,,4953993,120243
r11_high,eco,1,0.175,0.000,0.112,,,4976526,118719
r11_final,eco,1,0.176,0.000,0.093,,0,4973759,120911
r11_port,eco,1,0.176,0.000,0.093,,0,4973763,120911
r11_leaves,eco,1,0.176,0.000,0.084,,0,4974574,120911
r11_hold,eco,1,0.177,0.000,0.135,,0,4981206,120911
signoff_r11_record,signoff,1,0.338,,0.059,,0,4973759,120911
signoff_r11_final,signoff,1,0.338,,0.120,,,4981206,120911
signoff_r11_record2,signoff,1,0.338,,0.120,,0,4981206,120911
ci_clean_clone_3,eco,1,0.177,0.000,0.135,,0,4981206,120911
r11_recover,place,1,0.309,0.000,,,,4936167,
r11_spend,place,1,0.046,0.000,,,,4919613,
ci_clean_clone_4,eco,1,0.177,0.000,0.135,,0,4981206,120911
ci_clean_clone_5,eco,1,0.177,0.000,0.135,,0,4981206,120911
slew_census,place,1,,,,,,,120911
r12_slew_a,place,1,0.158,0.000,0.168,,,4671376,117230
r12_slew_a,eco,1,0.314,0.000,0.149,,0,4757050,117230
r12_slew,place,1,0.044,0.000,0.166,,,4672035,117230
r12_slew,eco,1,0.037,0.000,0.122,,0,4739113,117230
r12_margin,place,1,0.075,0.000,0.166,,,4677141,117230
r12_margin,eco,1,0.183,0.000,0.105,,0,4753664,117230
r12_port,eco,1,0.183,0.000,0.105,,0,4753668,117230
r12_padbuf2,cts,1,,,,,,,117230
r12_tol35,cts,1,,,,,,,117230
r12_gate20,cts,1,,,,,,,117230
r12_gtap8,cts,1,,,,,,,117230
r12_pads,eco,1,0.303,0.000,0.144,,0,4764786,117230
r12_pads40,eco,1,0.161,0.000,0.133,,0,4758961,117230
ci_clean_clone_6,eco,1,0.303,0.000,0.144,,0,4764786,117230
r13_repair,eco,1,0.126,0.000,0.121,,0,4801181,118363
r13_split,eco,1,0.008,0.000,0.107,,0,4804580,118363
signoff_r13_record,signoff,1,0.144,,0.101,,0,4804580,118363
signoff_r13_release,signoff,1,0.144,,0.101,,0,4804580,118363
ci_clean_clone_7,eco,1,0.008,0.000,0.107,,0,4804580,118363
r14_store,eco,1,0.178,0.000,0.120,,0,4816068,120196
r14_ports,eco,1,0.178,0.000,0.120,,0,4816072,120196
signoff_r14_record,signoff,1,0.278,,0.109,,0,4816072,120196
signoff_r14_release_a,signoff,1,0.278,,0.109,,0,4816072,120196
signoff_r14_release,signoff,1,0.278,,0.109,,0,4816072,120196
ci_clean_clone_8,eco,1,0.178,0.000,0.120,,0,4816072,120196
ci_clean_clone_9,eco,1,0.178,0.000,0.120,,0,4816072,120196
