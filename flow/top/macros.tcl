# Top macros: the slices in a row east of the top region, the top's SRAMs in one column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set orientation [dict create]
foreach { pattern planned side } $::env(MACRO_PLAN) {
  dict set orientation $pattern $planned
}

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 912 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc place_at { inst x y turn } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -orientation $turn -exact
  $inst setPlacementStatus FIRM
}

# Slices
# All four keep R0, so that east lane j of one slice faces west lane j+1 of the next across
# a straight channel. They stand on the corridor and reach the core's north edge.
set channel [expr { int($::env(CHANNEL_MAX) * $dbu / $site_width) * $site_width }]
set corridor [expr { int($::env(CORRIDOR_HEIGHT) * $dbu / $row_height) * $row_height }]
set slice_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fct_slice" } {
    incr slice_count
  }
}
#
# The slice pins lie on the slice's own M4, M5 and M6 tracks, so every slice origin stands on
# a common multiple of those pitches. The step from slice to slice is rounded down to it, which
# keeps each channel within its limit.
source $::env(FLOW_DIR)/macro_tracks.tcl
set slice_width [[[find_macro u_slice0] getMaster] getWidth]
set x_step [track_step x M5]
set y_step [track_step y {M4 M6}]
set pitch [snap_down [expr { $slice_width + $channel }] $x_step]
set x [snap_up [expr { [$core xMax] - $channel - ($slice_count - 1) * $pitch - $slice_width }] $x_step]
set slice_y [snap_down [expr { [$core yMin] + $corridor }] $y_step]
set region_ux [expr { $x - $channel }]
for { set index 0 } { $index < $slice_count } { incr index } {
  set slice [find_macro u_slice$index]
  place_at $slice $x $slice_y [dict get $orientation u_slice$index]
  set x [expr { $x + $pitch }]
}

# Top SRAMs
# One column in the middle of the top region: the collective table flush with the north edge,
# near the done and export pins, its pins facing east to the record path; the two histograms
# below it side by side and back to back, pins facing out.
set table [find_macro *u_collective_ram*]
set message [find_macro *u_message_histogram_ram*]
set collective [find_macro *u_collective_histogram_ram*]
set table_width [[$table getMaster] getWidth]
set table_height [[$table getMaster] getHeight]
set histogram_width [[$message getMaster] getWidth]
set histogram_height [[$message getMaster] getHeight]
set row_halo [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]

set column_x [expr { [$core xMin] + (([$core xMin] + $region_ux) / 2 - [$core xMin] - $table_width / 2) / $site_width * $site_width }]
set pin_step [track_step y M4]
set table_y [snap_down [expr { [$core yMax] - $table_height }] $pin_step]
set histogram_y [snap_down [expr { $table_y - 2 * $row_halo - $histogram_height }] $pin_step]
place_at $table $column_x $table_y [dict get $orientation *u_collective_ram*]
place_at $message $column_x $histogram_y [dict get $orientation *u_message_histogram_ram*]
place_at $collective [expr { $column_x + $histogram_width }] $histogram_y [dict get $orientation *u_collective_histogram_ram*]

# Pin halos
source $::env(FLOW_DIR)/macro_rows.tcl
set pin_halo [expr { round($::env(MACRO_PIN_HALO) * $dbu) }]
set table_box [$table getBBox]
cut_rows_across [$table_box xMax] [expr { $histogram_y - $row_halo }] [expr { [$table_box xMax] + $pin_halo }] [$core yMax]
cut_rows_across [expr { $column_x - $pin_halo }] [expr { $histogram_y - $row_halo }] $column_x \
  [expr { $histogram_y + $histogram_height + $row_halo }]

# Corridor beyond u_slice0
# The placer spread the region's register arrays (record FIFO entries) along the whole
# corridor, up to 250 um from the arbiter. A soft blockage keeps global placement out of the
# corridor east of u_slice0's channel, and the tree, repair and legalisation may still use it.
set corridor_west [expr { [[[find_macro u_slice1] getBBox] xMin] - $channel }]
set corridor_block [odb::dbBlockage_create $block $corridor_west [$core yMin] [$core xMax] $slice_y]
$corridor_block setSoft
puts [format "Corridor: placement blocked from x = %.3f um east, under %.3f um" \
  [expr { $corridor_west / double($dbu) }] [expr { $slice_y / double($dbu) }]]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts [format "%-40s %-3s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
puts [format "Top region %.2f um wide, channels %.3f um, corridor %.2f um" \
  [expr { ($region_ux - [$core xMin]) / double($dbu) }] [expr { $channel / double($dbu) }] [expr { $corridor / double($dbu) }]]
