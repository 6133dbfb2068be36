# Spare cells and the metal revision's tie cells, after global placement
#
# Spare clusters stand on a checkerboard grid of SPARE_PITCH um over the spare area (the slice's
# core, or the top region west of the slices' first channel), so that every cell there has a
# cluster within SPARE_PITCH um (Manhattan). Grid points on a macro or its halo are left out, and
# while a point of the area off the macros (on a 2 um grid) is farther than SPARE_PLAN_RADIUS from
# every cluster, a cluster is added at the free point that covers most such points. The plan thus
# covers wherever a cell may stand, not only where global placement put the cells. Each
# cluster holds SPARE_CLUSTER (cell and count) in the flavour SPARE_VT. Combinational spares have
# their inputs on a tie cell of the cluster, their outputs open, and are dont_touch. Spare
# flip-flops are scan flops with D on the cluster's tie cell, SE on scan_en and CLK on the output
# of the clock gate SPARE_CLOCK_GATE; the scan stitch that follows puts them on the chains, and
# the clock tree takes them in. Reasons and cost in doc/plan.rst, "Spare cells".
#
# The metal revision (instances matching REVISION_TIES) has a tie cell of each polarity a bit;
# both stand side by side on legal sites, FIRM, where the one that drives the bit was placed, and
# stay dont_touch.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# the area that takes clusters: the core, west of the first hardened block's channel
set area_x0 [$core xMin]
set area_y0 [$core yMin]
set area_x1 [$core xMax]
set area_y1 [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    if { [string match $::env(SPARE_WEST_OF) [$inst getName]] } {
      set area_x1 [expr { min($area_x1, [[$inst getBBox] xMin] - [spare_um $::env(SPARE_CHANNEL)]) }]
    }
  }
}
puts [format "Spares: area %.3f %.3f %.3f %.3f um" [expr { double($area_x0) / $dbu }] \
  [expr { double($area_y0) / $dbu }] [expr { double($area_x1) / $dbu }] [expr { double($area_y1) / $dbu }]]

# keep-outs: macros with a halo
set halo [spare_um $::env(SPARE_MACRO_HALO)]
proc spare_blocked { x y } {
  upvar #0 spare_keepouts keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}
set ::spare_keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend ::spare_keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
}

# free points on a fine grid, for snapping and fill-in
set fine [spare_um 2.0]
set margin [spare_um 1.5]
set ::spare_free_points {}
for { set x [expr { $area_x0 + $margin }] } { $x <= $area_x1 - $margin } { incr x $fine } {
  for { set y [expr { $area_y0 + $margin }] } { $y <= $area_y1 - $margin } { incr y $fine } {
    if { ![spare_blocked $x $y] } {
      lappend ::spare_free_points [list $x $y]
    }
  }
}

proc nearest_free { x y } {
  upvar #0 spare_free_points points
  set best {}
  set best_distance -1
  foreach point $points {
    lassign $point px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# grid points
set pitch [spare_um $::env(SPARE_PITCH)]
set sites {}
set width [expr { $area_x1 - $area_x0 }]
set height [expr { $area_y1 - $area_y0 }]
set columns [expr { int(ceil(double($width) / $pitch)) }]
set rows [expr { int(ceil(double($height) / $pitch)) }]
set x_start [expr { $area_x0 + ($width - ($columns - 1) * $pitch) / 2 }]
set y_start [expr { $area_y0 + ($height - ($rows - 1) * $pitch) / 2 }]
set grid_points 0
set dropped_points 0
for { set j 0 } { $j < $rows } { incr j } {
  for { set i 0 } { $i < $columns } { incr i } {
    if { ($i + $j) % 2 } {
      continue
    }
    set x [expr { $x_start + $i * $pitch }]
    set y [expr { $y_start + $j * $pitch }]
    incr grid_points
    if { [spare_blocked $x $y] } {
      incr dropped_points
      continue
    }
    lappend sites [nearest_free $x $y]
  }
}
puts "Spares: $grid_points grid points, $dropped_points on macros left out, [llength $sites] sites"

# points where cells can stand: a 2 um grid over the area, off the macros themselves (rows come
# closer to a macro than the halo that keeps clusters away)
set cells {}
for { set x [expr { $area_x0 + $fine / 2 }] } { $x <= $area_x1 } { incr x $fine } {
  for { set y [expr { $area_y0 + $fine / 2 }] } { $y <= $area_y1 } { incr y $fine } {
    set on_macro 0
    foreach inst $macros {
      set box [$inst getBBox]
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        set on_macro 1
        break
      }
    }
    if { !$on_macro } {
      lappend cells [list $x $y]
    }
  }
}
set radius [spare_um $::env(SPARE_PLAN_RADIUS)]
proc uncovered { cells sites radius } {
  set left {}
  foreach cell $cells {
    lassign $cell cx cy
    set covered 0
    foreach site $sites {
      lassign $site sx sy
      if { abs($sx - $cx) + abs($sy - $cy) <= $radius } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      lappend left $cell
    }
  }
  return $left
}
set left [uncovered $cells $sites $radius]
set added 0
while { [llength $left] > 0 } {
  set best {}
  set best_count 0
  foreach point $::spare_free_points {
    lassign $point px py
    set count 0
    foreach cell $left {
      lassign $cell cx cy
      if { abs($px - $cx) + abs($py - $cy) <= $radius } {
        incr count
      }
    }
    if { $count > $best_count } {
      set best $point
      set best_count $count
    }
  }
  if { $best_count == 0 } {
    utl::error FLW 960 "Spares: [llength $left] points lie beyond SPARE_PLAN_RADIUS of any free point."
  }
  lappend sites $best
  incr added
  set left [uncovered $left [list $best] $radius]
}
puts "Spares: [llength $cells] points off the macros, $added sites added for points beyond [expr { double($radius) / $dbu }] um"

# clock and scan enable of the spare flops
set gate {}
foreach inst [$block getInsts] {
  if { [string match $::env(SPARE_CLOCK_GATE) [$inst getName]] } {
    lappend gate $inst
  }
}
if { [llength $gate] != 1 } {
  utl::error FLW 961 "Spares: SPARE_CLOCK_GATE matches [llength $gate] instances, not one."
}
set gate [lindex $gate 0]
set spare_clock [[$gate findITerm GCLK] getNet]
if { $spare_clock eq "NULL" } {
  utl::error FLW 962 "Spares: the clock gate [$gate getName] drives no net."
}
set scan_enable [[$block findBTerm scan_en] getNet]

# clusters
set vt $::env(SPARE_VT)
set tie_master [$db findMaster [lindex $::env(SPARE_TIE) 0]]
set tie_pin [lindex $::env(SPARE_TIE) 1]
if { $tie_master eq "NULL" } {
  utl::error FLW 963 "Spares: no tie cell [lindex $::env(SPARE_TIE) 0]."
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cluster_width [spare_um $::env(SPARE_CLUSTER_WIDTH)]
set spares 0
set spare_area 0.0
set index 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
  lassign $site sx sy
  set prefix "spare_${index}"
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_net"]
  [$tie findITerm $tie_pin] connect $tie_net
  set placed [list $tie]
  foreach { cell count } $::env(SPARE_CLUSTER) {
    set master [$db findMaster "${cell}_ASAP7_75t_$vt"]
    if { $master eq "NULL" } {
      utl::error FLW 964 "Spares: no cell ${cell}_ASAP7_75t_$vt."
    }
    for { set k 0 } { $k < $count } { incr k } {
      set inst [odb::dbInst_create $block $master "${prefix}_${cell}_$k"]
      set flop [expr { [$inst findITerm SI] ne "NULL" }]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if { $flop && $pin eq "CLK" } {
          $iterm connect $spare_clock
        } elseif { $flop && $pin eq "SE" } {
          $iterm connect $scan_enable
        } elseif { $flop && $pin eq "SI" } {
          # the scan stitch connects SI
        } else {
          $iterm connect $tie_net
        }
      }
      if { !$flop } {
        $inst setDoNotTouch 1
      }
      lappend placed $inst
      incr spares
      set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    }
  }
  $tie_net setDoNotTouch 1
  # cells side by side in rows, wrapped at the cluster width, the cluster centred on the site
  set lines 1
  set x 0
  foreach inst $placed {
    set w [[$inst getMaster] getWidth]
    if { $x > 0 && $x + $w > $cluster_width } {
      set x 0
      incr lines
    }
    incr x $w
  }
  set x0 [expr { $sx - $cluster_width / 2 }]
  set x $x0
  set y [expr { $sy - $lines * $row_height / 2 }]
  foreach inst $placed {
    set w [[$inst getMaster] getWidth]
    if { $x > $x0 && $x + $w > $x0 + $cluster_width } {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $w
  }
  incr index
}
puts [format "Spares: %d spare cells in %d clusters, %.2f um2" $spares $index $spare_area]

# metal revision: the open tie cell of each bit beside the one that drives it
if { [info exists ::env(REVISION_TIES)] && $::env(REVISION_TIES) ne "" } {
  set ties [dict create]
  foreach inst [$block getInsts] {
    if { [string match $::env(REVISION_TIES) [$inst getName]] } {
      regexp {^(.*)[.]u_(hi|lo)$} [string map {\\ {}} [$inst getName]] -> bit polarity
      dict set ties $bit $polarity $inst
    }
  }
  if { [dict size $ties] == 0 } {
    utl::error FLW 965 "Spares: REVISION_TIES matches no instance."
  }
  set pairs {}
  dict for { bit pair } $ties {
    if { ![dict exists $pair hi] || ![dict exists $pair lo] } {
      utl::error FLW 966 "Spares: the revision bit $bit lacks a tie cell of one polarity."
    }
    set driving {}
    set open {}
    foreach polarity { hi lo } {
      set inst [dict get $pair $polarity]
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] && $net ne "NULL" } {
          foreach other [$net getITerms] {
            if { [$other isInputSignal] } {
              incr loads
            }
          }
          $net setDoNotTouch 1
        }
      }
      $inst setDoNotTouch 1
      if { $loads > 0 } {
        lappend driving $inst
      } else {
        lappend open $inst
      }
    }
    if { [llength $driving] != 1 || [llength $open] != 1 } {
      utl::error FLW 967 "Spares: the revision bit $bit has [llength $driving] driving tie cells."
    }
    lappend pairs [list [lindex $driving 0] [lindex $open 0]]
  }
  # Each pair stands side by side on a legal site of the row nearest the driving cell's global
  # placement, clear of fixed cells and of the other pairs, and is FIRM, so that legalisation
  # moves the logic around it and not the pair apart.
  set taken {}
  foreach pair $pairs {
    lassign $pair drive open
    lassign [$drive getLocation] gx gy
    set width [expr { [[$drive getMaster] getWidth] + [[$open getMaster] getWidth] }]
    set best {}
    set best_cost -1
    set window [expr { 15 * $dbu }]
    set obstacles $taken
    foreach other [$block getInsts] {
      if { [$other getPlacementStatus] ni {FIRM FIXED LOCKED COVER} || [[$other getMaster] isBlock] } {
        continue
      }
      set obox [$other getBBox]
      if { [$obox xMax] < $gx - $window || [$obox xMin] > $gx + $window || [$obox yMax] < $gy - $window \
          || [$obox yMin] > $gy + $window } {
        continue
      }
      lappend obstacles [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if { abs([$rbox yMin] - $gy) > 10 * [$rbox dy] } {
        continue
      }
      set step [[$row getSite] getWidth]
      set x0 [expr { [$rbox xMin] + (max($gx, [$rbox xMin]) - [$rbox xMin]) / $step * $step }]
      for { set k 0 } { $k < 100 } { incr k } {
        foreach x [list [expr { $x0 + $k * $step }] [expr { $x0 - $k * $step }]] {
          if { $x < [$rbox xMin] || $x + $width > [$rbox xMax] } {
            continue
          }
          set cost [expr { abs($x - $gx) + abs([$rbox yMin] - $gy) }]
          if { $best_cost >= 0 && $cost >= $best_cost } {
            continue
          }
          set clear 1
          foreach other $obstacles {
            lassign $other ox0 oy0 ox1 oy1
            if { $x < $ox1 && $x + $width > $ox0 && [$rbox yMin] < $oy1 && [$rbox yMax] > $oy0 } {
              set clear 0
              break
            }
          }
          if { $clear } {
            set best [list $x [$rbox yMin] [$row getOrient] [$rbox yMax]]
            set best_cost $cost
          }
        }
        if { $best_cost >= 0 && $k * $step > $best_cost } {
          break
        }
      }
    }
    if { $best_cost < 0 } {
      utl::error FLW 968 "Spares: no free sites for the revision pair of [$drive getName]."
    }
    lassign $best x y orient y1
    $drive setPlacementStatus PLACED
    $open setPlacementStatus PLACED
    $drive setOrient $orient
    $open setOrient $orient
    $drive setLocation $x $y
    $open setLocation [expr { $x + [[$drive getMaster] getWidth] }] $y
    $drive setPlacementStatus FIRM
    $open setPlacementStatus FIRM
    lappend taken [list $x $y [expr { $x + $width }] $y1]
  }
  puts "Spares: [dict size $ties] revision bits, each open tie cell beside its driving one, FIRM"
}
global_connect
