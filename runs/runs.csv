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
