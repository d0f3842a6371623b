run,date,entries,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-128-first,2026-12-22,128,synthesis,-0.06,,,,,1423006,synthesis_sizing.rst
synth-96-first,2026-12-22,96,synthesis,0.02,,,,,967722,synthesis_sizing.rst
synth-64-first,2026-12-22,64,synthesis,0.03,,,,,591739,synthesis_sizing.rst
synth-128,2026-12-22,128,synthesis,-0.06,,,,,1309401,synthesis_sizing.rst
synth-96,2026-12-22,96,synthesis,-0.01,,,,,903907,synthesis_sizing.rst
synth-160,2026-12-22,160,synthesis,-0.10,,,,,1812749,synthesis_sizing.rst
synth-64,2026-12-22,64,synthesis,0.06,,,,,565330,synthesis_sizing.rst
trial-route,2026-12-22,128,detailed route (SRAM pins only),,,,0,0,,trial_route.rst
place-table-fences,2026-12-22,128,placement,-48.845,-120944.078,0.055,,,2010917,table_array.rst
place-table-array-6x22,2026-12-22,128,placement,-0.832,-2.833,-0.002,200176,,1640262,table_array.rst
place-table-array-16x8,2026-12-22,128,placement,-1.298,-3.534,-0.002,156906,,1648215,table_array.rst
place-table-array-32x4,2026-12-22,128,placement,-0.317,-0.584,-0.003,223955,,1691919,table_array.rst
place-macro-halos,2026-12-22,128,placement,-0.092,-0.143,0.041,3093,,1478973,first_placement.rst
place-open-channels,2026-12-22,128,placement,-0.468,-0.986,0.044,28552,,1504073,first_placement.rst
place-128,2026-12-22,128,placement,-0.222,-0.918,0.042,862,,1480725,first_placement.rst
place-129,2026-12-22,129,placement,-0.297,-2.223,0.041,1063,,1313073,placement_129.rst
place-129-noscan,2026-12-23,129,placement,-0.297,-2.223,0.041,1063,,1546869,scan_stitch.rst
place-129-scan,2026-12-23,129,placement,-0.353,-4.104,0.028,577,,1564286,scan_stitch.rst
synth-129-stream-ready,2026-12-23,129,synthesis,-0.06,,,,,1321865,synthesis_stream_checks.rst
synth-129-stream-registered,2026-12-23,129,synthesis,-0.06,,,,,1322432,synthesis_stream_checks.rst
synth-129-stream,2026-12-23,129,synthesis,-0.06,,,,,1326886,synthesis_stream_checks.rst
place-table-columns,2026-12-23,129,placement,-0.875,-37.339,0.041,6353,,1537458,table_array.rst
place-table-split,2026-12-23,129,placement,-0.782,-2.422,0.041,79,,1534292,table_array.rst
place-table-arrays,2026-12-23,129,placement,-0.462,-4.193,0.041,133,,1527117,table_array.rst
place-table-keys-west,2026-12-23,129,placement,-1.859,-87.174,0.041,1957,,1523571,table_array.rst
place-table-command-centred,2026-12-23,129,placement,-1.012,-6.598,0.041,169,,1531571,table_array.rst
place-capture-fixed,2026-12-23,129,placement,-0.827,-9.009,0.041,806,,1541358,capture_reach.rst
cts-129,2026-12-23,129,clock tree,0.419,0.000,0.100,,,1545970,clock_tree.rst
grt-layers-first,2026-12-23,129,global route,,,,7005,,,route_first.rst
grt-layers-0.25-0.20-0-0,2026-12-23,129,global route,,,,810,,,route_first.rst
route-129,2026-12-23,129,detailed route,-0.084,-0.3,0.012,864,0,,route_first.rst
eco-129,2026-12-23,129,final (after repair round),-0.001,-0.001,0.106,864,0,1621972,route_first.rst
signoff-first,2026-12-23,129,sign-off (cut before its report),,,,18,0,,route_full.rst
signoff-second,2026-12-23,129,sign-off,0.213,0.000,0.129,10,0,1678196,route_full.rst
cts-clone-gates,2026-12-23,129,clock tree (stopped),,,,,,,clock_tree.rst
route-full,2026-12-23,129,sign-off,0.206,0.000,0.090,5,0,1641663,route_full.rst
clock-trunk-ndr,2026-12-23,129,final (clock report),,,,24,0,,clock_tree.rst
clock-diameter,2026-12-23,129,final (clock report),0.053,,0.095,8,0,,clock_tree.rst
clock-tree-repair,2026-12-23,129,repair of the routed tree (not kept),,,,,,,clock_tree.rst
clock-allowance,2026-12-23,129,final (clock report),0.053,,0.083,6,0,,clock_tree.rst
grt-padding,2026-12-23,129,final (clock report),0.094,,0.080,3,0,,clock_tree.rst
grt-padding-wide,2026-12-23,129,global route (stopped),,,,9,,,clock_tree.rst
closure,2026-12-23,129,sign-off,0.262,0.000,0.080,3,0,1627960,closure.rst
q-check,2026-12-23,129 (final revision),RTL checks,,,,,,,final_revision.rst
q-layout-first,2026-12-23,129 (final revision),sign-off (slack and electrical),0.150,0.000,0.056,181,0,,final_layout.rst
release-base,2026-12-23,129,sign-off (release),0.262,0.000,0.080,3,0,1627960,release.rst
q-signoff,2026-12-23,129 (final revision),sign-off,0.140,0.000,0.056,181,0,1665910,final_layout.rst
endpoints,2026-12-24,129 (final revision; base alongside),placement report,-0.066,-0.168,0.042,,,,final_layout.rst
q-mutants,2026-12-24,129 (final revision),mutant proofs in units,,,,,,,final_layout.rst
release-q,2026-12-24,129 (final revision),sign-off (release),0.140,0.000,0.056,181,0,1665910,release.rst
pin-access,2026-12-24,129,final (clock report),,,,0,0,,closure_trim.rst
clock-trim-eco,2026-12-24,129,final (clock report),,,,,0,,clock_tree.rst
clock-trim,2026-12-24,129,final (clock report),0.006,,,1,0,,clock_tree.rst
clock-trim-low,2026-12-24,129,final (clock report),0.033,0.000,0.067,22,0,,clock_tree.rst
clock-trim-centre,2026-12-24,129,global route (stopped),,,,2,,,clock_tree.rst
closure-trim,2026-12-24,129,sign-off,0.256,0.000,0.080,22,0,1585623,closure_trim.rst
grt-hold-missed,2026-12-24,129,global route,,,,20,,,grt_failing.rst
grt-failing,2026-12-24,129,final (routed checks in CI),0.122,0.000,0.038,15,,1566825,grt_failing.rst
grt-failing-fixed,2026-12-24,129,global route,,,,15,,,grt_failing.rst
place-density-060,2026-12-24,129,global route,,,,57,,,grt_failing.rst
ci-beside,2026-12-24,129,CI (38.6 min),0.122,0.000,0.038,15,,1566825,grt_failing.rst
table-tree-first,2026-12-24,129,repair rounds (stopped),,,,8,0,,table_tree.rst
table-tree,2026-12-24,129,final (flow's report),0.23,0.00,,4,0,1615010,table_tree.rst
make-signoff,2026-12-24,129,sign-off,0.256,0.000,0.080,22,0,1585620,make_signoff.rst
make-signoff-q,2026-12-24,129 (final revision),sign-off,0.140,0.000,0.056,181,0,1665910,make_signoff.rst
signoff-tree,2026-12-24,129,sign-off (failed: electrical),0.279,0.000,0.038,4,0,1615010,signoff_tree.rst
rebuild-b774b4d,2026-12-25,129,routed (DEF byte-equal to make-signoff),,,,,0,,mends_closure.rst
mends-first,2026-12-25,129,sign-off checks (failed: slack electrical),-0.035,,,3,0,,mends_closure.rst
mends-first-q,2026-12-25,129 (final revision),sign-off checks (failed: slack electrical),-0.294,,,,0,,mends_closure.rst
mends-trim-slew,2026-12-25,129,sign-off checks (failed: slack electrical),-0.051,,,,0,,mends_closure.rst
mends-margin,2026-12-25,129 (final revision),sign-off checks,,,,,0,,mends_closure.rst
mends-lift,2026-12-25,129,sign-off checks (failed: electrical),,,,,0,,mends_closure.rst
mends-lift-q,2026-12-25,129 (final revision),sign-off checks (failed: electrical),,,,,0,,mends_closure.rst
mends-no-trim,2026-12-25,129,sign-off checks (failed: electrical),,,,,0,,mends_closure.rst
mends-no-trim-q,2026-12-25,129 (final revision),sign-off checks,,,,60,0,,mends_closure.rst
mends-final,2026-12-25,129,sign-off checks,,,,5,0,,mends_closure.rst
make-signoff-mends,2026-12-25,129,sign-off,0.189,0.000,0.047,5,0,1609004,make_signoff_mends.rst
make-signoff-mends-q,2026-12-25,129 (final revision),sign-off,0.326,0.000,0.057,60,0,1694413,make_signoff_mends.rst
clock-eco-trim,2026-12-25,129,routed clock report (latest sink 4.610 ns),,,,,,,clock_closure.rst
clock-lift-root,2026-12-25,129,routed clock report (latest sink 4.117 ns),0.061,,0.047,,,,clock_closure.rst
clock-lift-root-q,2026-12-25,129 (final revision),routed clock report (latest sink 4.034 ns),0.064,,0.081,,,,clock_closure.rst
clock-port-lift,2026-12-25,129,sign-off checks (slack; electrical; clocks),0.219,0.000,0.073,0,0,,clock_closure.rst
clock-port-lift-q,2026-12-25,129 (final revision),sign-off checks (slack; electrical; clocks),0.245,0.000,0.078,192,0,,clock_closure.rst
make-signoff-lift,2026-12-25,129,sign-off,0.219,0.000,0.073,0,0,1620380,make_signoff_lift.rst
make-signoff-lift-q,2026-12-25,129 (final revision),sign-off,0.245,0.000,0.078,192,0,1690270,make_signoff_lift.rst
stream-cut-first,2026-12-25,129,repair rounds (clock report; sign-off slack and electrical),0.052,0.000,0.077,,,,stream_cut.rst
stream-cut-first-q,2026-12-25,129 (final revision),repair rounds (clock report; sign-off slack and electrical),0.054,0.000,0.081,,,,stream_cut.rst
stream-cut-second,2026-12-25,129,repair rounds (clock report; sign-off slack and electrical),0.087,0.000,0.101,,0,,stream_cut.rst
stream-cut-second-q,2026-12-25,129 (final revision),repair rounds (stopped; clock report missed),-0.010,,0.082,,,,stream_cut.rst
stream-cut-cluster,2026-12-25,129 (final revision),repair rounds (clock report; sign-off slack and electrical),0.053,0.000,0.079,178,0,,stream_cut.rst
make-signoff-cut,2026-12-26,129,sign-off,0.238,0.000,0.094,0,0,1644542,make_signoff_cut.rst
make-signoff-cut-q,2026-12-26,129 (final revision),sign-off,0.232,0.000,0.069,178,0,1692613,make_signoff_cut.rst
make-signoff-discard-first,2026-12-26,129,sign-off,0.308,0.000,0.070,5,0,1626534,discard_mend.rst
make-signoff-discard-first-q,2026-12-26,129 (final revision),sign-off (clock report missed),0.246,0.000,0.058,,0,1682096,discard_mend.rst
discard-tree-30,2026-12-26,129 (final revision),repair rounds (clock report; sign-off slack and electrical),0.053,0.000,0.082,38,0,,discard_mend.rst
discard-tree-50,2026-12-26,129 (final revision),repair rounds (setup missed),-0.679,,0.081,187,0,,discard_mend.rst
discard-tree-45,2026-12-26,129 (final revision),repair rounds (clock report),0.054,,0.066,,,,discard_mend.rst
make-signoff-discard,2026-12-26,129,sign-off,0.308,0.000,0.070,5,0,1626534,discard_mend.rst
make-signoff-discard-q,2026-12-26,129 (final revision),sign-off,0.378,0.000,0.092,38,0,1703097,discard_mend.rst
bench-time-compare,2026-12-26,129,bench check (both revisions),,,,,,,verdict_credit.rst
make-signoff-credit,2026-12-27,129,sign-off,0.308,0.000,0.070,5,0,1626534,verdict_credit.rst
make-signoff-credit-q,2026-12-27,129 (final revision),sign-off,0.378,0.000,0.092,38,0,1703097,verdict_credit.rst
