# Bus figures of the routed top, for the bus plan

source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(BUS_CASE_DB)] && $::env(BUS_CASE_DB) ne "" } {
  # a bad input of tests/cases, written from the routed top
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(BUS_CASE_DB)
  read_sdc $::env(RESULTS_DIR)/6_final.sdc
} else {
  load_design 6_final.odb 6_final.sdc
}

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set report $::env(REPORT).txt
file delete -force $report
set lines {}

proc fail { message } {
  utl::error FLW 980 $message
}

proc say { args } {
  lappend ::lines [format {*}$args]
}

proc um { value } {
  return [expr { $value / $::dbu }]
}

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if { $count == 0 } {
    fail "Median of an empty list."
  }
  set middle [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $sorted $middle]
  }
  return [expr { ([lindex $sorted [expr { $middle - 1 }]] + [lindex $sorted $middle]) / 2.0 }]
}

proc spread { values } {
  if { [llength $values] == 0 } {
    fail "Range of an empty list."
  }
  return [format "%.2f to %.2f (median %.2f)" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [median $values]]
}

# Names as written in the netlist, without the database's escapes
proc display { name } {
  return [string map { \\ "" } $name]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc counts { tally } {
  set text {}
  foreach key [lsort -dictionary [dict keys $tally]] {
    lappend text "[dict get $tally $key] $key"
  }
  return [join $text ", "]
}

# Outline
set slices {}
for { set index 0 } { $index < 4 } { incr index } {
  set slice [$block findInst u_slice$index]
  if { $slice eq "NULL" } {
    fail "No instance u_slice$index."
  }
  lappend slices $slice
}
set core [$block getCoreArea]
set slice_y [[[lindex $slices 0] getBBox] yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr { int($::env(CHANNEL_MAX) * $dbu / $site_width) * $site_width }]
set region_east [expr { [[[lindex $slices 0] getBBox] xMin] - $channel }]

say "Outline"
say "  die %.3f x %.3f um, core from y = %.3f um" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]] \
  [um [$core yMin]]
say "  top region up to x = %.3f um" [um $region_east]
foreach slice $slices {
  set box [$slice getBBox]
  say "  %s at x = %.3f, y = %.3f um, %.3f x %.3f um" [$slice getName] [um [$box xMin]] [um [$box yMin]] \
    [um [$box dx]] [um [$box dy]]
}
say "  corridor y = %.3f to %.3f um (%.3f um)" [um [$core yMin]] [um $slice_y] [um [expr { $slice_y - [$core yMin] }]]
set corridor_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] == [$core yMin] && [$box yMax] == $slice_y } {
    say "  placement blockage (%s) in the corridor from x = %.3f to %.3f um" \
      [expr { [$blockage isSoft] ? "soft" : "hard" }] [um [$box xMin]] [um [$box xMax]]
    incr corridor_blockages
  }
}
if { $corridor_blockages == 0 } {
  fail "No placement blockage in the corridor."
}

# Zones
# A point is in the region west of u_slice0's channel, in a channel or over a slice, and in the
# corridor when it is below the slices.
proc zone { x y } {
  if { $x < $::region_east } {
    return region
  }
  set column "channel west of u_slice0"
  set index 0
  foreach slice $::slices {
    set box [$slice getBBox]
    if { $x < [$box xMin] } {
      break
    }
    incr index
    if { $x < [$box xMax] } {
      set column [$slice getName]
      break
    }
    if { $index < [llength $::slices] } {
      set column "channel west of u_slice$index"
    } else {
      set column "channel east of u_slice[expr { $index - 1 }]"
    }
  }
  if { $y < $::slice_y } {
    return "corridor under $column"
  }
  if { [string match u_slice* $column] } {
    return "over $column"
  }
  return $column
}

proc inst_zone { inst } {
  return [zone {*}[centre $inst]]
}

# Coarse part of the top: region, channels, or the corridor west of, under or beyond u_slice0
proc part_of { inst } {
  lassign [centre $inst] x y
  if { $x < $::region_east } {
    return region
  }
  if { $y >= $::slice_y } {
    return channels
  }
  set box [[lindex $::slices 0] getBBox]
  if { $x < [$box xMin] } {
    return "corridor west of u_slice0"
  }
  if { $x < [$box xMax] } {
    return "corridor under u_slice0"
  }
  return "corridor beyond u_slice0"
}

# Cells
proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [string match INV* [[$inst getMaster] getName]]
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

proc pin_name { term } {
  if { [string match *dbITerm* $term] } {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [$term getName]
}

proc slice_pin { slice name } {
  set iterm [$slice findITerm $name]
  if { $iterm eq "NULL" } {
    fail "[$slice getName] has no pin $name."
  }
  return $iterm
}

proc pin_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    fail "[pin_name $iterm] is not connected."
  }
  return $net
}

# Wire of a net
# Lengths are the centre lines between the path points of the net's routed wire, summed by
# layer. Vias add no length and are counted on their own.
proc wire_of { net } {
  if { [info exists ::wires($net)] } {
    return $::wires($net)
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    fail "Net [$net getName] has no routed wire."
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers [dict create]
  set vias 0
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
      }
      set last $point
    } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      incr vias
    } elseif { $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
               || $op == $odb::dbWireDecoder_VWIRE } {
      fail "Net [$net getName] has a wire form that this report does not measure (opcode $op)."
    }
  }
  odb::delete_dbWireDecoder $decoder
  set ::wires($net) [list $layers $vias]
  return $::wires($net)
}

proc net_length { net } {
  set layers [lindex [wire_of $net] 0]
  return [um [tcl::mathop::+ 0 {*}[dict values $layers]]]
}

proc add_layers { tally nets } {
  foreach net $nets {
    dict for { layer length } [lindex [wire_of $net] 0] {
      dict incr tally $layer $length
    }
  }
  return $tally
}

proc layer_split { tally } {
  set total [tcl::mathop::+ 0 {*}[dict values $tally]]
  if { $total == 0 } {
    fail "No routed wire to split by layer."
  }
  set text {}
  foreach { layer length } [lsort -stride 2 -index 1 -integer -decreasing $tally] {
    set share [expr { 100.0 * $length / $total }]
    if { $share >= 0.5 } {
      lappend text [format "%s %.0f%%" $layer $share]
    }
  }
  return [join $text ", "]
}

# Paths through buffers and inverters
# forward from a net to the pins that are not on a buffer or an inverter
proc trace_forward { net } {
  set nets {}
  set repeaters {}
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
      if { [is_repeater $inst] } {
        lappend repeaters $inst
        set next [[output_of $inst] getNet]
        if { $next eq "NULL" } {
          fail "[$inst getName] drives nothing."
        }
        lappend queue $next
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
  return [list $nets $repeaters $ends]
}

# back from a net to the first driver that is not a buffer or an inverter
proc trace_back { net } {
  set nets {}
  set repeaters {}
  while { 1 } {
    lappend nets $net
    set driver [driver_of $net]
    if { [string match *dbBTerm* $driver] || ![is_repeater [$driver getInst]] } {
      return [list $nets $repeaters $driver]
    }
    lappend repeaters [$driver getInst]
    set net [[input_of [$driver getInst]] getNet]
  }
}

proc repeater_counts { repeaters } {
  set inverters 0
  foreach inst $repeaters {
    if { [is_inverter $inst] } {
      incr inverters
    }
  }
  return [list [expr { [llength $repeaters] - $inverters }] $inverters]
}

proc length_of { nets } {
  set total 0.0
  foreach net $nets {
    set total [expr { $total + [net_length $net] }]
  }
  return $total
}

# Slice pins
# Pin shape in the slice's frame: layer and centre of the first box.
proc pin_shape { slice name } {
  set mterm [[$slice getMaster] findMTerm $name]
  if { $mterm eq "NULL" } {
    fail "The slice has no pin $name."
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if { $box eq "" } {
    fail "Slice pin $name has no shape."
  }
  return [list [[$box getTechLayer] getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set slice0 [lindex $slices 0]
set lanes { desc_in 99 4 west desc_out 99 3 east rec_out 67 4 west rec_in 67 3 east }

say ""
say "Slice lane pins (slice frame, um)"
foreach { bus width count edge } $lanes {
  set edge_x {}
  for { set lane [expr { $count - 1 }] } { $lane >= 0 } { incr lane -1 } {
    set layers [dict create]
    set ys {}
    for { set bit 0 } { $bit < $width } { incr bit } {
      lassign [pin_shape $slice0 "$bus\[[expr { $lane * $width + $bit }]\]"] layer x y
      dict incr layers $layer
      lappend ys [um $y]
      lappend edge_x [um $x]
    }
    say "  %-8s lane %d  %-16s y %.2f to %.2f" $bus $lane [counts $layers] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$ys]
  }
  say "  %-8s %s edge at x = %s" $bus $edge [join [lsort -unique -real [lmap x $edge_x { format %.3f $x }]] ", "]
}

# Channel links
# A link runs from a slice's output pin through buffers only to the next slice's input pin.
# Every other end fails the report, so a register or gate on a link cannot go unseen.
say ""
say "Channel links (routed wire per bit from pin to pin, buffers included; vias add no length)"
say "  %-34s %4s  %-30s %-10s %-8s %s" link bits "wire um" "vias a bit" buffers "bits buffered"
# Limits of the channel links (doc/bus_plan.rst, "Channel links"): LINK_MAX_UM of routed wire from
# pin to pin, LINK_MAX_BUFFERS buffers, and every buffer in the channel between the two slices.
# A link that breaks one is listed with a FAIL line, and the report fails after it is written.
foreach name { LINK_MAX_UM LINK_MAX_BUFFERS } {
  if { ![info exists ::env($name)] || ![string is double -strict $::env($name)] } {
    fail "$name is not set to a number."
  }
}
set link_faults {}
set straight 0
set links 0
set link_buffers 0
set link_zones [dict create]
set link_masters [dict create]
set link_names [dict create]
for { set index 0 } { $index < 3 } { incr index } {
  set west [lindex $slices $index]
  set east [lindex $slices [expr { $index + 1 }]]
  foreach { from out to in width name } [list $west desc_out $east desc_in 297 descriptors \
                                             $east rec_out $west rec_in 201 records] {
    set lengths {}
    set plain {}
    set buffered {}
    set vias {}
    set buffers 0
    set buffered_bits 0
    set layers [dict create]
    set zones [dict create]
    for { set bit 0 } { $bit < $width } { incr bit } {
      set source [slice_pin $from "$out\[$bit\]"]
      lassign [trace_forward [pin_net $source]] nets repeaters ends
      set target "[$to getName]/$in\[$bit\]"
      if { [llength $ends] != 1 || [pin_name [lindex $ends 0]] ne $target } {
        fail "[pin_name $source] reaches [lmap pin $ends { pin_name $pin }], not $target alone."
      }
      lappend lengths [length_of $nets]
      if { [lindex $lengths end] > $::env(LINK_MAX_UM) } {
        lappend link_faults [format "FAIL link.length %s to %s: %.2f um of wire, limit %s um" \
          [pin_name $source] $target [lindex $lengths end] $::env(LINK_MAX_UM)]
      }
      if { [llength $repeaters] > $::env(LINK_MAX_BUFFERS) } {
        lappend link_faults [format "FAIL link.buffers %s to %s: %d buffers, limit %s" \
          [pin_name $source] $target [llength $repeaters] $::env(LINK_MAX_BUFFERS)]
      }
      set own_channel "channel west of [$to getName]"
      if { $name eq "records" } {
        set own_channel "channel west of [$from getName]"
      }
      foreach inst $repeaters {
        if { [inst_zone $inst] ne $own_channel } {
          lappend link_faults [format "FAIL link.place %s to %s: %s stands in the %s, not the %s" \
            [pin_name $source] $target [$inst getName] [inst_zone $inst] $own_channel]
        }
      }
      if { [llength $repeaters] } {
        lappend buffered [lindex $lengths end]
      } else {
        lappend plain [lindex $lengths end]
      }
      set count 0
      foreach net $nets {
        incr count [lindex [wire_of $net] 1]
      }
      lappend vias $count
      set layers [add_layers $layers $nets]
      incr buffers [llength $repeaters]
      if { [llength $repeaters] } {
        incr buffered_bits
      }
      foreach inst $repeaters {
        dict incr zones [inst_zone $inst]
        dict incr link_masters [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
        dict incr link_names "[regsub {\d+$} [$inst getName] {}]*"
      }
      lassign [pin_shape $from "$out\[$bit\]"] from_layer - from_y
      lassign [pin_shape $to "$in\[$bit\]"] to_layer - to_y
      if { $from_layer eq $to_layer && $from_y == $to_y } {
        incr straight
      }
      incr links
    }
    say "  %-34s %4d  %-30s %-10s %-8d %d" "[$from getName] to [$to getName] $name" $width [spread $lengths] \
      "[tcl::mathfunc::min {*}$vias] to [tcl::mathfunc::max {*}$vias]" $buffers $buffered_bits
    foreach { kind values } [list "without buffers" $plain "with buffers" $buffered] {
      if { [llength $values] } {
        say "      %-15s %3d bits, wire %s um" $kind [llength $values] [spread $values]
      }
    }
    say "      layers: %s" [layer_split $layers]
    if { $buffers } {
      say "      buffers in: %s" [counts $zones]
    }
    incr link_buffers $buffers
    dict for { key value } $zones {
      dict incr link_zones $key $value
    }
  }
}
say "  %d links, %d with both pins at one height and on one layer" $links $straight
say "  %d buffers on the links: %s" $link_buffers [counts $link_masters]
say "  buffers named %s" [counts $link_names]
say "  buffers stand in: %s" [counts $link_zones]
say "  limits: %s um of wire, %s buffers, in the link's own channel; %d links break them" \
  $::env(LINK_MAX_UM) $::env(LINK_MAX_BUFFERS) [llength $link_faults]
foreach line $link_faults {
  say "  %s" $line
}

# Lane ends at u_slice0
say ""
say "Ingress ends (last net into each u_slice0 descriptor pin)"
for { set lane 0 } { $lane < 4 } { incr lane } {
  set lengths {}
  set xs {}
  set kinds [dict create]
  for { set bit 0 } { $bit < 99 } { incr bit } {
    set net [pin_net [slice_pin $slice0 "desc_in\[[expr { $lane * 99 + $bit }]\]"]]
    lappend lengths [net_length $net]
    set driver [driver_of $net]
    if { [string match *dbBTerm* $driver] } {
      fail "desc_in lane $lane of u_slice0 is driven by port [$driver getName]."
    }
    lappend xs [um [lindex [centre [$driver getInst]] 0]]
    dict incr kinds [expr { [is_repeater [$driver getInst]] ? "buffers" : "other cells" }]
  }
  say "  lane %d  net %s um, drivers %s at x = %.1f to %.1f um" $lane [spread $lengths] [counts $kinds] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

say ""
say "Record FIFO ends (net out of each u_slice0 record pin)"
for { set lane 0 } { $lane < 4 } { incr lane } {
  set lengths {}
  set xs {}
  set kinds [dict create]
  for { set bit 0 } { $bit < 67 } { incr bit } {
    set net [pin_net [slice_pin $slice0 "rec_out\[[expr { $lane * 67 + $bit }]\]"]]
    lappend lengths [net_length $net]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        lappend xs [um [lindex [centre [$iterm getInst]] 0]]
        dict incr kinds [expr { [is_repeater [$iterm getInst]] ? "buffers" : "other cells" }]
      }
    }
  }
  if { [llength $xs] == 0 } {
    fail "Record lane $lane of u_slice0 has no loads."
  }
  say "  lane %d  net %s um, loads %s at x = %.1f to %.1f um" $lane [spread $lengths] [counts $kinds] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# Ports
say ""
say "Ports (pin net is the net on the port)"
foreach group { done_* exp_* scan_in* scan_out* } {
  set layers [dict create]
  set xs {}
  set ys {}
  set lengths {}
  set buffered 0
  set sources [dict create]
  set outputs 0
  set ports 0
  foreach bterm [$block getBTerms] {
    if { ![string match $group [$bterm getName]] } {
      continue
    }
    incr ports
    set bpin [lindex [$bterm getBPins] 0]
    if { $bpin eq "" || [set box [lindex [$bpin getBoxes] 0]] eq "" } {
      fail "Port [$bterm getName] has no pin shape."
    }
    dict incr layers [[$box getTechLayer] getName]
    lappend xs [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    lappend ys [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set net [$bterm getNet]
    lappend lengths [net_length $net]
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr outputs
      lassign [trace_back $net] nets repeaters driver
      if { [llength $repeaters] } {
        incr buffered
      }
      if { [string match *dbBTerm* $driver] } {
        dict incr sources ports
      } elseif { [[[$driver getInst] getMaster] isBlock] } {
        dict incr sources "pins of [[[$driver getInst] getMaster] getName]"
      } elseif { [[[$driver getInst] getMaster] isSequential] } {
        dict incr sources registers
      } elseif { [[[$driver getInst] getMaster] getType] in { CORE_TIELOW CORE_TIEHIGH } } {
        dict incr sources "tie cells"
      } else {
        dict incr sources "other logic"
      }
    }
  }
  if { $ports == 0 } {
    fail "No ports match $group."
  }
  say "  %-9s %3d pins, %s, x = %.2f to %.2f um, y = %.2f to %.2f um" $group $ports [counts $layers] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
  if { $outputs } {
    say "            net %s um; %d outputs, %d behind a buffer; sources through buffers: %s" \
      [spread $lengths] $outputs $buffered [counts $sources]
  } else {
    say "            net %s um" [spread $lengths]
  }
}

# Corridor nets
say ""
say "Clock at the slices"
foreach slice $slices {
  set net [pin_net [slice_pin $slice clk]]
  set driver [driver_of $net]
  if { [string match *dbBTerm* $driver] } {
    fail "[$slice getName]/clk is driven by a port."
  }
  set inst [$driver getInst]
  lassign [centre $inst] x y
  say "  %s  %s (%s) at %.1f %.1f um, %s; leaf net %.1f um, %s" [$slice getName] [$inst getName] \
    [[$inst getMaster] getName] [um $x] [um $y] [zone $x $y] [net_length $net] \
    [layer_split [add_layers {} [list $net]]]
}

say ""
say "Slice resets (register to slice pin)"
foreach slice $slices {
  lassign [trace_back [pin_net [slice_pin $slice rst_n]]] nets repeaters driver
  if { [string match *dbBTerm* $driver] || ![[[$driver getInst] getMaster] isSequential] } {
    fail "[$slice getName]/rst_n is not driven by a register through buffers and inverters."
  }
  set register [$driver getInst]
  lassign [centre $register] x y
  lassign [repeater_counts $repeaters] buffers inverters
  set data "NULL"
  foreach iterm [$register getITerms] {
    if { [[$iterm getMTerm] getName] eq "D" } {
      set data [$iterm getNet]
    }
  }
  if { $data eq "NULL" } {
    fail "Reset register [$register getName] has no D input."
  }
  set source [lindex [trace_back $data] 2]
  say "  %s  %s at %.1f %.1f um, %s; wire %.1f um, %d buffers, %d inverters; D from %s" [$slice getName] \
    [display [$register getName]] [um $x] [um $y] [zone $x $y] [length_of $nets] $buffers $inverters \
    [display [pin_name $source]]
}

say ""
say "scan_en"
set port [$block findBTerm scan_en]
if { $port eq "NULL" } {
  fail "No port scan_en."
}
lassign [trace_forward [$port getNet]] nets repeaters ends
lassign [repeater_counts $repeaters] buffers inverters
set zones [dict create]
foreach inst $repeaters {
  dict incr zones [part_of $inst]
}
say "  tree of %d buffers and %d inverters: %s; %d loads" $buffers $inverters [counts $zones] [llength $ends]
foreach slice $slices {
  set net [pin_net [slice_pin $slice scan_en]]
  say "  %s  net at the pin %.1f um, driver %s" [$slice getName] [net_length $net] [pin_name [driver_of $net]]
}

say ""
say "Slice scan chains (port to slice pin and back)"
for { set chain 0 } { $chain < 8 } { incr chain } {
  set slice [lindex $slices [expr { $chain / 2 }]]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" } {
    fail "No port scan_in\[$chain\]."
  }
  lassign [trace_forward [$port getNet]] nets repeaters ends
  set target "[$slice getName]/scan_in\[[expr { $chain % 2 }]\]"
  if { [llength $ends] != 1 || [pin_name [lindex $ends 0]] ne $target } {
    fail "scan_in\[$chain\] reaches [lmap pin $ends { pin_name $pin }], not $target alone."
  }
  lassign [repeater_counts $repeaters] buffers inverters
  set in_text [format "in %.1f um, %d buffers, %d inverters" [length_of $nets] $buffers $inverters]

  set pin [slice_pin $slice "scan_out\[[expr { $chain % 2 }]\]"]
  lassign [trace_forward [pin_net $pin]] nets repeaters ends
  if { [llength $ends] != 1 || [pin_name [lindex $ends 0]] ne "scan_out\[$chain\]" } {
    fail "[pin_name $pin] reaches [lmap pin $ends { pin_name $pin }], not port scan_out\[$chain\] alone."
  }
  lassign [repeater_counts $repeaters] buffers inverters
  say "  chain %d  %s  %s; out %.1f um, %d buffers, %d inverters" $chain [$slice getName] $in_text \
    [length_of $nets] $buffers $inverters
}

# Tie cells
say ""
say "Tie cells"
set groups [dict create]
set tie_zones [dict create]
set tie_masters [dict create]
set slice_ties 0
set slice_lengths {}
set own_ties [dict create]
set own_lengths {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type ne "CORE_TIELOW" && $type ne "CORE_TIEHIGH" } {
    continue
  }
  set master [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
  dict incr tie_masters $master
  set net [[output_of $inst] getNet]
  # a tie cell with its output open (the metal revision's other polarity) has nothing to measure
  set loads 0
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  if { $loads == 0 } {
    dict incr own_ties "$master open in [inst_zone $inst]"
    continue
  }
  set to_slice 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [string match u_slice* [[$iterm getInst] getName]] } {
      set to_slice 1
      regexp {^(\w+)\[(\d+)\]} [[$iterm getMTerm] getName] -> bus bit
      set width [expr { [string match desc* $bus] ? 99 : 67 }]
      dict incr groups "[[$iterm getInst] getName] $bus lane [expr { $bit / $width }]"
    }
  }
  if { $to_slice } {
    incr slice_ties
    lappend slice_lengths [net_length $net]
    dict incr tie_zones [inst_zone $inst]
  } else {
    dict incr own_ties "$master in [inst_zone $inst]"
    lappend own_lengths [net_length $net]
  }
}
if { $slice_ties == 0 } {
  fail "No tie cell drives a slice pin."
}
say "  %s in all" [counts $tie_masters]
say "  %d drive slice pins, net %s um" $slice_ties [spread $slice_lengths]
say "    inputs: %s" [counts $groups]
say "    stand in: %s" [counts $tie_zones]
say "  top logic: %s, net %s um" [counts $own_ties] [spread $own_lengths]

set open [dict create]
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      regexp {^(\w+)\[(\d+)\]} [[$iterm getMTerm] getName] -> bus bit
      set width [expr { [string match desc* $bus] ? 99 : 67 }]
      dict incr open "[$slice getName] $bus lane [expr { $bit / $width }]"
    }
  }
}
say "  open slice outputs: %s" [counts $open]

# Corridor
# Cells of the netlist only: taps, fill and decaps are left out.
say ""
say "Top cells in the corridor"
set kinds [dict create]
set owners [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in { CORE_SPACER CORE_WELLTAP } || [$master isFiller] } {
    continue
  }
  set part [part_of $inst]
  if { ![string match corridor* $part] } {
    continue
  }
  set name [display [$inst getName]]
  if { [$master isSequential] } {
    set kind flops
  } elseif { [[output_of $inst] getNet] ne "NULL" && [[[output_of $inst] getNet] getSigType] eq "CLOCK" } {
    set kind "clock cells"
  } elseif { [is_repeater $inst] } {
    set kind "buffers and inverters"
  } elseif { [$master getType] in { CORE_TIELOW CORE_TIEHIGH } } {
    set kind ties
  } else {
    set kind "other logic"
  }
  dict incr kinds "$part, $kind"
  dict incr kinds "$part, all"
  if { $kind eq "flops" } {
    set owner [lindex [split $name .] 0]
    if { [string match _* $owner] } {
      set owner "unnamed"
    }
    dict incr owners "$part, $owner"
  }
}
foreach part { "corridor west of u_slice0" "corridor under u_slice0" "corridor beyond u_slice0" } {
  if { ![dict exists $kinds "$part, all"] } {
    fail "No top cell found in the $part."
  }
  set text {}
  foreach kind { flops "clock cells" "buffers and inverters" ties "other logic" } {
    if { [dict exists $kinds "$part, $kind"] } {
      lappend text "[dict get $kinds "$part, $kind"] $kind"
    }
  }
  say "  %-26s %5d: %s" $part [dict get $kinds "$part, all"] [join $text ", "]
  set text {}
  foreach key [lsort -dictionary [dict keys $owners "$part, *"]] {
    lappend text "[dict get $owners $key] [string range $key [string length "$part, "] end]"
  }
  if { [llength $text] } {
    say "  %-26s        flops: %s" "" [join $text ", "]
  }
}

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if { [llength $link_faults] } {
  fail "[llength $link_faults] channel links break their limits (see the FAIL lines above)."
}
