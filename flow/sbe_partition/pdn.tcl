# The partition's grid ends on M6, where its supply pins are. The top joins
# them from M7 in a grid of its own.
set pdn_pin_layers {M6}
set pdn_macro_masters {fakeram_256x64 fakeregfile_128x64}

source $::env(PROJECT_ROOT)/flow/common/pdn.tcl

# With M5 straps 5.4 um apart the rails between them dropped 1 % of the
# supply under the clock buffers, so the partition adds a strap pair midway.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
