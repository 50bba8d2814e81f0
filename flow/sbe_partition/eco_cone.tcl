yosys -import

foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}
read_verilog -defer $::env(RESULTS_DIR)/1_synth.v
hierarchy -check -top $::env(DESIGN_NAME)
setattr -mod -unset keep_hierarchy
scratchpad -set flatten.separator /
flatten

# changed registers
# In ECO_REGISTERS a bracket of a name is matched by ?, because yosys reads
# [ ] as a character class, and a class lists its characters: yosys takes
# no ranges.
set patterns {}
foreach pattern $::env(ECO_REGISTERS) {
  lappend patterns "c:$pattern"
}
select -set registers {*}$patterns
set registers [tee -q -s result.string select -list @registers]
if {[llength $registers] != $::env(ECO_REGISTER_COUNT)} {
  error "eco cone: [llength $registers] registers match ECO_REGISTERS, not $::env(ECO_REGISTER_COUNT)"
}
setattr -set keep 1 @registers

# input cones, back to other registers and ports
set flops {}
foreach drive {1 2 3} {
  foreach vt {L R SL} {
    lappend flops DFFHQNx${drive}_ASAP7_75t_$vt
  }
}
select -set inputs @registers %ci1:+\[D\]
select -set cone @inputs %ci*:-[join $flops ,]\[D,CLK\]

set stray [tee -q -s result.string select -list @cone t:ICG* t:DHL* %u t:DLL* %u t:fake* %u %i]
if {[llength $stray]} {
  error "eco cone: reaches clock gates, latches or macros: [lrange $stray 0 4]"
}

delete c:* @cone @registers %u %d
tee -o $::env(REPORTS_DIR)/eco_cone_stat.txt stat
write_blif -cname -conn -impltf $::env(OBJECTS_DIR)/eco_cone.blif
