run,level,variant,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
part-rows16-place,sbe_partition,base,3_place,-0.0030,-0.0138,-0.0037,,,19216.9,16 rows per cycle; 37043 instances; util 57.4 %; first synthesis 40684
part-rows8-place,sbe_partition,base,3_place,-0.0047,-0.0077,-0.0108,,,18621.8,8 rows per cycle; 28664 instances; util 54.2 %; SLVT 5.2 %; hold before tree
top-dev-place,sbe_engine,dev,3_place,0.0143,0.0,-0.0119,,,90418.3,temporary views of the 16-row partition; die 293.76 x 307.80 um
