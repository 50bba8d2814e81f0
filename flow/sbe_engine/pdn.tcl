# The top's grid: the partition's rails and straps up to M6 in the spine,
# with a mesh on M7 to M9 over the whole die. Bumps feed the M9 straps.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps
# The rows between the two position SRAMs run from x 141.858 to 148.608 um.
# With the partition's M5 offset of 0.3 um, their only M5 pair stood at
# 146.04 um, 4.2 um from the rows' west end, and the tree's root buffer
# with the 32 tap buffers of the best vector's clock gates, legalized
# together at that end, read 23.2 mV on VDD and 16.1 mV on VSS (top-r12h).
# At 2.0 um a pair stands within 0.6 um of each end of those rows, and no
# row of the spine ends more than 2.7 um from a pair (4.5 um before).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their VDD and VSS pins are M4 rails across the whole macro, as in the
# partition, so M5 straps at twice the core density cross them and drop
# onto the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# mesh
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Default via arrays break the deck's cut spacing on V6 and on V8, so both
# connections take an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M6 rails across the whole block. Over each partition
# the M7 straps belong to the partition's grid, at the mesh's width and pitch
# but placed from the partition's own outline, so that one VDD and VSS pair
# stands 0.544 um either side of its centre line. The IR analysis takes a
# partition's current into each of its rails at that line (one node a rail at
# the centre's x); with the die's M7 pitch the west partitions' line fell
# 4 um from the nearest strap, the east ones' 0.1 um, and the west pair read
# 20.1 mV against the east pair's 11.2 mV (top-signoff2). On the routed
# top-r16-final with only the partitions' current and the M9 straps fed
# everywhere (an exploration, not sign-off's bump model), the aligned straps
# took the worst partition from 13.9 to 7.1 mV on VDD and 15.8 to 7.0 mV on
# VSS.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells sbe_partition \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 6.152
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
