# Compares the die and core boxes of two databases (OUTLINE_START and
# OUTLINE_FINAL) and writes them to OUTLINE_REPORT. Exits with an error when
# a box differs or a database can't be read.
#
# It stands in for the outline item of sign-off's frozen check at the top's
# eco revision: that check, given the base's DEF as its start, takes the core
# box from the DEF's rows, which cover only the spine band of the top, while
# the database stores the whole core.

proc boxes {path} {
  if {![file readable $path]} {
    error "outline: can't read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "outline: no design in $path"
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set result {}
  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set coords {}
    foreach value [concat [$box ll] [$box ur]] {
      lappend coords [format %.3f [expr {double($value) / $dbu}]]
    }
    lappend result $name $coords
  }
  return $result
}

set start [boxes $::env(OUTLINE_START)]
set final [boxes $::env(OUTLINE_FINAL)]
set report [open $::env(OUTLINE_REPORT) w]
set changed 0
foreach name {die core} {
  set was [dict get $start $name]
  set is [dict get $final $name]
  if {$was eq $is} {
    puts $report "$name unchanged: $is"
  } else {
    puts $report "$name changed: was $was, is $is"
    incr changed
  }
}
puts $report "outline: $changed boxes changed"
close $report
puts [exec cat $::env(OUTLINE_REPORT)]
if {$changed} {
  error "outline: $changed boxes changed"
}
