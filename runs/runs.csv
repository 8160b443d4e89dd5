run,revision,rtl_commit,stage_reached,wns_func_ns,tns_func_ns,hold_ns,overflow,drc,cells,utilization_pct,record
r01,base,5acf661,synthesis,,,,,,38926,,001-first-synthesis.rst
r02,base,before b8437cd,7_detail_place,-2.781,-157.7,0.677,,,40838,39.0,002-first-placement.rst
r03,base,274fbc9,7_detail_place,-1.382,-17.285,0.517,,,42082,39.2,002-first-placement.rst
r04,base,c3c5ffc,7_detail_place,-0.463,-2.85,0.041,,,41842,39.2,002-first-placement.rst
r05,base,c3c5ffc,10_global_route (failed),0.000,0.000,0.088,92983,,41842,41.0,003-routing-overflow.rst
r06,narrow,c3c5ffc,10_global_route (failed),0.000,0.000,0.100,177000,,41842,45.9,003-routing-overflow.rst
r07,base,9957b5c,10_global_route (failed),0.000,0.000,0.102,58787,,41842,40.0,004-floorplan-rework.rst
r08,narrow,9957b5c,10_global_route (failed),0.000,0.000,0.101,150655,,41842,46.0,004-floorplan-rework.rst
r09,base,84e7bf3,9_cts (idle power),0.000,0.000,0.101,,,,40.0,005-idle-power.rst
r10,base,cfdcb3b,10_global_route (failed),0.000,0.000,0.101,65454,,,40.0,004-floorplan-rework.rst
r11,narrow,cfdcb3b,10_global_route (failed),0.000,0.000,0.101,111644,,,46.0,004-floorplan-rework.rst
r12,base,550dcbc,8_place_repair,0.000,0.000,0.459,,,41628,40.0,004-floorplan-rework.rst
r13,base,550dcbc,9_cts (logic checks),0.000,0.000,0.101,,,41619,40.0,006-logic-probe.rst
r14,base,9ad49f1,10_global_route (failed),,,,70569,,,40.0,004-floorplan-rework.rst
r15,base,bd014db,9_cts (idle power),0.000,0.000,0.101,,,41706,40.0,008-idle-power-gating.rst
r16,base,bd014db,10_global_route (failed),0.000,0.000,0.100,46935,,41706,39.6,009-routable-outline.rst
r17,narrow,bd014db,10_global_route (failed),0.000,0.000,0.100,107110,,41706,,009-routable-outline.rst
r18,trial,bd014db,12_final,0.000,0.000,0.082,54,0,41706,20.6,010-trial-signoff.rst
r19,trial,bd014db,sign-off (SIGNOFF PASS),0.352,0.000,0.113,106,0,41706,21.5,010-trial-signoff.rst
r20,base,bd014db,10_global_route (failed; make signoff from a clean clone at c52aa83),,,,46704,,41706,,009-routable-outline.rst
r21,narrow,bd014db,10_global_route (failed; make signoff from a clean clone at c52aa83),,,,109423,,41706,,009-routable-outline.rst
r22,base,bd014db,12_final (congested route on request; frozen outline),-0.083,-0.111,-0.023,57644,17421,41706,41.3,011-frozen-outline.rst
r23,base,bd014db,sign-off (SIGNOFF FAIL; congested route),-0.107,-0.107,0.078,57644,4637,41706,41.3,011-frozen-outline.rst
r24,trial,bd014db,14_finish (2584.28 x 1721.76 um core),0.000,0.000,0.142,17075,0,41706,30.9,011-frozen-outline.rst
r25,trial,bd014db,sign-off (SIGNOFF PASS),0.754,0.000,0.126,17075,0,41706,30.9,011-frozen-outline.rst
r26,narrow,bd014db,sign-off (SIGNOFF FAIL; congested route of the frozen narrow outline),-0.100,-0.323,-0.012,75356,7227,41706,47.1,011-frozen-outline.rst
r27,all,bd014db,make signoff from a clean clone at bd73b09 (trial PASS; base and narrow OPEN),0.754,0.000,0.126,,0,41706,30.9,011-frozen-outline.rst
r28,narrow,bd014db,10_global_route (ECO from the routed trial as the base; fails with 28303 tracks over),,,,28303,,41706,,012-narrow-eco.rst
r29,narrow,bd014db,12_final (ECO route kept on request; 862 router violations; 13_eco stops on shorts),0.000,0.000,0.102,31922,,41706,34.9,012-narrow-eco.rst
r30,base,bd014db,12_final (congested route of the frozen outline; 17421 router violations),-0.430,-1.753,0.118,57644,,41706,41.3,012-narrow-eco.rst
r31,narrow,bd014db,12_final (ECO of r30; congested route; 32748 router violations),-0.290,-0.354,0.112,80937,,41706,47.3,012-narrow-eco.rst
r32,base,bd014db,12_final (r30 built again from an empty tree; same final.def),-0.430,-1.753,0.118,57644,,41706,41.3,012-narrow-eco.rst
r33,base,bd014db,10_global_route (congested route on request; flow at 0ac4757),-0.430,-1.753,0.118,57644,,41706,41.3,013-register-file-tables.rst
r34,base,dc2fa84,10_global_route (congested route on request; flow at 0ac4757),-1.009,-12.608,0.128,48791,,40053,40.5,013-register-file-tables.rst
r35,base,1576a51,10_global_route (congested route on request; flow at 0ac4757),-0.685,-3.000,0.090,43346,,40009,40.3,013-register-file-tables.rst
r36,base,bd014db,11_detail_route (frozen outline; open region between columns 1 and 2; router stopped at 3841),,,,41495,3841,41706,40.0,014-structural-attempts.rst
r37,narrow,bd014db,10_global_route (frozen narrow outline; open region in the middle; failed),,,,89131,,41706,,014-structural-attempts.rst
r38,base,bd014db,11_detail_route (r36 with the unit gates at the trunk hub; router stopped at 2823),,,,38053,2823,41706,40.0,014-structural-attempts.rst
r39,base,1576a51,11_detail_route (frozen outline; open region in the middle; diverged and stopped),,,,43150,74213,40009,,014-structural-attempts.rst
r40,narrow,1576a51,10_global_route (frozen narrow outline; open region in the middle; failed),,,,72293,,40009,,014-structural-attempts.rst
r41,base,bd014db,11_detail_route (r36 with bank 2 upright; stopped),,,,44995,7413,41706,40.0,014-structural-attempts.rst
r42,base,bd014db,11_detail_route (r36 with the north strip above column 2 capped at 35%; stopped),,,,40625,7689,41706,40.0,014-structural-attempts.rst
r43,base,1576a51,11_detail_route (frozen outline; channels sized by region overflow; stopped),,,,43549,68252,40009,,014-structural-attempts.rst
r44,base,1576a51,10_global_route (2565.7 x 1710.1 core; placement regions for the coefficient table and correlator; failed),,,,100238,,40009,,014-structural-attempts.rst
r45,base,1576a51,14_finish (2523.56 x 1680.96 core; open region in the middle; channels by overflow),0.000,0.000,0.121,16148,0,40009,33.2,014-structural-attempts.rst
r46,narrow,1576a51,11_detail_route (narrow of the r45 outline; router stopped at 2213),,,,41971,2213,40009,,014-structural-attempts.rst
r47,narrow,1576a51,11_detail_route (narrow of a 2547.02 x 1697.28 base; router stopped at 866),,,,34779,866,40009,,014-structural-attempts.rst
r48,base,1576a51,10_global_route (2565.7 x 1710.1 core; failed over the budget),,,,46321,,40009,,014-structural-attempts.rst
r49,base,1576a51,11_detail_route (2584.3 x 1722.8 core; diverged and stopped),,,,34691,98483,40009,,014-structural-attempts.rst
r50,base,1576a51,14_finish (2565.7 x 1710.1 core; strip held to 10% in the base),0.000,0.000,0.134,18808,0,40009,,014-structural-attempts.rst
r51,narrow,1576a51,14_finish (ECO of r50),,,,26194,0,40009,,014-structural-attempts.rst
r52,base,1576a51,sign-off (first whole run; flow at 1cf9635; hclk port skew 0.646 ns and one npc.2 marker),0.608,0.000,0.116,18808,1,40009,30.6,015-closure.rst
r53,narrow,1576a51,sign-off (first whole run; ECO of r52; frozen logic 7802 changes),0.335,0.000,0.128,26194,0,40009,,015-closure.rst
r54,base,1576a51,sign-off (make signoff from a clean clone at 811a02f; SIGNOFF OPEN with the die area; own scan balance failed),0.881,0.000,0.096,,0,40009,30.9,015-closure.rst
r55,narrow,1576a51,sign-off (clean clone at 811a02f; SIGNOFF FAIL on a pending key that missed the die height item; frozen logic open),,,,,0,40009,35.4,015-closure.rst
r56,base,1576a51,sign-off (clean clone at 395eb35; SIGNOFF FAIL on slew at five test_mode selects 1.513 ns; stopped),,,,,0,40009,,015-closure.rst
r57,base,1576a51,sign-off (make signoff from a clean clone at 9402c38; SIGNOFF OPEN with the die area),0.346,0.000,0.134,16746,0,40009,31.1,015-closure.rst
r58,narrow,1576a51,sign-off (ECO of r57; clean clone at 9402c38; SIGNOFF OPEN with the die area and height and the frozen logic),0.261,0.000,0.122,20581,0,40009,35.4,015-closure.rst
r59,base,1576a51,10_global_route (frozen outline; flow at 660fbf6; strip held to 10% in the base; narrow overflow 76085),,,,64143,,40009,,016-frozen-outline-budget.rst
r60,base,1576a51,11_detail_route probe (frozen outline; strip cap off; 12 rounds),,,,43803,1670,40009,,016-frozen-outline-budget.rst
r61,base,1576a51,10_global_route (frozen outline; (d) column gaps 20 um; narrow overflow 71750),,,,52377,,40009,,016-frozen-outline-budget.rst
r62,base,1576a51,11_detail_route probe (frozen outline; (e) top macro row upright; narrow overflow 71279),,,,40456,1467,40009,,016-frozen-outline-budget.rst
r63,base,1576a51,10_global_route (frozen outline; (e) and AHB pins spread; narrow overflow 77934),,,,44964,,40009,,016-frozen-outline-budget.rst
r64,base,1576a51,11_detail_route probe (frozen outline; (f) pin access keep-outs),,,,39445,3530,40009,,016-frozen-outline-budget.rst
r65,base,1576a51,11_detail_route (frozen outline; r62 routed in full; router stopped),,,,40456,1208,40009,,016-frozen-outline-budget.rst
r66,base,1576a51,14_finish (flow at 4fd5393; unit gates at the clk pin; idle 17.5% with sign-off parasitics),0.000,0.000,0.102,17730,0,40009,,017-idle-trunk.rst
r67,base,1576a51,14_finish (r66 with the clk hub and clkbuf_2; idle 14.9%),-0.018,-0.033,0.127,21612,0,40009,,017-idle-trunk.rst
r68,base,1576a51,14_finish (r57's placement with the clk hub and clkbuf_2; idle 15.4%),0.000,0.000,0.093,19605,0,40009,,017-idle-trunk.rst
r69,narrow,1576a51,14_finish (base's netlist and places on the base of 4fd5393; frozen logic 0 changes; sign-off setup +0.089 hold +0.131),0.007,0.000,0.135,21630,0,40009,35.4,018-narrow-frozen-logic.rst
r70,base,1576a51,sign-off (make signoff from a clean clone at d53f203; SIGNOFF OPEN with the die area; idle 14.9%),0.051,0.000,0.121,21612,0,40009,30.7,019-release-1.1.rst
r71,narrow,1576a51,sign-off (ECO of r70; clean clone at d53f203; SIGNOFF OPEN with the die area and height; frozen logic passes; idle 15.2%),0.290,0.000,0.094,22103,0,40009,35.0,019-release-1.1.rst
r72,base,1576a51,14_finish (release flow with the capture gates at the clk pin; idle 15.1%; sign-off setup +0.261 hold +0.131),0.000,0.000,0.136,17150,0,40009,,017-idle-trunk.rst
r73,base,1576a51,14_finish (release flow with clkbuf_1 offered to the tree builder; idle 15.1%; sign-off setup +0.890 hold +0.122),0.000,0.000,0.133,21604,0,40009,,017-idle-trunk.rst
r74,base,1576a51,14_finish (release flow with the idle trees' leaves sized down; idle 14.7%; sign-off setup +0.324 hold +0.126; one slew pin),,,,,,40009,,020-idle-hub-west.rst
r75,narrow,1576a51,14_finish (ECO of r74; idle 15.4%; sign-off setup +0.178 hold +0.128; two slew and one load pin),,,,,,40009,,020-idle-hub-west.rst
r76,base,1576a51,14_finish (clk hub at the west end of the capture channel moved with the clock tree; idle 13.9%; sign-off setup -0.040 hold +0.130),,,,,,40009,,020-idle-hub-west.rst
r77,narrow,1576a51,14_finish (ECO of r76; idle 13.6%; sign-off setup -0.050 hold +0.108),,,,,,40009,,020-idle-hub-west.rst
r78,base,1576a51,14_finish (r76 with the gate enable margin and up to six ECO rounds; idle 13.6%; sign-off setup +0.195 hold +0.115),,,,,,40009,,020-idle-hub-west.rst
r79,narrow,1576a51,14_finish (ECO of r78; idle 13.5%; sign-off recovery -1.274 setup -0.768),,,,,,40009,,020-idle-hub-west.rst
r80,base,1576a51,14_finish (r78 with the reset synchronizers left out of the hub; idle 14.3%; sign-off recovery -0.295 setup -0.209),,,,,,40009,,020-idle-hub-west.rst
r81,base,1576a51,14_finish (hub placed before placement repair; idle 13.8%; sign-off setup +0.097 hold +0.106),,,,27658,0,40009,,020-idle-hub-west.rst
r82,narrow,1576a51,14_finish (ECO of r81 free to take out buffers; idle 14.2%; sign-off recovery -0.895 setup -1.286),,,,,,40009,,020-idle-hub-west.rst
r83,base,1576a51,14_finish (r81 with the reset synchronizers left out of the hub; idle 14.1%; sign-off setup +0.426),,,,,,40009,,020-idle-hub-west.rst
r84,narrow,1576a51,14_finish (ECO of r83 free to take out buffers; idle 14.1%; sign-off setup -0.229; clk port skew 0.622),,,,,,40009,,020-idle-hub-west.rst
r85,base,1576a51,global_route (hub placed before global placement; overflow 55540 over the budget; stopped),,,,55540,,40009,,020-idle-hub-west.rst
r86,base,1576a51,14_finish (r83 with the capture gate at its registers; idle 14.2%; sign-off setup +0.506 hold +0.116),,,,,,40009,,020-idle-hub-west.rst
r87,narrow,1576a51,14_finish (ECO of r86 free to take out buffers; idle 15.7%; sign-off setup +0.639 hold +0.133),,,,,,40009,,020-idle-hub-west.rst
r88,base,1576a51,14_finish (r86 with the reset synchronizers and the hub registers' only loads at the hub; idle 14.2%; sign-off recovery -1.002 setup -1.249),-1.529,-11.547,0.136,24464,0,40009,,020-idle-hub-west.rst
r89,base,1576a51,14_finish (r88 with the cells that feed only the hub at the hub; idle 13.5%; sign-off setup +0.203 hold +0.139; clk port skew 0.802),-0.008,-0.008,0.103,23366,0,40009,,020-idle-hub-west.rst
r90,narrow,1576a51,14_finish (ECO of r89 free to take out buffers; idle 13.6%; sign-off setup +0.374 hold +0.130),0.000,0.000,0.141,26543,0,40009,,020-idle-hub-west.rst
r91,base,1576a51,14_finish (r89 with clock tree wires held to 400 um; idle 13.5%; sign-off setup +0.514 hold +0.129),0.000,0.000,0.109,25795,0,40009,,020-idle-hub-west.rst
r92,narrow,1576a51,14_finish (ECO of r91 free to take out buffers; idle 13.7%; sign-off recovery -0.407 setup -1.310),-1.509,-13.525,0.111,26685,0,40009,,020-idle-hub-west.rst
r93,narrow,1576a51,14_finish (ECO of r91 keeping the base's buffers; idle 13.8%; sign-off recovery -1.315 setup -0.778),-1.318,-22.796,0.130,29675,0,40009,,020-idle-hub-west.rst
r94,base,1576a51,global_route (r91 with the gates behind buffers and their inverters at the hub; setup -1.202 at the motion fit gate; stopped),-1.202,-5.819,0.044,25680,,40009,,020-idle-hub-west.rst
r95,base,1576a51,14_finish (r94 with the gates' enable logic at the hub; idle 13.6%; sign-off setup +0.421 hold +0.091; one slew pin),0.000,0.000,0.110,31013,0,40009,,020-idle-hub-west.rst
r96,narrow,1576a51,14_finish (ECO of r95; idle 13.7%; sign-off setup +0.311 hold +0.113),-0.042,-0.390,0.119,32250,0,40009,,020-idle-hub-west.rst
r97,base,1576a51,14_finish (r95 with the ECO going on while a pin is within its margin; idle 13.6%; sign-off setup +0.421 hold +0.091),0.000,0.000,0.110,31013,0,40009,,020-idle-hub-west.rst
r98,base,1576a51,sign-off (make signoff from a clean clone at 67a92bf; SIGNOFF OPEN with the die area; idle 13.6%; equal to r97),0.000,0.000,0.110,31013,0,40009,31.5,020-idle-hub-west.rst
r99,narrow,1576a51,sign-off (ECO of r98; clean clone at 67a92bf; electrical fails on two slew pins and one load pin; idle 14.0%; sign-off setup +0.289 hold +0.121; stopped during DRC),0.000,0.000,0.123,32443,0,40009,,020-idle-hub-west.rst
r100,base,1576a51,sign-off (make signoff from a clean clone at 1c3fff1; SIGNOFF OPEN with the die area; idle 14.9%; equal to r70),0.051,0.000,0.121,21612,0,40009,30.7,019-release-1.1.rst
r101,narrow,1576a51,sign-off (ECO of r100; clean clone at 1c3fff1; SIGNOFF OPEN with the die area and height; frozen logic passes; idle 15.2%; equal to r71),0.290,0.000,0.094,22103,0,40009,35.0,019-release-1.1.rst
r102,base,1576a51,sign-off partial (capture and port 0 input trees sized in the ECO's first round; electrical fails on antbuf16018/A at 2.224 ns after a 3 mm detour in the ECO's last round),,,,21612,,40009,,021-idle-recovery.rst
r103,base,1576a51,sign-off partial (capture and port 0 input trees sized at the clock tree stage; ECO rounds while a pin is over a limit; idle 14.8%),0.092,0.000,0.125,,,40009,,021-idle-recovery.rst
r104,narrow,1576a51,sign-off partial (ECO of r103; idle 15.2%),0.296,0.000,0.132,,,40009,,021-idle-recovery.rst
r105,base,1576a51,sign-off partial (r102 with the ECO's further rounds; 6 threads; idle 14.4%),0.546,0.000,0.122,21612,,40009,,021-idle-recovery.rst
r106,narrow,1576a51,sign-off partial (ECO of r105; 6 threads; idle 15.05%),0.556,0.000,0.104,22821,,40009,,021-idle-recovery.rst
r107,base,1576a51,sign-off partial (capture trees alone sized at the clock tree stage; ECO's further rounds; idle 14.6%),0.014,0.000,0.123,21442,,40009,,021-idle-recovery.rst
r108,narrow,1576a51,sign-off partial (ECO of r107; idle 14.7%),0.069,0.000,0.121,21538,,40009,,021-idle-recovery.rst
r109,base,1576a51,sign-off (make signoff from a clean clone at 916695d; SIGNOFF OPEN with the die area; idle 14.6%; equal to r107),0.014,0.000,0.123,21442,0,40009,30.7,021-idle-recovery.rst
r110,narrow,1576a51,sign-off (ECO of r109; clean clone at 916695d; SIGNOFF OPEN with the die area and height; frozen logic passes; idle 14.7%; equal to r108),0.069,0.000,0.121,21538,0,40009,35.1,021-idle-recovery.rst
r111,base,1576a51,sign-off partial (r109 with 0.2 ns more setup uncertainty at the unit gates in the ECO; setup fails at the capture gate's enable by 0.001 ns; not kept; narrow not laid out),-0.001,-0.001,0.122,21442,,40009,,021-idle-recovery.rst
r112,base,1576a51,sign-off partial (core reset tree built at the clock tree stage and left free; the repairs chained it again to depth 37 and 22; idle 14.9%),0.315,0.000,0.118,21649,,40009,,022-reset-tree.rst
r113,narrow,1576a51,sign-off partial (ECO of r112; the repairs chained the reset tree to depth 57; recovery fails at u_echo_capture.count[21] by 0.357 ns; idle not measured),-0.357,-0.820,0.115,21603,,40009,,022-reset-tree.rst
r114,base,1576a51,sign-off partial (reset tree held; freed for the ECO's design rule repair; idle 14.5%; narrow stopped),0.297,0.000,0.125,21847,,40009,,022-reset-tree.rst
r115,base,1576a51,sign-off partial (r114 repeated; equal to r114),0.297,0.000,0.125,21847,,40009,,022-reset-tree.rst
r116,narrow,1576a51,sign-off partial (ECO of r115; the narrow revision builds its own reset tree; idle 15.1%),0.756,0.000,0.117,22117,,40009,,022-reset-tree.rst
r117,base,1576a51,sign-off partial (r115 with the capture trees' slew bound at 0.19 ns; equal to r115; idle 14.5%),0.297,0.000,0.125,21847,,40009,,022-reset-tree.rst
r118,narrow,1576a51,sign-off partial (ECO of r117; idle 14.8%),0.510,0.000,0.129,21785,,40009,,022-reset-tree.rst
r119,base,1576a51,sign-off (make signoff from a clean clone at 03ebe6f; SIGNOFF FAIL: the reset tree's nets carried their cells' names and the netlist reads and extraction refused them; stopped before the narrow revision),0.297,0.000,0.125,21847,0,40009,,022-reset-tree.rst
r120,base,1576a51,sign-off partial (the reset tree's nets named apart from its cells; figures equal to r117; idle 14.5%),0.297,0.000,0.125,21847,,40009,,022-reset-tree.rst
r121,narrow,1576a51,sign-off partial (ECO of r120; figures equal to r118; idle 14.8%),0.510,0.000,0.129,21785,,40009,,022-reset-tree.rst
r122,base,1576a51,sign-off (make signoff from a clean clone at 93cac4a; SIGNOFF OPEN with the die area; idle 14.5%; equal to r120),0.297,0.000,0.125,21847,0,40009,30.8,022-reset-tree.rst
r123,narrow,1576a51,sign-off (ECO of r122; clean clone at 93cac4a; SIGNOFF OPEN with the die area and height; frozen logic passes; idle 14.8%; equal to r121),0.510,0.000,0.129,21785,0,40009,35.4,022-reset-tree.rst
r124,base,1576a51,sign-off partial (ba6c0c5: the ECO reads its last round's wires and the netlist's names are checked; equal to r122 byte for byte; idle 14.5%),0.297,0.000,0.125,21847,,40009,,023-flow-guards.rst
r125,narrow,1576a51,sign-off partial (ECO of r124; equal to r123 byte for byte; idle 14.8%),0.510,0.000,0.129,21785,,40009,,023-flow-guards.rst
r126,base,1576a51,13_eco (r124 with the ECO's rounds set to none in a scratch copy; failed as it should on 3 pins over a limit),,,,21847,,40009,,023-flow-guards.rst
r127,base,1576a51,sign-off (make signoff from a clean clone at 7263a21; SIGNOFF OPEN with the die area; idle 14.5%; equal to r122 byte for byte),0.297,0.000,0.125,21847,0,40009,30.8,023-flow-guards.rst
r128,narrow,1576a51,sign-off (ECO of r127; clean clone at 7263a21; SIGNOFF OPEN with the die area and height; frozen logic passes; idle 14.8%; equal to r123 byte for byte),0.510,0.000,0.129,21785,0,40009,35.4,023-flow-guards.rst
r129,base,1576a51,sign-off partial (20 spare islands 250 um apart; 520 spares; idle 14.7%; scratch),0.662,0.000,0.028,19370,,40009,,024-spare-cells.rst
r130,narrow,1576a51,sign-off partial (ECO of r129; idle 15.0%; scratch),0.931,0.000,0.131,23560,,40009,,024-spare-cells.rst
r131,base,1576a51,15_change trial on r129 (combinational compare; changed paths -8.5 ns; scratch),,,,,,40009,,024-spare-cells.rst
r132,base,1576a51,15_change trial (580 spares; changed paths -5.7 ns; ahb_hrdata[9] -5.1 ns; scratch),,,0.112,21633,,40009,,024-spare-cells.rst
r133,base,1576a51,13_eco (24 islands within 175 um; 696 spares; stopped on 1 pin at 1.90 ns slew),,,,19171,,40009,,024-spare-cells.rst
r134,base,1576a51,13_eco (r133 with six ECO rounds in a scratch copy; the same pin),,,,19171,,40009,,024-spare-cells.rst
r135,base,1576a51,13_eco (22 islands; stopped by hand in its first rounds),,,,,,40009,,024-spare-cells.rst
r136,base,1576a51,sign-off partial (20 islands and one at the read data buffers; 609 spares),0.883,0.000,0.128,,,40009,,024-spare-cells.rst
r137,narrow,1576a51,10_global_route (ECO of r136; stopped by hand for r139),,,,,,40009,,024-spare-cells.rst
r138,base,1576a51,15_change trial on r136 (ahb_hrdata[9] -1.76 ns; scratch),,,0.114,,,40009,,024-spare-cells.rst
r139,base,1576a51,sign-off partial FAIL (read terms at the bus island; 627 spares; 1 pin at 1.512 ns slew; idle 14.9%),0.296,0.000,0.118,,,40009,,024-spare-cells.rst
r140,base,1576a51,sign-off partial (r139 with the ECO's slew margin at 20%; idle 14.9%),0.478,0.000,0.118,,,40009,31.6,024-spare-cells.rst
r141,base,c052446,15_change trial on r140 (sign-off slack passes; electrical 58 pins over; scratch),0.240,0.000,0.118,,,39858,,025-metal-only-change.rst
r142,narrow,1576a51,sign-off partial FAIL (ECO of r140; electrical: 2 pins at 1.513 and 1.509 ns and 1 at 199.3 fF; idle 14.8%),0.647,0.000,0.116,,,40009,35.9,024-spare-cells.rst
r143,base,1576a51,13_eco (r140 with no pin allowed within 3% of the slew limit; stopped on 1 pin after 4 rounds; scratch),,,,,,40009,,024-spare-cells.rst
r144,base,1576a51,13_eco (within 2% and six rounds; stopped on 1 pin; scratch),,,,,,40009,,024-spare-cells.rst
r145,base,1576a51,13_eco (within 3% and six rounds; stopped on 1 pin; scratch),,,,,,40009,,024-spare-cells.rst
r146,narrow,c052446,15_change trial on r142 (own spares; changed paths -1.41 ns; 78 pins over a limit; scratch),,,0.108,,,39858,,025-metal-only-change.rst
r147,narrow,c052446,15_change trial on r142 (the base's spares; changed paths -0.39 ns; 64 pins over; its netlist equals r148's),,,0.108,,,39858,,025-metal-only-change.rst
r148,base,c052446,15_change trial on r140 (final patch; 88 spares; changed paths -0.13 ns; 32 pins over a limit; scratch),,,0.119,,,39858,,025-metal-only-change.rst
r149,base,1576a51,sign-off (make signoff from a clean clone at d26ed2e; SIGNOFF OPEN with the die area; pre-change database of 1.2; equal to r140; idle 14.9%),0.478,0.000,0.118,16417,0,40009,31.6,024-spare-cells.rst
r150,narrow,1576a51,sign-off (ECO of r149; clean clone at d26ed2e; SIGNOFF OPEN with the die area and height and 3 electrical pins listed; frozen logic passes; idle 14.8%; equal to r142),0.647,0.000,0.116,21843,0,40009,35.9,024-spare-cells.rst
r151,base,b75fad7,14_finish (new layout from the changed RTL; partial sign-off of slack electrical clocks passes; idle 14.9%),0.810,0.000,0.134,22514,0,40127,31.3,026-crossing-mends.rst
r152,narrow,b75fad7,14_finish (ECO of r151; partial sign-off of slack electrical clocks frozen passes; idle 15.1% over its limit on 34 input delay cells),0.962,0.000,0.111,26795,0,40127,35.9,026-crossing-mends.rst
r153,base,b75fad7,13_eco stopped (input delay cells resized on the base too; the router oscillated between 2 and 16 spacing violations beside the clock hub in round 2),,,0.124,,4,,,026-crossing-mends.rst
r154,narrow,b75fad7,14_finish (ECO of r151 with 34 input delay cells taken back to smaller buffers; idle 15.2% (5.355 of 35.301 mW); no saving),,,0.106,26795,0,40127,35.9,026-crossing-mends.rst
r155,narrow,b75fad7,14_finish (ECO of r151; clk and hclk trunk buffers sized with a 0.05 ns bound on each step; idle 15.0% (5.257 of 35.143 mW) but recovery -0.291 ns at sign-off from the core reset synchronizer; the flow's ECO had ended at -0.473 ns),-0.291,,0.099,,0,40127,35.9,026-crossing-mends.rst
r156,narrow,b75fad7,13_eco stopped (trunk sinks held within 0.05 ns of the tree as built: 20 of 94 trunk buffers sized; recovery -0.133 ns after the second round; the new ECO guard stopped the flow),-0.133,,0.106,,,40127,,026-crossing-mends.rst
r157,narrow,b75fad7,14_finish (trunk sinks within 0.05 ns of the built tree; the ECO sized through the reset tree in round 3; partial sign-off of slack electrical clocks frozen passes; idle 15.0% (5.275 of 35.215 mW)),0.424,0.000,0.105,27307,0,40127,35.9,026-crossing-mends.rst
r158,base,b75fad7,sign-off (make signoff SIGNOFF_FLAGS=--record from a clean clone at 52f2518; SIGNOFF OPEN with the die area; equal to r151 byte for byte; idle 14.9% (5.317 of 35.712 mW)),0.810,0.000,0.134,22514,0,40127,31.3,026-crossing-mends.rst
r159,narrow,b75fad7,sign-off (ECO of r158; clean clone at 52f2518; SIGNOFF OPEN with the die area and height; frozen logic passes; equal to r157 byte for byte; idle 15.0% (5.275 of 35.215 mW)),0.424,0.000,0.105,27307,0,40127,35.9,026-crossing-mends.rst
