run,date,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record
slice-r1,2026-12-25,7756466 and uncommitted spectrum of 10:16,3_place,10.2,0,-7.0,not routed,not routed,14772,75642,slice-r1.rst
slice-r2,2026-12-25,22269e4 and uncommitted slice changes of 12:13,3_place,5.0,0,-6.7,not routed,not routed,13219,62480,slice-r2.rst
slice-r3,2026-12-25,22269e4 and uncommitted slice changes of 12:13,3_place,not timed,not timed,not timed,not routed,not routed,13224,not counted,slice-r5.rst
slice-r4,2026-12-25,8060458,3_place,13.1,0,-6.8,not routed,not routed,13192,62118,slice-r5.rst
slice-r5,2026-12-25,8060458,3_place,13.1,0,-6.8,not routed,not routed,13192,62118,slice-r5.rst
verden_sca-p1,2026-12-25,c6f7451 with PLACE_DENSITY 0.55,3_3_place_gp,18.6,0,5.3,not routed,not routed,4491,27474,verden_sca_place.rst
verden_sca-p2,2026-12-25,c6f7451,3_3_place_gp,-119.4,-468.5,3.3,not routed,not routed,4484,27602,verden_sca_place.rst
slice-r6,2026-12-25,916b972,5_1_grt (stopped in hold repair),+0.18 at global route after repair (-310 before),0,-130 at global route (stopped),0,not routed,14083,71476,slice-r6.rst
slice-r7,2026-12-25,94464c9,5_1_grt (stopped in hold repair),+0.46 after the tree,0,-222 at global route (stopped),0,not routed,14111,not counted,slice-r6.rst
verden_sca-p3,2026-12-25,6f14623,4_1_cts (stopped in repair),-170.9 after the tree,-496.6,-278 after the tree (4,973 endpoints),not routed,not routed,not counted,not counted,verden_sca-p3.rst
slice-r8,2026-12-25,0110e84,5_2_route (not ended),+0.58 at global route,0,-27.9 at global route,0,38 in detailed-route iterations 4 to 6,14282,not counted,slice-r8.rst
verden_sca-p4,2026-12-25,24b2e16,5_1_grt (failed with overflow),-150.2 after the tree,-486.1,-275.4 after the tree (5,853 endpoints),62 gcells (GRT-0116),not routed,not counted,not counted,verden_sca-p3.rst
slice-r9,2026-12-26,4a4840b to 2dcb08d,6_final (routed and finished),-709.0 at SS in sign-off (the ECO stage's +99.8 had no wire parasitics),-80720 at SS in sign-off,-86.1 at SS in sign-off (func; -96.4 at FF in shift),0 (third global route),0 after detailed route,14002 (final report),not counted,slice-r9.rst
verden_sca-p5,2026-12-26,4a4840b to this record's commit,6_final (routed with violations; finished),-85.96 in the flow's final report (356 endpoints),-5277.9 in the flow's final report,289 endpoints miss in the flow's final report (-80.0 after the tree),57 kept for the detailed router,3552 after detailed-route iterations 0 and 1,not counted,30401 after the tree,verden_sca-p5.rst
slice-r10,2026-12-26,533bea7 to this record's commit,5_4_eco (stopped in detailed route; no routed database),-8.7 in the ECO session after repair (-709.0 before),-22.3 in the ECO session after repair,-13.3 in the ECO session after repair (1 endpoint),no global route of its own,949 after the second attempt's iteration 1; stopped,not counted,not counted,slice-r10.rst
slice-r11,2026-12-26,6ee1001,"6_final (ECO repair, rerouted from the guides; set aside)",-732.1 at SS in sign-off (partial run),-117700 at SS in sign-off (782 endpoints),-423.0 at SS in sign-off (-365.2 at FF),no global route of its own,0 after the ECO detailed route (iteration 6),not counted,not counted,slice-r11.rst
verden_sca-p6,2026-12-26,6ee1001 to this record's commit,6_final (routed with violations; finished),-357.4 at SS in sign-off (83 endpoints),-6543 at SS in sign-off,-55.8 at FF in sign-off (262 endpoints; -0.7 at SS),29 kept for the detailed router,3707 after detailed-route iterations 0 and 1 (sign-off routing: 3194),not counted,37264 after the tree,verden_sca-p6.rst
slice-r12,2026-12-27,89d27ff to aa061b5,6_final (routed with 5 violations; ECO passed it on; signoff 1.6d),-43.6 (sign-off; SS),-105 (sign-off; 9 endpoints),-192.3 (sign-off; FF),0,5 (3 M5 spacings at pins; 1 short at an SRAM pin),9760 (cells; 53.397% utilization),60838 (sign-off synthesis),slice-r12.rst
verden_sca-p7,2026-12-27,ce519d7 to b01dc48,5_1_grt (trial t6 on the views of run slice-r12's tree),-78.0 after the global-route repair,not read,-121.0 after the global-route repair (730 buffers),0,not routed,not read,not counted,verden_sca-p7.rst
slice-r13,2026-12-27,89d27ff to bb0ccb3 (synthesis of run slice-r12),6_final (ECO passed it on; signoff 1.6d),-5.5 (sign-off; SS),-5.5 (sign-off; 1 endpoint),-8.4 (sign-off; SS),0,"0 (routing, DRC on 54 of 270 windows, LVS pass)",9735 (cells; 53.268% utilization),60838 (sign-off synthesis),slice-r13.rst
verden_sca-p8,2026-12-27,ce519d7 to 3e80ac5,"6_final (ECO passed it on; partial sign-off run, signoff 1.6d)",-244.5 (partial sign-off; SS),-18400 (partial sign-off; 180 endpoints),-55.8 (partial sign-off; SS),0,0 (sign-off routing and LVS pass; DRC not run),5519.5 (cells),"32541 (finished, without fill and taps)",verden_sca-p8.rst
verden_sca-p9,2026-12-27,88c7ce0 to dcc886b (stream output queue),"6_final (ECO passed it on; partial sign-off run, signoff 1.6d)",-34.0 (partial sign-off; SS),-34.0 (partial sign-off; 1 endpoint),-56.7 (partial sign-off; FF),0,1 (sign-off routing: M3 corner spacing; LVS pass; DRC not run),5492.9 (cells),"32892 (finished, without fill, decap and taps)",verden_sca-p9.rst
slice-r14,2026-12-28,89d27ff to 4993539 (synthesis of run slice-r12; route of run slice-r13),"6_final (ECO: repair, route from the guides, flavor swap; signoff 1.6d, SIGNOFF PASS)",+22.7 (sign-off; SS),0 (sign-off),+4.0 (sign-off; FF; +7.4 at SS),0,"0 (routing, DRC and LVS pass in sign-off)",9741 (cells; 53.291% utilization),60838 (sign-off synthesis),slice-r14.rst
slice-r15,2026-12-28,89d27ff to f5d8783 (synthesis of run slice-r12; route of run slice-r13),"6_final (ECO with the dont-use list: repair, route from the guides; signoff 1.6d, SIGNOFF PASS)",+20.1 (sign-off; SS),0 (sign-off),+5.6 (sign-off; FF; +9.1 at SS),0,"0 (routing, DRC and LVS pass in sign-off)",9742 (cells; 53.293% utilization),60838 (sign-off synthesis),slice-r15.rst
verden_sca-p10,2026-12-28,88c7ce0 to f8b00ac (synthesis to detailed route of run verden_sca-p9),"6_final (ECO: repair, shift hold, route from the guides, flavor swap; partial sign-off run, signoff 1.6d)",-7.3 (partial sign-off; SS),-61.6 (partial sign-off; 18 endpoints),-17.7 (partial sign-off; FF; +2.9 at SS),0,"0 (detailed route; sign-off routing, LVS and DRC pass, DRC on 570 of 2,850 windows)",5653.1 (cells),"35073 (finished, without fill, decap and taps)",verden_sca-p10.rst
verden_sca-p10-port-latency,2026-12-28,88c7ce0 to the commit of this row (run verden_sca-p10's route),"5_4 repair and shift sessions with the port latency step (trial, not routed, flow's timer)",+15.3 (flow's timer; SS),0 (flow's timer),+8.0 (flow's timer; margin 8 ps),not routed,not routed,not measured,"36,837 cells placed in the repair session",verden_sca-p10-port-latency.rst
verden_sca-p11,2026-12-28,88c7ce0 to b894341 (synthesis to detailed route of run verden_sca-p9; ECO rounds on run verden_sca-p10's route),"6_final (second ECO round: clock-pin slew step, port latency, repair, incremental route; signoff 1.6d, every group, SIGNOFF FAIL on record with slack, clocks and electrical open)",+13.7 (sign-off; SS),0 (sign-off),-17.0 (sign-off; FF; -10.9 at SS),0,"0 (incremental detailed route; sign-off routing, LVS and DRC pass)",5834.1 (cells),21222 (sign-off synthesis),verden_sca-p11.rst
verden_sca-p11-round3,2026-12-29,81278cf (run verden_sca-p11's route),"5_route (third ECO round with SCA_ECO_SLEW_MARGIN = 40; trial, not finished, flow's timer)",-14.5 (flow's timer; SS),not measured,+5.7 (flow's timer),not measured,0 (incremental detailed route),not measured,"1,127 slew buffers and 410 hold buffers added",verden_sca-p11.rst
slice-r16,2026-12-29,19e0c17 and 3fa0a8b (synthesis to finish; the three mends on paused samples),"6_final (ECO with two hold calls, route from the guides; signoff 1.6d every group, SIGNOFF FAIL on slack and clocks)",-7.5 (sign-off; SS),-12.6 (sign-off; 3 endpoints),+0.0 (sign-off),0,"0 (ECO route; sign-off routing, DRC and LVS pass)",10062 (cells),61124 (sign-off synthesis),slice-r16.rst
verden_sca-p12,2026-12-30,d37d01e (synthesis to detailed route on run slice-r16's views; ECO stage of commit 74d90ff),"5_4_eco_round1 (ECO round 1 routed from the guides, 0 violations; stopped in round 2's route, build folder lost; not finished)",-5.4 (flow's timer after ECO round 1; SS),not measured,-5.6 (flow's timer after ECO round 1),0,"0 (detailed route, before the ECO)",not measured,21230 (Yosys statistics),verden_sca-p12.rst
slice-r17,2026-12-30,trial work tree on commit 8d79dd2 with flow/sca_slice/gate_trunk.tcl in the clock-tree stage,"5_3_fillcell (trial from run slice-r16's placement; detailed route 0 violations after iteration 6, ECO not run)",+0.2 (flow's timer after global route; SS),not measured,-77.4 (flow's timer after global route),0,0 after detailed route,not measured,61124 (synthesis of run slice-r16),slice-r17.rst
slice-r18,2026-12-30,19e0c17 (RTL) and 4fc1cbd (flow with the gate trunk),"6_final (ECO round 1: repair, route from the guides, flavor swap; signoff 1.6d every group, SIGNOFF FAIL on hold at FF; ECO round 2 running when recorded)",+14.3 (sign-off; SS),0 (sign-off),-6.9 (sign-off; FF; 2 endpoints; +14.3 at SS),0,"0 (ECO route; sign-off routing, DRC and LVS pass)",9945.6 (cells),61124 (sign-off synthesis),slice-r18.rst
slice-r19,2026-12-31,3f169d0 (RTL with the snapshot trailer mend; flow of run slice-r18) and e97b518 (clock-slew step with dummy loads),"5_4_eco_round1 (ECO round 1 again after the clock-slew fix, routed from the guides with 0 violations; round 2 started; the build folder was lost in it, so no finish)",+5.6 (flow's timer after ECO round 1; SS),not measured,-5.5 (flow's timer after ECO round 1),0,0 (ECO round 1 route),not measured,61453 (Yosys statistics),slice-r19.rst
slice-r20,2026-12-31,"3f169d0 (RTL, as run slice-r19) and 5ce5549 (flow: ECO round 2 from the guides, flow/clock_leaf.tcl)","6_final (two ECO rounds, both routed from the guides; signoff 1.6d every group)",+3.2 (sign-off; SS),0 (sign-off),+7.7 (sign-off; FF; +18.8 at SS),0,"0 (ECO round 2 route; sign-off routing, DRC and LVS pass)",9924.9 (cells),61444 (sign-off synthesis),slice-r20.rst
verden_sca-p13,2026-12-31,"top RTL of run verden_sca-p12 and flow of commit 5ce5549, on run slice-r20's views","5_4_eco_round1 (ECO round 1 routed from the guides, 0 violations; round 2 repaired and was in its route when the session ended; the build folder was lost; not finished)",+6.7 (flow's timer after round 2's repair; SS),not measured,+8.0 (flow's timer after round 2's repair),0,0 (ECO round 1 route),not measured,not measured,verden_sca-p13.rst
slice-r21,2027-01-02,"3f169d0 (RTL) and 5ce5549 (slice flow), at commit 1570157: run slice-r20 built again from its placement","6_final (two ECO rounds from the guides; every figure equal to run slice-r20's; signoff 1.6d every group, SIGNOFF PASS)",+3.2 (sign-off; SS),0 (sign-off),+7.7 (sign-off; FF),0,"0 (ECO round 2 route; sign-off routing, DRC and LVS pass)","9925.0 (cells, make targets-slice)",61444 (sign-off synthesis),slice-r21.rst
verden_sca-p14,2027-01-02,"top RTL of runs verden_sca-p12 and p13; flow of commit 947f5e5 (budget views), on run slice-r21's views",5_1_grt (no overflow; setup -56.8 ps and hold -81.5 ps on the flow's timer with the budget views; detailed route running when recorded; not finished),"-56.8 (flow's timer after global route, budget views; SS)",not measured,-81.5 (flow's timer after global route),0,not measured,not measured,not measured,verden_sca-p14.rst
