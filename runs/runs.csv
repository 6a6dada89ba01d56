run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synthesis-1,5c630a3,bem_carrier,synthesis,-1.293,-121.0,,,,849296,33435,"ideal clocks and fan-out wires; met by 0.09 ns on the layout estimate; 895 buffers; 32535 standard cells without buffers; equivalence proved"
synthesis-1,5c630a3,darwen_bem,synthesis,-0.518,-34.5,,,,697715,22925,"partition as black box; ideal clocks and fan-out wires; met by 0.09 ns on the layout estimate; 1430 buffers; 21488 standard cells without buffers; equivalence proved"
carrier-layout-1,a7a9f40,bem_carrier,final,0.000,0.0,0.043,0,0,617259,39302,"first outline 1051.68 x 1260.00; utilization 80.3% against 62%"
carrier-layout-2,43abf0f,bem_carrier,final,0.000,0.0,0.045,0,0,541509,,"outline 1098.72 x 1316.70; utilization 61.5%; worst slack +0.537"
top-layout-1,5c630a3,darwen_bem,final,0.000,0.0,0.001,0,1,564531,,"spine 414.24 um, die 6.98 mm2; 240 antenna violations; flat skew 0.338 ns"
layout-3,c04427e,bem_carrier,final,0.000,0.0,0.111,0,0,580251,,"rebuilt after closure fixes; utilization 61.8%; worst slack +0.453"
layout-3,c04427e,darwen_bem,final,0.000,0.0,0.071,0,0,562936,,"0 antenna, 0 DRC; flat: setup +0.089, hold +0.225, skew 0.263 ns, insertion 2.14 to 2.40 ns"
power-1,c04427e,all,power,,,,,,,,"idle/full 13.5% (estimate); was 20.4% before the queue gate"
power-2,4b869c4,all,power,,,,,,,,"idle/full 13.4% on layout 3 (estimate, typical corner)"
signoff-carrier-2,4b869c4,bem_carrier,signoff,0.420,0.0,0.050,0,0,580251,33284,"SIGNOFF PASS; 41 min; mutants 90%; coverage 99.1% lines, 98.4% branches"
flat-timing-2,a82e634,darwen_bem,flat,0.453,0.0,0.292,,,,,"layout 3 with the platform Liberty; +0.089 with the kit revision 0.1.4; skew 0.259 ns; insertion 2.11 to 2.37 ns"
signoff-top-1,8faccfa,darwen_bem,signoff,0.551,0.0,0.060,0,,562936,22822,"SIGNOFF FAIL: drc out of memory, lvs and levels without the partition run; 27 passed"
signoff-carrier-3,7d976db,bem_carrier,signoff,0.420,0.0,0.050,0,0,580251,33284,"SIGNOFF PASS; 15 min; repeated at c60bbc3 (run 4), SIGNOFF PASS"
signoff-carrier-5,6b815a6,bem_carrier,signoff,0.420,0.0,0.050,0,0,580251,33284,"SIGNOFF PASS; 15 min; layout 3 rebuilt from a clean build area"
signoff-top-2,6b815a6,darwen_bem,signoff,,,,0,,562936,22822,"slack 45 of 45 passed; stopped after lvs gds/macros: the partition cell in the top took the top's SRAM subcells"
signoff-top-3,3aab5bb,darwen_bem,signoff,,,,0,,562936,22822,"slack 45 of 45 passed; stopped after lvs gds/macros: a top via of the partition's via name with a larger Metal5 enclosure"
signoff-top-4,4f06157,darwen_bem,signoff,0.551,0.0,0.060,0,1,562936,22822,"SIGNOFF FAIL: drc TM2.bR, a TopMetal2 signal wire 3.23 um from a strap; 29 passed"
signoff-top-5,88eee12,darwen_bem,signoff,0.552,0.0,0.068,0,0,563141,22822,"SIGNOFF PASS; 20 min at -j 4; mutants 29 of 30, control 19 of 20"
flat-timing-3,88eee12,darwen_bem,flat,0.453,0.0,0.225,,,,,"make verify flat-timing passed; skew 0.256 ns; insertion 2.09 to 2.35 ns; SRAM local skew at most 0.076 ns; idle/full 13.4%"
signoff-carrier-6,05d168e,bem_carrier,signoff,0.420,0.0,0.050,0,0,580251,33284,"SIGNOFF PASS with the partition bench; mutants 28 of 30, control 20 of 20"
signoff-clean-1,259ebfe,all,signoff,0.420,0.0,0.050,0,0,,,"make signoff from a clean clone: SIGNOFF PASS at both levels (top +0.552 setup, +0.068 hold), own checks passed; 41 min"
size-1,99d776c,all,synthesis,,,,,,,179012,"placed cells of the whole design (4 x 37650 + 28412); lane costs 16600 synthesized, about 18700 placed (LANES 1 and 3 synthesized)"
flat-timing-4,2018835,darwen_bem,flat,0.410,0.0,0.060,,,,,"three corners, own per-corner extraction: slow setup +0.410 hold +0.315; typ +2.255/+0.172; fast +2.802/+0.060; kit cell library slow +0.069 (ECO; -0.049 before) fast hold +0.046; skew 0.260 ns; insertion 2.158 to 2.417 ns"
antenna-1,2018835,darwen_bem,antenna,,,,,0,,,"strict antenna deck on the merged top GDS: 0 markers, 14 min; bad case reported at Ant.b_Metal1"
handoff-1,2018835,all,handoff,,,,,,,,"25 views with manifest; abstracts match layouts; 166 keep-outs inside the top LEF; port budgets on the top's slow model met (worst correction input +1.464 ns)"
signoff-carrier-7,fcded64,bem_carrier,signoff,0.526,0.0,0.050,0,0,580252,33284,"SIGNOFF PASS, 29 passed, with the ECO stage; 13 min at -j 8; mutants 28 of 30, control 19 of 20"
signoff-top-6,fcded64,darwen_bem,signoff,0.027,0.0,0.058,0,0,563212,22822,"SIGNOFF PASS, 30 passed; func setup +0.547, shift setup +0.027 (rst_sample_n to u_terminal.term_done, max delay 10 ns); 18 min at -j 4"
release-1,ebfa6e8,all,signoff,0.027,0.0,0.050,0,0,,,"clean clone: make signoff exit 0 (SIGNOFF PASS both levels, own checks passed) in 52 min; signoff --release PASS at both levels (7 and 15 min); figures equal signoff-7"
ci-release-1,ebfa6e8,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 54 passed, 0 failed, 14 min"
signoff-8,bf96148,bem_carrier,signoff,0.526,0.0,0.050,0,0,580252,33284,"release 1.0 again after the configuration split: SIGNOFF PASS, 30 passed, record 19 of 19; 13 min at -j 8"
signoff-8,bf96148,darwen_bem,signoff,0.027,0.0,0.058,0,0,563212,22822,"release 1.0 again after the configuration split: SIGNOFF PASS, 31 passed, record 21 of 21; 18 min at -j 4"
eco-1,fcb8ed6,darwen_bem,eco,0.523,0.0,0.085,,0,,,"superseded by the ECO of ddf681c; release 1.1 ECO on release 1.0's routed top, cones copied whole: 294 cells added, 31 removed, 0 moved, 691 nets routed again (plan 500); router extraction, both corners; flat slow +0.410/+0.312, fast hold +0.060; top LEF equal to release 1.0's"
signoff-8,195e0f4,bem_carrier_eco,signoff,0.526,0.0,0.050,0,0,580252,33284,"release 1.1 partition (release 1.0 layout, patched RTL): SIGNOFF PASS, 30 passed; faults 2 of 2; 16 min at -j 8"
signoff-8,fcb8ed6,darwen_bem_eco,signoff,0.011,0.0,0.058,0,0,565650,22990,"superseded by the run on ddf681c; release 1.1 top: SIGNOFF OPEN, 31 passed, open goals (nets_rerouted 691 against 500); func setup +0.547, shift +0.011; faults 2 of 2; 21 min at -j 4"
eco-signoff-1,0dd3f53,all,signoff,0.011,0.0,0.050,0,0,,,"clean clone: make eco-signoff exit 0 in 43 min; bem_carrier_eco SIGNOFF PASS 31 passed; darwen_bem_eco SIGNOFF OPEN 32 passed (nets_rerouted 691 against 500); records passed; own checks passed"
ci-eco-1,eb831b0,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 72 passed, 0 failed, 31 min"
eco-1,ddf681c,darwen_bem,eco,0.537,0.0,0.085,,0,,,"release 1.1 ECO, read-back as a six-gate patch: 165 cells added, 0 removed, 0 moved, 363 nets routed again (goal 500); router extraction; flat slow +0.410/+0.314, fast hold +0.060; top LEF equal to release 1.0's"
signoff-8,ddf681c,darwen_bem_eco,signoff,0.014,0.0,0.058,0,0,564895,22990,"release 1.1 top: SIGNOFF PASS, 32 passed; func setup +0.547, shift +0.014; faults 2 of 2; 21 min at -j 4"
eco-signoff-2,253cd6e,all,signoff,0.014,0.0,0.050,0,0,,,"clean clone: make eco-signoff exit 0 in 44 min; bem_carrier_eco SIGNOFF PASS 31 passed; darwen_bem_eco SIGNOFF PASS 33 passed (165 added, 0 removed, 0 moved, 363 nets rerouted); records passed; own checks passed"
ci-eco-2,253cd6e,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 72 passed, 0 failed, 32 min"
top-layout-2,bad79bb,darwen_bem,route,0.540,0.0,0.086,0,0,579191,,"release 1.2 top: gates, frozen pins from release 1.1's DEF, planned reset trees, 288 spare cells; flow's own extraction; flat slow setup +0.410, fast hold +0.076"
power-3,bad79bb,all,power,,,,,,,,"idle power, typical corner: top 13.93 to 6.26 mW, whole design 13.4% to 9.7% (bar 10%), full load 189.55 to 182.47 mW"
reset-tree-1,bad79bb,darwen_bem,route,,,,,,,,"planned reset trees, fanout at most 8, largest root-to-sink delay 1.24 ns; flat raw reset bounds func +4.755, shift +2.082 ns at slow"
flat-timing-5,bad79bb,darwen_bem,flat,0.410,0.0,0.076,,,,,"three corners, func: slow +0.410/+0.283, fast hold +0.076; kit cell library slow +0.069, fast hold +0.054; shift slow +2.082; skew 0.255 ns; insertion 2.294 to 2.549 ns; SRAM local skew at most 0.061 ns (u_carrier3, lane 0, bank 0), corrected from 0.092 ns to the logged figure"
signoff-9,bad79bb,bem_carrier,signoff,0.526,0.0,0.050,0,0,580252,33284,"release 1.2 partition (release 1.0 layout, release 1.2 RTL): SIGNOFF PASS, 31 passed, record 19 of 19, faults 2 of 2; mutants 28 of 30, control 19 of 20; 18 min at -j 8"
signoff-9,bad79bb,darwen_bem,signoff,0.538,0.0,0.075,0,0,579191,22995,"release 1.2 top: SIGNOFF FAIL, 31 passed, faults 6 of 7 (a release 1.1 fault patch of eco/rtl.patch, rewritten; --only faults then 7 of 7); shift +2.150; power 43.85 mW; mutants 30 of 30, control 19 of 20; 24 min at -j 4"
rebuild-1,ebfa6e8,all,signoff,0.027,0.0,0.050,0,0,,,"release 1.0 rebuilt in a lone clone: make signoff exit 0 in 69 min, SIGNOFF PASS at both levels (lock not applicable), own checks passed, views equal to the references"
ci-12,96fe43c,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 64 passed, 0 failed, 19 min, largest process 2.3 GB"
release-2,1f3161b,all,signoff,0.538,0.0,0.050,0,0,,,"release 1.2 clean clone: make signoff exit 0 in 60 min (largest process 4.6 GB), SIGNOFF PASS at both levels (31 and 33 passed), own checks passed; signoff --release PASS at both levels (9 and 20 min)"
ci-13,1f3161b,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 64 passed, 0 failed, 18 min, largest process 2.3 GB"
rebuild-1,253cd6e,all,signoff,0.014,0.0,0.050,0,0,,,"release 1.1 rebuilt in a lone clone: make eco-signoff exit 0 in 41 min after a 3 min layout, SIGNOFF PASS at both levels (lock not applicable), own checks passed"
ci-14,b45a5a9,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 64 passed, 0 failed, 19 min"
rebuild-2,1f3161b,all,signoff,0.538,0.0,0.0745,0,0,579191,,"release 1.2 rebuilt in a lone clone: make signoff exit 0 in 58 min, 4.6 GB, SIGNOFF PASS at both levels (lock not applicable), own checks passed; layouts with main's base digests"
eco-2,8c86dfe,darwen_bem,eco,0.540,0.0,0.086,0,0,579191,,"release 1.3 metal-only change: 13 spares, 31 touched nets and 12 moved neighbours routed with every other net held; flow slacks as release 1.2; mask diff 7 layers within Metal1-Metal4 and Via1-Via3; clamp path +0.692 ns at slow"
signoff-10,b2458e0,darwen_bem,signoff,0.538,0.0,0.0745,0,0,579191,,"whole top sign-off in the working copy: 31 passed, levels failed on the partition's stale report; 0 cells changed, 43 nets rerouted, 43.86 mW, faults 17 of 17, mutants 30 and 19"
ci-15,62af886,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 71 passed, 0 failed, 30 min, largest process 2.8 GB"
release-3a,0dd6e1c,all,signoff,0.538,0.0,0.0745,0,0,579191,,"clean clone make signoff: partition SIGNOFF PASS, top failed only record (excepted_endpoints 4582 against the stale 4576); 61 min, 4.7 GB"
release-3,c6259ee,all,signoff,0.538,0.0,0.0745,0,0,579191,,"clean clone make signoff: exit 0 in 80 min, 4.6 GB, SIGNOFF PASS at both levels (31, 33 passed), own checks passed, strict antenna 0 markers; partition --release PASS in 11 min, top --release PASS in 28 min"
rebuild-3,c6259ee,all,signoff,0.538,0.0,0.0745,0,0,,,"release 1.3 rebuilt in a lone clone: make signoff exit 0 in 82 min, 4.6 GB, SIGNOFF PASS at both levels (lock not applicable), own checks passed"
survey-1,0353581,bem_carrier,place,-0.158,,,,,563175,33284,"release 1.3 RTL and flow at 7.142 ns, placed, slow, ideal clocks: 128 endpoints below 0, all bank reads; kit library -0.159, Farrow multiplies -0.049; utilization 60.0%"
survey-1,0353581,darwen_bem,place,-0.149,,,,,,22995,"release 1.3 top RTL at 7.142 ns, placed: 32 endpoints below 0, all plan RAM reads; kit library scheduler +0.149"
closure-1a,dd66142,bem_carrier,final,-0.047,,0.110,0,0,,,"synthesis margin 0.54 ns; buffer per leaf net after the tree: bank read -0.047 (kit -0.051), local skew 0.215 ns"
closure-1b,dd66142,bem_carrier,final,-0.031,,0.113,0,0,,,"skew buffers before the tree and sg13g2_sdfbbp_1: tree balanced the skew away (0.013 ns), setup 0.212 ns"
closure-1c,dd66142,all,final,0.093,0.0,0.021,0,0,,,"latency built as skew by the router's option, 0.12 ns: sign-off partition +0.093/+0.021, top +0.095/+0.075; flat local skew 0.197 ns; 160 read registers off the chains; idle over full 10.5%"
closure-1,67d84f6,all,final,0.063,0.0,0.032,0,0,,,"balanced tree, then one sg13g2_buf_8 per 8 read registers under the macro's buffer: sign-off partition +0.063/+0.032, top +0.081/+0.073; flat +0.063/+0.051 setup, +0.071/+0.057 hold, local skew 0.177 ns; idle over full 9.7%, 196.66 mW"
signoff-11,ea7789a,all,signoff,0.063,0.0,0.032,0,0,581216,33117,"whole sign-off in the working copy with --record: partition SIGNOFF PASS (31 passed, 18 min at -j 8), top SIGNOFF PASS (32 passed, 32 min at -j 4); top +0.081/+0.073 ns, 47.39 mW; mutants as release 1.3"
ci-16,ea7789a,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 64 passed, 0 failed, 22 min, largest process 2.8 GB"
ci-17,ffb068f,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 64 passed, 0 failed, 21 min, largest process 2.8 GB"
release-4,ffb068f,all,signoff,0.063,0.0,0.032,0,0,581216,33117,"clean clone make signoff: exit 0 in 73 min, 4.6 GB, SIGNOFF PASS at both levels (32, 33 passed), own checks passed, 37 bad cases failed as they must; layouts with the working copy's digests; --release PASS at both levels (14 and 25 min)"
synthesis-4,74ddc9d,bem_carrier_one_lane,synthesis,,,,,,247514,16809,"LANES = 1 by BEM_ONE_LANE; release 1.4's netlists byte for byte unchanged; equivalence proved"
synthesis-4,e3fd214,darwen_bem_one_lane,synthesis,,,,,,424781,22696,"partition as black box; equivalence proved"
survey-2,e3fd214,bem_carrier_one_lane,4_place,-0.051,,,,,292839,18687,"trial outline 804.48 x 965.16 um at 61.6%; every endpoint below 0 a bank read (64), ideal clocks; same with the kit library"
survey-2,e3fd214,darwen_bem_one_lane,4_place,-0.043,,,,,535437,26905,"die 2208.96 x 1969.38 um; only the plan RAM reads (32) below 0"
closure-2,74ddc9d,darwen_bem_one_lane,6_route,,,,0,3,,,"layout 1: three Metal2 spacing markers beside the west terminal RAM's pins, whose pin edge lay off the Metal2 grid; run stopped"
closure-2,e3fd214,darwen_bem_one_lane,final,0.080,0.0,0.077,0,0,566877,,"layout 2: pin edge on the grid; routed clean"
closure-2,44043ca,all_one_lane,final,0.064,0.0,0.053,0,0,,,"layouts 3 and 4: SRAM groups and partition clock pins balanced; flat skew 0.385 then 0.298 ns; flat kit-library setup -0.077 ns in the terminal unit"
closure-2,b7b582e,all_one_lane,final,0.064,0.0,0.053,0,0,566555,,"layout 5: ECO at the top with the kit library; flat +0.064/+0.061 setup, +0.053/+0.025 hold, skew 0.298, local 0.175 ns; idle over full 12.1%, 145.03 mW"
signoff-12,d5cc390,bem_carrier_one_lane,signoff,0.064,0.0,0.021,0,0,303950,16809,"whole sign-off with --record: SIGNOFF PASS (30 passed, 11 min at -j 8), 9.19 mW; a first run without --record failed the power estimate of 6.5 mW"
signoff-12,68b3610,darwen_bem_one_lane,signoff,0.074,0.0,0.065,0,0,566560,22696,"whole sign-off with --record: SIGNOFF PASS (31 passed, 35 min at -j 4), 51.96 mW, mutants 30 of 30 and 17 of 20"
ci-18,68b3610,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 98 passed, 1 failed (the flow report check on release 1.4's new pending row, fixed in b7d43d0), 30 min"
ci-19,5fa5fac,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 99 passed, 0 failed, 30 min"
release-5,5cafbf7,all,signoff,0.063,0.0,0.021,0,0,,,"clean clone make signoff: exit 0 in 138 min, 4.6 GB, SIGNOFF PASS at all four levels (32, 33, 31, 32 passed), 58 bad cases failed as they must, DEFs with the working copy's digests; --release PASS at all four (10, 8, 28, 25 min)"
mends-1,2a423af,darwen_bem_one_lane,final,0.080,0.0,0.081,0,0,567276,29262,"release 1.6 layout with the walk and correction mends; sign-off slack group; flat +0.064/+0.061 setup, +0.066/+0.037 hold; strict antenna deck 0 markers; mutants 30/30, 18/20"
mends-1,2a423af,darwen_bem,final,0.085,0.0,0.074,0,0,576607,29582,"release 1.6 layout before the diode; whole sign-off PASS (32) in the working copy; flat +0.063/+0.051 setup, +0.076/+0.067 hold; strict antenna deck 8 markers on net3228"
mends-1,b1a4e16,darwen_bem,final,0.085,0.0,0.074,0,0,,,"diode ECO on net3228 (1 diode, 0 router violations, 0 antenna nets); slack unchanged; an earlier try on the wrong net (e232130) left the 8 markers"
ci-20,b1a4e16,all,ci,,,,,,,,".ci/run on a fresh clone with an empty home: 102 passed, 0 failed, 40 min, 3.4 GB"
release-6,b1a4e16,all,signoff,0.063,0.0,0.021,0,0,,,"clean clone make signoff: exit 0 in 194 min, 4.6 GB, SIGNOFF PASS at all four levels (32, 33, 31, 32 passed), own checks passed with bad cases failing; final DEFs 5c64b3b2, dafb8351, f1eee240, 388a9be9; --release not run"
release-6-bars,b1a4e16,bem_carrier,release,,,,,,,,"second clean clone: make signoff exit 0 in 310 min, 4.6 GB, SIGNOFF PASS at all four levels, same final DEF digests; signoff --release PASS at bem_carrier (32 passed, 38 min, 4.3 GB); bem_carrier_one_lane stopped unfinished after 26 checks passed, no verdict; tops not run"
