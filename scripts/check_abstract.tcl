# The slice's LEF abstract against the routed slice: size, pins, supply pins and obstructions

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL input: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file { name } {
  set path [need $name]
  if { ![file exists $path] } {
    puts "FAIL input: no file at $path ($name)"
    exit 1
  }
  return $path
}

set misses 0
proc miss { check text } {
  puts "FAIL $check: $text"
  incr ::misses
}

foreach lef [need CHECK_LEFS] {
  if { ![file exists $lef] } {
    puts "FAIL input: no LEF at $lef"
    exit 1
  }
  read_lef $lef
}
set abstract_file [need_file ABSTRACT_LEF]
read_lef $abstract_file
set def [need_file SLICE_DEF]
read_def $def
set block [ord::get_db_block]
set design [$block getName]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if { $found ne "NULL" } {
    set master $found
  }
}
if { $master eq "" } {
  puts "FAIL input: $abstract_file has no macro $design"
  exit 1
}

proc um { value } {
  return [format %.3f [expr { double($value) / $::units }]]
}

# outline
set die [$block getDieArea]
set width [expr { [$die xMax] - [$die xMin] }]
set height [expr { [$die yMax] - [$die yMin] }]
if { [$master getWidth] != $width || [$master getHeight] != $height } {
  miss abstract.size "LEF [um [$master getWidth]] x [um [$master getHeight]] um, DEF die [um $width] x [um $height] um"
} else {
  puts "PASS abstract.size $design: [um $width] x [um $height] um"
}

# Shapes as {layer xMin yMin xMax yMax} from the die's lower left corner
proc side { shape } {
  lassign $shape layer x0 y0 x1 y1
  set distances [list [list west $x0] [list east [expr { $::width - $x1 }]] \
    [list south $y0] [list north [expr { $::height - $y1 }]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

proc describe { shape } {
  lassign $shape layer x0 y0 x1 y1
  return "[side $shape] $layer ([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

set def_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr { [$box xMin] - [$die xMin] }] [expr { [$box yMin] - [$die yMin] }] \
        [expr { [$box xMax] - [$die xMin] }] [expr { [$box yMax] - [$die yMin] }]]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
}

set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" } {
        continue
      }
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
}

# pins
set matched 0
set pin_misses {}
dict for {name pin} $def_pins {
  lassign $pin type shapes
  if { ![dict exists $lef_pins $name] } {
    lappend pin_misses "$name: missing from the abstract, DEF [describe [lindex $shapes 0]]"
    continue
  }
  lassign [dict get $lef_pins $name] lef_type lef_shapes
  if { $shapes eq $lef_shapes } {
    incr matched
    continue
  }
  if { [llength $shapes] != [llength $lef_shapes] } {
    lappend pin_misses "$name: [llength $lef_shapes] shapes in the abstract, [llength $shapes] in the DEF"
    continue
  }
  foreach shape $shapes lef_shape $lef_shapes {
    if { $shape ne $lef_shape } {
      lappend pin_misses "$name: abstract [describe $lef_shape], DEF [describe $shape]"
      break
    }
  }
}
dict for {name pin} $lef_pins {
  if { ![dict exists $def_pins $name] } {
    lappend pin_misses "$name: in the abstract only, [describe [lindex $pin 1 0]]"
  }
}
if { [llength $pin_misses] > 0 } {
  miss abstract.pins "[llength $pin_misses] of [dict size $def_pins] pins differ, the first ones:"
  foreach line [lrange [lsort $pin_misses] 0 9] {
    puts "  $line"
  }
} else {
  set counts {}
  dict for {name pin} $def_pins {
    foreach shape [lindex $pin 1] {
      dict incr counts "[side $shape] [lindex $shape 0]"
    }
  }
  set summary {}
  dict for {place count} $counts {
    lappend summary "$count $place"
  }
  puts "PASS abstract.pins $design: $matched pins on the same side, layer and place ([join [lsort $summary] {, }])"
}

# supply pins
foreach {net type} {VDD POWER VSS GROUND} {
  if { ![dict exists $lef_pins $net] } {
    miss abstract.supply "no $net pin in the abstract"
    continue
  }
  lassign [dict get $lef_pins $net] lef_type shapes
  set on_m6 [llength [lsearch -all -index 0 $shapes M6]]
  set in_def 0
  if { [dict exists $def_pins $net] } {
    set in_def [llength [lsearch -all -index 0 [lindex [dict get $def_pins $net] 1] M6]]
  }
  if { $lef_type ne $type || $on_m6 == 0 || $on_m6 != $in_def } {
    miss abstract.supply "$net is $lef_type with $on_m6 M6 shapes in the abstract, $in_def in the DEF"
  } else {
    puts "PASS abstract.supply $design: $net, $lef_type, $on_m6 shapes on M6"
  }
}

# Layers that the slice occupies, from its routed wires, supply wires and pins
set channel [open $def]
set text [read $channel]
close $channel
set occupied {M1}
foreach section {PINS SPECIALNETS NETS} {
  set start [string first "\n$section " $text]
  set end [string first "\nEND $section" $text $start]
  if { $start < 0 || $end < 0 } {
    puts "FAIL input: no $section section in $def"
    exit 1
  }
  set body [string range $text $start $end]
  foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD|LAYER)\s+(M\d+)} $body] {
    if { $layer ni $occupied } {
      lappend occupied $layer
    }
  }
}
unset text body
set top_routing 0
foreach layer $occupied {
  set top_routing [expr { max($top_routing, [[$tech findLayer $layer] getRoutingLevel]) }]
}

proc covered_area { rects } {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if { $rx0 <= $x0 && $rx1 >= $x1 } {
        lappend spans [list $ry0 $ry1]
      }
    }
    set length 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if { $reach eq "" || $y0 > $reach } {
        incr length [expr { $y1 - $y0 }]
        set reach $y1
      } elseif { $y1 > $reach } {
        incr length [expr { $y1 - $reach }]
        set reach $y1
      }
    }
    incr area [expr { ($x1 - $x0) * $length }]
  }
  return $area
}

# Obstructions
# Every layer up to the slice's highest routing layer must be blocked over the whole outline,
# pins aside. The top routes and straps above it, so nothing above it may be blocked.
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { $layer ne "NULL" } {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set outline [expr { wide($width) * $height }]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set level [$layer getRoutingLevel]
  set type [$layer getType]
  if { $type eq "ROUTING" && $level <= $top_routing } {
    set rects [expr { [dict exists $obstructions $name] ? [dict get $obstructions $name] : {} }]
    dict for {pin_name pin} $lef_pins {
      foreach shape [lindex $pin 1] {
        if { [lindex $shape 0] eq $name } {
          lappend rects [lrange $shape 1 4]
        }
      }
    }
    set open [expr { $outline - [covered_area $rects] }]
    if { $open > 0 } {
      set span "no obstruction"
      if { [dict exists $obstructions $name] } {
        set boxes [dict get $obstructions $name]
        set span "obstructions span ([um [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]]\
          [um [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]]) ([um [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]]\
          [um [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]])"
      }
      miss abstract.obstruction [format "%s %s: %.3f um2 of the %.3f x %.3f um outline is neither obstruction nor pin, %s" \
        $design $name [expr { double($open) / $units / $units }] [um $width] [um $height] $span]
    } else {
      puts "PASS abstract.obstruction $design $name: the whole outline is blocked"
    }
  } elseif { [dict exists $obstructions $name] && ($type eq "CUT" || $type eq "ROUTING") } {
    set above [expr { $type eq "ROUTING" ? $level > $top_routing : [$layer getNumber] > [[$tech findRoutingLayer $top_routing] getNumber] }]
    if { $above } {
      miss abstract.obstruction "$design $name: blocked in the abstract, above the slice's highest routing layer [[$tech findRoutingLayer $top_routing] getName]"
    }
  }
}

if { $misses > 0 } {
  puts "ABSTRACT FAIL $design: $misses misses"
} else {
  puts "ABSTRACT PASS $design"
}
