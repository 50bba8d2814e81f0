# Netlist of the top alone for the early sign-off run in CI. The partitions
# stay black boxes with their RTL ports, because their views come only from
# the partition's full flow.
yosys -import

set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(EARLY_NETLIST)
set work [file dirname $out]

# liberty, unzipped once into the work folder
set libs {}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*] {
  if {[string match *.gz $lib]} {
    set plain $work/[file rootname [file tail $lib]]
    if {![file exists $plain]} {
      exec gunzip -c $lib > $plain
    }
    lappend libs $plain
  } else {
    lappend libs $lib
  }
}
set merged $work/cells_rvt_ss.lib
foreach lib $libs {
  read_liberty -lib $lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# design
set files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $root/designs/sbe_engine.json]
set paths {}
foreach file $files {
  lappend paths $root/$file
}
read_slang --top sbe_engine {*}$paths
blackbox sbe_partition
hierarchy -top sbe_engine

# mapping
synth -top sbe_engine -flatten
set seq [lsearch -inline -all $libs *SEQ*]
dfflibmap -liberty [lindex $seq 0]
set abc_args {}
foreach lib $libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
write_verilog -noattr -noexpr $out
