# Macro legality and supply connection of a placed database, for CI after
# global placement. Reads CHECK_DB; exits 1 on a failure, 2 when it cannot run.
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "macro and supply check: no database in CHECK_DB"
  exit 2
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "macro and supply check: $::env(CHECK_DB) holds no block"
  exit 2
}
set core [$block getCoreArea]

# macros: fixed, inside the core, apart from each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] > 0}] "[llength $macros] macros found"
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict [expr {$inside && $fixed}] "[$inst getName] inside the core and fixed ([$inst getPlacementStatus])"
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
verdict [expr {![llength $overlaps]}] "no macros overlap[expr {[llength $overlaps] ? ", not [lrange $overlaps 0 3]" : ""}]"

# supply pins of every instance on a supply net
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {$supply_pins > 0 && ![llength $loose]}] "$supply_pins supply pins on supply nets[expr {[llength $loose] ? ", not [llength $loose]: [lrange $loose 0 3]" : ""}]"

# each supply net has a grid
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    verdict [expr {[llength [$net getSWires]] > 0}] "supply net [$net getName] has a grid"
  }
}

if {$failures} {
  puts "macro and supply check: $failures failed"
  exit 1
}
puts "macro and supply check: passed"
exit 0
