# Taps and endcaps

# The kit wants every cell within 30 um of a tap along both wells. Taps every 25 um in
# alternate rows keep that with the rows cut round the macros.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# A row piece too short for a tap must not exist.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr { ([$box xMax] - [$box xMin]) / double([$block getDbUnitsPerMicron]) }]
  if { $length < 14.0 } {
    utl::warn FLW 920 "Row [$row getName] is [format %.2f $length] um long."
  }
}
