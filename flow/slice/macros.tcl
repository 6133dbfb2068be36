# Slice SRAMs: the interval pair facing each other across the merge datapath, the stamp SRAM
# below the datapath

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "Expected one SRAM matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

set orientation [dict create]
foreach { pattern planned side } $::env(MACRO_PLAN) {
  dict set orientation $pattern $planned
}
set interval0 [find_macro *u_interval_ram0*]
set interval1 [find_macro *u_interval_ram1*]
set stamp [find_macro *u_stamp_ram*]

set interval_width [[$interval0 getMaster] getWidth]
set interval_height [[$interval0 getMaster] getHeight]
set stamp_width [[$stamp getMaster] getWidth]
set pin_halo [expr { round($::env(MACRO_PIN_HALO) * $dbu) }]
set row_halo [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]

# The interval SRAMs stand flush with the north edge and with the west and east edges, where
# rows beside them would be too narrow to use. Interval 0 is mirrored so that both pin edges
# face the channel between them. The lanes cross them on M6.
# The SRAM pins are on M4, so each SRAM stands on the M4 track pitch.
source $::env(FLOW_DIR)/macro_tracks.tcl
set pin_step [track_step y M4]
set top_y [snap_down [expr { [$core yMax] - $interval_height }] $pin_step]
set west_x [$core xMin]
set east_x [expr { [$core xMin] + (([$core dx] - $interval_width) / $site_width) * $site_width }]
set channel [expr { $east_x - $west_x - $interval_width - 2 * $pin_halo }]
if { $channel < 10 * $dbu } {
  utl::error FLW 911 "The merge channel between the interval SRAMs is [expr { $channel / double($dbu) }] um wide."
}

# The stamp SRAM stands flush with the south edge under the channel, its pins facing west to
# the stamp unit and the record path, which leave on west lane 0 at the south. Turned, its M4
# supply pins would run parallel to the M5 straps and stay unjoined.
set stamp_x [expr { [$core xMin] + (([$core dx] - $stamp_width) / 2 / $site_width) * $site_width }]
set stamp_y [snap_up [$core yMin] $pin_step]

set placements [list \
  $interval0 $west_x $top_y [dict get $orientation *u_interval_ram0*] \
  $interval1 $east_x $top_y [dict get $orientation *u_interval_ram1*] \
  $stamp $stamp_x $stamp_y [dict get $orientation *u_stamp_ram*]]
foreach { inst x y turn } $placements {
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -orientation $turn -exact
  $inst setPlacementStatus FIRM
}

# Pin halos
source $::env(FLOW_DIR)/macro_rows.tcl
set west_edge [expr { $west_x + $interval_width }]
cut_rows_across $west_edge [expr { $top_y - $row_halo }] [expr { $west_edge + $pin_halo }] [$core yMax]
cut_rows_across [expr { $east_x - $pin_halo }] [expr { $top_y - $row_halo }] $east_x [$core yMax]
cut_rows_across [expr { $stamp_x - $pin_halo }] $stamp_y $stamp_x \
  [expr { $stamp_y + [[$stamp getMaster] getHeight] + $row_halo }]

foreach inst [list $interval0 $interval1 $stamp] {
  set box [$inst getBBox]
  puts [format "%-32s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
puts [format "Merge channel %.2f um between the pin halos" [expr { $channel / double($dbu) }]]
