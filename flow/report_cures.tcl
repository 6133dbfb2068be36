# Nets that the global-route repair buffered, by class, on the routed top
#
# BUFFER_LIST names the buffers to count, one instance name a line (the global-route repair's
# buffers, written by the routing stage, or for an older build the difference of two stages'
# instance lists). Each group of listed buffers that hangs on one net of the netlist before the
# repair is one repaired net. The net's class comes from its ends, its length is the routed wire
# of the net and of its buffers' nets, and its layers are that wire's split by layer.

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set report $::env(REPORT).txt
file delete -force $report
set lines {}

proc fail { message } {
  utl::error FLW 981 $message
}

proc say { args } {
  lappend ::lines [format {*}$args]
}

if { ![file readable $::env(BUFFER_LIST)] } {
  fail "No buffer list $::env(BUFFER_LIST)."
}
set listed [dict create]
set handle [open $::env(BUFFER_LIST)]
foreach name [split [read $handle] "\n"] {
  if { $name ne "" } {
    dict set listed $name 1
  }
}
close $handle

# Outline: slices, SRAMs, corridor and region
set slices {}
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    if { [string match u_slice* [$inst getName]] } {
      lappend slices $inst
    } else {
      lappend srams $inst
    }
  }
}
if { [llength $slices] != 4 || [llength $srams] == 0 } {
  fail "Expected four slices and the top's SRAMs, found [llength $slices] and [llength $srams]."
}
set slice_y [tcl::mathfunc::min {*}[lmap slice $slices { [$slice getBBox] yMin }]]
set slice_x [tcl::mathfunc::min {*}[lmap slice $slices { [$slice getBBox] xMin }]]
set channel [expr { int($::env(CHANNEL_MAX) * $dbu / [[[lindex [$block getRows] 0] getSite] getWidth]) \
  * [[[lindex [$block getRows] 0] getSite] getWidth] }]
set region_east [expr { $slice_x - $channel }]

proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL" } {
      return $iterm
    }
  }
  fail "[$inst getName] has no output."
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" } {
      return $iterm
    }
  }
  fail "[$inst getName] has no input."
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  fail "Net [$net getName] has no driver."
}

proc is_listed { inst } {
  return [dict exists $::listed [$inst getName]]
}

# Routed wire of a net by layer, in database units
proc wire_of { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    fail "Net [$net getName] has no routed wire."
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers [dict create]
  set boxes {}
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $op == $odb::dbWireDecoder_PATH } {
      set last {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last ne {} } {
        set step [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
        dict incr layers [[$decoder getLayer] getName] $step
        lappend boxes [list {*}$last {*}$point]
      }
      set last $point
    } elseif { $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
               || $op == $odb::dbWireDecoder_VWIRE } {
      fail "Net [$net getName] has a wire form that this report does not measure (opcode $op)."
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [list $layers $boxes]
}

# Length in um of a net's wire over a block: the part of each segment inside the block's box
proc over { boxes block } {
  set box [$block getBBox]
  set total 0
  foreach segment $boxes {
    lassign $segment x0 y0 x1 y1
    set lx [expr { max(min($x0, $x1), [$box xMin]) }]
    set ux [expr { min(max($x0, $x1), [$box xMax]) }]
    set ly [expr { max(min($y0, $y1), [$box yMin]) }]
    set uy [expr { min(max($y0, $y1), [$box yMax]) }]
    if { $lx <= $ux && $ly <= $uy } {
      set total [expr { $total + ($ux - $lx) + ($uy - $ly) }]
    }
  }
  return $total
}

proc zone { x y } {
  if { $x < $::region_east } {
    return region
  }
  if { $y < $::slice_y } {
    return corridor
  }
  return channels
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Repaired nets: the net ahead of the first listed buffer of each chain
set roots [dict create]
dict for { name dummy } $listed {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  set current $inst
  while { 1 } {
    set driver [driver_of [[input_of $current] getNet]]
    if { [string match *dbBTerm* $driver] || ![is_listed [$driver getInst]] } {
      break
    }
    set current [$driver getInst]
  }
  dict lappend roots [[input_of $current] getNet] $inst
}
set found [tcl::mathop::+ 0 {*}[lmap {net insts} $roots { llength $insts }]]
if { $found == 0 && [dict size $listed] > 0 } {
  fail "None of the [dict size $listed] listed buffers is in the routed top."
}

# Ends of a repaired net: forward through the listed buffers
proc ends_of { net } {
  set nets {}
  set ends {}
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_listed $inst] } {
        lappend queue [[output_of $inst] getNet]
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ends $bterm
      }
    }
  }
  return [list $nets $ends]
}

proc pin_of { term } {
  if { [string match *dbBTerm* $term] } {
    return [list port [$term getName]]
  }
  return [list [[$term getInst] getName] [[$term getMTerm] getName] [$term getInst]]
}

# Class of a repaired net, first match:
#   channel link      slice output to another slice's lane input
#   slice lane input  top logic into a slice's lane input
#   slice lane output a slice's lane output into top logic
#   slice scan, reset a slice's scan, scan enable or reset pin at either end
#   SRAM pin          an SRAM pin at either end
#   over SRAM column  wire over a top SRAM
#   corridor          every end in the corridor east of the region
#   over slices       wire over a slice
#   region            the rest
proc class_of { driver ends boxes } {
  set pins [list [pin_of $driver]]
  foreach end $ends {
    lappend pins [pin_of $end]
  }
  lassign [lindex $pins 0] dinst dpin
  set from_slice [expr { [string match u_slice* $dinst] }]
  set to_lane 0
  set slice_control 0
  set sram 0
  foreach pin $pins {
    lassign $pin inst name
    if { [string match u_slice* $inst] && [regexp {^(desc_in|rec_in)} $name] && $pin ne [lindex $pins 0] } {
      incr to_lane
    }
    if { [string match u_slice* $inst] && [regexp {^(scan_|rst|reset)} $name] } {
      incr slice_control
    }
    if { $inst ne "port" && ![string match u_slice* $inst] && [[[$::block findInst $inst] getMaster] isBlock] } {
      incr sram
    }
  }
  if { $from_slice && $to_lane && [regexp {^(desc_out|rec_out)} $dpin] } {
    return "channel link"
  }
  if { $slice_control } {
    return "slice scan, reset"
  }
  if { $to_lane } {
    return "slice lane input"
  }
  if { $from_slice } {
    return "slice lane output"
  }
  if { $sram } {
    return "SRAM pin"
  }
  foreach sram $::srams {
    if { [over $boxes $sram] > 0 } {
      return "over SRAM column"
    }
  }
  set corridor 1
  foreach pin $pins {
    lassign $pin inst name master
    if { $inst eq "port" } {
      set corridor 0
      continue
    }
    if { [zone {*}[centre [$::block findInst $inst]]] ne "corridor" } {
      set corridor 0
    }
  }
  if { $corridor } {
    return corridor
  }
  foreach slice $::slices {
    if { [over $boxes $slice] > 0 } {
      return "over slices"
    }
  }
  return region
}

set classes { "channel link" "slice lane input" "slice lane output" "slice scan, reset" "SRAM pin"
  "over SRAM column" corridor "over slices" region }
foreach class $classes {
  set nets($class) 0
  set buffers($class) 0
  set lengths($class) {}
  set tally($class) [dict create]
}
dict for { root insts } $roots {
  lassign [ends_of $root] tree ends
  set layers [dict create]
  set boxes {}
  foreach net $tree {
    lassign [wire_of $net] net_layers net_boxes
    dict for { layer length } $net_layers {
      dict incr layers $layer $length
    }
    lappend boxes {*}$net_boxes
  }
  set class [class_of [driver_of $root] $ends $boxes]
  incr nets($class)
  incr buffers($class) [llength $insts]
  lappend lengths($class) [expr { [tcl::mathop::+ 0 {*}[dict values $layers]] / $dbu }]
  dict for { layer length } $layers {
    dict incr tally($class) $layer $length
  }
}

proc layer_split { tally } {
  set total [tcl::mathop::+ 0 {*}[dict values $tally]]
  if { $total == 0 } {
    return "-"
  }
  set text {}
  foreach { layer length } [lsort -stride 2 -index 1 -integer -decreasing $tally] {
    set share [expr { 100.0 * $length / $total }]
    if { $share >= 1 } {
      lappend text [format "%s %.0f%%" $layer $share]
    }
  }
  return [join $text ", "]
}

say "Repaired nets by class (buffers of %s: %d listed, %d in the routed top, on %d nets)" \
  [file tail $::env(BUFFER_LIST)] [dict size $listed] $found [dict size $roots]
say "  %-18s %6s %8s  %-28s %s" class nets buffers "routed um (median, max)" layers
foreach class $classes {
  if { $nets($class) == 0 } {
    say "  %-18s %6d %8d" $class 0 0
    continue
  }
  set sorted [lsort -real $lengths($class)]
  say "  %-18s %6d %8d  %-28s %s" $class $nets($class) $buffers($class) \
    [format "%.1f, %.1f" [lindex $sorted [expr { [llength $sorted] / 2 }]] [lindex $sorted end]] \
    [layer_split $tally($class)]
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
