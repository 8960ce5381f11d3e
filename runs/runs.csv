run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,cells
001-first-placement,2026-12-20,uncommitted,place,-0.311,-2.812,-0.691,,,1138382,73198
002-grouped-ties,2026-12-20,uncommitted,place,-0.073,-0.176,-0.689,,,1098701,68196
003-clock-trees,2026-12-20,uncommitted,cts,0.016,0.000,0.029,,,1205157,69973
004-first-route,2026-12-20,uncommitted,route,-5.660,-1247.485,-0.915,0,0,1205157,70084
005-first-signoff,2026-12-20,93bcf09,signoff,-5.357,-997.2,-0.862,0,0,1205631,70060
006-fitted-wires,2026-12-20,1aae8c3,route (stopped),-0.885,-42.590,,0,,,
007-closure-route,2026-12-20,61045a4,signoff,-0.154,-0.311,0.021,0,0,1228928,72854
008-closure-eco,2026-12-20,8266c3e,signoff,0.206,0.000,0.029,0,0,1242648,73896
009-placement-and-trees,2026-12-20,bd306e0,cts,0.030,0.000,0.013,,,1223327,
009-closure,2026-12-20,adae3eb,signoff,-0.067,-0.162,-0.713,0,0,1234892,
010-patch-default-rule,2026-12-20,ffb5f0e,signoff,-0.045,-0.148,0.028,0,0,1234903,
011-fix-stage,2026-12-21,db38284,signoff,0.023,0.000,0.031,0,0,1234901,
012-read-ahead-limit,2026-12-21,c4b589b,signoff,0.010,0.000,0.037,0,0,1240518,
013-leaf-clusters,2026-12-21,862693a,final,-0.098,-0.367,0.033,0,,1246273,
014-late-branches,2026-12-21,d1f9b47,final,-0.000,-0.000,0.045,0,,1246213,
015-late-branches-reviewed,2026-12-21,bdef543,final,-0.126,-1.888,0.051,0,,1245651,
016-trunk-wire-values,2026-12-21,3838519,final,-0.017,-0.017,-0.056,0,,1241066,
017-fix-rounds,2026-12-21,639348b,signoff,0.007,0.000,0.033,0,0,1241211,
018-leaf-handover,2026-12-22,3188273,signoff,0.007,0.000,0.033,0,0,1241211,
019-clean-rebuild,2026-12-22,3a5958d,signoff,0.086,0.000,0.031,0,0,1226139,72402
020-eco1,2026-12-22,9f2cbcc,signoff,0.090,0.000,0.031,0,0,1227910,72539
021-clock-power,2026-12-23,80af02f,signoff,0.082,0.000,0.035,0,0,1160898,71817
022-rtl-repairs,2026-12-24,a89054d,signoff,0.094,0.000,0.031,0,0,1172044,73318
023-lane-check,2026-12-24,7e1ec46,signoff,0.083,0.000,0.032,0,0,1181144,74062
024-channel-return,2026-12-24,9904ecd,signoff,0.058,0.000,0.032,0,0,1261932,76820
026-macro-diodes,2026-12-25,dcbbba6,signoff,-0.066,-0.066,0.015,0,44873,1280168,79324
027-look-ahead,2026-12-26,9df607f,signoff,0.083,0.000,0.031,0,0,1286791,80049
028-skew-stage,2026-12-26,f978b63,signoff,0.081,0.000,0.020,0,0,1286776,80051
029-own-lane,2026-12-26,d1bfa6d,signoff,0.103,0.000,0.020,0,0,1279500,80082
