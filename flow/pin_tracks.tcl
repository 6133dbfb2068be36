# Pin helpers shared by the levels: tracks, strap clearance and rows of pins along an edge

proc nearest_track { layer_name axis value } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set coordinates [expr { $axis eq "y" ? [$grid getGridY] : [$grid getGridX] }]
  set target [expr { round($value * $dbu) }]
  set best [lindex $coordinates 0]
  foreach coordinate $coordinates {
    if { abs($coordinate - $target) < abs($best - $target) } {
      set best $coordinate
    }
  }
  return [expr { $best / double($dbu) }]
}

# True where a pin on this layer would touch a strap pair of the power grid or its spacing.
# A grid's offset is the centre line of its first strap, counted from the core's edge.
proc on_strap { layer origin value } {
  if { ![info exists ::env(PDN_${layer}_STRAPS)] } {
    return 0
  }
  lassign $::env(PDN_${layer}_STRAPS) width spacing pitch offset
  set clearance 0.1
  set phase [expr { fmod($value - $origin - $offset + $width / 2 + $clearance, $pitch) }]
  if { $phase < 0 } {
    set phase [expr { $phase + $pitch }]
  }
  return [expr { $phase < 2 * $width + $spacing + 2 * $clearance }]
}

# True where a layer is closed along the edge: each entry of closed is a layer and a stretch.
proc closed_at { closed layer value } {
  foreach { closed_layer low high } $closed {
    if { $closed_layer eq $layer && $value >= $low && $value <= $high } {
      return 1
    }
  }
  return 0
}

# Spreads ports evenly from start to end along one die edge, alternating between two layers.
# A place on a strap or a closed stretch moves to the other layer, or along the edge when both
# are taken.
proc place_edge { ports edge start end layers { closed {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set length 0.5
  set vertical [expr { $edge in {north south} }]
  set axis [expr { $vertical ? "x" : "y" }]
  set origin [expr { ($vertical ? [$core xMin] : [$core yMin]) / double($dbu) }]
  set pitch [expr { ($end - $start) / [llength $ports] }]
  set taken [dict create]
  set index 0
  foreach port $ports {
    set position [expr { $start + ($index + 0.5) * $pitch }]
    set layer [lindex $layers [expr { $index % 2 }]]
    set shift 0.0
    while { [on_strap $layer $origin [expr { $position + $shift }]]
            || [closed_at $closed $layer [expr { $position + $shift }]] } {
      set other [lindex $layers [expr { 1 - $index % 2 }]]
      if { ![on_strap $other $origin [expr { $position + $shift }]]
           && ![closed_at $closed $other [expr { $position + $shift }]] } {
        set layer $other
        break
      }
      set shift [expr { $shift + 0.1 }]
    }
    # A track that another pin of the edge took already passes to the next one.
    set position [nearest_track $layer $axis [expr { $position + $shift }]]
    while { [dict exists $taken $layer,$position] } {
      set position [nearest_track $layer $axis [expr { $position + [[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu) }]]
    }
    dict set taken $layer,$position 1
    set thickness [expr { [[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu) }]
    switch $edge {
      west { set location [list [expr { [$die xMin] / double($dbu) + $length / 2 }] $position] }
      east { set location [list [expr { [$die xMax] / double($dbu) - $length / 2 }] $position] }
      south { set location [list $position [expr { [$die yMin] / double($dbu) + $length / 2 }]] }
      north { set location [list $position [expr { [$die yMax] / double($dbu) - $length / 2 }]] }
    }
    set size [expr { $vertical ? [list $thickness $length] : [list $length $thickness] }]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}
