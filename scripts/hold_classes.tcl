# Usage: HOLD_DB=build/LEVEL/VARIANT/results/6_final.odb \
#          openroad -no_init -no_splash -threads 1 -exit scripts/hold_classes.tcl
#
# A hold buffer is an instance named hold<N>, the name that the resizer's
# hold repair gives (RSZ-0032), cts_hop_<N>, grt_hop_<N>, cts_hold_<N> and
# grt_hold_<N> from the repair by need (flow/common/hold_hops.tcl), or route_hold_<N>
# from the top's route eco
# stage, on a master with one input and one output. The resizer puts a
# buffer into the module of its load, so hold<N> may carry a hierarchical
# prefix (u_state/hold4549).
# The repair strings them output to input, so each chain is followed up to
# the cell or port that drives its head and down to the pins that its last
# buffers drive. Plain buffers on either side, such as the port buffers,
# are looked through. Each buffer takes the first class that fits the pins
# below it and the source above its chain:
#
#   scan hop        an SI pin of a scan register, fed from a register's Q or QN
#   SRAM input      an input pin of an SRAM
#   partition edge  a port, or a pin of a partition macro, at either end
#   other           the rest
#
# Exits 1 when the database holds no hold buffer or a hold-named instance
# is no buffer, and 2 when the database cannot be read.

if {![info exists ::env(HOLD_DB)] || $::env(HOLD_DB) eq ""} {
  puts "ERROR: HOLD_DB names no database"
  exit 2
}
if {![file readable $::env(HOLD_DB)]} {
  puts "ERROR: cannot read $::env(HOLD_DB)"
  exit 2
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR: $::env(HOLD_DB) holds no design"
  exit 2
}
puts "hold buffers of [$block getName] in $::env(HOLD_DB)"

proc is_sram {master} {
  return [regexp {^fake(ram|regfile)} [$master getName]]
}

proc single_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return {}
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$|^route_hold_[0-9]+$|(^|/)(cts|grt)_(hop|hold)_[0-9]+$} [$inst getName]]
}

proc is_plain_buffer {inst} {
  return [expr {![is_hold $inst] && [string match BUF* [[$inst getMaster] getName]]}]
}

# what drives a net: port, register, partition, sram, logic or nothing
proc source_kind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [expr {[is_sram $master] ? "sram" : "partition"}]
    }
    if {[$master isSequential] && [[$driver getMTerm] getName] in {Q QN}} {
      return register
    }
    if {![is_hold $inst] && ![is_plain_buffer $inst]} {
      return logic
    }
    set net [[lindex [single_pins $inst] 0] getNet]
  }
  return none
}

# the pins that a net reaches past hold and plain buffers
proc sink_kinds {net} {
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_hold $inst] || [is_plain_buffer $inst]} {
      set output [[lindex [single_pins $inst] 1] getNet]
      if {$output ne "NULL"} {
        lappend kinds {*}[sink_kinds $output]
      }
    } elseif {[$master isBlock]} {
      lappend kinds [expr {[is_sram $master] ? "sram" : "partition"}]
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
      lappend kinds scan_in
    } else {
      lappend kinds other
    }
  }
  return [lsort -unique $kinds]
}

# clock leaf of a register, the driver of its clock net
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# the register whose Q or QN drives a net, past buffers
proc source_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![is_hold $inst] && ![is_plain_buffer $inst]} {
      return ""
    }
    set net [[lindex [single_pins $inst] 0] getNet]
  }
  return ""
}

# the scan registers below a net, past hold buffers
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      lappend loads {*}[scan_loads [[lindex [single_pins $inst] 1] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    }
  }
  return $loads
}

# hold buffers and chain heads
set holds {}
set heads {}
set others 0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr instances
  if {![is_hold $inst]} {
    continue
  }
  set pins [single_pins $inst]
  if {![llength $pins]} {
    puts "ERROR: [$inst getName] ([$master getName]) is named as a hold buffer but is no buffer"
    exit 1
  }
  lappend holds $inst
  set input [[lindex $pins 0] getNet]
  set head 1
  if {$input ne "NULL"} {
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
        set head 0
      }
    }
  }
  if {$head} {
    lappend heads $inst
  }
}
if {![llength $holds]} {
  puts "ERROR: no instance named hold<N> in $::env(HOLD_DB), so hold repair has not run or names its buffers otherwise"
  exit 1
}

# classes, buffer by buffer within each chain
set classes {scan_hop sram_input partition_edge other}
set labels {scan_hop "scan hop" sram_input "SRAM input" partition_edge "partition edge" other other}
set buffers [dict create]
set chains [dict create]
foreach class $classes {
  dict set buffers $class 0
  dict set chains $class 0
}
set mixed 0
set longest 0
set hops_within 0
set hops_between 0
set buffers_within 0
set buffers_between 0
foreach head $heads {
  set head_input [[lindex [single_pins $head] 0] getNet]
  set source [source_kind $head_input]
  set pending [list $head]
  set chain_classes {}
  set length 0
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    incr length
    set output [[lindex [single_pins $inst] 1] getNet]
    set sinks [expr {$output eq "NULL" ? {} : [sink_kinds $output]}]
    if {"scan_in" in $sinks && $source eq "register"} {
      set class scan_hop
    } elseif {"sram" in $sinks} {
      set class sram_input
    } elseif {$source in {port partition} || "port" in $sinks || "partition" in $sinks} {
      set class partition_edge
    } else {
      set class other
    }
    if {[llength [lsearch -all -not -exact $sinks scan_in]] && "scan_in" in $sinks} {
      incr mixed
    }
    dict incr buffers $class
    if {$class ni $chain_classes} {
      lappend chain_classes $class
    }
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
          lappend pending [$iterm getInst]
        }
      }
    }
  }
  set longest [expr {max($longest, $length)}]
  foreach class $chain_classes {
    dict incr chains $class
  }

  # scan hops, within one clock leaf or between two
  if {"scan_hop" in $chain_classes} {
    set from [source_register $head_input]
    foreach load [scan_loads [[lindex [single_pins $head] 1] getNet]] {
      if {[clock_leaf $from] eq [clock_leaf $load]} {
        incr hops_within
        incr buffers_within $length
      } else {
        incr hops_between
        incr buffers_between $length
      }
    }
  }
}

# every scan hop, buffered or not
set all_within 0
set all_between 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set from [source_register [[$inst findITerm SI] getNet]]
  if {$from eq ""} {
    continue
  }
  if {[clock_leaf $from] eq [clock_leaf $inst]} {
    incr all_within
  } else {
    incr all_between
  }
}

# report
set total [llength $holds]
puts [format "%-16s %8s %7s %7s" class buffers share chains]
foreach class $classes {
  puts [format "%-16s %8d %6.1f%% %7d" [dict get $labels $class] [dict get $buffers $class] \
    [expr {100.0 * [dict get $buffers $class] / $total}] [dict get $chains $class]]
}
puts [format "%-16s %8d %6.1f%% %7d" total $total 100.0 [llength $heads]]
puts [format "hold buffers are %.1f %% of %d instances (fill, decap, taps and endcaps left out)" \
  [expr {100.0 * $total / $instances}] $instances]
puts "longest chain $longest buffers; $mixed buffers drive an SI pin and other pins, and count as scan hops when fed from a register"
puts "scan hops: $all_within within one clock leaf, $all_between between leaves"
puts "buffered scan hops: $hops_within within one clock leaf ($buffers_within buffers), $hops_between between leaves ($buffers_between buffers)"
puts [format "hold_classes: %d scan hop, %d SRAM input, %d partition edge, %d other, %d total" \
  [dict get $buffers scan_hop] [dict get $buffers sram_input] [dict get $buffers partition_edge] \
  [dict get $buffers other] $total]
