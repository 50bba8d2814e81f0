# The top's grid is the common one up to M6 in the spine, with a mesh on M7
# to M9 over the whole die. Bumps feed the M9 straps.
set pdn_pin_layers {M9}
set pdn_macro_masters {fakeregfile_128x64 fakeram7_256x32}

source $::env(PROJECT_ROOT)/flow/common/pdn.tcl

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
# Their supply pins are M6 rails across the whole block. The M7 straps of the
# mesh cross them, so the grid only adds the vias.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells sbe_partition \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
