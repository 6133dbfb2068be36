# Slice outline from the content that the routed slice holds

# The core holds the synthesized cells grown by what scan, the clock tree, hold buffers and
# timing repair add up to routing, the SRAMs, and the taps, at the sizing aim. The growth and
# the tap share are measured on a routed slice; doc/plan.rst derives them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# The height is set so that the top stays a 3:1 strip (doc/plan.rst), and the width follows
# the area.
foreach lib [[$block getDb] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set core_height [expr { round($::env(SLICE_CORE_HEIGHT) / $row_height) * $row_height }]
set routed_cells [expr { $cell_area * (1.0 + $::env(SLICE_CELL_GROWTH) / 100.0) }]
set core_area [expr { ($routed_cells + $macro_area)
                      / (($::env(UTILIZATION_SIZING) - $::env(SLICE_TAP_SHARE)) / 100.0) }]
set core_width [expr { ceil($core_area / $core_height / $site_width) * $site_width }]

# margin for the pins and the endcaps
set margin_x [expr { 20 * $site_width }]
set margin_y [expr { 4 * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "Slice cells %.1f um2 (%.1f um2 routed), macros %.1f um2, core %.3f x %.2f um at %.1f%% synthesized, %.1f%% routed with taps" \
  $cell_area $routed_cells $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] \
  [expr { 100.0 * ($routed_cells + $macro_area) / ($core_width * $core_height) + $::env(SLICE_TAP_SHARE) }]]
