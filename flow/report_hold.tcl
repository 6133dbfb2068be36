# Where the hold buffers of a routed level stand: each buffer by the pin that its chain feeds
# and by where the path into the chain starts

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The pins that a buffer's chain feeds: through further hold buffers, and through up to four
# levels of other gates, to registers, macros and ports.
proc end_class { inst } {
  set frontier [list $inst 0]
  set classes {}
  while { [llength $frontier] > 0 } {
    set frontier [lassign $frontier current depth]
    set net [output_net $current]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      lappend classes "output port"
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [is_hold $load] } {
        lappend frontier $load $depth
      } elseif { [$master isBlock] } {
        lappend classes "macro pin"
      } elseif { [$master isSequential] && $pin eq "SI" } {
        lappend classes "scan input"
      } elseif { [$master isSequential] } {
        lappend classes "register $pin"
      } elseif { $depth < 4 } {
        lappend frontier $load [expr { $depth + 1 }]
      } else {
        lappend classes "logic beyond four gates"
      }
    }
  }
  return [join [lsort -unique $classes] " + "]
}

# Where the path into a chain starts: back through buffers to a port, register, macro or gate.
proc start_class { inst } {
  set net [input_net $inst]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return "input port"
    }
    set source [driver $net]
    if { $source eq "NULL" } {
      return "undriven"
    }
    set master [$source getMaster]
    if { [$master isBlock] } {
      return "macro"
    }
    if { [$master isSequential] } {
      return "register"
    }
    if { ![is_buffer $source] } {
      return "gate"
    }
    set net [input_net $source]
  }
  return "undriven"
}

# The units whose pins a buffer's chain feeds: the first level of the end's instance name (the
# generate loop's name without its index), with the SRAM and the hardened blocks by their own
# name. A chain that feeds several units counts once under their joined names.
proc unit_of { inst } {
  set name [string map { \\ "" } [$inst getName]]
  if { [[$inst getMaster] isBlock] } {
    regsub {\.u_macro$} $name "" name
    regsub {\[[0-9]+\]} $name "" name
    return $name
  }
  set first [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $first "" first
  return $first
}

proc end_units { inst } {
  set frontier [list $inst 0]
  set units {}
  while { [llength $frontier] > 0 } {
    set frontier [lassign $frontier current depth]
    set net [output_net $current]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      lappend units "output port"
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if { [is_hold $load] } {
        lappend frontier $load $depth
      } elseif { [$master isBlock] || [$master isSequential] } {
        lappend units [unit_of $load]
      } elseif { $depth < 4 } {
        lappend frontier $load [expr { $depth + 1 }]
      }
    }
  }
  if { [llength $units] == 0 } {
    return "logic beyond four gates"
  }
  return [join [lsort -unique $units] " + "]
}

set ends [dict create]
set starts [dict create]
set units [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr total
  dict incr ends [end_class $inst]
  dict incr starts [start_class $inst]
  dict incr units [end_units $inst]
}
if { $total == 0 } {
  utl::error FLW 975 "No hold buffers found; the repair names them hold*."
}

set report [open $::env(REPORT).txt w]
puts $report "hold buffers $total"
foreach { kind count } [lsort -stride 2 -index 1 -integer -decreasing $ends] {
  puts $report [format "feeds  %5d  %s" $count $kind]
}
foreach { kind count } [lsort -stride 2 -index 1 -integer -decreasing $starts] {
  puts $report [format "starts %5d  %s" $count $kind]
}
foreach { kind count } [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $report [format "unit   %5d  %s" $count $kind]
}
close $report
puts [exec cat $::env(REPORT).txt]
