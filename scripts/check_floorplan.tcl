# Floorplan and scan check of a placed level, from its DEF and the flow settings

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

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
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
set tech [ord::get_db_tech]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]

# Limits
# The routing bars are the specification's, from the locked limits file.
set limits_file [file join [setting PROJECT_DIR] signoff $design.limits.toml]
if { ![file exists $limits_file] } {
  puts "FAIL input: no limits file $limits_file"
  exit 1
}
set channel [open $limits_file]
set limits [read $channel]
close $channel
if { ![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]
     || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer] } {
  puts "FAIL input: $limits_file has no routing layers"
  exit 1
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

# Cells and utilization
# Scan flops count at their plain twin's area here, so the target covers the synthesized
# logic and the swap shows apart.
set cell_area 0.0
set scan_extra 0.0
set tap_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" || [$master isEndCap] } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { [$master isFiller] } {
    continue
  } else {
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^SDF[HL]x(\d)(_ASAP7_.*)$} [$master getName] -> drive flavour] } {
      set plain [[ord::get_db] findMaster [expr { $drive == 4 ? "DFFHQx4" : "DFFHQNx$drive" }]$flavour]
      if { $plain ne "NULL" } {
        set scan_extra [expr { $scan_extra + $area - [um [$plain getWidth]] * [um [$plain getHeight]] }]
      }
    }
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set logic_pct [expr { 100.0 * ($cell_area - $scan_extra + $macro_area) / $core_area }]
set scan_pct [expr { 100.0 * $scan_extra / $core_area }]
set tap_pct [expr { 100.0 * $tap_area / $core_area }]
set total_pct [expr { $logic_pct + $scan_pct + $tap_pct }]
result [expr { $unplaced == 0 }] placed "$unplaced instances unplaced"
if { [info exists ::env(UTILIZATION_TARGET)] } {
  # The placed cells grow by UTILIZATION_ROUTE_GROWTH percent up to routing (clock tree, hold
  # buffers and repair), as measured from a placed to a routed slice. The placed slice fails
  # when that growth would take the routed slice over the target.
  set growth [setting UTILIZATION_ROUTE_GROWTH]
  set routed_pct [expr { 100.0 * ($cell_area * (1.0 + $growth / 100.0) + $macro_area + $tap_area) / $core_area }]
  set target_area [expr { $::env(UTILIZATION_TARGET) / 100.0 * $core_area }]
  set limit [expr { 100.0 * (($target_area - $macro_area - $tap_area) / (1.0 + $growth / 100.0)
                             + $macro_area + $tap_area) / $core_area }]
  result [expr { $routed_pct <= $::env(UTILIZATION_TARGET) }] utilization [format \
    "%.1f%% placed (%.1f%% cells and macros + %.1f%% scan + %.1f%% taps), limit %.1f%%; %.1f%% expected routed with %s%% cell growth, target %s%%" \
    $total_pct $logic_pct $scan_pct $tap_pct $limit $routed_pct $growth $::env(UTILIZATION_TARGET)]
} else {
  puts [format "INFO utilization: %.1f%% = %.1f%% cells and macros + %.1f%% scan + %.1f%% taps" \
    $total_pct $logic_pct $scan_pct $tap_pct]
}

# Macros
# Each is inside the core, overlaps no other, has its planned orientation, and its pins on
# the planned side. No cell but a tap stands within the pin halo of an SRAM's pin edge, nor
# within the row halo of a macro's other edges.
proc pin_side { inst } {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr { $sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0 }]
    incr count
  }
  set x [expr { $sum_x / $count / [$box getDX] }]
  set y [expr { $sum_y / $count / [$box getDY] }]
  if { abs($x) > abs($y) } {
    return [expr { $x > 0 ? "east" : "west" }]
  }
  return [expr { $y > 0 ? "north" : "south" }]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set planned {}
foreach { pattern orientation side } [setting MACRO_PLAN] {
  set matches {}
  foreach inst $macros {
    if { [string match $pattern [$inst getName]] } {
      lappend matches $inst
    }
  }
  result [expr { [llength $matches] == 1 }] "macro $pattern" "[llength $matches] instances match"
  foreach inst $matches {
    lappend planned $inst
    result [expr { [$inst getOrient] eq $orientation }] "macro $pattern" \
      "orientation [$inst getOrient], planned $orientation"
    if { $side ne "-" } {
      set actual [pin_side $inst]
      result [expr { $actual eq $side }] "macro $pattern" "pins face $actual, planned $side"
    }
  }
}
result [expr { [llength $planned] == [llength $macros] }] macros \
  "[llength $planned] of [llength $macros] macros are in the plan"

foreach inst $macros {
  set box [$inst getBBox]
  result [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                 && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }] \
    "macro [$inst getName]" "inside the core"
  foreach other $macros {
    if { $other ne $inst && [$other getId] > [$inst getId] } {
      set other_box [$other getBBox]
      set overlap [expr { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] }]
      result [expr { !$overlap }] "macro [$inst getName]" "clear of [$other getName]"
    }
  }
}

if { [info exists ::env(MACRO_PIN_HALO)] } {
  set pin_halo [expr { round($::env(MACRO_PIN_HALO) * [$block getDbUnitsPerMicron]) }]
  set row_halo [expr { round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron]) }]
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    set side [pin_side $inst]
    if { ![string match [setting MACRO_PIN_HALO_MASTERS] [[$inst getMaster] getName]] } {
      set side none
    }
    foreach edge { west south east north } {
      set width($edge) [expr { $edge eq $side ? $pin_halo : $row_halo }]
    }
    # A halo ends where it meets another macro or the core edge, minus a site of slack for rounding.
    lappend keepouts [list $inst [expr { [$box xMin] - $width(west) + 60 }] [expr { [$box yMin] - $width(south) + 60 }] \
      [expr { [$box xMax] + $width(east) - 60 }] [expr { [$box yMax] + $width(north) - 60 }]]
  }
  set intruders 0
  set example ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap] || [$master isFiller] } {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout macro x_low y_low x_high y_high
      if { [$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax] } {
        incr intruders
        set example " ([$inst getName] by [$macro getName])"
      }
    }
  }
  result [expr { $intruders == 0 }] halos "$intruders cells inside the macro halos$example"
}

# Pins
# Each port lies on its planned edge of the die, and no pin is above the top routing layer.
proc edge_of { bpin die } {
  set box [$bpin getBBox]
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  return inside
}

set misplaced 0
set unplanned 0
set high_pins 0
set example ""
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set planned_side ""
  foreach { pattern side } [setting PIN_SIDES] {
    if { [string match $pattern $name] } {
      set planned_side $side
      break
    }
  }
  if { $planned_side eq "" } {
    incr unplanned
    continue
  }
  foreach bpin [$bterm getBPins] {
    set actual [edge_of $bpin $die]
    if { $actual ne $planned_side } {
      incr misplaced
      set example " ($name on $actual, planned $planned_side)"
    }
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        incr high_pins
      }
    }
  }
}
result [expr { $misplaced == 0 }] "pin sides" "$misplaced pins off their planned edge$example"

# No signal pin's track, drawn across the die in its layer's direction, touches a supply strap
# of that layer or comes within 40 nm of one.
set straps [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] ne "NULL" } {
          dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
set touching 0
set example ""
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { ![dict exists $straps $layer] } {
        continue
      }
      set pin_x_low [$box xMin]
      set pin_x_high [$box xMax]
      set pin_y_low [$box yMin]
      set pin_y_high [$box yMax]
      if { [[$box getTechLayer] getDirection] eq "HORIZONTAL" } {
        set pin_x_low [$die xMin]
        set pin_x_high [$die xMax]
      } else {
        set pin_y_low [$die yMin]
        set pin_y_high [$die yMax]
      }
      foreach strap [dict get $straps $layer] {
        lassign $strap x_low y_low x_high y_high
        if { $pin_x_low < $x_high + 40 && $x_low - 40 < $pin_x_high && $pin_y_low < $y_high + 40 && $y_low - 40 < $pin_y_high } {
          incr touching
          set example " ([$bterm getName] on $layer)"
          break
        }
      }
    }
  }
}
result [expr { $touching == 0 }] "pins and straps" "$touching pins touch a supply strap$example"
result [expr { $unplanned == 0 }] "pin plan" "$unplanned ports have no planned edge"
result [expr { $high_pins == 0 }] "pin layers" "$high_pins pins above $top_layer"

# Straight lanes: east lane j sits at the height and on the layer of west lane j, which the
# next slice's east lane j feeds.
if { [$block findBTerm {desc_out[0]}] ne "NULL" } {
  set crooked 0
  foreach { west_bus east_bus } { desc_in desc_out rec_out rec_in } {
    set east_bits 0
    while { [$block findBTerm "$east_bus\[$east_bits\]"] ne "NULL" } {
      incr east_bits
    }
    for { set bit 0 } { $bit < $east_bits } { incr bit } {
      set east_box [[lindex [[$block findBTerm "$east_bus\[$bit\]"] getBPins] 0] getBBox]
      set west_pin [lindex [[$block findBTerm "$west_bus\[$bit\]"] getBPins] 0]
      set west_box [$west_pin getBBox]
      set east_layer [[lindex [[lindex [[$block findBTerm "$east_bus\[$bit\]"] getBPins] 0] getBoxes] 0] getTechLayer]
      set west_layer [[lindex [$west_pin getBoxes] 0] getTechLayer]
      if { [$east_box yMin] != [$west_box yMin] || $east_layer ne $west_layer } {
        incr crooked
      }
    }
  }
  result [expr { $crooked == 0 }] lanes "$crooked east lane pins off the height or layer of the west lane of the same number"
}

# Straight channels: a net from one partition's pin to another's joins pins at one height.
set crossings 0
set crooked 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] && ![string match fakeram* [[[$iterm getInst] getMaster] getName]] } {
      lappend pins $iterm
    }
  }
  if { [llength $pins] == 2 && [llength [$net getITerms]] == 2 } {
    incr crossings
    if { [[[lindex $pins 0] getBBox] yMin] != [[[lindex $pins 1] getBBox] yMin] } {
      incr crooked
    }
  }
}
if { $crossings > 0 } {
  result [expr { $crooked == 0 }] channels "$crooked of $crossings nets between partitions join pins at different heights"
}

# Supply pins and wires
set supply_pins {}
set high_straps 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_supply_level } {
        incr high_straps
      }
    }
  }
}
set supply_layers [lsort -unique $supply_pins]
result [expr { $supply_layers eq [list $top_supply_layer] }] "supply pins" \
  "on [join $supply_layers {, }], planned $top_supply_layer"
result [expr { $high_straps == 0 }] "supply layers" "$high_straps supply shapes above $top_supply_layer"
result [expr { [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel] <= $top_level }] \
  "routing layers" "the flow routes up to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"

# Channels and corridor at the top
# Macros in the named row stand west to east. The gaps between neighbours and after the last
# one, and the corridor under each, are at most CHANNEL_MAX. The top region west of the row has
# no edge of its own, so the first channel is not measured.
if { [info exists ::env(CHANNEL_MAX)] } {
  set limit [expr { round($::env(CHANNEL_MAX) * [$block getDbUnitsPerMicron]) }]
  set row {}
  foreach inst $macros {
    if { [string match $::env(CHANNEL_ROW) [$inst getName]] } {
      lappend row [list $inst [[$inst getBBox] xMin]]
    }
  }
  set row [lsort -integer -index 1 $row]
  set previous_edge ""
  foreach item $row {
    set box [[lindex $item 0] getBBox]
    if { $previous_edge ne "" } {
      set gap [expr { [$box xMin] - $previous_edge }]
      result [expr { $gap <= $limit }] "channel [[lindex $item 0] getName]" [format "%.2f um to its west neighbour" [um $gap]]
    }
    set corridor [expr { [$box yMin] - [$core yMin] }]
    result [expr { $corridor <= $limit }] "corridor [[lindex $item 0] getName]" [format "%.2f um below it" [um $corridor]]
    set previous_edge [$box xMax]
  }
  set gap [expr { [$core xMax] - $previous_edge }]
  result [expr { $gap <= $limit }] "channel east" [format "%.2f um from the last macro to the core's edge" [um $gap]]
}

# Scan chains
# Each chain is traced from its scan_in port through SI pins, buffers, inverter pairs and
# lockup latches to its scan_out port. All scan flops lie on the chains, and the chains are
# balanced.
# Repair may move an SI pin behind buffers or an inverter pair on the previous flop's output,
# so the search passes buffers and inverters and takes an SI pin at an even count of inversions.
proc next_links { net } {
  set found {}
  set frontier [list $net 0]
  while { [llength $frontier] > 0 } {
    set frontier [lassign $frontier current inversions]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { $pin eq "SI" } {
        if { $inversions % 2 == 0 } {
          lappend found $inst
        }
      } elseif { [regexp {^(BUF|HB|INV|CKINV|DLL)} $master] && $pin in {A D} && $inversions < 4 } {
        set output [expr { [$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm Q] }]
        if { [$output getNet] ne "NULL" } {
          lappend frontier [$output getNet] [expr { $inversions + [string match *INV* $master] }]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc reaches_port { net name } {
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set frontier [lassign $frontier current]
    foreach bterm [$current getBTerms] {
      if { [$bterm getName] eq $name } {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend frontier $output
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] ne "NULL" } {
    incr scan_flops
  }
}
set lengths {}
set on_chains 0
foreach port [setting SCAN_CHAIN_PORTS] {
  set input [$block findBTerm "scan_in\[$port\]"]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    result 0 "chain $port" "scan_in\[$port\] drives nothing"
    continue
  }
  set length 0
  set net [$input getNet]
  set last "scan_in\[$port\]"
  set ok 1
  set visited [dict create]
  while 1 {
    set links [next_links $net]
    if { [llength $links] == 0 } {
      break
    }
    if { [llength $links] > 1 } {
      result 0 "chain $port" "forks after $length flops"
      set ok 0
      break
    }
    set flop [lindex $links 0]
    if { [dict exists $visited [$flop getName]] } {
      result 0 "chain $port" "loops after $length flops"
      set ok 0
      break
    }
    dict set visited [$flop getName] 1
    set last [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  if { $ok } {
    result [expr { $net ne "NULL" && [reaches_port $net "scan_out\[$port\]"] }] "chain $port" \
      "$length flops from scan_in\[$port\], ending at $last, to scan_out\[$port\]"
  }
  lappend lengths $length
  incr on_chains $length
}
result [expr { $on_chains == $scan_flops }] "scan flops" "$on_chains of $scan_flops scan flops on the chains"
if { [llength $lengths] > 0 } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr { $shortest > 0 && $longest <= [setting SCAN_BALANCE] * $shortest }] "chain balance" \
    "chains of $shortest to $longest flops, at most [setting SCAN_BALANCE] times apart"
}

if { $failures > 0 } {
  puts "Floorplan check of $design: $failures items failed"
  exit 1
}
puts "Floorplan check of $design: passed"
