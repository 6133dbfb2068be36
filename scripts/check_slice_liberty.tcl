# A timing view of the slice against the routed slice at the same corner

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

set label [need CHECK_LABEL]

# Arcs of the view as {pin {type {table {index values}}}}
set view [need_file VIEW_LIB]
set channel [open $view]
set text [read $channel]
close $channel
foreach {attribute unit} {time_unit {"1ps"} capacitive_load_unit {(1,fF)}} {
  if { ![regexp "$attribute\\s*:?\\s*([string map {( \\( ) \\)} $unit])" $text] } {
    puts "FAIL input: $view does not give $attribute as $unit"
    exit 1
  }
}
set arcs {}
set directions {}
set capacitances {}
set templates {scalar {variable_1 {} index_1 {} variable_2 {} index_2 {}}}
set groups 0
set pin ""
set type ""
set table ""
set template ""
set values ""
set collecting 0
foreach line [split $text \n] {
  set line [string trim $line]
  if { $collecting } {
    append values $line
    if { [string match {*);} $line] } {
      set collecting 0
    } else {
      continue
    }
  } elseif { [regexp {^lu_table_template\((\w+)\)} $line -> template] } {
    set table ""
    dict set templates $template {variable_1 {} index_1 {} variable_2 {} index_2 {}}
    continue
  } elseif { $table eq "" && $template ne "" && [regexp {^(variable_[12])\s*:\s*(\w+)} $line -> key name] } {
    dict set templates $template $key $name
    continue
  } elseif { $table eq "" && $template ne "" && [regexp {^(index_[12])\("([^"]+)"\)} $line -> key numbers] } {
    dict set templates $template $key [lmap value [split $numbers ,] { string trim $value }]
    continue
  } elseif { [regexp {^pin\("?([^")]+)"?\)} $line -> pin] } {
    set type ""
    set template ""
    continue
  } elseif { $pin ne "" && $type eq "" && [regexp {^direction\s*:\s*(\w+)\s*;} $line -> direction] } {
    dict set directions $pin $direction
    continue
  } elseif { $pin ne "" && $type eq "" && [regexp {^capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> capacitance] } {
    dict set capacitances $pin $capacitance
    continue
  } elseif { [string match "timing()*" $line] } {
    incr groups
    set type ""
    set template ""
    continue
  } elseif { [regexp {^timing_type\s*:\s*(\w+)} $line -> type] } {
    continue
  } elseif { [regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table template] } {
    if { ![dict exists $templates $template] } {
      puts "FAIL input: $view uses the table template $template before defining it"
      exit 1
    }
    set axes [dict get $templates $template]
    set values ""
    continue
  } elseif { [regexp {^(rise|fall)_transition\(} $line] } {
    # the transition tables are not compared, and their own axes must not reach a template
    set table ""
    set template ""
    continue
  } elseif { $table ne "" && [regexp {^(index_[12])\("([^"]+)"\)} $line -> key numbers] } {
    dict set axes $key [lmap value [split $numbers ,] { string trim $value }]
    continue
  } elseif { $table ne "" && [string match values(* $line] } {
    set values $line
    if { ![string match {*);} $line] } {
      set collecting 1
      continue
    }
  } else {
    continue
  }

  # a complete values group of the current table
  if { $table eq "" } {
    continue
  }
  if { $pin eq "" || $type eq "" } {
    puts "FAIL input: a table in $view has no pin or timing type"
    exit 1
  }
  regsub -all {[\\\s]} $values "" values
  if { ![regexp {^values\((.*)\);$} $values -> body] } {
    puts "FAIL input: unreadable values of $pin $type $table in $view"
    exit 1
  }
  set numbers [lmap value [split [string map {\" ""} $body] ,] { string trim $value }]
  set size [expr { max(1, [llength [dict get $axes index_1]]) * max(1, [llength [dict get $axes index_2]]) }]
  if { [llength $numbers] != $size } {
    puts "FAIL input: $pin $type $table in $view has [llength $numbers] values for a $size-entry table"
    exit 1
  }
  set entries {}
  if { [dict exists $arcs $pin $type $table] } {
    set entries [dict get $arcs $pin $type $table]
  }
  dict set arcs $pin $type $table [linsert $entries end [list $axes $numbers]]
  set table ""
}
unset text
if { $groups == 0 || [dict size $arcs] == 0 } {
  puts "FAIL input: no timing arcs in $view"
  exit 1
}

# The view's figure for ideal edges: the first entry, where every transition is 0. Where a pin
# has several arcs of one type, the largest figure counts, as the timer takes it.
proc ideal_value { entries } {
  set best ""
  foreach entry $entries {
    lassign $entry axes numbers
    foreach key {1 2} {
      set variable [dict get $axes variable_$key]
      if { [string match *transition $variable] && [lindex [dict get $axes index_$key] 0] != 0 } {
        puts "FAIL input: a table of the view starts its $variable at [lindex [dict get $axes index_$key] 0], not 0"
        exit 1
      }
    }
    set value [lindex $numbers 0]
    if { $best eq "" || $value > $best } {
      set best $value
    }
  }
  return $best
}

# Loads of an output's delay table, and its figure at one of them with an ideal clock edge
proc load_axis { entries } {
  lassign [lindex $entries 0] axes numbers
  foreach key {1 2} {
    if { [dict get $axes variable_$key] eq "total_output_net_capacitance" } {
      return [list $key [dict get $axes index_$key]]
    }
  }
  puts "FAIL input: an output's delay table has no load axis"
  exit 1
}

proc load_value { entries load {pick max} } {
  set best ""
  foreach entry $entries {
    lassign $entry axes numbers
    lassign [load_axis [list $entry]] key loads
    set columns [expr { max(1, [llength [dict get $axes index_2]]) }]
    set row {}
    for { set index 0 } { $index < [llength $loads] } { incr index } {
      lappend row [lindex $numbers [expr { $key == 1 ? $index * $columns : $index }]]
    }
    # linear between the two loads of the table around the one asked for
    set upper 1
    while { $upper < [llength $loads] - 1 && [lindex $loads $upper] < $load } {
      incr upper
    }
    set x0 [lindex $loads [expr { $upper - 1 }]]
    set x1 [lindex $loads $upper]
    set y0 [lindex $row [expr { $upper - 1 }]]
    set y1 [lindex $row $upper]
    set value [expr { $y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0) }]
    if { $best eq "" || ($pick eq "max" ? $value > $best : $value < $best) } {
      set best $value
    }
  }
  return $best
}

# every port with an arc
set sample [dict keys $arcs]

# routed slice
foreach lef [need CHECK_LEFS] {
  if { ![file exists $lef] } {
    puts "FAIL input: no LEF at $lef"
    exit 1
  }
  read_lef $lef
}
foreach liberty [need CHECK_LIBERTY] {
  if { ![file exists $liberty] } {
    puts "FAIL input: no Liberty at $liberty"
    exit 1
  }
  read_liberty $liberty
}
read_def [need_file SLICE_DEF]

# The views are written with ideal input edges, so the driving cells are left out here too.
set sdc [file join [need CHECK_WORK] [file tail $env(SLICE_SDC)]]
set in [open [need_file SLICE_SDC]]
set out [open $sdc w]
foreach line [split [read $in] \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $out $line
  }
}
close $in
close $out
source $sdc

# Each port is timed from the clk pin's edge with no uncertainty. A constraint arc of the view
# carries the constraints' derates, which the top does not apply to a check again, and a delay
# arc is nominal, because the top derates it as a cell arc.
set period [get_property [get_clocks clk] period]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Each output is loaded with one of its table's loads, the next one for the next port.
# Loads must be set before the parasitics are read, or the delay calculation keeps the old ones.
set loads {}
set turn 0
foreach name $sample {
  if { [dict exists $arcs $name rising_edge cell_rise] } {
    set index [lindex [load_axis [dict get $arcs $name rising_edge cell_rise]] 1]
    set position [expr { $turn % [llength $index] }]
    dict set loads $name [list $position [lindex $index $position]]
    set_load [lindex $index $position] [get_ports $name]
    incr turn
  }
}
read_spef [need_file SLICE_SPEF]

set misses 0
set compared 0
proc compare { what view measured } {
  incr ::compared
  if { ![string is double -strict $measured] } {
    puts "MISS $::label $what: view $view ps, not timed on the routed slice ($measured)"
    incr ::misses
    return
  }
  set limit [expr { max(0.01 * abs($measured), 0.5) }]
  if { abs($view - $measured) > $limit } {
    puts [format "MISS %s %s: view %.3f ps, routed %.3f ps, %+.3f ps (%+.2f%%)" $::label $what $view $measured \
      [expr { $view - $measured }] [expr { 100.0 * ($view - $measured) / max(abs($measured), 1e-9) }]]
    incr ::misses
  }
}

# constraint arcs, derated as in the constraints
set ports 0
foreach name $sample {
  if { $name eq "clk" } {
    continue
  }
  incr ports
  set port [get_ports $name]
  set types [dict get $arcs $name]
  if { [dict exists $types setup_rising] } {
    foreach table {rise_constraint fall_constraint} edge {rise fall} {
      if { [dict exists $types setup_rising $table] } {
        set slack [get_property $port slack_max_$edge]
        compare "$name setup_rising $table" [ideal_value [dict get $types setup_rising $table]] \
          [expr { [string is double -strict $slack] ? $period - $slack : $slack }]
      }
    }
  }
  if { [dict exists $types hold_rising] } {
    foreach table {rise_constraint fall_constraint} edge {rise fall} {
      if { [dict exists $types hold_rising $table] } {
        set slack [get_property $port slack_min_$edge]
        compare "$name hold_rising $table" [ideal_value [dict get $types hold_rising $table]] \
          [expr { [string is double -strict $slack] ? -$slack : $slack }]
      }
    }
  }
}

# delay arcs, nominal
foreach side {-early -late} {
  set_timing_derate $side 1.0
  set_timing_derate $side -cell_delay 1.0 [get_lib_cells */fakeram*]
}

# clock insertion, over every sink of the tree
set sinks [all_registers -clock_pins]
set half [expr { $period / 2.0 }]
set early_rise {}
set late_rise {}
set early_fall {}
set late_fall {}
foreach pin $sinks {
  lappend early_rise [get_property $pin arrival_min_rise]
  lappend late_rise [get_property $pin arrival_max_rise]
  lappend early_fall [expr { [get_property $pin arrival_min_fall] - $half }]
  lappend late_fall [expr { [get_property $pin arrival_max_fall] - $half }]
}
set insertion [list \
  min_clock_tree_path cell_rise [tcl::mathfunc::min {*}$early_rise] \
  min_clock_tree_path cell_fall [tcl::mathfunc::min {*}$early_fall] \
  max_clock_tree_path cell_rise [tcl::mathfunc::max {*}$late_rise] \
  max_clock_tree_path cell_fall [tcl::mathfunc::max {*}$late_fall]]
set before $misses
foreach {type table measured} $insertion {
  if { ![dict exists $arcs clk $type $table] } {
    puts "MISS $label clk $type $table: not in the view"
    incr misses
    continue
  }
  compare "clk $type $table" [ideal_value [dict get $arcs clk $type $table]] $measured
}
puts [format "INFO %s insertion over %d sinks: early %.3f/%.3f ps, late %.3f/%.3f ps (rise/fall)" $label [llength $sinks] \
  {*}[lmap {type table value} $insertion { set value }]]

# Clock to output, latest and earliest, at the output's load. The latest arc gives the setup
# figure and the earliest the hold figure at the top.
set residual {}
foreach name $sample {
  if { $name eq "clk" } {
    continue
  }
  set port [get_ports $name]
  set types [dict get $arcs $name]
  if { [dict exists $loads $name] } {
    lassign [dict get $loads $name] position load
    foreach table {cell_rise cell_fall} edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      foreach pick {max min} measured [list [expr { [string is double -strict $late] ? $period - $late : $late }] $early] {
        set view [load_value [dict get $types rising_edge $table] $load $pick]
        compare "$name rising_edge $table $pick at $load fF" $view $measured
        if { [string is double -strict $measured] } {
          dict lappend residual $pick [expr { $view - $measured }]
        }
      }
    }
  }
}
# A latest arc below the routed figure or an earliest one above it is optimistic.
dict for {pick differences} $residual {
  puts [format "INFO %s clock to output, %s arcs over %d figures, view minus routed: %+.3f to %+.3f ps" $label \
    [expr { $pick eq "max" ? "latest" : "earliest" }] [llength $differences] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}

# An output's own capacitance is added to its load by some timers and left out by others.
dict for {name direction} $directions {
  if { $direction eq "output" && [dict exists $capacitances $name] && [dict get $capacitances $name] != 0 } {
    puts "MISS $label $name: output pin capacitance [dict get $capacitances $name] fF, which timers count differently"
    incr misses
  }
}

if { $ports == 0 } {
  puts "FAIL views $label: no port of the view was compared"
  puts "VIEWS FAIL $label"
  exit 1
}
if { $misses > 0 } {
  puts "FAIL views $label: $misses of $compared figures miss (insertion and $ports ports)"
  puts "VIEWS FAIL $label"
} else {
  puts "PASS views $label: $compared figures within 1% or 0.5 ps (insertion and $ports ports)"
  puts "VIEWS PASS $label"
}
