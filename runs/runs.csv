run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
001,rslv_bank,synthesis,-0.015,,,,,6437.4,26744,working tree before 4998dd8
001,rslv_bank,synthesis,0.003,,,,,6399.7,26397,working tree before 4998dd8
001,rslv_bank LANES=2,synthesis,0.002,,,,,5287.5,18182,working tree before 4998dd8
001,rslv_top,synthesis,0.000,,,,,8711.3,57476,working tree before 83461a0
002,rslv_bank,detailed placement,0.025,0.000,-0.008,0.0998,,6691,24221,working tree after 05a1d76
003,rslv_top,detailed placement,-0.217,-29.925,-0.007,,,,,working tree before 05a1d76
003,rslv_top,detailed placement,-0.043,-1.247,-0.007,0.0953,,60628,61052,working tree after 05a1d76
003,rslv_bank,synthesis,,,,,,6150.8,23466,working tree after 05a1d76
003,rslv_bank LANES=2,synthesis,,,,,,5048.0,15155,working tree after 05a1d76
003,rslv_top,synthesis,,,,,,7589.1,46786,working tree after 05a1d76
004,rslv_bank,clock tree,0.018,0.000,0.005,,,6797,25551,working tree after 05a1d76
004,rslv_top,clock tree,-0.220,-34.507,0.006,,,61341,67542,working tree after 05a1d76
006,rslv_top,synthesis,-0.108,-7.323,,,,6680.3,39724,working tree after ba38689
006,rslv_top,detailed placement,-0.002,-0.002,-0.007,,,59730,53600,working tree after ba38689
006,rslv_top,clock tree,-0.015,-0.015,0.005,,,60277,59398,working tree after ba38689
006,rslv_top,global route trial,-0.020,-0.097,0.016,0,,,,working tree after ba38689
006,rslv_top,detailed route trial,-0.015,-0.022,-0.011,0,0,61226,70624,working tree after ba38689
005,rslv_bank,routed and signed off,0.042,0.000,0.009,0,0,7030,27876,working tree after ba38689
007,rslv_top,clock tree,0.003,0.000,0.005,,,,,working tree after 9787211
007,rslv_top,global route,0.002,0.000,0.016,0,,,,working tree after 9787211
007,rslv_top,detailed route,0.014,0.000,0.016,0,0,61590,,working tree after 9787211
007,rslv_top,first ECO signed off,-0.004,-0.004,0.005,0,0,61828,76722,working tree after 9787211
007,rslv_top,second ECO checked,0.015,0.000,0.005,0,0,61829,76722,working tree after 9787211
008,rslv_top,synthesis,-0.079,,,,,6620.7,38979,working tree after 2220504
008,rslv_top,detailed route with staging macros off the M5 tracks,,,,0,1470,,,working tree after 2220504
008,rslv_top,global route at 52% starting utilization,-0.041,-0.230,-0.007,0,,12567,,working tree after 2220504
008,rslv_top,first whole sign-off,0.034,0.000,0.004,0,0,10276.9,74383,working tree after 0f0c613
008,rslv_bank,routed with 0.312 um M5 straps (flow timing),0.012,0.000,0.029,0,0,,,working tree after 5dd2c1b
008,rslv_top,routed on the new partition views (flow timing),0.020,0.000,0.007,0,0,,,working tree after 5dd2c1b
008,rslv_bank,routed and signed off,0.023,0.000,0.010,0,0,4201.3,28511,working tree after 787f5d7
008,rslv_top,routed and signed off but ir,0.025,0.000,0.008,0,0,10335.4,74368,working tree after 34e9363
011,rslv_top,routed grid of run 008 on the 52% outline (B0 flow timing),0.021,0.000,0.007,0,0,,,commit 9d4f04f
011,rslv_top,routed grid trial T1 (flow timing),0.020,0.000,0.005,0,0,,,working tree after ea28ade
011,rslv_top,routed grid trial T2 (flow timing),0.013,0.000,0.003,0,0,,,working tree after ea28ade
011,rslv_top,routed grid trial T3 (flow timing),0.023,0.000,0.006,0,0,,,working tree after ea28ade
011,rslv_top,detailed route of grid trial T4 with extraction stopped,,,,0,375,,,working tree after ea28ade
011,rslv_top,routed kept grid T5 (flow timing),0.024,0.000,0.005,0,0,,,working tree after 9d4f04f
011,rslv_top,detailed route of grid trial T6 with extraction stopped,,,,0,214,,,working tree after 9d4f04f
012,rslv_top,A: 52% outline with crosstalk cures off (flow timing),0.020,0.000,0.002,0,0,,56539,commit ea28ade
012,rslv_top,A: sign-off slack and electrical,0.039,0.000,0.002,0,0,,56539,commit ea28ade
012,rslv_top,B: scan enable free in route repair and gate-driven outputs buffered (sign-off slack),0.028,0.000,0.003,0,0,,56573,commit 9d4f04f
012,rslv_top,C: scan chains stitched again by clock leaf (sign-off slack),0.026,0.000,0.006,0,0,,50362,working tree after 9d4f04f
012,rslv_top,D: with the grid of run 011 (flow timing),0.021,0.000,0.006,0,0,,51300,commit 8be9b1f
013,rslv_bank,release run: make signoff from a clean checkout,0.023,0.000,0.010,0,0,4201.3,28511,commit 8be9b1f
013,rslv_top,release run: make signoff from a clean checkout,0.026,0.000,0.008,0,0,8108.7,51300,commit 8be9b1f
015,rslv_top,port-input registers clocked early on the layout of release 1.0 (sign-off slack),0.042,0.000,0.003,0,0,,50880,working tree after 52c15ad
016,rslv_top,first layout with spare cells and lockup latches (sign-off slack),,,-0.006,0,0,,51981,working tree after f9957c3
017,rslv_top,first release build (sign-off; equivalence failed),,,-0.000,0,0,,,commit e22f447
017,rslv_top,ECO constraints read after extraction (sign-off slack; port skew failed),0.025,0.000,0.004,0,0,,,commit f37d6d9
017,rslv_top,port register moves taken back (sign-off slack),0.027,0.000,0.001,0,0,,,commit d871c98
017,rslv_bank,release run: make signoff from a clean checkout,0.035,0.000,0.010,0,0,4253.6,28786,commit 4787389
017,rslv_top,release run: make signoff from a clean checkout,0.027,0.000,0.001,0,0,8236.7,52286,commit 4787389
018,rslv_top-eco,first sign-off of the change (hold on lr_in_data),,,-0.001,0,,8236.7,52286,working tree before b092175
018,rslv_top-eco,sign-off with spare buffers on five load-return inputs,0.025,0.000,0.002,0,0,8236.7,52286,working tree before d174eb6
019,rslv_bank,release run: make signoff from a clean checkout,0.035,0.000,0.010,0,0,4253.6,28786,commit d174eb6
019,rslv_top,release run: make signoff from a clean checkout,0.027,0.000,0.001,0,0,8236.7,52286,commit d174eb6
019,rslv_top-eco,release run: the release 1.2 change on the release 1.1 top,0.025,0.000,0.002,0,0,8236.7,52286,commit d174eb6
020,rslv_top,last layout of the run with gate copies and delay cells and merged hold strings and the two-pass ECO,0.044,0.000,0.010,0,0,,,commit c4d1e8c
021,rslv_top,first release run: pins set by the pin placer,0.044,0.000,0.010,0,0,8205.0,50748,commit 9ed4443
021,rslv_bank,release run: make signoff from a clean checkout,0.035,0.000,0.010,0,0,4253.6,28786,commit 5378a5f
021,rslv_top,release run: make signoff from a clean checkout,0.025,0.000,0.010,0,0,8310.1,50590,commit 5378a5f
022,rslv_top,release run of the high-effort synthesis (clock skew 61.6 ps; taken back),0.021,0.000,0.010,0,0,8100.5,48526,commit 9183767
