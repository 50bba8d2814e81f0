# The partition's grid ends on M6, where its supply pins are. The top joins
# them from M7 in a grid of its own.
set pdn_pin_layers {M6}
set pdn_macro_masters {fakeram_256x64 fakeregfile_128x64}

source $::env(PROJECT_ROOT)/flow/common/pdn.tcl
