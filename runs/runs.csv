run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
bank-floorplan-1,rc_bank,2_4_floorplan_pdn (failed),,,,,,,,bank_grid.rst
bank-floorplan-2,rc_bank,2_4_floorplan_pdn (stopped),,,,,,,,bank_grid.rst
bank-floorplan-3,rc_bank,2_floorplan,,,,,,,,bank_grid.rst
bank-place-1,rc_bank,3_place,-93.7,-3070.5,11.8,,,4288.5,22909,bank_place.rst
front-place-1,rc_front,3_place,-0.5,-0.7,12.3,,,2235.5,15043,partitions_place.rst
bank-place-2,rc_bank,3_place,-3.8,-3.8,11.8,,,4268.1,22736,partitions_place.rst
front-place-2,rc_front,3_place,-3.1,-16.2,11.6,,,2234.2,15071,partitions_place.rst
bank-place-3,rc_bank,3_place,2.4,0.0,11.8,,,4256.2,22625,partitions_place.rst
front-place-3,rc_front,3_place,6.4,0.0,11.5,,,2224.6,14981,partitions_place.rst
bank-cts-1,rc_bank,4_1_cts (failed),-215.5,,-53.7,,,,,bank_cts.rst
bank-cts-2,rc_bank,4_cts,-94.8,-4067.3,-14.7,,,4913.6,27457,bank_cts.rst
bank-place-4,rc_bank,3_place,4.7,0.0,9.9,,,4257.1,22665,partitions_place.rst
elvas_rc-floorplan-1,elvas_rc,2_1_floorplan (failed MPL-0034),,,,,,,,elvas_rc-floorplan.rst
elvas_rc-floorplan-2,elvas_rc,2_4_floorplan_pdn (stopped),,,,,,,,elvas_rc-floorplan.rst
elvas_rc-place-0a,elvas_rc,3_3_place_gp (failed GPL-0301),,,,,,,,elvas_rc-floorplan.rst
elvas_rc-place-0b,elvas_rc,3_3_place_gp (failed GPL-0304),,,,,,,,elvas_rc-floorplan.rst
elvas_rc-place-0c,elvas_rc,3_5_place_dp (failed DPL-0036),,,,,,,,elvas_rc-floorplan.rst
elvas_rc-place-1,elvas_rc,3_place,-121.3,-3083.5,,,,9365.8,48525,elvas_rc-place.rst
elvas_rc-place-2,elvas_rc,3_place,-166.1,-267.7,,,,8204.5,44527,elvas_rc-place.rst
elvas_rc-place-3,elvas_rc,3_place (no timing-driven placement),-602.0,-7321.6,,,,,,elvas_rc-place.rst
elvas_rc-place-4,elvas_rc,3_place,-166.1,-267.7,,,,8204.5,44527,elvas_rc-place.rst
elvas_rc-place-5,elvas_rc,3_place,-176.7,-291.0,,,,8328.1,45232,elvas_rc-place.rst
bank-cts-3,rc_bank,4_cts,-2.1,-3.6,17.2,,,4751.9,26998,partitions_cts.rst
bank-cts-4,rc_bank,4_cts,-1.3,-1.8,15.7,,,4747.7,26934,partitions_cts.rst
bank-cts-5,rc_bank,4_cts,-0.2,-0.2,18.1,,,4735.6,26768,partitions_cts.rst
front-cts-1,rc_front,4_cts,7.5,0.0,12.4,,,2568.0,18460,partitions_cts.rst
front-cts-2,rc_front,4_cts,7.8,0.0,12.8,,,2489.7,17384,partitions_cts.rst
front-grt-1,rc_front,5_1_grt (failed),,,,GRT-0229,,,,partitions_route.rst
front-grt-2,rc_front,5_1_grt,0.5,0.0,10.0,0,,,,partitions_route.rst
bank-grt-1,rc_bank,5_1_grt (failed),,,,321,,,,partitions_route.rst
bank-grt-2,rc_bank,5_1_grt,-8.3,-9.8,-38.7,0,,,,partitions_route.rst
front-route-1,rc_front,6_final,0.5,0.0,-19.9,0,0,2519.5,18161,partitions_route.rst
front-eco-2,rc_front,6_final (eco),5.2,0.0,-0.3,0,0,2525.2,18181,partitions_route.rst
front-eco-3,rc_front,6_final (eco),4.6,0.0,3.3,0,0,2525.4,18179,partitions_route.rst
front-eco-4,rc_front,6_eco (failed),,,,,,,,partitions_route.rst
bank-route-1,rc_bank,6_final,-59.1,-1814.0,-25.5,0,0,4718.0,27881,partitions_route.rst
bank-eco-1,rc_bank,6_eco (failed),,,,,,,,partitions_route.rst
bank-eco-2,rc_bank,6_eco (failed),,,,,,,,partitions_route.rst
elvas_rc-place-6,elvas_rc,3_5_place_dp (failed DPL-0036),,,,,,,,elvas_rc-place.rst
elvas_rc-place-7,elvas_rc,3_3_place_gp (failed GPL-0304),,,,,,,,elvas_rc-place.rst
elvas_rc-place-8b,elvas_rc,3_place,-93.5,-403.6,,,,,,elvas_rc-place.rst
elvas_rc-place-8c,elvas_rc,3_place,-0.3,-0.3,,,,8774.0,46198,elvas_rc-place.rst
elvas_rc-place-9b,elvas_rc,3_place,0.4,0.0,,,,,,elvas_rc-place.rst
elvas_rc-cts-1,elvas_rc,4_1_cts (failed in hook),,,,,,,,elvas_rc-cts.rst
elvas_rc-cts-2,elvas_rc,4_1_cts (branches not balanced),,,,,,,,elvas_rc-cts.rst
elvas_rc-cts-3,elvas_rc,4_1_cts (stopped),,,,,,,,elvas_rc-cts.rst
elvas_rc-cts-4,elvas_rc,4_cts,-210.7,,-33.6,,,,,elvas_rc-cts.rst
elvas_rc-place-11,elvas_rc,3_place,4.0,0.0,,,,,,elvas_rc-place.rst
elvas_rc-cts-5,elvas_rc,4_cts,-208.0,-492.9,-11.1,,,,,elvas_rc-cts.rst
elvas_rc-place-10,elvas_rc,3_5_place_dp (stopped),,,,,,,,elvas_rc-place.rst
bank-grid-1,rc_bank,2_floorplan (trial of the tag SRAM grid),,,,,,,,partitions_signoff.rst
front-grid-1,rc_front,2_floorplan (trial of the tag SRAM grid),,,,,,,,partitions_signoff.rst
bank-place-5,rc_bank,3_place (outline of 115.83 um dropped),,,,,,4263.3,,partitions_signoff.rst
front-place-4,rc_front,3_place,,,,,,2225.8,,partitions_signoff.rst
bank-cts-6,rc_bank,4_cts (three-round split; replaced),-60.4,-2399.2,10.5,,,4698.9,25413,partitions_signoff.rst
bank-cts-6a,rc_bank,4_cts (variant ctsA; three-round split),-32.8,-32.8,3.0,,,4642.0,24888,partitions_signoff.rst
bank-cts-6b,rc_bank,4_cts (variant ctsB; no split),-15.1,-120.6,16.1,,,4606.1,24910,partitions_signoff.rst
bank-cts-6c,rc_bank,4_cts (variant ctsC; one-round split),-15.8,-72.9,-12.1,,,4560.8,24383,partitions_signoff.rst
front-cts-3,rc_front,4_cts (three-round split; replaced),2.8,0.0,22.8,,,2422.9,16209,partitions_signoff.rst
front-cts-4,rc_front,4_cts,2.5,0.0,22.6,,,2423.5,16212,partitions_signoff.rst
front-grt-3,rc_front,5_1_grt,-1.7,-3.4,10.0,0,,,,partitions_signoff.rst
front-route-2,rc_front,6_final,-13.4,-29.2,-15.6,0,0,2406.5,16338,partitions_signoff.rst
bank-place-6,rc_bank,3_place,,,,,,4265.6,,partitions_signoff.rst
bank-cts-7,rc_bank,4_cts,-27.4,-297.2,30.4,,,4632.0,24964,partitions_signoff.rst
bank-grt-3,rc_bank,5_1_grt,-82.4,-129.8,-5.5,0,,,,partitions_signoff.rst
front-route-3,rc_front,6_final,-4.5,-7.3,1.1,0,0,2432.5,16473,partitions_signoff.rst
bank-route-2,rc_bank,6_final,-80.7,-239.5,-15.6,0,0,4608.1,25745,partitions_signoff.rst
front-eco-5,rc_front,6_final (eco),-36.7,-36.7,0.8,0,0,2434.2,16482,partitions_signoff.rst
bank-eco-3,rc_bank,6_eco (failed DRT-1231),,,,,,,,partitions_signoff.rst
elvas_rc-place-12,elvas_rc,3_place,1.4,0.0,,,,8642.0,45499,elvas_rc-place.rst
bank-eco-4,rc_bank,6_eco (stopped in detailed route),,,,,3601,,,partitions_signoff.rst
elvas_rc-cts-6,elvas_rc,4_cts,-161.8,,8.8,,,,,elvas_rc-cts.rst
elvas_rc-cts-7,elvas_rc,4_cts,-55.0,,10.0,,,,,elvas_rc-cts.rst
elvas_rc-grt-1,elvas_rc,5_1_grt (stopped in hold repair),-149.1,,-15.1,0,,,,elvas_rc-route.rst
elvas_rc-route-1,elvas_rc,6_final,,,,0,0,,,elvas_rc-route.rst
elvas_rc-signoff-1,elvas_rc,6_final (whole sign-off; timing and drop run apart),-149.9,-5352.0,-57.8,0,0,,,elvas_rc-route.rst
elvas_rc-ctstest,elvas_rc,4_cts (trial of the leaf trim on place-12),-49.4,-255.9,10.0,,,,,elvas_rc-route2.rst
elvas_rc-ecotest,elvas_rc,6_final (trial of the ECO repair on route-1; not routed),-50.2,-133.0,5.0,,,,,elvas_rc-route2.rst
elvas_rc-place-13,elvas_rc,3_place,13.1,0.0,,,,,,elvas_rc-route2.rst
elvas_rc-cts-8,elvas_rc,4_cts (replaced by cts-9),-73.6,-334.7,0.2,,,,,elvas_rc-route2.rst
elvas_rc-grt-2,elvas_rc,5_1_grt (stopped in hold repair),-123.4,-349.8,-46.5,0,,,,elvas_rc-route2.rst
elvas_rc-grt-3,elvas_rc,5_1_grt (hold on the placement estimate; dropped),-272.2,-48732.5,-43.8,0,,,,elvas_rc-route2.rst
elvas_rc-grt-4,elvas_rc,5_1_grt (replaced by cts-9 and grt-5),-184.5,-26339.0,8.6,0,,,,elvas_rc-route2.rst
elvas_rc-cts-9,elvas_rc,4_cts,-67.3,-373.6,10.0,,,,,elvas_rc-route2.rst
elvas_rc-grt-5,elvas_rc,5_1_grt,-87.3,-10417.4,-0.5,0,,,,elvas_rc-route2.rst
elvas_rc-route-2,elvas_rc,6_final,,,,0,0,10058.5,55307,elvas_rc-route2.rst
elvas_rc-signoff-2,elvas_rc,6_final (whole sign-off with --record),-107.7,-15490.0,-20.2,0,0,,,elvas_rc-route2.rst
clean-1,all,2_1_floorplan (failed; make job server race),,,,,,,,closure.rst
bank-route-3,rc_bank,6_final,-22.4,-930.9,-18.3,0,0,,,closure.rst
front-route-4,rc_front,6_final,,,,0,0,,,closure.rst
front-eco-6,rc_front,6_final (eco; setup margin 0),-1.3,-1.3,,0,0,,,closure.rst
front-eco-7,rc_front,6_final (eco; setup margin 10; port clocks),,,-1.6,0,0,,,closure.rst
front-eco-8,rc_front,6_final (eco; hold margin 10),-111.3,-2808.0,-1.8,0,0,,,closure.rst
front-eco-9,rc_front,6_final (eco; as front-eco-7),,,-1.6,0,0,,,closure.rst
elvas_rc place-14,elvas_rc,3_3_place_gp (failed GPL-0307; spine region),,,,,,,,closure.rst
elvas_rc place-15,elvas_rc,3_place (clean rebuild; fill broadcast moved into the spine),,,,,,,,closure.rst
elvas_rc cts-10,elvas_rc,4_cts (clean rebuild),-127.3,-1560.8,10.0,,,,,closure.rst
elvas_rc grt-6,elvas_rc,5_1_grt (clean rebuild),-115.4,-922.7,10.0,0,,,,closure.rst
elvas_rc route-3,elvas_rc,5_2_route (stopped in the first pass at the end of the session),,,,,,,,closure.rst
bank-eco-5,rc_bank,6_final (eco; hold margin 10; port clocks),-179.7,-11640.0,,0,0,,,closure.rst
front-eco-10,rc_front,6_final (eco; port clocks without SRAM nets),,,-2.6,0,0,,,closure.rst
bank-route-3,rc_bank,6_final (second rebuild; sign-off timing),-54.8,-441.3,-5.0,0,0,,26418,rebuild-2.rst
front-route-3,rc_front,6_final (second rebuild; sign-off timing),-22.7,-94.1,5.9,0,0,,16557,rebuild-2.rst
elvas_rc grt-7,elvas_rc,5_1_grt (second rebuild),-56.1,-108.7,10.0,0,,,,rebuild-2.rst
elvas_rc route-4,elvas_rc,6_final (second rebuild; sign-off timing),-55.8,-2093.0,-10.5,0,0,,53608,rebuild-2.rst
front-eco-11,rc_front,6_final (eco round 1),9.9,,-2.2,0,0,,,rebuild-2.rst
front-eco-12,rc_front,6_final (eco round 1 with SRAM hold margin and port-register buffers),-6.3,-6.3,,0,0,,,rebuild-2.rst
front-eco-13,rc_front,6_final (eco round 2; one pin 0.2 ps over the slew limit),10.8,0.0,1.6,0,0,2448.7,,rebuild-2.rst
front-eco-14,rc_front,6_final (eco round 3; SIGNOFF PASS),11.1,0.0,2.9,0,0,2449.3,16618,rebuild-2.rst
bank-eco-6,rc_bank,6_final (eco round 1; delay cells as wire buffers),-109.8,-1357.0,-14.0,0,0,4699.7,,rebuild-2.rst
bank-eco-7,rc_bank,6_final (eco round 1 without delay-cell buffers or port moves),-20.9,-162.9,-14.6,0,0,4696.9,,rebuild-2.rst
elvas_rc eco-1,elvas_rc,6_final (eco round 1),-73.9,-900.8,-17.6,0,,,53978,rebuild-2.rst
bank-eco-8,rc_bank,6_final (eco round 2),-5.4,-14.5,6.1,0,0,4703.9,,rebuild-2.rst
bank-eco-9,rc_bank,6_final (eco round 3; scan enable routed again),-7.8,-17.2,,0,0,,,rebuild-2.rst
front-r3-eco-1,rc_front,6_final (eco round 1),-5.4,,-19.2,0,0,,,rebuild-3.rst
front-r3-eco-2,rc_front,6_final (eco round 2),10.5,,-23.3,0,0,,,rebuild-3.rst
front-r3-eco-3,rc_front,6_final (eco round 3; clock-pin slew 96.1 ps),6.5,,2.4,0,0,,,rebuild-3.rst
front-r3-eco-4,rc_front,6_final (eco round 4; clock split),-3.3,,,0,0,,,rebuild-3.rst
front-r3-eco-5,rc_front,6_final (eco round 5; useful skew; SIGNOFF PASS),11.2,0,7.8,0,0,2462.3,,rebuild-3.rst
bank-r3-eco-1,rc_bank,6_final (eco round 1; scan enable routed again),-20.9,,-14.6,0,0,,,rebuild-3.rst
bank-r3-eco-2,rc_bank,6_final (eco round 2; useful skew; SIGNOFF FAIL),-0.4,-0.4,-4.8,0,0,,,rebuild-3.rst
elvas_rc r3-route,elvas_rc,5_route (machine replaced during its ECO),,,,0,0,,,rebuild-3.rst
front-r4-eco-5,rc_front,6_final (eco round 5; SIGNOFF PASS),7.0,0,3.8,0,0,2465.3,,rebuild-4.rst
bank-r4-eco-2,rc_bank,6_final (eco round 2; SIGNOFF FAIL),-7.8,-12.5,-6.2,0,0,4706.2,,rebuild-4.rst
elvas_rc r4-eco,elvas_rc,6_final (eco round 1; own timing after repair),-4.9,,8.1,0,,,,rebuild-4.rst
front-r5-eco-5,rc_front,6_final (eco round 5; SIGNOFF PASS),7.0,0,3.8,0,0,2465.3,,rebuild-5.rst
bank-r5-eco-2,rc_bank,6_final (eco round 2; SIGNOFF OPEN),-9.3,-17.3,-2.1,0,0,4706.5,,rebuild-5.rst
elvas_rc r5-base,elvas_rc,6_final (routed; sign-off timing only),-57.2,,-9.0,0,,,,rebuild-5.rst
elvas_rc r5-eco,elvas_rc,6_final (eco round 1; whole run; SIGNOFF FAIL),-116.8,-728.9,-69.1,0,,,,rebuild-5.rst
bank-r5-eco-3,rc_bank,6_final (eco round 3; SIGNOFF FAIL on stale pending rows),-11.5,,4.8,0,0,4710.3,,rebuild-5-eco.rst
bank-r5-eco-4,rc_bank,6_final (eco round 4; SIGNOFF FAIL),-1.3,,4.5,0,0,,,rebuild-5-eco.rst
bank-r5-eco-4v,rc_bank,6_final (eco round 4 and clock-gate flavour; SIGNOFF PASS),0.9,0,8.0,0,0,4711.2,26656,rebuild-5-eco.rst
elvas_rc r5-eco-2,elvas_rc,6_final (eco 2 and reroute; whole run; SIGNOFF FAIL; then OPEN with the new pending rows),-100.3,-445.7,2.7,0,0,9726.6,52916,rebuild-5-eco.rst
front-r6-eco-5,rc_front,6_final (make signoff from a fresh clone; eco round 5 and clock-gate flavours; SIGNOFF FAIL on clock-pin slew),5.1,0,3.5,0,0,2466.1,16782,rebuild-6.rst
front-r6-eco-6,rc_front,6_final (eco round 6 by hand; SIGNOFF FAIL on hold),11.1,0,-7.6,0,0,2466.4,,rebuild-6.rst
front-r6-eco-7,rc_front,6_final (eco round 7 by hand; SIGNOFF PASS),12.5,0,8.1,0,0,2466.8,16787,rebuild-6.rst
elvas_rc eco8,elvas_rc,6_final (eco with delay cells at loads and splits off blocks on the fifth rebuild's base; timing-only run; 445 routing violations),-95.0,-439.8,2.1,0,445,,,rebuild-6.rst
elvas_rc eco9,elvas_rc,6_final (eco round 1 with new-net wire loads and the views' early derate on the fifth rebuild's base; timing-only run before its reroute; 568 routing violations),-58.5,-205.3,-3.7,0,568,,,top-eco-9.rst
elvas_rc eco10,elvas_rc,6_1_fill (eco round 2 on eco9 with splits beside a block; timing-only run before its reroute; 4462 routing violations; the reroute stage then ended with none),-75.9,-989.1,2.6,0,4462,,,top-eco-9.rst
bank-r6-eco-1-rr,rc_bank,6_1_fill (the sixth rebuild's first bank ECO round with every net routed again from its guides; timing not read),,,,0,0,,,top-eco-9.rst
elvas_rc eco10-rr,elvas_rc,6_1_fill (eco10 after its reroute stage; timing-only run),-76.4,-993.4,3.6,0,0,,,top-eco-9.rst
front-r7-eco-4,rc_front,6_final (make signoff from a fresh clone; eco round 4; SIGNOFF PASS),7.5,0,4.0,0,0,2464.2,16766,rebuild-7.rst
bank-r7-eco-1,rc_bank,6_1_fill (make signoff from a fresh clone; eco round 1; route stopped on DRT-1231; every net routed again from its guides; timing-only run),-94.6,-884.4,4.0,0,0,,,rebuild-7.rst
elvas_rc r7-base,elvas_rc,6_final (make signoff from a fresh clone; routed before its ECO; timing-only run),-44.9,-893.8,-16.4,0,0,,,rebuild-7.rst
bank-r7-eco-2,rc_bank,6_1_fill (make signoff from a fresh clone; eco round 2; every net routed again from its guides; timing run of round 3),0.8,,1.8,0,0,,,rebuild-7.rst
front-r8-eco-3,rc_front,6_final (make signoff from a fresh clone on a new machine; eco round 3; SIGNOFF PASS),1.7,0,0.1,0,0,2461.7,,rebuild-8.rst
bank-r8-eco-1,rc_bank,6_1_fill (make signoff from a fresh clone on a new machine; eco round 1; route stopped on DRT-1231; every net routed again from its guides; timing-only run),-94.6,-884.4,4.2,0,0,,,rebuild-8.rst
bank-r8-eco-2,rc_bank,6_1_fill (make signoff from a fresh clone on a new machine; eco round 2; route stopped on DRT-1231; every net routed again from its guides; timing run of round 3),-10.1,-20.8,2.0,0,0,,,rebuild-8.rst
bank-r8-eco-3,rc_bank,6_1_fill (make signoff from a fresh clone on a new machine; eco round 3; 232 nets routed in the ECO's own route; timing run of round 4),2.5,0,4.2,0,0,,,rebuild-8.rst
bank-r8-eco-4,rc_bank,6_final (make signoff from a fresh clone on a new machine; eco round 4; no clock gate swapped; SIGNOFF PASS),2.5,0,4.2,0,0,4702.8,,rebuild-8.rst
elvas_rc r8-base,elvas_rc,6_final (make signoff from a fresh clone on a new machine; routed before its ECO; partitions' ECO views; timing-only run),-44.9,-877.6,-16.4,0,0,,,rebuild-8.rst
elvas_rc r8-eco-1,elvas_rc,6_1_fill (make signoff from a fresh clone on a new machine; eco round 1; route stopped on DRT-1231; every net routed again from its guides; timing run of round 2),-135.0,-1127.0,-5.1,0,0,,,rebuild-8.rst
r9-start-1,rc_bank,2_2_floorplan_macro (failed: STA-0562 on the floorplan's written SDC; collar select exception named by its register),,,,,,,,rebuild-9.rst
front-r9-eco-4,rc_front,6_final (make signoff from a fresh clone; eco round 4; SIGNOFF FAIL on gatesim only: the collar select assertion judged cycles before reset),1.05,0,8.04,0,0,2489.7,,rebuild-9.rst
bank-r9-eco-1,rc_bank,6_final (make signoff from a fresh clone; eco round 1; route stopped on DRT-1231; every net routed again; timing run before round 2),-113.2,-849.1,-6.2,0,0,,,rebuild-9.rst
elvas_rc r9-grt,elvas_rc,5_1_grt (flow timing after global route repair; partitions' routed views),-113.5,-7941.0,10.0,0,,,,rebuild-9.rst
front-r9-eco-4b,rc_front,6_final (the same database; whole run again by hand with the collar assertion armed at the first reset; SIGNOFF PASS),1.05,0,8.04,0,0,2489.7,,rebuild-9.rst
bank-r9-eco-2,rc_bank,6_final (make signoff from a fresh clone; eco round 2; timing run before round 3),-20.3,-20.3,,0,0,,,rebuild-9.rst
bank-r9-eco-3,rc_bank,6_final (make signoff from a fresh clone; eco round 3; incremental route clean; timing run before round 4),-11.6,-25.5,,0,0,,,rebuild-9.rst
bank-r9-eco-4,rc_bank,6_final (make signoff from a fresh clone; eco round 4; timing run of the clock-gate flavour stage; port skew 69.0 ps at SS),5.4,0,8.6,0,0,,,rebuild-9.rst
bank-r9-eco-4s,rc_bank,6_final (make signoff from a fresh clone; whole run after eco round 4; SIGNOFF FAIL on port skew 69.0 ps alone),5.4,0,8.6,0,0,4676.5,,rebuild-9.rst
bank-r9-eco-5a,rc_bank,6_final (eco round 5 with the port skew step counting every register under the flow's constraints; route stopped on DRT-1231; every net routed again; timing run of the clock-gate flavour stage; clock-pin slew 187.2 ps at TT; database set back),4.1,0,-27.4,0,0,,,rebuild-9.rst
bank-r9-eco-5,rc_bank,6_final (eco round 5 again from round 4's database; port skew step on sign-off's 1107 port registers; incremental route clean; timing run of the clock-gate flavour stage; port skew 42.6 ps),2.9,0,2.6,0,0,,,rebuild-9.rst
bank-r9-eco-5s,rc_bank,6_final (whole run after eco round 5; SIGNOFF PASS),12.2,0,2.6,0,0,4684.5,,rebuild-9.rst
elvas_rc r9-route,elvas_rc,6_final (detailed route on the partitions' routed views; no violation; 1895786 um of wire),,,,0,0,,,rebuild-9.rst
elvas_rc r9-base,elvas_rc,6_final (routed top; no top ECO; partitions' final ECO views; whole run; SIGNOFF FAIL: gatesim on the assertion's arming and drc/lvs on base abstracts against ECO GDS),-81.0,-7994.0,-8.3,0,0,12916,,rebuild-9.rst
elvas_rc r9-flat,elvas_rc,6_final (flat timing on the whole runs of elvas_rc r9-base bank-r9-eco-5s and front-r9-eco-4b; FAIL at SS TT FF),-256.7,,-8.3,,,,,rebuild-9.rst
elvas_rc r10-grt,elvas_rc,5_1_grt (synthesis of 9a338bd on the partitions' final ECO views; no overflow; repair after global route),-127.5,-363.3,,0,,,,top-r10.rst
elvas_rc r10-route,elvas_rc,6_final (detailed route; no violation; 1767977 um of wire; sign-off timing run: setup -183.3 ps at SS on 186 endpoints; 549 slew pins),-183.3,-3449.0,-15.6,0,0,,,top-r10.rst
elvas_rc r10-eco-1s,elvas_rc,6_final (first ECO round; routed clean; whole run: SIGNOFF FAIL on slack at the fill broadcast's AXI inputs; open ir and electrical),-132.5,-755.5,-7.4,0,0,11362.3,61737,top-r10.rst
elvas_rc r10-flat,elvas_rc,6_final (flat timing on elvas_rc r10-eco-1s bank-r10-s and front-r10-s; FAIL at SS and FF; PASS at TT),-132.5,,-7.4,,,,,top-r10.rst
bank-r10-s,rc_bank,6_final (whole run again on the RTL of 9a338bd; database of bank-r9-eco-5s; SIGNOFF PASS),12.2,0,2.6,0,0,4684.5,26409,top-r10.rst
front-r10-s,rc_front,6_final (whole run again on the RTL of 9a338bd; database of front-r9-eco-4b; SIGNOFF PASS),1.05,0,8.04,0,0,2489.7,17003,top-r10.rst
elvas_rc r10-eco-2t,elvas_rc,6_final (second ECO round; AXI read inputs' hold rebuilt after the slew repair; routed clean; whole run stopped after its ir check: setup -72.3 ps at SS on 12 endpoints; hold -14.0 ps at FF; 42 slew pins),-72.3,-291.4,-14.0,0,,,,top-r10.rst
elvas_rc r10-eco-3t,elvas_rc,6_final (third ECO round; the input hold step in two phases; routed clean; whole run stopped after its slack check: setup met; hold -2.1 ps at FF on 2 endpoints; 7 slew pins),7.0,0,-2.1,0,,,,top-r10.rst
elvas_rc r10-eco-4t,elvas_rc,6_final (fourth ECO round without the input hold step; routed clean; timing-only sign-off run: setup and hold met at every corner; 2 slew pins),7.0,0,7.2,0,,,,top-r10.rst
elvas_rc r10-eco-4s,elvas_rc,6_final (whole run on the fourth ECO round: SIGNOFF OPEN; open ir and electrical; slack passed),7.0,0,7.2,0,0,11366.5,61578,top-r10.rst
elvas_rc r10-flat-4,elvas_rc,6_final (flat timing on elvas_rc r10-eco-4s bank-r10-s and front-r10-s; FAIL at SS on a scan input into u_bank3 and the boundary offsets of u_bank1 and u_bank3; PASS at TT and FF),-27.6,,2.6,,,,,top-r10.rst
elvas_rc r10-eco-5s,elvas_rc,6_final (fifth ECO round; routed clean; whole run: SIGNOFF OPEN; open ir and electrical (1 slew pin); slack passed),7.9,0,8.1,0,0,11367.2,61583,top-r10.rst
elvas_rc r10-flat-5,elvas_rc,6_final (flat timing on elvas_rc r10-eco-5s bank-r10-s and front-r10-s; FAIL at SS on fill data into u_front and the boundary offsets of u_bank1 and u_bank3; PASS at TT and FF),-27.3,,2.6,,,,,top-r10.rst
elvas_rc r10-eco-6t,elvas_rc,6_final (sixth ECO round: clock buffers ahead of the partitions' clock pins and 35 ps more setup at their inputs; routed clean; whole run stopped after its timing: slack passed; electrical failed only on the stale slew row),10.9,0,6.4,0,,,,top-r10.rst
elvas_rc r10-flat-6,elvas_rc,6_final (flat timing on elvas_rc r10-eco-6t bank-r10-s and front-r10-s; offsets within 13 ps; FAIL at SS on setup and at TT and FF on hold into u_bank1's scan inputs),-7.2,,-4.7,,,,,top-r10.rst
elvas_rc r10-eco-7t,elvas_rc,6_final (seventh ECO round: 50 ps more setup and 15 ps more hold at the partitions' inputs; routed clean; whole run stopped after its timing: setup -3.05 ps at SS on one endpoint),-3.05,-3.05,7.9,0,,,,top-r10.rst
elvas_rc r10-flat-7,elvas_rc,6_final (flat timing on elvas_rc r10-eco-7t; FAIL at SS on fill_data[108] into u_bank0; PASS at TT and FF),-18.0,,2.6,,,,,top-r10.rst
elvas_rc r10-eco-8t,elvas_rc,6_final (eighth ECO round; routed clean; whole run stopped after its timing: slack passed; 1 slew pin at every corner),10.4,0,8.0,0,,,,top-r10.rst
elvas_rc r10-flat-8,elvas_rc,6_final (flat timing on elvas_rc r10-eco-8t; FAIL at SS on scan_in[105] into u_bank3; PASS at TT and FF),-2.7,,2.6,,,,,top-r10.rst
elvas_rc r10-eco-9s,elvas_rc,6_final (ninth ECO round; routed clean; whole run: SIGNOFF OPEN; open ir alone; slack and electrical passed),10.8,0,8.0,0,0,11390.6,61698,top-r10.rst
elvas_rc r10-flat-9,elvas_rc,6_final (flat timing on elvas_rc r10-eco-9s bank-r10-s and front-r10-s; FAIL at SS on scan_in[105] into u_bank3; PASS at TT and FF; offsets within 13 ps),-2.7,,2.6,,,,,top-r10.rst
