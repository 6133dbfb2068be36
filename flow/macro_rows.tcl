# Rows cut across a macro's pin halo

# The SRAM pins escape on M4 beside the macro, so the rows end a wider halo short of the pin
# edge than of the other edges. The taps then cut the rows round every macro by the row halo.
# (An instance halo can't serve: it is kept in the master's frame with left below right.)
proc cut_rows_across { x_low y_low x_high y_high } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set row_orientation [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set west_sites [expr { ($x_low - $origin_x) / $site_width }]
    set east_x [expr { $origin_x + (($x_high - $origin_x + $site_width - 1) / $site_width) * $site_width }]
    set east_sites [expr { ([$box xMax] - $east_x) / $site_width }]
    odb::dbRow_destroy $row
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $row_orientation HORIZONTAL $west_sites $site_width
    }
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $row_orientation HORIZONTAL $east_sites $site_width
    }
  }
}

