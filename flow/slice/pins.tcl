# Slice pins: lanes on the west and east edges, clock, reset and scan on the south edge

source $::env(FLOW_DIR)/pin_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ly [expr { [$die yMin] / double($dbu) }]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# Lane widths from the ports: the west edge has one lane more than the east edge.
set desc_width [expr { [llength [get_ports desc_in*]] - [llength [get_ports desc_out*]] }]
set record_width [expr { [llength [get_ports rec_out*]] - [llength [get_ports rec_in*]] }]
set lanes [expr { [llength [get_ports desc_in*]] / $desc_width }]

# Lanes
# Each west lane takes a band of places, descriptor bits first, lane 0 at the north. East
# lane j takes the places of west lane j+1, so a station's input and output share a height
# and layer, and the channel wires between slices run straight.
set west_ports {}
set east_ports {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  foreach { west_bus east_bus width } [list desc_in desc_out $desc_width rec_out rec_in $record_width] {
    for { set bit 0 } { $bit < $width } { incr bit } {
      lappend west_ports "$west_bus\[[expr { $lane * $width + $bit }]\]"
      if { $lane > 0 } {
        lappend east_ports "$east_bus\[[expr { ($lane - 1) * $width + $bit }]\]"
      }
    }
  }
}
set pitch [expr { ($core_uy - $core_ly - 2.0) / [llength $west_ports] }]
place_edge [lreverse $west_ports] west [expr { $core_ly + 1.0 }] [expr { $core_uy - 1.0 }] {M4 M6}
place_edge [lreverse $east_ports] east [expr { $core_ly + 1.0 }] \
  [expr { $core_ly + 1.0 + [llength $east_ports] * $pitch }] {M4 M6}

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
  while { [on_strap M5 $core_lx $x] } {
    set x [expr { $x + 0.2 }]
  }
  place_pin -pin_name $name -layer M5 -location [list [nearest_track M5 x $x] [expr { $die_ly + 0.25 }]] \
    -pin_size {0.024 0.5}
}

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  set status [$bterm getFirstPinPlacementStatus]
  if { [$bterm getSigType] ni {POWER GROUND} && $status in {NONE UNPLACED} } {
    utl::error FLW 901 "Port [$bterm getName] has no place in the slice pin plan."
  }
}
