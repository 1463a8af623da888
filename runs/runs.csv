run,level,netlist,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
r01,crd_channel,flow development,detailed placement (legality check failed),,,,not routed,not routed,
r02,crd_channel,flow development,detailed placement,0.0,0.0,21.1,not routed,not routed,13346
r03,jamun_crd,flow development,detailed placement,-277.0,-862955,20.9,not routed,not routed,78057
r04,jamun_crd,flow development,detailed placement,-123.5,-1972.9,19.9,not routed,not routed,
r05,jamun_crd,flow development,detailed placement,-108.0,-193.4,20.8,not routed,not routed,
r06,crd_channel,RTL trial,detailed placement,0.0,0.0,16.2,not routed,not routed,14261
r06,jamun_crd,RTL trial,detailed placement,-25.8,-65.5,24.2,not routed,not routed,90135
r07,crd_channel,RTL trial,detailed placement,-19.1,-37.3,18.5,not routed,not routed,14454
r07,jamun_crd,RTL trial,detailed placement,-12.7,-12.7,25.7,not routed,not routed,90160
r08,crd_channel,RTL trial,detailed placement,0.0,0.0,18.2,not routed,not routed,14267
r08,jamun_crd,RTL trial,detailed placement,0.0,0.0,22.8,not routed,not routed,90161
r09,crd_channel,RTL,detailed placement,0.0,0.0,18.5,not routed,not routed,14268
r09,jamun_crd,RTL,detailed placement,-34.5,-34.5,25.8,not routed,not routed,89998
r11,crd_channel,RTL with hold queues,detailed placement,-46.6,-46.6,18.4,not routed,not routed,20681
r11,jamun_crd,RTL with hold queues,detailed placement,-11.6,-12.2,,not routed,not routed,114985
r12,jamun_crd,RTL with hold queues,"RTL simulation, workload with egress monitor",,,,not routed,not routed,
r13,crd_channel,RTL with hold queues,global route (probe),0.0,0.0,,0 edges (1109 mm),not routed,19172
r14,jamun_crd,RTL with hold queues,global route (probe),-38.4,-48.9,,0 edges (1336 mm),not routed,111393
r15,crd_channel,RTL frozen (0b6a5a5),"routed, repaired, full sign-off",0.0,0.0,met,0 short edges,0,20073
r16,jamun_crd,RTL frozen (0b6a5a5),global route (probes),,,,2830 tracks (best probe),not routed,
r17,jamun_crd,RTL frozen (0b6a5a5),"routed, repaired, partial sign-off",-48.1,,met,4116 tracks,3370,112310
r18,crd_channel,RTL frozen (0b6a5a5),"routed, repaired, full sign-off",-15.3,-22.0,3.1,5928 tracks (6 short edges),0,20284
r19,jamun_crd,top RTL after freeze (4c873de),"routed, repaired, sign-off without the constraint audit",-19.9,-57.9,met,438 tracks (38 short edges),0,112751
r20,crd_channel,RTL frozen (0b6a5a5),"routed, repaired twice, sign-off slack and electrical",0.0,0.0,10.4,9659 tracks (0 short edges),0,20110
r21,jamun_crd,top RTL after freeze (4c873de),"routed, repaired twice, whole sign-off",0.0,0.0,-2.6,539 tracks (13 short edges),0,112225
r22a,crd_channel,RTL frozen (0b6a5a5),"routed, repaired in four rounds at a 5 ps setup margin (layout tool's reading)",-37.4,,9.9,9245 tracks (0 short edges),0,
r22b,crd_channel,resynthesized with a 320 ps core reset budget,global route stopped (GRT-0232),,,,not routed,not routed,
r22,crd_channel,RTL frozen (0b6a5a5),"routed, repaired in four rounds at a 15 ps setup margin, sign-off slack and electrical",-3.6,,10.0,9245 tracks (0 short edges),0,20158
r23a,jamun_crd,top RTL after freeze (4c873de),"routed, repaired in four rounds at a 5 ps setup margin, whole sign-off",-1.1,-1.1,6.2,429 tracks (19 short edges),0,112323
r23b,jamun_crd,top RTL after freeze (4c873de),"routed, repaired in four rounds at a 15 ps setup margin (layout tool's reading)",-6.1,,6.1,429 tracks (19 short edges),0,
r24a,crd_channel,RTL frozen (0b6a5a5),"routed, repaired in four rounds with the clock skew step; slew repair split port nets (layout tool's reading)",-50.9,,11.3,not read,0,
r24b,crd_channel,RTL frozen (0b6a5a5),"routed, repaired in four rounds with port nets held; 3 output pins over the slew limit (layout tool's reading)",0.1,,11.2,not read,0,
r24,crd_channel,RTL frozen (0b6a5a5),"routed, repaired in one round with port nets held and output drivers sized, whole sign-off (SIGNOFF PASS)",2.5,0.0,11.3,not read,0,20098
r24a-top,jamun_crd,top RTL after freeze (4c873de),"routed, repaired in four rounds, 521 clock pins delayed in round 2 (layout tool's reading)",-21.9,,4.4,not read,0,
r24-top,jamun_crd,top RTL after freeze (4c873de),"routed, repaired in six rounds, whole sign-off (SIGNOFF OPEN, slack)",-9.4,-26.4,4.7,not read,0,14673
r25t-top,jamun_crd,top RTL after freeze (4c873de),"r24 routed top repaired by the layout tool's routed repair in three rounds (scratch, bc58c06, sign-off's extractor)",15.2,,4.2,not read,0,
r25,crd_channel,RTL frozen (0b6a5a5),"release run: r24's layout rebuilt byte for byte by make from an empty build folder at 840ce27; whole sign-off with the release bars at c252ce5 (SIGNOFF PASS); area is sign-off's cell area",2.5,0.0,11.3,not read,0,17447
r25-top,jamun_crd,top RTL after freeze (4c873de),"release run: built by make from an empty build folder at 840ce27, routed repair by the layout tool; whole sign-off with the release bars at c252ce5 (SIGNOFF PASS)",15.3,0.0,4.0,not read,0,14748
r26,crd_channel,RTL frozen (0b6a5a5),"release run: one make -j2 signoff from an empty build folder at 8c5dbe9 with the release bars (SIGNOFF PASS); layout the same byte for byte as r25; area is sign-off's cell area",2.5,0.0,11.3,not read,0,17447
r26-top,jamun_crd,top RTL after freeze (4c873de),"release run: one make -j2 signoff from an empty build folder at 8c5dbe9 with the release bars (SIGNOFF PASS); layout the same byte for byte as r25",15.3,0.0,4.0,not read,0,14748
r27,crd_channel,RTL frozen (0b6a5a5),"libraries picked in sorted order (b1db7af): make route-top from an empty build folder; final.def and final.v the same byte for byte as r26; sign-off not run",2.5,0.0,11.3,not read,0,17447
r27-top,jamun_crd,top RTL after freeze (4c873de),"libraries picked in sorted order (b1db7af): the same byte for byte as r26; flat timing the same as r26; sign-off not run",15.3,0.0,4.0,not read,0,14748
r28a,crd_channel,station queues (064ef9c),"crossbar with the station's beats parted by destination (WNS at global route): detailed route left 5,729 violations in its first pass and 86,258 after three repair rounds; stopped and taken back",-139.5,,,"8,933 at placement (scratch global route)","86,258",
r28p-top,jamun_crd,top RTL at e267698,"write ports in station order on the channel's placed views: placement and a scratch global route; 18,993 overflow at a 20% reserve, 613 with 10% on M3, M5 and M7",,,,"18,993 / 613",not routed,
r28,crd_channel,RTL frozen (0b6a5a5),"built by make at 192e99c; whole sign-off with --record (SIGNOFF PASS); figures equal the committed record; area is sign-off's cell area",2.5,0.0,11.3,not read,0,17447
r28-top,jamun_crd,top RTL at e267698,"write ports in station order, vertical layers at a 10% reserve, port window 30 ps; built by make at 192e99c, routed repair by the layout tool; whole sign-off with --record (SIGNOFF PASS)",12.2,0.0,5.1,"4,038 after the tree (global route)",0,14672
r29a-top,jamun_crd,top RTL at fffe814,"incremental placement after scan stitching timing-driven with the placer's repair passes, as r28: it diverged (HPWL 0.70 to 1.31 million um, 887 merge chain cells in the west strip), and the global route failed (GRT-0116); stopped",,,,"256,499 after the tree (global route)",not routed,
r29b-top,jamun_crd,top RTL at fffe814,"incremental pass wirelength-driven (c5a1a98): routed, but the routed repair left 1,677 endpoints failing; not used",-25.8,-9903.0,8.0,"412 after the tree (global route)",0,
r29c-top,jamun_crd,top RTL at fffe814,"no incremental pass (a0a4932): -44.1 ps at global route after repair, but the router left 56, 51 and 203 faults at the east edge after the first route and two reroutes; stopped",,,,"4,067 after the tree (global route)",203 (stopped),
r29-ch,crd_channel,RTL frozen (0b6a5a5),"built again from an empty build folder at a0a4932: DEF, LEF and views equal r28's byte for byte, GDS and SPEF differ only in their dates; the figures are r28's sign-off of the same layout; sign-off's function group passed again",2.5,0.0,11.3,not read,0,17447
r29-top,jamun_crd,top RTL at fffe814,"incremental pass timing-driven with the placer's repair passes held off (6ce36a3); routed repair by the layout tool; whole sign-off with --record: SIGNOFF FAIL, 28 passed, levels failed (the channel's report was r28's)",12.0,0.0,4.2,"291 after the tree (global route)",0,14800
r29-ch2,crd_channel,RTL frozen (0b6a5a5),"whole sign-off again on the layout of r28 with the new top in its bench, after the top's run; --record left runs/signoff.csv unchanged (SIGNOFF PASS)",2.5,0.0,11.3,not read,0,17447
r29-ch3,crd_channel,RTL frozen (0b6a5a5),"whole sign-off on the layout of r28 with the GDS merged again without dates (ab2a4f8) and the bench of f8267d0; --record left runs/signoff.csv unchanged (SIGNOFF PASS)",2.5,0.0,11.3,not read,0,17447
r29-top2,jamun_crd,top RTL at fffe814,"whole sign-off on the layout of r29 with the GDS merged again without dates, after r29-ch3: SIGNOFF FAIL, 28 passed; levels failed only because signoff/pending still held its row",12.0,0.0,4.2,"291 after the tree (global route)",0,14800
r29-top3,jamun_crd,top RTL at fffe814,"the same run with signoff/pending emptied: SIGNOFF PASS, 29 passed; --record left runs/signoff.csv unchanged",12.0,0.0,4.2,"291 after the tree (global route)",0,14800
r30,crd_channel,RTL frozen (0b6a5a5),"release run: one make -j2 signoff from an empty build folder at 0fc10c0 with the release bars (SIGNOFF PASS); layout the same byte for byte as r28's, GDS included; area is sign-off's cell area",2.5,0.0,11.3,not read,0,17447
r30-top,jamun_crd,top RTL at fffe814,"release run: one make -j2 signoff from an empty build folder at 0fc10c0 with the release bars (SIGNOFF PASS, 30 passed); layout the same byte for byte as r29's, GDS included",12.0,0.0,4.2,"291 after the tree (global route)",0,14800
