run,level,variant,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
part-rows16-place,sbe_partition,base,3_place,-0.0030,-0.0138,-0.0037,,,19216.9,16 rows per cycle; 37043 instances; util 57.4 %; first synthesis 40684
part-rows8-place,sbe_partition,base,3_place,-0.0047,-0.0077,-0.0108,,,18621.8,8 rows per cycle; 28664 instances; util 54.2 %; SLVT 5.2 %; hold before tree
top-dev-place,sbe_engine,dev,3_place,0.0143,0.0,-0.0119,,,90418.3,temporary views of the 16-row partition; die 293.76 x 307.80 um
part-ci-place,sbe_partition,base,3_place,0.0454,0.0,-0.0094,,,18398.8,clean clone of commit fb875fb via make ci; outline 142.992 x 129.6 um; 31922 instances; util 58.6 %; SLVT 16.4 %; hold before tree
part-cts,sbe_partition,base,4_cts,0.0054,0.0,0.0120,,,,after the tree and hold repair (3663 hold buffers)
part-grt,sbe_partition,base,5_1_grt,,,,0,,,global route without overflow; 270736 um of wire
top-dev8-place,sbe_engine,dev,3_place,0.0458,0.0,-0.0123,,,,views of the 8-row partition made from its placed database
top-dev8-cts,sbe_engine,dev,4_cts,0.0034,0.0,-0.1025,,,,hold at FF not yet repaired (TNS -2.86 ns)
part-route1,sbe_partition,base,6_final,-0.0078,-0.0121,0.0003,0,5,18398.8,first routed partition; 5 M4 spacing markers where an SRAM's lowest pin meets the SRAM stacked below it; GDS streamed
part-cts2,sbe_partition,base,4_cts,0.0234,0.0,0.0194,,,,stacked SRAMs 96 nm apart; tree clusters of 20 um; repair margins 20 ps; 39733 cells after repair
part-grt2,sbe_partition,base,5_1_grt,0.0206,0.0,0.0164,0,,,278548 um of wire
part-route2,sbe_partition,base,6_final,0.0115,0.0,0.0119,0,0,18398.8,39914 instances; util 62.4 %; SLVT 13.6 %; state write data +387 ps
part-signoff1,sbe_partition,base,signoff,0.011514,0.0,0.010753,,0,18398.8,SIGNOFF FAIL on clocks only: clock slew 82.8 ps at TT on 8 of 5129 clock pins (limit 60); all other checks pass
part-route3,sbe_partition,base,6_final,0.0175,0.0,0.0130,0,0,18398.8,seven far clock leaves moved to their registers after the tree; flow rerun from the tree
top-dev9-place,sbe_engine,dev,3_place,0.1280,0.0,-0.0118,,,92490.9,views of the routed-partition rerun made from its placed database (ideal clocks); hold before tree (TNS -0.66 ns)
top-dev9-cts,sbe_engine,dev,4_cts,0.0195,0.0,0.0086,,,92490.9,views made from the partition's 4_cts.odb (insertion 261.6 ps at SS); 3351 hold buffers; hold met at the tree stage
top-dev9-grt,sbe_engine,dev,5_1_grt,0.0072,0.0,-0.0254,0,,92490.9,hold TNS -0.56 ns at 790 endpoints: taps of the east port-register gates hung on the root drove 200 um of clock wire and came 30 to 100 ps later at global route
top-dev10-cts,sbe_engine,dev,4_cts,0.0084,0.0,0.0094,,,92490.9,root-fed gates behind BUFx12f repeaters 50 um apart; 3525 hold buffers; not routed further
top-base1-place,sbe_engine,base,3_place,0.0913,0.0,-0.0118,,,92490.9,views of the first routed partition; hold before tree (TNS -0.77 ns)
top-base1-cts,sbe_engine,base,4_cts,0.0495,0.0,0.0095,,,92490.9,root-fed gates behind repeaters; SRAM clock pins on leaf copies; 4208 hold buffers; top registers 496.8 ps against partitions 490 ps at SS
top-base1-grt,sbe_engine,base,5_1_grt,0.0192,0.0,0.0117,0,,92490.9,693 more hold buffers at global route
top-base1-route,sbe_engine,base,5_route,0.0438,0.0,-0.0189,,0,92490.9,routed clean; final report stopped on an escaped underscore in tap names (STA-1670); figures from a separate extraction of 6_1_fill.odb: first repeater of each root feed 50 um out gave the root net long branches
top-base2-place,sbe_engine,base,3_place,0.0913,0.0,-0.0118,,,92490.9,hold margin 20 ps from here; hold before tree
top-base2-cts,sbe_engine,base,4_cts,0.0502,0.0,0.0157,,,92490.9,first repeater of each root feed beside the root; 7371 hold buffers; top registers 515.4 ps against partitions 507.1 to 507.9 ps at SS
top-base2-grt,sbe_engine,base,5_1_grt,0.0360,0.0,0.0197,0,,92490.9,261 more hold buffers
top-base2-final,sbe_engine,base,6_final,0.0418,0.0,0.0013,0,0,92490.9,routed clean; 7998 hold buffers; timed on the rebuilt partition's views (insertion 255.7 ps against the 253.7 ps balanced to) and merged with its GDS; fill to GDS run as ORFS steps after the fill-cell step failed on a hook edited mid-run
top-dev11-cts,sbe_engine,dev,4_cts,0.0062,0.0,0.0157,,,92490.9,dev flow from synthesis with the base-2 tree hook plus the common clock-leaf step (3 leaves moved); 7302 hold buffers at the 20 ps margin
top-dev11-grt,sbe_engine,dev,5_1_grt,0.0186,0.0,0.0198,0,,92490.9,same run at global route; 299 more hold buffers; not routed
part-signoff2,sbe_partition,base,signoff,0.017492,0.0,0.012982,,0,18398.8,on part-route3; SIGNOFF FAIL on clocks only: clock slew 133.9 ps at TT on 4 of 5129 pins (a stage-clock leaf of MAC slice 2 with registers spread over more than 20 um was not moved); all other checks pass
top-signoff1,sbe_engine,base,signoff,0.0418,0.0,0.0013,,0,92490.9,"on top-base2-final; SIGNOFF FAIL on structure (HTRANS[0] unread, since listed), electrical (data slew up to 348 ps on 28 pins against 320) and clocks (68.5 ps at TT on 2 pins); slack, LVS, IR, bench, gatesim, coverage, mutants pass"
flat-timing1,sbe_engine,base,flat,0.0231,0.0,0.0013,,,,flat top with four partition netlists and their SPEF; func and shift at SS and FF pass; +4.2 ps hold on the worst path across a partition edge
part-route4,sbe_partition,base,6_final,0.0213,0.0,0.0110,0,0,18398.8,every clock leaf farther than 20 um from the middle of its registers moved after the tree (10 leaves); 39982 instances; util 62.4 %; SLVT 13.6 %
part-signoff3,sbe_partition,fix,signoff,0.021338,0.0,0.011497,,0,18398.8,on part-route4 as variant fix; every check passes; clocks failed only on the stale pending row and record on the missing row of the variant
part-eco1-route,sbe_partition,eco,6_final,-0.1581,-1.1977,0.0017,,0,18398.8,wall code eco on a copy of part-route2; 188 cells added; 50 removed; 0 moved; 12 state write data registers miss setup (write_lane_b fanout unbuffered)
part-eco1-signoff,sbe_partition,eco,signoff,-0.15814,-1.198,0.001607,,0,18398.8,--only frozen;equiv;routing;slack;goals: frozen; equiv; routing and goals pass (eco_instances 188 of 300); slack fails
part-eco2-route,sbe_partition,eco,6_final,,,,,,18398.8,wall code eco on a sha-checked copy of part-route3; touched nets estimated in the start SPEF: touched endpoints -134.9 ps before repair and +22.0 ps setup / +17.4 ps hold after (estimates); 191 cells added; 2 hold buffers at each wall code input; detailed route stopped with DRT-1231 at 3 um and 6 um halos; no routed database
part-signoff4,sbe_partition,base,signoff,0.021338,0.0,0.011497,,0,18398.8,on part-route4 promoted to base; SIGNOFF PASS (27 checks pass)
part-scan1-cts,sbe_partition,scan,4_cts,0.0210,0.0,0.0177,,,18398.8,scan chains stitched again in clock-leaf order after the tree; hops between leaves 3103 to 443; 4698 hold buffers (scan hop 3998) against 6509 (5829) at part-route4's tree; 38037 instances; util 61.7 %
part-scan1-grt,sbe_partition,scan,5_1_grt,0.0211,0.0,0.0197,0,,18398.8,279111 um of wire; 4790 hold buffers
part-scan1-final,sbe_partition,scan,6_final,0.0167,0.0,0.0118,0,0,18398.8,38177 instances; util 61.7 %; 4790 hold buffers (scan hop 4075; SRAM 138; edge 487; other 90) against 6701 at part-route4; scan shift passes; not signed off
part-r16b,sbe_partition,base,6_final,0.0057,0.0,0.0106,0,0,18398.8,R16 RTL (32377 cells at synthesis); leaf split and scan re-stitch in clock-leaf order; 39996 instances; util 62.7 %; launch of the lane multipliers 100 ps late on the ungated register tree
part-signoff5,sbe_partition,base,signoff,0.005713,0.0,0.008167,,0,18398.8,on part-r16b; SIGNOFF FAIL on clocks (111.1 ps at TT on 2 pins: 3 registers hung on branch nets of the tree) and electrical (323.5 ps on 2 pins of a MAC slice 4 net against 320); record figures of the older run; 26 checks pass
top-r16-grt,sbe_engine,base,5_1_grt,0.0116,0.0,0.0200,0,,92490.9,on part-r16b views; leaf split and slew repair with 25 % margin after global route; chains 8 to 15 re-stitched; 6399 hold buffers at the tree
top-r16-final,sbe_engine,base,6_final,0.0275,0.0,-0.0045,0,0,92490.9,hold at FF fell from +20.0 ps at global route to -4.5 ps on 37 endpoints (partition up_data into the top's input registers)
top-signoff2,sbe_engine,base,signoff,0.041282,0.0,-0.004547,,0,92490.9,on top-r16-final; clock slew and data slew now pass; SIGNOFF FAIL on slack (hold -4.5 ps at FF on 37 endpoints) ir (2.87 % VDD and 2.95 % VSS against 2.25 at the partitions) and record; levels open (partition not passed)
part-r16c,sbe_partition,base,6_final,,,,0,,18398.8,part-r16b from global route with a 25 % slew margin in the repair after it; routed and streamed; not judged (its tree still had the 3 branch registers)
part-r16d,sbe_partition,base,4_cts,,,,,,18398.8,from the tree with registers on branch nets moved to leaves; started at the end of the session and not finished
top-close1-cts,sbe_engine,close,4_cts,0.0559,0.0,0.0179,,,92490.9,six spread clock leaves split (63 to 93 um) and two moved; 7619 hold buffers inserted
top-close1-grt,sbe_engine,close,5_1_grt,0.0206,0.0,0.0189,0,,92490.9,slew repair to a 25 % margin with the cells' limit on the whole design; 249 buffers in 137 nets; no pin over 240 ps at FF
top-close1-final,sbe_engine,close,6_final,0.0529,0.0,-0.0096,,0,92490.9,flow report with both corners; single-corner timing on own extraction: clock slew 42.8 ps at TT and no data slew over 320 ps and hold -4.0 ps at FF on scan hops into root-fed port registers
top-close2-cts,sbe_engine,close,4_cts,0.0559,0.0,0.0180,,,92490.9,as close 1 plus the scan re-stitch in clock-leaf order: hops between leaves 2121 to 339 (core_clk); 6166 hold buffers inserted
top-close2-grt,sbe_engine,close,5_1_grt,0.0219,0.0,0.0198,0,,92490.9,222 slew buffers in 122 nets and 893 hold buffers
top-close2-final,sbe_engine,close,6_final,0.0346,0.0,-0.0084,,0,92490.9,routed clean; 5960 hold buffers
top-close2-signoff,sbe_engine,close,signoff,0.034602,0.0,-0.008424,,,92490.9,on top-close2-final with clocks and electrical and slack only; data slew passes (268.1 ps worst); clock slew 60.72 ps at TT on 6 pins of clknet_leaf_38_core_clk (parent input slew 187 ps); hold fails on 2 scan hops into g_port[1]
part-eco4-route,sbe_partition,eco,6_final,,,,,0,18398.8,scripted eco on a sha-checked copy of part-route4 at 2 threads; 191 cells added; 50 removed; 0 moved; 234 touched nets routed again; round 1 stopped with DRT-1231 on u_update/delay_y[123]/SI in iteration 2 after 64 min; round 2 (235 nets) routed to 0 markers in 67 min but its database was deleted after a top-level return failed the session
part-eco5-route,sbe_partition,eco,6_final,0.0048,0.0,0.0105,,0,18398.8,round 2 of part-eco4 run again by hand with the exit fix (first attempt killed out of memory); 235 nets routed to 0 markers in 56 min at 2 threads; 0 antenna violations; worst setup on the new select (write_lane_b to state_write_data[47]); final report figures
part-eco5-signoff,sbe_partition,eco,signoff,0.004804,0.0,0.011717,,0,18398.8,--only frozen;equiv;routing;slack;goals: frozen (placement kept; 50 removed cells and 2 clock sinks excepted); equiv; routing and slack pass; goals unmeasured without placement (die 18532 um2 and eco_instances 191 of 300 measured in separate runs); sign-off counts 490 rerouted nets; scan shift passes (5131 flops)
top-hm1-final,sbe_engine,hm1,6_final,-0.0114,-0.0114,0.0004,0,,92490.9,top-r16's tree database routed again with 15 ps more hold margin at the 612 partition-edge capture registers after global route (1411 hold buffers there against 893); flow report setup -11.4 ps on the scan_out[0] port path
top-hm1-signoff,sbe_engine,hm1,signoff,0.003884,0.0,0.00044,,,92490.9,--only slack on top-hm1-final: passes; worst hold now an SRAM input (pump table wd_in) at FF; partition edge hold +24.3 ps at SS
r16c-electrical,sbe_partition,r16c,signoff,,,,,,18398.8,--only electrical on part-r16c (25 % slew margin after global route): 13 of 13 pass
part-clean1,sbe_partition,base,6_final,0.0064,0.0,0.0103,0,0,18398.8,clean make signoff from a fresh clone (commits to f2103cc); 38867 cells placed; util 62.3 %; SLVT 14.5 %
part-clean1-signoff,sbe_partition,base,signoff,0.00644,0.0,-0.004258,,0,18398.8,SIGNOFF FAIL: 26 passed; slack (hold -4.3 ps at FF scan_in[0] to u_seq/pass_p[13] SI) and electrical (slew 332.5 ps at FF on one 98-load net); clocks pass (33.1 ps); IR 0.41 %; 65.7 mW
top-clean1,sbe_engine,base,6_final,0.0421,0.0,0.0021,0,0,92490.9,clean run on part-clean1 views; partition-edge hold margin and partition-aligned M7 straps; 27468 cells; SLVT 13.7 %
top-clean1-signoff,sbe_engine,base,signoff,0.042146,0.0,0.004445,,0,92490.9,SIGNOFF FAIL on levels alone (partition failed); 28 passed incl. slack (hold +4.4 ps FF at an SRAM input) clocks electrical IR (1.94 % VDD and 2.18 % VSS) drc lvs; 290.5 mW
part-eco-clean1,sbe_partition,eco,eco_route,,,,,,18398.8,eco stage on part-clean1: 214 added 66 removed 0 moved; 259 touched nets; route rounds 1 to 3 stopped on DRT-1231 at scan inputs of MAC slice 1 and 5 registers (a new pin each round)
part-fix1,sbe_partition,base,6_final,0.0039,0.0,0.0161,0,,18398.8,part-clean1 from global route with a 40 % slew margin and 20 ps more hold margin at 201 data-port capture registers (283 slew buffers in 148 nets and 694 hold buffers at global route)
part-fix1-signoff,sbe_partition,base,signoff,0.00395,0.0,0.010632,,,18398.8,--only slack electrical clocks on part-fix1: all three pass
part-eco-clean1-all,sbe_partition,eco,6_final,,,,,0,18398.8,eco stage fallback on part-clean1 after three route rounds stopped on DRT-1231: all 38873 signal nets routed again from the edit's guides at 12 threads; 0 violations; placement of the edit kept (214 added 66 removed 0 moved)
part-eco-clean1-signoff,sbe_partition,eco,signoff,-0.015685,-0.0157,-0.013419,,,18398.8,--only frozen equiv routing slack electrical clocks goals placement: frozen equiv routing clocks goals pass (eco_instances 214); slack fails (setup -15.7 ps new select of bit 14; hold -13.4 ps at FF cfg_word[14] to wall_code_q) and electrical (351.1 ps at FF on the base's 98-load net)
top-eco-clean1,sbe_engine,eco,6_final,0.0421,0.0,0.0021,,,92490.9,top eco stage on part-eco-clean1-all views: abstracts equal in 431 shapes; wall code pins setup >= +552.0 ps and hold >= +36.7 ps; no cell changed
top-eco-clean1-signoff,sbe_engine,eco,signoff,,,,,,92490.9,--only frozen slack electrical clocks goals: slack electrical clocks pass; frozen stops with 'frozen.start is the final layout itself' (no cell changed); goals need the bench figures that the partial run did not make
part-clean2,sbe_partition,base,6_final,0.0039,0.0,0.0161,0,0,18398.8,clean run 2: fresh clone of a07b450; 39691 cells placed; util 62.9 %; SLVT 14.3 %
part-clean2-signoff,sbe_partition,base,signoff,0.00395,0.0,0.010632,,0,18398.8,SIGNOFF PASS: 28 passed; clock slew 33.3 ps; data slew 228.1 ps; IR 0.41 %; 65.9 mW
top-clean2,sbe_engine,base,6_final,0.0427,0.0,-0.0001,0,0,92490.9,clean run 2 on part-clean2 views; 28204 cells; SLVT 13.3 %
top-clean2-signoff,sbe_engine,base,signoff,0.040843,0.0,-0.000084,,0,92490.9,SIGNOFF FAIL: 27 passed; slack (hold -0.084 ps at FF on a scan input in u_best_vector) and clocks (60.48 ps at TT at the far end of clknet_leaf_2_core_clk); levels passes; IR 1.94 % VDD and 2.18 % VSS; 292.6 mW
flat-clean2,sbe_engine,base,flat,0.0086,0.0,-0.0008,,,92490.9,flat timing of top-clean2 and part-clean2: setup +8.6 ps at SS; hold -0.8 ps at FF on u_part3 up_data[38] into g_port[3].data_held[38] (+10.7 ps through the partition model)
part-eco-clean2,sbe_partition,eco,6_final,0.0131,0.0,0.0152,,0,18398.8,eco stage on part-clean2: 224 added 66 removed 1 moved 1 resized; one route round of 1760 nets (272 touched and 1488 joined away from their access points) to 0 violations; no fallback
part-eco-clean2-signoff,sbe_partition,eco,signoff,0.013136,0.0,0.009536,,0,18398.8,first run in make signoff: frozen fails on place4404 (sized up by the repair and moved); run again by hand with it excepted: SIGNOFF PASS 29 passed; eco_instances 225; nets_rerouted 1501
top-eco-clean2,sbe_engine,eco,6_final,0.0421,0.0,-0.0001,,,92490.9,top eco stage on part-eco-clean2 views: abstracts equal; wall code pins setup >= +415.4 ps and hold >= +132.3 ps; partition-pin paths hold >= +10.7 ps; no cell changed; database equals top-clean2's
flat-eco-clean2,sbe_engine,eco,flat,0.0178,0.0,-0.0004,,,92490.9,flat timing of top-eco-clean2 and part-eco-clean2 (by hand): setup +17.8 ps at SS; hold -0.4 ps at FF on a partition-edge capture and -0.08 ps on the base's scan input
top-eco-clean2-signoff,sbe_engine,eco,signoff,0.040843,0.0,-0.000084,,0,92490.9,by hand: SIGNOFF FAIL 26 passed; slack and clocks (the base's misses); structure (ahb_htrans[0] not listed in the eco config; listed since; --only structure passes); frozen open on the outline tool row; drc lvs ir levels pass
top-fix1,sbe_engine,fix,6_final,0.0427,0.0,-0.0001,0,,92490.9,route_eco.tcl on a copy of top-clean2 from its routed database: clknet_leaf_2_core_clk split and 21 hold buffers (12 ps partition-edge margin); 43 touched and 1130 named nets routed again to 0 violations
top-fix1-signoff,sbe_engine,fix,signoff,0.040973,0.0,0.002915,,,92490.9,--only slack clocks electrical routing equiv: all pass; hold +2.9 ps at FF; clock slew 33.2 ps at TT
flat-fix1,sbe_engine,fix,flat,0.0086,0.0,-0.0007,,,92490.9,flat timing of top-fix1 and part-clean2: hold -0.7 ps at FF on g_port[3].data_held[38] (the stage read +24.8 ps there with both corners loaded)
top-fix2,sbe_engine,fix,6_final,0.0433,0.0,0.0027,0,,92490.9,route_eco.tcl with 27 ps partition-edge margin: leaf split and 65 hold buffers at 53 endpoints; 120 touched and 1123 named nets routed again to 0 violations
flat-fix2,sbe_engine,fix,flat,0.0086,0.0,0.0029,,,92490.9,flat timing of top-fix2 and part-clean2: all four sessions pass; hold +2.9 ps at FF and +4.8 ps across partition edges
top-fix2-signoff,sbe_engine,fix,signoff,0.043629,0.0,0.002915,,0,92490.9,whole sign-off on top-fix2 with an uncommitted copy of the config named sbe_engine-fixtest: 29 passed incl. slack clocks electrical ir drc lvs levels mutants; only record fails (no recorded row for the copy's name); not a sign-off
part-clean4,sbe_partition,base,6_final,0.0039,0.0,0.0161,0,0,18398.8,clean run 4 (fresh clone of 39a22cc); same figures as part-clean2; 39691 cells; util 62.9 %
part-clean4-signoff,sbe_partition,base,signoff,0.00395,0.0,0.010632,,0,18398.8,SIGNOFF PASS: 28 passed; clock slew 33.3 ps; data slew 228.1 ps; IR 0.41 %; 65.9 mW
part-eco-clean4,sbe_partition,eco,6_final,0.0131,0.0,0.0152,,0,18398.8,eco stage on part-clean4: 224 added 66 removed 1 moved 1 resized; one route round of 1760 nets (272 touched and 1488 joined away from their access points) to 0 violations; no fallback
part-eco-clean4-signoff,sbe_partition,eco,signoff,0.013136,0.0,0.009536,,0,18398.8,SIGNOFF PASS: 29 passed; eco_instances 225; nets_rerouted 1501
top-clean4,sbe_engine,base,6_final,0.0433,0.0,0.0027,0,0,92490.9,clean run 4 on part-clean4 views; route_eco.tcl: leaf split and 65 hold buffers at 53 endpoints; 120 touched and 1123 named nets routed again to 0 violations; 28270 cells
top-clean4-signoff,sbe_engine,base,signoff,0.043629,0.0,0.002915,,0,92490.9,SIGNOFF FAIL 27 passed: slack and clocks fail only on their pending rows (nothing fails under them: remove the row); every item of the design passes; hold +2.9 ps FF; clock slew 33.3 ps TT; IR 1.94 % VDD 2.18 % VSS; 292.6 mW
flat-clean4,sbe_engine,base,flat,0.0086,0.0,0.0029,,,92490.9,flat timing of top-clean4 and part-clean4: all four sessions pass; hold +2.9 ps at FF and +4.8 ps across partition edges
top-eco-clean4,sbe_engine,eco,6_final,0.0433,0.0,0.0027,,,92490.9,top eco stage on part-eco-clean4 views: abstracts equal (431 shapes); no cell changed; database equals top-clean4's
flat-eco-clean4,sbe_engine,eco,flat,0.0178,0.0,0.0029,,,92490.9,flat timing of top-eco-clean4 and part-eco-clean4: all four sessions pass; setup +17.8 ps at SS; hold +2.9 ps at FF and +5.1 ps across partition edges
part-clean4-release,sbe_partition,base,release,0.00395,0.0,0.010632,,0,18398.8,signoff run --release on daddeaa with clean run 4's builds: SIGNOFF PASS 29 passed; record 18 of 18
part-eco-clean4-release,sbe_partition,eco,release,0.013136,0.0,0.009536,,0,18398.8,signoff run --release on daddeaa with clean run 4's builds: SIGNOFF PASS 30 passed; record 19 of 19; eco_instances 225
top-clean4-release,sbe_engine,base,release,0.043629,0.0,0.002915,,0,92490.9,signoff run --release on daddeaa with clean run 4's builds and no sbe_engine pending rows: SIGNOFF PASS 30 passed; record 20 of 20; clock slew 33.3 ps; IR 2.18 % VSS; 292.6 mW
top-eco-clean4-release,sbe_engine,eco,release,0.043015,0.0,0.002915,,0,92490.9,signoff run --release on daddeaa: SIGNOFF FAIL 30 passed; failed: frozen (outline tool row; a release allows no open row)
part-clean5,sbe_partition,base,6_final,0.0039,0.0,0.0161,0,0,18398.8,clean run 5 (fresh clone of a029b37); database equals part-clean4's (sha256 bef13c45d473); 39691 cells; util 62.9 %
part-clean5-signoff,sbe_partition,base,signoff,0.00395,0.0,0.010632,,0,18398.8,SIGNOFF PASS: 28 passed; clock slew 33.3 ps; data slew 228.1 ps; IR 0.41 %; 65.9 mW
part-eco-clean5,sbe_partition,eco,6_final,0.0131,0.0,0.0152,,0,18398.8,eco stage on part-clean5: 224 added 66 removed 1 moved; one route round of 1760 nets to 0 violations; database equals part-eco-clean4's (c62f4e523e37)
part-eco-clean5-signoff,sbe_partition,eco,signoff,0.013136,0.0,0.009536,,0,18398.8,SIGNOFF PASS: 29 passed; eco_instances 225; nets_rerouted 1501
top-clean5,sbe_engine,base,6_final,0.0433,0.0,0.0027,0,0,92490.9,clean run 5 on part-clean5 views; route_eco.tcl: leaf split and 65 hold buffers at 53 endpoints; 0 violations; DEF and netlist equal top-clean4's; database sha256 4b963818171d
top-clean5-signoff,sbe_engine,base,signoff,0.043629,0.0,0.002915,,0,92490.9,SIGNOFF PASS: 29 passed with no pending row; hold +2.9 ps FF; setup +43.6 ps SS; clock slew 33.3 ps TT; IR 1.94 % VDD 2.18 % VSS; 292.6 mW
flat-clean5,sbe_engine,base,flat,0.0086,0.0,0.0029,,,92490.9,flat timing of top-clean5 and part-clean5: all four sessions pass; hold +2.9 ps at FF and +4.8 ps across partition edges
top-eco-clean5,sbe_engine,eco,6_final,0.0433,0.0,0.0027,,,92490.9,top eco stage on part-eco-clean5 views: no cell changed; database equals top-clean5's
top-eco-clean5-signoff,sbe_engine,eco,signoff,0.043015,0.0,0.002915,,0,92490.9,SIGNOFF OPEN: 29 passed; open only on the frozen outline tool row
flat-eco-clean5,sbe_engine,eco,flat,0.0178,0.0,0.0029,,,92490.9,flat timing of top-eco-clean5 and part-eco-clean5: all four sessions pass; setup +17.8 ps at SS; hold +2.9 ps at FF and +5.1 ps across partition edges
part-clean5-release,sbe_partition,base,release,0.00395,0.0,0.010632,,0,18398.8,signoff run --release on 5b33977 with clean run 5's builds: SIGNOFF PASS 29 passed; record 18 of 18
part-eco-clean5-release,sbe_partition,eco,release,0.013136,0.0,0.009536,,0,18398.8,signoff run --release on 5b33977 with clean run 5's builds: SIGNOFF PASS 30 passed; record 19 of 19; frozen 7 of 7; eco_instances 225
top-clean5-release,sbe_engine,base,release,0.043629,0.0,0.002915,,0,92490.9,signoff run --release on 5b33977 with clean run 5's builds: SIGNOFF PASS 30 passed; record 20 of 20
top-eco-clean5-release,sbe_engine,eco,release,0.043015,0.0,0.002915,,0,92490.9,signoff run --release on 5b33977: SIGNOFF FAIL 30 passed; failed: frozen (outline tool row; a release allows no open row)
ci-0230375,all,base,ci,,,,,,,make ci in a fresh clone of 0230375 with an empty HOME beside two sign-off runs of 3 threads: passed in 1005 s; partition testbench and both wall-compare mutants included
top-eco1,sbe_engine,eco,signoff,0.043024,0.0,0.003176,,0,92490.9,edit of clean run 5's routed base top in the development build: 54 cells added 36 removed 0 moved; nets_rerouted 638; SIGNOFF FAIL 29 passed; failed: levels and record (the build's eco partition GDS had no sign-off run of its own there; runs/sbe_engine_eco.rst)
part-clean6,sbe_partition,base,6_final,0.0039,0.0,0.0161,0,0,18398.8,clean run 6 (fresh clone of 2985b3e); database equals part-clean2's (sha256 275831935c94); 39691 cells; util 62.9 %
part-clean6-signoff,sbe_partition,base,signoff,0.00395,0.0,0.010632,,0,18398.8,SIGNOFF PASS: 28 passed; figures equal part-clean5's
part-eco-clean6,sbe_partition,eco,6_final,0.0131,0.0,0.0152,,0,18398.8,eco stage on part-clean6: 224 added 66 removed 1 moved; one route round to 0 violations; database equals part-eco-clean2's (7cbad713413e)
part-eco-clean6-signoff,sbe_partition,eco,signoff,0.013136,0.0,0.009536,,0,18398.8,SIGNOFF PASS: 29 passed; eco_instances 225; nets_rerouted 1501
top-clean6,sbe_engine,base,6_final,0.0433,0.0,0.0027,0,0,92490.9,clean run 6 on part-clean6 views; 0 violations; DEF and netlist equal top-clean5's; database equals top-clean4's (cb236a2e248d)
top-clean6-signoff,sbe_engine,base,signoff,0.043629,0.0,0.002915,,0,92490.9,SIGNOFF PASS: 29 passed with no pending row; figures equal top-clean5's
flat-clean6,sbe_engine,base,flat,0.0086,0.0,0.0029,,,92490.9,flat timing of top-clean6 and part-clean6: all four sessions pass; hold +2.9 ps at FF and +4.8 ps across partition edges
top-eco-clean6,sbe_engine,eco,6_final,0.0427,0.0,0.0025,,0,92490.9,top eco stage on top-clean6 with part-eco-clean6 views: 2 registers changed; 54 added 36 removed 0 moved; one route round of 1295 nets to 0 violations; patch equal to top-eco1's; database sha256 3ff7f6c79691
top-eco-clean6-signoff,sbe_engine,eco,signoff,0.043024,0.0,0.003176,,0,92490.9,SIGNOFF PASS: 30 passed; frozen 7 of 7 from the base top's database; nets_rerouted 638; equiv and rtl pass
flat-eco-clean6,sbe_engine,eco,flat,0.0178,0.0,0.0032,,,92490.9,flat timing of top-eco-clean6 and part-eco-clean6: all four sessions pass; setup +17.8 ps at SS; hold +3.2 ps at FF and +5.1 ps across partition edges
ci-4dd0131,all,base,ci,,,,,,,.ci/run in a fresh clone of 4dd0131 with an empty HOME beside two release runs of 3 threads: passed in 713 s
part-clean6-release,sbe_partition,base,release,0.00395,0.0,0.010632,,0,18398.8,signoff run --release on 2985b3e with clean run 6's builds: SIGNOFF PASS 29 passed; record 18 of 18
part-eco-clean6-release,sbe_partition,eco,release,0.013136,0.0,0.009536,,0,18398.8,signoff run --release on 2985b3e with clean run 6's builds: SIGNOFF PASS 30 passed; record 19 of 19
top-clean6-release,sbe_engine,base,release,0.043629,0.0,0.002915,,0,92490.9,signoff run --release on 2985b3e with clean run 6's builds: SIGNOFF PASS 30 passed; record 20 of 20
top-eco-clean6-release,sbe_engine,eco,release,0.043024,0.0,0.003176,,0,92490.9,signoff run --release on 2985b3e with clean run 6's builds: SIGNOFF PASS 31 passed; record 20 of 20; frozen 7 of 7
part-r12,sbe_partition,base,signoff,0.012501,0.0,0.00553,,0,18398.8,dev run of the release 1.2 flow with tree margin 17 ps and power recovery at global route: SIGNOFF FAIL on slew (716 pins over 320 ps at SS; power recovery) and record; cells 5390.9 um2 with 3054 hold buffers; power 60.85 mW
top-r12a,sbe_engine,base,5_1_grt,0.0058,0.0,0.0140,,,,dev run on release 1.1 partition views with tree margin 18 ps and power recovery: cells 3584.2 um2 with 4761 hold buffers
top-r12b,sbe_engine,base,5_1_grt,0.0048,0.0,0.0140,,,,as top-r12a with tree margin 8 ps: cells 3570.3 um2 with 4579 hold buffers
ci-7961124,all,base,ci,,,,,,,.ci/run in a fresh clone of 7961124 with an empty HOME beside clean run 7: passed in 716 s
part-r12c,sbe_partition,base,5_1_grt,0.0145,0.0,0.0121,,,,tree and global route of clean run 7's placed partition with the tree's hold margin at 4 ps in place of 8: cells 5392.3 um2 (5400.5 at 8 ps) with 2861 hold buffers; 1446 at the tree and 1415 after global routing
top-r12c,sbe_engine,base,5_1_grt,0.0093,0.0,0.0100,,,,top-r12b's tree with power recovery then slew and setup repair after global routing: 381 slew buffers; cells 3669.9 um2
part-clean7,sbe_partition,base,signoff,0.005005,0.0,0.006657,,0,18398.8,clean run 7 (fresh clone of 7961124): SIGNOFF FAIL on the cell area goal only (5400.5 um2 against 5400); 2978 hold buffers; power 60.93 mW; SLVT 15.7 %
part-eco-clean7,sbe_partition,eco,signoff,-0.000845,-0.002117,0.006021,,0,18398.8,clean run 7: SIGNOFF FAIL on frozen (removed-cell list names release 1.1's place4404; place3724 removed now); setup -0.8 ps at 5 update-unit lane endpoints; cell area 5416.7 um2; power 60.94 mW; 227 added 67 removed 0 moved
top-clean7,sbe_engine,base,5_route,,,,,,,clean run 7: the stage on the routed top stopped with 684 endpoints under 3 ps at FF (limit 300); cells 3492.2 um2 at global route
top-r12d,sbe_engine,base,5_route,0.0099,0.0,0.0115,,,,top-clean7 built again from global routing in the clone with 15 ps more edge hold margin: the routed stage found 735 endpoints under 3 ps and stopped; cells 3493.8 um2 at global route
top-r12e,sbe_engine,base,5_route,,,,,,,top-r12d's routed top with the routed stage allowed 1500 buffers: 1157 hold buffers; cells 3578.5 um2 before its incremental route
ci-3bf32a5,all,base,ci,,,,,,,.ci/run in a fresh clone of 3bf32a5 with an empty HOME beside the dev top build: passed in 792 s
part-r12h,sbe_partition,base,signoff,0.013816,0.0,0.005136,,0,18398.8,release 1.2 build (inputs of aa84346; hold by need): signoff run --release SIGNOFF PASS; cells 5320.0 um2 with 1966 hold cells; power 60.66 mW; SLVT 16.2 %
part-eco-r12h,sbe_partition,eco,signoff,0.01091,0.0,0.004648,,0,18398.8,eco of part-r12h: SIGNOFF PASS in the record run and with --release (frozen 7 of 7); 228 added 67 removed 0 moved; cells 5336.3 um2; power 60.68 mW
top-r12h,sbe_engine,base,signoff,0.021593,0.0,0.002503,,0,92490.9,release 1.2 top on part-r12h (inputs of aa84346): SIGNOFF FAIL on ir (3.32 % VDD and 2.30 % VSS at the clock root between the middle SRAMs); clocks (68.8 ps at 8 best-vector registers) and electrical (347.9 ps at one delay cell); cells 3391.0 um2; engine 268.87 mW; routed stage 596 delay cells for 593 endpoints
top-eco-r12h,sbe_engine,eco,6_final,,,,,,,eco top of top-r12h built (75 added 36 removed 0 moved; the final stage swapped one delay cell); frozen 7 of 7 alone; no sign-off run
flat-r12h,sbe_engine,base,flat,0.0171,0.0,0.0025,,,,flat timing of top-r12h with part-r12h: PASS in both modes at SS and FF; hold across partition edges +8.5 ps
flat-eco-r12h,sbe_engine,eco,flat,0.0156,0.0,0.0022,,,,flat timing of top-eco-r12h with part-eco-r12h: PASS in both modes at SS and FF; hold across partition edges +8.2 ps
ci-8174cb5,all,base,ci,,,,,,,.ci/run in a fresh clone of 8174cb5 with an empty HOME beside sign-off and layout runs: failed on the probe build's 900 s limit
ci-7243367,all,base,ci,,,,,,,.ci/run in a fresh clone of 7243367 with an empty HOME beside sign-off and layout runs: passed in 1370 s
ci-aceb1f0,all,base,ci,,,,,,,.ci/run in a fresh clone of aceb1f0 with an empty HOME beside the top's layout build: passed in 1367 s
top-r12i-grt,sbe_engine,base,5_1_grt,-0.0033,-0.0077,-0.0055,0,,,top placed again with its own grid (M5 pairs at 2.0 um past each 5.4 um) and clock leaves split at macros (6 leaves); routed stage added 553 delay cells for 553 endpoints (547 partition-edge)
top-r12i-first,sbe_engine,base,signoff,0.013611,0.0,-0.000055,,0,92490.9,record run of the layout-bearing checks on top-r12i before the final stage's threshold swaps: hold at SS -0.06 ps on cpl_data[156]; IR 1.79 % VDD and 2.01 % VSS; clock slew 40.0 ps
top-r12i,sbe_engine,base,signoff,0.013611,0.0,0.0038,,0,92490.9,release 1.2 top on part-r12h (inputs of a56bf91): SIGNOFF PASS with --release (30 passed; record 20 of 20); final stage swapped 3 port buffers up and 2 buffers after a partition output down in threshold; cells 3439.3 um2; engine 269.10 mW; database 5b02b69580cc
flat-r12i-first,sbe_engine,base,flat,-0.0022,-0.0022,0.0038,,,,flat timing of top-r12i before the partition-output swaps with part-r12h: FAIL at SS on u_part3 scan_out[1] to the port scan_out[1] (sign-off through the view +14.3 ps)
flat-r12i,sbe_engine,base,flat,0.0094,0.0,0.0038,,,,flat timing of top-r12i with part-r12h: PASS in both modes at SS and FF; hold across partition edges +5.2 ps; worst setup u_part3 to the port scan_out[2] (sign-off +37.4 ps)
flat-eco-r12i,sbe_engine,eco,flat,0.0080,0.0,0.0034,,,,flat timing of top-eco-r12i with part-eco-r12h: PASS in both modes at SS and FF; hold across partition edges +4.9 ps
top-eco-r12i,sbe_engine,eco,signoff,0.014484,0.0,0.003391,,0,92490.9,eco top of top-r12i with part-eco-r12h views: 75 added 36 removed 0 moved; SIGNOFF PASS with --release (31 passed; record 20 of 20; frozen 7 of 7); cells 3443.8 um2; engine 269.18 mW; database 29fb34c12dfc
ci-bea90f0,all,base,ci,,,,,,,.ci/run in a fresh clone of bea90f0 (tag v1.2) with an empty HOME: passed in 1017 s
probes-22bit,sbe_engine,base,probes,,,,,,,tb/run_probes.py on the RTL of v1.2 with the probe holding the limit in 22 bits: PASS all 11 runs (tolerance included; decision loop 6 registers in every pass; 84 restores compared; 281 to 1572 late first stages a run)
ci-9244091,all,base,ci,,,,,,,.ci/run in a fresh clone of 9244091 with an empty HOME: passed in 825 s (probe runs over all 11 runs)
