# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both have CLK, D and QN
# with QN = !D, so functional nets move over unchanged. SI stays open until
# the chains are stitched after global placement, and SE goes to the scan
# enable port now.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set enable_net [$enable_port getNet]

set swapped 0
set unswappable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    lappend unswappable "[$inst getName] ($master_name)"
  }
}

# full scan: a register without a scan twin would be left out of every chain
if {[llength $unswappable]} {
  utl::error FLW 902 "no scan equivalent for [llength $unswappable] registers, first [lrange $unswappable 0 4]"
}
utl::info FLW 903 "scan swap: $swapped registers now SDFH"
