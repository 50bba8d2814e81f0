yosys -import

foreach lib $::env(ECO_LIBERTY) {
  read_liberty -lib $lib
}
read_verilog -defer $::env(ECO_NETLIST)
hierarchy -check -top $::env(DESIGN_NAME)
setattr -mod -unset keep_hierarchy
scratchpad -set flatten.separator /
flatten
write_blif -cname -conn -impltf $::env(ECO_BLIF)
