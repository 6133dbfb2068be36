# Slice SRAMs: interval pair around the merge datapath, stamp SRAM below interval 0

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
set stamp_height [[$stamp getMaster] getHeight]
set strip [expr { round($::env(SLICE_STRIP_WIDTH) * $dbu) }]
set pin_halo [expr { round($::env(MACRO_PIN_HALO) * $dbu) }]

# Both interval SRAMs sit flush with the north edge, on the site and row grid.
# Interval 0 and the stamp SRAM are mirrored so that their pins face east, into the channel.
set top_y [expr { [$core yMin] + (([$core yMax] - [$core yMin] - $interval_height) / $row_height) * $row_height }]
set west_x [expr { [$core xMin] + ($strip / $site_width) * $site_width }]
set east_x [expr { [$core xMin] + (([$core xMax] - $strip - $interval_width - [$core xMin]) / $site_width) * $site_width }]
set stamp_y [expr { $top_y - $stamp_height }]

set channel [expr { $east_x - $west_x - $interval_width - 2 * $pin_halo }]
if { $channel < 10 * $dbu } {
  utl::error FLW 911 "The merge channel between the interval SRAMs is [expr { $channel / double($dbu) }] um wide."
}

set placements [list \
  $interval0 $west_x $top_y [dict get $orientation *u_interval_ram0*] \
  $stamp $west_x $stamp_y [dict get $orientation *u_stamp_ram*] \
  $interval1 $east_x $top_y [dict get $orientation *u_interval_ram1*]]
foreach { inst x y turn } $placements {
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -orientation $turn -exact
  $inst setPlacementStatus FIRM
}

# Pin halos
source $::env(FLOW_DIR)/macro_rows.tcl
set row_halo [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set west_edge [expr { $west_x + $interval_width }]
cut_rows_across $west_edge [expr { $stamp_y - $row_halo }] [expr { $west_edge + $pin_halo }] [$core yMax]
cut_rows_across [expr { $east_x - $pin_halo }] [expr { $top_y - $row_halo }] $east_x [$core yMax]

foreach inst [list $interval0 $stamp $interval1] {
  set box [$inst getBBox]
  puts [format "%-32s %-3s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
puts [format "Merge channel %.2f um between the pin halos" [expr { $channel / double($dbu) }]]
