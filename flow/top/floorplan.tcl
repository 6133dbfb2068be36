# Top outline: a strip of the planned aspect, the slices in a row at its east end and the top
# region in what is left at the west

set block [ord::get_db_block]
set db [$block getDb]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

set region_area 0.0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "fct_slice" } {
    lappend slices $inst
    set slice_width [expr { [$master getWidth] / double($dbu) }]
    set slice_height [expr { [$master getHeight] / double($dbu) }]
  } else {
    set region_area [expr { $region_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}

# Channels and corridor take the widest that stays within their limit on the site grid.
set channel [expr { floor($::env(CHANNEL_MAX) / $site_width) * $site_width }]
set corridor [expr { floor($::env(CORRIDOR_HEIGHT) / $row_height) * $row_height }]
set core_height [expr { ceil(($corridor + $slice_height) / $row_height) * $row_height }]
set margin_x [expr { 20 * $site_width }]
set margin_y [expr { 4 * $row_height }]

# The die is TOP_ASPECT times as wide as it is tall; the region takes the width that the slices,
# the channels (a channel also follows u_slice3, for the tie cells of its east lane inputs) and
# the margins leave.
set die_height [expr { $core_height + 2 * $margin_y }]
set slices_width [expr { [llength $slices] * ($channel + $slice_width) + $channel }]
set region_width [expr { floor(($::env(TOP_ASPECT) * $die_height - 2 * $margin_x - $slices_width)
                               / $site_width) * $site_width }]
set core_width [expr { $region_width + $slices_width }]
set region_pct [expr { 100.0 * $region_area / ($region_width * $core_height) }]
if { $region_pct > $::env(TOP_REGION_UTILIZATION_MAX) } {
  utl::error FLW 920 [format "The top region holds its synthesized cells and SRAMs at %.1f%%, over %s%%." \
    $region_pct $::env(TOP_REGION_UTILIZATION_MAX)]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { $core_width + 2 * $margin_x }] [expr { $core_height + 2 * $margin_y }]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "Top region %.1f um2 in %.3f x %.2f um (%.1f%%), %d slices of %.3f x %.2f um, core %.3f x %.2f um, die aspect %.3f" \
  $region_area $region_width $core_height $region_pct [llength $slices] $slice_width $slice_height $core_width $core_height \
  [expr { ($core_width + 2 * $margin_x) / $die_height }]]
