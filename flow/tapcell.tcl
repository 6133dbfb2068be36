# Taps and endcaps

# The kit wants every cell within 30 um of a tap along both wells. Taps every 25 um in
# alternate rows keep that with the rows cut round the macros.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Every row piece must hold a tap, endcaps included.
set block [ord::get_db_block]
set tapped [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) } {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if { [dict exists $tapped [$box yMin]] } {
    foreach x [dict get $tapped [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set found 1
        break
      }
    }
  }
  if { !$found } {
    incr bare
  }
}
if { $bare > 0 } {
  utl::error FLW 920 "$bare row pieces hold no tap."
}
