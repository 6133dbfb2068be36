# Slice pins: lanes on the west and east edges, clock, reset and scan on the south edge

source $::env(FLOW_DIR)/pin_tracks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# Lane widths from the ports: the west edge has one lane more than the east edge.
set desc_width [expr { [llength [get_ports desc_in*]] - [llength [get_ports desc_out*]] }]
set record_width [expr { [llength [get_ports rec_out*]] - [llength [get_ports rec_in*]] }]
set lanes [expr { [llength [get_ports desc_in*]] / $desc_width }]

# Places on the lane edges
# The interval SRAMs stand at both edges below the north edge, so there the pins take M6 alone,
# every third track. Below them M4 joins, every fourth track. No place touches an M6 strap.
set interval_height [expr { [[$db findMaster fakeram_256x128] getHeight] / double($dbu) }]
set m4_top [expr { $core_uy - $interval_height - $::env(MACRO_ROWS_HALO_Y) }]
set places {}
foreach { layer step } { M6 3 M4 4 } {
  set coordinates [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
  for { set index 0 } { $index < [llength $coordinates] } { incr index $step } {
    set y [expr { [lindex $coordinates $index] / double($dbu) }]
    if { $y < $core_ly + 1.0 || $y > $core_uy - 1.0 || [on_strap $layer $core_ly $y] } {
      continue
    }
    if { $layer eq "M4" && $y > $m4_top } {
      continue
    }
    lappend places [list $y $layer]
  }
}
set places [lsort -real -decreasing -index 0 $places]

# Lanes
# Each west lane takes a band of slots, descriptor bits first, from lane 3 at the north to the
# slice's own lane 0 at the south, beside the stamp unit and the record path. The top joins east
# lane j of one slice to west lane j of the next, so east lane j takes the slots of west lane j
# and the channel wires run straight. West lane 3 has no east partner, and a station carries
# each lane's bits one band south on their way across. The slots are spread evenly over the
# places.
set west_ports {}
set east_ports {}
for { set lane [expr { $lanes - 1 }] } { $lane >= 0 } { incr lane -1 } {
  foreach { west_bus east_bus width } [list desc_in desc_out $desc_width rec_out rec_in $record_width] {
    for { set bit 0 } { $bit < $width } { incr bit } {
      lappend west_ports "$west_bus\[[expr { $lane * $width + $bit }]\]"
      lappend east_ports [expr { $lane < $lanes - 1 ? "$east_bus\[[expr { $lane * $width + $bit }]\]" : "" }]
    }
  }
}
set slots [llength $west_ports]
if { [llength $places] < $slots } {
  utl::error FLW 903 "The lane edges have [llength $places] places for $slots pins."
}
set pin_length 0.5
set west_x [expr { [$die xMin] / double($dbu) + $pin_length / 2 }]
set east_x [expr { [$die xMax] / double($dbu) - $pin_length / 2 }]
for { set slot 0 } { $slot < $slots } { incr slot } {
  lassign [lindex $places [expr { $slot * [llength $places] / $slots }]] y layer
  set size [list $pin_length [expr { [[$tech findLayer $layer] getWidth] / double($dbu) }]]
  place_pin -pin_name [lindex $west_ports $slot] -layer $layer -location [list $west_x $y] -pin_size $size
  if { [lindex $east_ports $slot] ne "" } {
    place_pin -pin_name [lindex $east_ports $slot] -layer $layer -location [list $east_x $y] -pin_size $size
  }
}

# South pins
# The stamp SRAM takes the middle of the south edge. Chain 0 enters west of it and chain 1 east
# of it, and the clock, reset and scan enable enter on the west side.
set stamp_width [expr { [[$db findMaster fakeram_256x64] getWidth] / double($dbu) }]
set west_end [expr { ($core_lx + $core_ux - $stamp_width) / 2 - $::env(MACRO_PIN_HALO) - 1.0 }]
set east_start [expr { ($core_lx + $core_ux + $stamp_width) / 2 + $::env(MACRO_ROWS_HALO_X) + 1.0 }]
# The west pins stand 2 um apart, closer where that would put the first of them under the
# west interval SRAM, which stands flush with the west edge and carries M5 straps of its own.
set interval_width [expr { [[$db findMaster fakeram_256x128] getWidth] / double($dbu) }]
set west_limit [expr { $core_lx + $interval_width + 0.5 }]
set west_step [expr { min(2.0, ($west_end - $west_limit) / 4.0) }]
set south_pins [list \
  "scan_in\[0\]" [expr { $west_end - 4 * $west_step }] \
  "scan_out\[0\]" [expr { $west_end - 3 * $west_step }] \
  rst_n [expr { $west_end - 2 * $west_step }] \
  clk [expr { $west_end - $west_step }] \
  scan_en $west_end \
  "scan_in\[1\]" $east_start \
  "scan_out\[1\]" [expr { $east_start + 2.0 }]]
# The strap test is made on the track that the pin takes, since the nearest track can stand
# on a strap where the planned place does not.
foreach { name x } $south_pins {
  set track [nearest_track M5 x $x]
  while { [on_strap M5 $core_lx $track] } {
    set x [expr { $x - 0.2 }]
    set track [nearest_track M5 x $x]
  }
  place_pin -pin_name $name -layer M5 -location [list $track [expr { [$die yMin] / double($dbu) + $pin_length / 2 }]] \
    -pin_size [list 0.024 $pin_length]
}

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  set status [$bterm getFirstPinPlacementStatus]
  if { [$bterm getSigType] ni {POWER GROUND} && $status in {NONE UNPLACED} } {
    utl::error FLW 901 "Port [$bterm getName] has no place in the slice pin plan."
  }
}
