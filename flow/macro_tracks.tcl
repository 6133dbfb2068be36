# Macro origins on the routing tracks

# A macro's pins lie on the tracks of its own frame, which start at the same offsets as the
# die's, so an origin on a common multiple of the pitches puts every pin on a track. Off the
# tracks the router finds no access to the pins. Returns that multiple in database units.
proc track_step { axis layers } {
  set block [ord::get_db_block]
  set step 1
  foreach name $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
    set coordinates [expr { $axis eq "y" ? [$grid getGridY] : [$grid getGridX] }]
    set pitch [expr { [lindex $coordinates 1] - [lindex $coordinates 0] }]
    set a $step
    set b $pitch
    while { $b > 0 } {
      set next [expr { $a % $b }]
      set a $b
      set b $next
    }
    set step [expr { $step / $a * $pitch }]
  }
  return $step
}

proc snap_down { value step } {
  return [expr { $value / $step * $step }]
}

proc snap_up { value step } {
  return [expr { ($value + $step - 1) / $step * $step }]
}
