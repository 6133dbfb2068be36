# Spare cells of a routed level, from its DEF (doc/plan.rst, "Spare cells")
#
# Spares are the instances named spare_<cluster>_<cell>_<k>; spare_<cluster>_tie are their tie
# cells. The report gives them by kind with their area, and fails when
#   spares.count     they are fewer than SPARE_MIN_SHARE % of the level's standard cells,
#   spares.area      their area exceeds SPARE_MAX_AREA_SHARE % of the standard-cell area,
#   spares.kinds     a kind of SPARE_CLUSTER is missing,
#   spares.distance  a standard cell of the spare area lies more than SPARE_RADIUS_MAX um
#                    (Manhattan, centre to centre) from the nearest spare of some kind, used
#                    ones included (the distance over the unused ones is printed),
#   spares.tied      an unused spare has an input off its tie cell (scan and clock pins of the
#                    flip-flops aside), or a spare flip-flop lacks its clock, scan input or scan
#                    output. A spare whose output (a flip-flop's D) a change connected is used:
#                    it is listed, and the count, area and distances take the unused ones alone,
#   spares.clock     a spare flip-flop is not clocked from the clock gate SPARE_CLOCK_GATE,
#   revision.pair    a bit of the metal revision lacks its open tie cell of the other polarity
#                    within REVISION_PAIR_MAX um.
# Standard cells are those that the routed figures count: no taps, fill or decap. The spare area
# is the core, west of the channel before the first block matching SPARE_WEST_OF. Cells outside
# it (the top's corridor and channels) are counted and their worst distance printed, not held.

set failures 0

proc result { ok item text } {
  upvar #0 failures failures
  if { $ok } {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] } {
    puts "FAIL settings: $name is not set"
    exit 1
  }
  return $::env($name)
}

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
if { ![file exists [setting STAGE_DEF]] } {
  puts "FAIL input: no DEF at $::env(STAGE_DEF)"
  exit 1
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set radius_max [expr { [setting SPARE_RADIUS_MAX] * $dbu }]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A spare's kind is its cell without flavour and drive, since timing repair may resize a spare
# flip-flop (combinational spares are dont_touch).
proc kind_of { name } {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} name
  regsub {x[0-9p]+$} $name {} name
  return $name
}
proc stem { master } {
  return [kind_of [$master getName]]
}

# the spare area
set area_x0 [$core xMin]
set area_y0 [$core yMin]
set area_x1 [$core xMax]
set area_y1 [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [setting SPARE_WEST_OF] ne "" \
      && [string match [setting SPARE_WEST_OF] [$inst getName]] } {
    set area_x1 [expr { min($area_x1, [[$inst getBBox] xMin] - round([setting SPARE_CHANNEL] * $dbu)) }]
  }
}

# standard cells, spares and their ties
set cells {}
set cell_count 0
set cell_area 0.0
set spares [dict create]
set candidates {}
set spare_area 0.0
set ties [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap] \
      || [$master isFiller] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  incr cell_count
  set cell_area [expr { $cell_area + $area }]
  set name [$inst getName]
  if { [regexp {^spare_[0-9]+_tie$} $name] } {
    dict set ties [[$inst findITerm [lindex [split [setting SPARE_TIE]] 1]] getNet] 1
  } elseif { [regexp {^spare_[0-9]+_} $name] } {
    lappend candidates $inst
  }
  lappend cells [list $inst {*}[centre $inst]]
}

# A change uses a spare by connecting its output, or for a flip-flop its D. Used spares are
# listed, and neither counted nor held to the rules of the unused ones.
set used {}
foreach inst $candidates {
  set master [$inst getMaster]
  set flop [expr { [$inst findITerm SI] ne "NULL" }]
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $flop && [[$iterm getMTerm] getName] eq "D" && $net ne "NULL" && ![dict exists $ties $net] } {
      set in_use 1
    }
    if { !$flop && [$iterm isOutputSignal] && $net ne "NULL" } {
      set in_use 1
    }
  }
  if { $in_use } {
    lappend used $inst
    continue
  }
  dict lappend spares [stem $master] $inst
  set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set spare_count 0
dict for { kind list } $spares {
  incr spare_count [llength $list]
}
puts [format "cells %d, cell area %.1f um2, spares %d, spare area %.2f um2" $cell_count $cell_area $spare_count $spare_area]
puts "used spares [llength $used][expr { [llength $used] ? ": [lsort [lmap inst $used { $inst getName }]]" : "" }]"
puts "kind               count   area_um2  cells"
dict for { kind list } $spares {
  set area 0.0
  set masters [dict create]
  foreach inst $list {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    dict incr masters [$master getName]
  }
  puts [format "%-16s %7d %10.3f  %s" $kind [llength $list] $area [dict get $masters]]
}

set share [expr { $cell_count ? 100.0 * $spare_count / $cell_count : 0.0 }]
result [expr { $share >= [setting SPARE_MIN_SHARE] }] spares.count \
  [format "%d spares, %.2f%% of %d standard cells (at least %s%%)" $spare_count $share $cell_count [setting SPARE_MIN_SHARE]]
set area_share [expr { $cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0 }]
result [expr { $spare_count > 0 && $area_share <= [setting SPARE_MAX_AREA_SHARE] }] spares.area \
  [format "%.2f um2, %.2f%% of %.1f um2 of standard cells (at most %s%%)" $spare_area $area_share $cell_area [setting SPARE_MAX_AREA_SHARE]]

set kinds {}
foreach { cell count } [setting SPARE_CLUSTER] {
  lappend kinds [kind_of $cell]
}
set missing {}
foreach kind $kinds {
  if { ![dict exists $spares $kind] } {
    lappend missing $kind
  }
}
result [expr { [llength $missing] == 0 && [llength $kinds] > 0 }] spares.kinds \
  "[llength $kinds] kinds planned, missing: [expr { [llength $missing] ? $missing : {none} }]"

# distance from each cell to the nearest spare of each kind, as the clusters stand (used spares
# included: the plan's figure, which the limit holds) and over the unused spares alone (what a
# further change has left, printed only)
set used_kinds [dict create]
foreach inst $used {
  dict lappend used_kinds [stem [$inst getMaster]] $inst
}
foreach pass { placed unused } {
  set positions [dict create]
  dict for { kind list } $spares {
    foreach inst $list {
      dict lappend positions $kind [centre $inst]
    }
  }
  if { $pass eq "placed" } {
    dict for { kind list } $used_kinds {
      foreach inst $list {
        dict lappend positions $kind [centre $inst]
      }
    }
  }
  set inside 0
  set outside 0
  set worst_inside 0
  set worst_outside 0
  set worst_cell ""
  set worst_kind ""
  set beyond 0
  foreach cell $cells {
    lassign $cell inst cx cy
    set in_area [expr { $cx >= $area_x0 && $cx <= $area_x1 && $cy >= $area_y0 && $cy <= $area_y1 }]
    set cell_worst 0
    set cell_kind ""
    foreach kind $kinds {
      set nearest -1
      if { [dict exists $positions $kind] } {
        foreach point [dict get $positions $kind] {
          lassign $point px py
          set distance [expr { abs($px - $cx) + abs($py - $cy) }]
          if { $nearest < 0 || $distance < $nearest } {
            set nearest $distance
          }
        }
      }
      if { $nearest < 0 } {
        set nearest [expr { 1 << 40 }]
      }
      if { $nearest > $cell_worst } {
        set cell_worst $nearest
        set cell_kind $kind
      }
    }
    if { $in_area } {
      incr inside
      if { $cell_worst > $radius_max } {
        incr beyond
      }
      if { $cell_worst > $worst_inside } {
        set worst_inside $cell_worst
        set worst_cell [format "%s at %.1f %.1f" [$inst getName] [expr { $cx / double($dbu) }] [expr { $cy / double($dbu) }]]
        set worst_kind $cell_kind
      }
    } else {
      incr outside
      set worst_outside [expr { max($worst_outside, $cell_worst) }]
    }
  }
  set text [format "%d of %d cells beyond %.1f um; worst %.1f um (%s to the nearest %s)" $beyond $inside \
    [setting SPARE_RADIUS_MAX] [expr { $worst_inside / double($dbu) }] $worst_cell $worst_kind]
  if { $pass eq "placed" } {
    puts [format "spare area %.3f %.3f %.3f %.3f um: %d cells; outside it %d cells, worst %.1f um (not held)" \
      [expr { $area_x0 / double($dbu) }] [expr { $area_y0 / double($dbu) }] [expr { $area_x1 / double($dbu) }] \
      [expr { $area_y1 / double($dbu) }] $inside $outside [expr { $worst_outside / double($dbu) }]]
    result [expr { $inside > 0 && $beyond == 0 }] spares.distance $text
  } elseif { [llength $used] > 0 } {
    puts "unused spares alone: $text"
  }
}

# ties, open outputs, flip-flop pins
set untied {}
dict for { kind list } $spares {
  foreach inst $list {
    set flop [expr { [$inst findITerm SI] ne "NULL" }]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { [$iterm isInputSignal] } {
        if { $flop && $pin in {CLK SI SE} } {
          if { $net eq "NULL" } {
            lappend untied "[$inst getName]/$pin open"
          }
        } elseif { $net eq "NULL" || ![dict exists $ties $net] } {
          lappend untied "[$inst getName]/$pin not tied"
        }
      } elseif { [$iterm isOutputSignal] } {
        if { $flop && $net eq "NULL" } {
          lappend untied "[$inst getName]/$pin off the chain"
        } elseif { !$flop && $net ne "NULL" } {
          lappend untied "[$inst getName]/$pin connected"
        }
      }
    }
  }
}
result [expr { [llength $untied] == 0 }] spares.tied \
  "[llength $untied] pins amiss[expr { [llength $untied] ? ": [lrange $untied 0 4]" : "" }]"

# spare clocks: back through buffers and inverters of the tree to a clock gate
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 40 } { incr depth } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return "undriven"
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "undriven"
}
set wrong {}
set flops 0
dict for { kind list } $spares {
  foreach inst $list {
    if { [$inst findITerm SI] eq "NULL" } {
      continue
    }
    incr flops
    set source [clock_source [$inst findITerm CLK]]
    if { ![string match [setting SPARE_CLOCK_GATE] $source] } {
      lappend wrong "[$inst getName] from $source"
    }
  }
}
result [expr { $flops > 0 && [llength $wrong] == 0 }] spares.clock \
  "$flops spare flip-flops, [llength $wrong] not clocked from [setting SPARE_CLOCK_GATE][expr { [llength $wrong] ? ": [lrange $wrong 0 4]" : "" }]"

# the metal revision's pairs
if { [info exists ::env(REVISION_TIES)] && $::env(REVISION_TIES) ne "" } {
  set bits [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string match [setting REVISION_TIES] $name] && [regexp {^(.*)[.]u_(hi|lo)$} $name -> bit polarity] } {
      dict set bits $bit $polarity $inst
    }
  }
  set faults {}
  set worst 0
  dict for { bit pair } $bits {
    if { ![dict exists $pair hi] || ![dict exists $pair lo] } {
      lappend faults "$bit lacks a polarity"
      continue
    }
    set driving {}
    set open {}
    foreach polarity { hi lo } {
      set inst [dict get $pair $polarity]
      set loads 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          foreach other [[$iterm getNet] getITerms] {
            if { [$other isInputSignal] } {
              incr loads
            }
          }
        }
      }
      if { $loads } {
        lappend driving $inst
      } else {
        lappend open $inst
      }
    }
    if { [llength $driving] != 1 } {
      lappend faults "$bit has [llength $driving] driving tie cells"
      continue
    }
    lassign [centre [lindex $driving 0]] dx dy
    lassign [centre [lindex $open 0]] ox oy
    set distance [expr { abs($dx - $ox) + abs($dy - $oy) }]
    set worst [expr { max($worst, $distance) }]
    if { $distance > [setting REVISION_PAIR_MAX] * $dbu } {
      lappend faults "$bit open tie [expr { $distance / double($dbu) }] um away"
    }
    puts [format "revision %s: %s drives, %s open, %.2f um apart" $bit \
      [[[lindex $driving 0] getMaster] getName] [[[lindex $open 0] getMaster] getName] [expr { $distance / double($dbu) }]]
  }
  result [expr { [dict size $bits] == [setting REVISION_BITS] && [llength $faults] == 0 }] revision.pair \
    [format "%d of %s bits with both tie cells, worst %.2f um apart%s" [dict size $bits] [setting REVISION_BITS] \
      [expr { $worst / double($dbu) }] [expr { [llength $faults] ? ": $faults" : "" }]]
}

if { $failures } {
  puts "SPARES FAIL ($failures)"
  exit 1
}
puts "SPARES PASS"
