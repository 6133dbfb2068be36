# Slice pins: lanes on the west and east edges, clock, reset and scan on the south edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr { [$die xMin] / double($dbu) }]
set die_ly [expr { [$die yMin] / double($dbu) }]
set die_ux [expr { [$die xMax] / double($dbu) }]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# Lane widths from the ports: the west edge has one lane more than the east edge.
set desc_width [expr { [llength [get_ports desc_in*]] - [llength [get_ports desc_out*]] }]
set record_width [expr { [llength [get_ports rec_out*]] - [llength [get_ports rec_in*]] }]
set lanes [expr { [llength [get_ports desc_in*]] / $desc_width }]
set pin_length 0.5

proc nearest_track { layer_name axis value } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set coordinates [expr { $axis eq "y" ? [$grid getGridY] : [$grid getGridX] }]
  set target [expr { round($value * $dbu) }]
  set best [lindex $coordinates 0]
  foreach coordinate $coordinates {
    if { abs($coordinate - $target) < abs($best - $target) } {
      set best $coordinate
    }
  }
  return [expr { $best / double($dbu) }]
}

# True where a pin on the strap layer would touch a strap pair or its spacing.
proc on_strap { straps origin value } {
  lassign $straps width spacing pitch offset
  set clearance 0.1
  set phase [expr { fmod($value - $origin - $offset + $clearance, $pitch) }]
  if { $phase < 0 } {
    set phase [expr { $phase + $pitch }]
  }
  return [expr { $phase < 2 * $width + $spacing + 2 * $clearance }]
}

# Lane slots
# Each west lane takes a band of slots, descriptor bits first, lane 0 at the north.
# East lane j takes the slots of west lane j+1, so a station's input and output share a height
# and the channel wires between slices run straight. Slots alternate between M4 and M6, and
# an M6 slot that falls on an M6 strap uses M4.
set band [expr { $desc_width + $record_width }]
set slots [expr { $lanes * $band }]
set pitch [expr { ($core_uy - $core_ly - 2.0) / $slots }]

proc slot_place { slot top pitch origin } {
  set y [expr { $top - ($slot + 0.5) * $pitch }]
  set layer [expr { $slot % 2 ? "M6" : "M4" }]
  if { $layer eq "M6" && [on_strap $::env(PDN_M6_STRAPS) $origin $y] } {
    set layer M4
  }
  return [list $layer [nearest_track $layer y $y]]
}

proc lane_pin { name x slot_place length } {
  lassign $slot_place layer y
  set thickness [expr { [[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0 }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $length $thickness]
}

set top [expr { $core_uy - 1.0 }]
set west_x [expr { $die_lx + $pin_length / 2 }]
set east_x [expr { $die_ux - $pin_length / 2 }]
for { set lane 0 } { $lane < $lanes } { incr lane } {
  for { set bit 0 } { $bit < $desc_width } { incr bit } {
    set place [slot_place [expr { $lane * $band + $bit }] $top $pitch $core_ly]
    lane_pin "desc_in\[[expr { $lane * $desc_width + $bit }]\]" $west_x $place $pin_length
    if { $lane > 0 } {
      lane_pin "desc_out\[[expr { ($lane - 1) * $desc_width + $bit }]\]" $east_x $place $pin_length
    }
  }
  for { set bit 0 } { $bit < $record_width } { incr bit } {
    set place [slot_place [expr { $lane * $band + $desc_width + $bit }] $top $pitch $core_ly]
    lane_pin "rec_out\[[expr { $lane * $record_width + $bit }]\]" $west_x $place $pin_length
    if { $lane > 0 } {
      lane_pin "rec_in\[[expr { ($lane - 1) * $record_width + $bit }]\]" $east_x $place $pin_length
    }
  }
}

# South pins
# Chain k starts and ends in its own share of the width, and the clock enters at the middle.
set chains [llength [get_ports scan_in*]]
set core_width [expr { $core_ux - $core_lx }]
set south_pins [list rst_n 0.5 -2.0 clk 0.5 0.0 scan_en 0.5 2.0]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set share [expr { ($chain + 0.5) / $chains }]
  lappend south_pins "scan_in\[$chain\]" $share -1.0 "scan_out\[$chain\]" $share 1.0
}
foreach { name share shift } $south_pins {
  set x [expr { $core_lx + $share * $core_width + $shift }]
  while { [on_strap $::env(PDN_M5_STRAPS) $core_lx $x] } {
    set x [expr { $x + 0.2 }]
  }
  set x [nearest_track M5 x $x]
  place_pin -pin_name $name -layer M5 -location [list $x [expr { $die_ly + $pin_length / 2 }]] \
    -pin_size [list 0.024 $pin_length]
}

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  set status [$bterm getFirstPinPlacementStatus]
  if { [$bterm getSigType] ni {POWER GROUND} && $status in {NONE UNPLACED} } {
    utl::error FLW 901 "Port [$bterm getName] has no place in the slice pin plan."
  }
}
