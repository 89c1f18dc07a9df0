run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place-01,d64092e,placed,-2.256,-618.327,-0.601,405,,1099158
place-01-plain-gpl,d64092e,placed,-4.527,-2210.791,-0.609,54586,,1126670
place-01-spine-035,d64092e,placed,-2.569,-647.624,-0.610,727,,1100179
place-01-free-slices,d64092e,placed,-2.212,-578.339,-0.610,,,1098944
place-02-density-055,d64092e,placed,-3.491,-1393.667,-0.601,10752,,1114439
place-02-density-066,d64092e,placed,-1.633,-194.592,-0.490,2230,,1098566
place-02-density-075,d64092e,placed,-1.838,-279.432,-0.615,435,,1097772
place-02-density-062-seed-2,d64092e,placed,-1.163,-44.498,-0.584,273,,1094604
place-02-density-062-seed-3,d64092e,placed,-4.407,-938.657,-0.607,397,,1096856
place-02-density-070-seed-2,d64092e,placed,-0.575,-12.561,-0.626,581,,1096304
place-02-density-070-seed-3,d64092e,placed,-1.453,-166.634,-0.606,362,,1093092
place-02,d64092e,placed,-0.303,-7.110,-0.613,862,,1101602
place-03,34e6206,placed,-1.630,-171.233,-0.557,913,,997481
place-04,b83944b,placed,-0.124,-0.373,-0.608,3670,,993868
route-01,b83944b,eco,0.152,0.000,0.109,404,0,1038145
route-02,b83944b,eco,0.090,0.000,0.110,598,0,1040578
route-02-metal3-040,b83944b,grt,0.258,0.000,0.100,248,,1033606
route-03,866fcc9,eco,0.022,0.000,0.111,241,0,1040595
route-04,866fcc9,signoff,-0.085,-0.087,0.091,241,1,1051600
route-05,4fd021d,eco,0.326,0.000,0.111,815,0,1054179
route-06,31d91be,signoff,0.145,0.000,0.103,788,0,1060836
route-07,234882d,signoff,0.305,0.000,0.072,195,0,1067200
grid-01-base,2e27ba5,grt,0.221,0.000,0.101,772,,1067455
grid-01-2um,2e27ba5,grt,-0.186,-0.460,0.093,1057,,1074132
grid-01-pitch-151,2e27ba5,grt,0.016,0.000,0.100,848,,1066575
grid-01-narrow,2e27ba5,grt,-0.004,-0.004,0.100,746,,1078967
grid-01,2e27ba5,grt,-0.082,-0.286,0.102,825,,1069572
grid-01-base-seed-2,2e27ba5,grt,-0.167,-0.439,0.101,313,,1071915
grid-01-seed-2,2e27ba5,grt,-0.058,-0.200,0.102,355,,1062326
route-08,d526c97,signoff-slack,0.052,0.000,0.105,177,0,
route-09,d3e546a,grt,,,,401,,
route-10,fcf9630,grt,,,,247,,
route-10a,fcf9630,grt,,,,215,,
route-11,fcf9630,signoff-slack,0.225,0.000,0.084,120,0,
route-11p,fcf9630,grt,,,,135,,
route-12a,a6182ff,grt,,,,78,,
route-12b,a6182ff,grt,,,,100,,
route-13,a6182ff,eco,0.030,0.000,0.111,117,0,
route-14,6eba9b4,signoff-slack,0.101,0.000,0.103,50,0,
route-15,e47c347,signoff,0.283,0.000,0.098,70,0,1130691
route-15x,f0b680d,signoff-rtl,,,,,0,
route-15y,f0b680d,signoff-rtl,,,,,0,
route-16,4530414,signoff,0.150,0.000,0.108,52,0,1128462
release-1.0,6f6158b,signoff,0.150,0.000,0.108,52,0,1128462
spares-01-none,eb9c559,grt,,,,52,,
spares-01-48,5bf61be,eco,0.070,0.000,0.103,84,0,
spares-01-unclocked,ca373f0,grt,,,,74,,
spares-01,ca373f0,signoff-slack,0.080,0.000,0.091,86,0,
decap-01-stock,eb9c559,signoff-drc,,,,,0,
decap-01-base,eb9c559,signoff-drc,,,,,0,
decap-01,eb9c559,signoff-layout,0.150,0.000,0.108,,0,1128462
route-17a,70d04fa,grt,,,,609,,
route-17b,56caa2a,grt,,,,197,,
route-17c,042b626,grt,,,,176,,
route-17d,aacd0c0,grt,,,,256,,
route-17e,3047b69,grt,,,,256,,
route-17f,3047b69,grt,,,,2089,,
route-17g,ab16701,eco,0.057,0.000,0.112,187,0,
route-17,3f36334,signoff,0.099,0.000,0.099,214,0,1158897
route-18,3c47a7e,signoff,0.154,0.000,0.110,214,0,1158814
release-1.1,0ca4456,signoff,0.154,0.000,0.110,214,0,1158814
spine-01-base,545c453,grt,,,,214,,
spine-01,5d76ac9,grt,,,,43,,
spine-02-base,07dd187,grt,,,,50,,
spine-02,07dd187 trial,grt,,,,92,,
route-19,7f108d0,signoff,0.229,0.000,0.087,88,0,
route-20,7345af1,signoff,0.274,0.000,0.096,50,0,
repair-01-a1,7345af1 trial,eco,0.085,,0.100,405,0,
repair-01-a2,7345af1 trial,eco,0.253,,0.101,95,0,
repair-01-a3,7345af1 trial,eco,0.093,,0.102,683,0,
route-21,3311403,eco,0.202,,0.111,57,0,
route-22,3ebd72d,eco,0.159,,0.110,73,0,
route-23,66439ee,signoff,0.373,0.000,0.105,51,0,1122800
route-24,3ca3492,signoff,0.389,0.000,0.105,71,0,1130854
release-1.2,afdc422,signoff,0.389,0.000,0.105,71,0,1130850
rtl-01,4ce1560,signoff-rtl,,,,,,
release-1.2b,1b14e71,signoff,0.389,0.000,0.105,71,0,1130850
metal-06,80cca70,metal,0.315,,0.111,,0,
bench12-on-copy,006990f,bench,,,,,,
release-1.3a,006990f,signoff,0.389,0.000,0.105,57,0,1130854
rtl-02,006990f,signoff-rtl,,,,,,
rtl-03,006990f,signoff-rtl,,,,,,
release-1.3b,00e35f8,signoff,0.389,0.000,0.105,57,0,1130854
account-02,57bed0c,account,,,,,,
rtl-04,513c654,signoff-rtl,,,,,,
lock-01,1b14e71 00e35f8,signoff-lock,,,,,,
route-25a,50ed66d trial,grt,,,,43,,
route-25b,50ed66d trial,grt,,,,425,,
route-25c,50ed66d trial,grt,,,,356,,
route-25d,50ed66d trial,grt,,,,137,,
route-25e,50ed66d trial,grt,,,,342,,
route-25f,50ed66d trial,grt,,,,254,,
route-25g,50ed66d trial,grt,,,,91,,
route-25h,50ed66d trial,grt,,,,25,,
route-25,50ed66d,eco,0.374,,0.110,25,0,
route-26,ed13136,eco,0.231,,0.111,58,0,
route-27,2152fc2,signoff,0.436,0.000,0.096,37,0,1103550
release-1.4,48bba13,signoff,0.436,0.000,0.096,37,0,1103550
route-28,0f487f0,signoff,0.526,0.000,0.101,54,0,1112283
release-1.5,dba5fb2,signoff,0.526,0.000,0.101,54,0,1112283
route-28a,0703ee8,eco,0.375,,0.110,83,0,
route-29,78c2472,signoff,0.429,0.000,0.105,27,0,1110866
release-1.6,8c39976,signoff,0.429,0.000,0.105,27,0,1110866
