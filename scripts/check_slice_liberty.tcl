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
set stride [need SAMPLE_STRIDE]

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
set groups 0
set pin ""
set type ""
set table ""
set index {}
foreach line [split $text \n] {
  set line [string trim $line]
  if { [regexp {^pin\("?([^")]+)"?\)} $line -> pin] } {
    set type ""
  } elseif { [string match "timing()*" $line] } {
    incr groups
    set type ""
  } elseif { [regexp {^timing_type\s*:\s*(\w+)} $line -> type] } {
  } elseif { [regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table] } {
    set index {}
  } elseif { [regexp {^(rise|fall)_transition\(} $line] } {
    set table ""
  } elseif { [regexp {^index_1\("([^"]+)"\)} $line -> numbers] } {
    set index [lmap value [split $numbers ,] { string trim $value }]
  } elseif { [regexp {^values\("([^"]+)"\)} $line -> numbers] && $table ne "" } {
    if { $pin eq "" || $type eq "" } {
      puts "FAIL input: a table in $view has no pin or timing type: $line"
      exit 1
    }
    dict set arcs $pin $type $table [list $index [lmap value [split $numbers ,] { string trim $value }]]
    set table ""
  }
}
unset text
if { $groups == 0 || [dict size $arcs] == 0 } {
  puts "FAIL input: no timing arcs in $view"
  exit 1
}

# sample: single-bit ports, and every stride-th bit of each bus with its highest bit
set sample {}
set highest {}
dict for {name types} $arcs {
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    if { $bit % $stride == 0 } {
      lappend sample $name
    }
    if { ![dict exists $highest $bus] || $bit > [lindex [dict get $highest $bus] 0] } {
      dict set highest $bus [list $bit $name]
    }
  } else {
    lappend sample $name
  }
}
dict for {bus top} $highest {
  if { [lindex $top 1] ni $sample } {
    lappend sample [lindex $top 1]
  }
}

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

# A Liberty arc is nominal: no uncertainty or derate, and each port timed from the clk pin's edge.
set period [get_property [get_clocks clk] period]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach side {-early -late} {
  set_timing_derate $side 1.0
  set_timing_derate $side -cell_delay 1.0 [get_lib_cells */fakeram*]
}
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Each sampled output is loaded with one of its table's loads, the next one for the next port.
# Loads must be set before the parasitics are read, or the delay calculation keeps the old ones.
set loads {}
set turn 0
foreach name $sample {
  if { [dict exists $arcs $name rising_edge cell_rise] } {
    set index [lindex [dict get $arcs $name rising_edge cell_rise] 0]
    set position [expr { $turn % [llength $index] }]
    dict set loads $name $position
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
  compare "clk $type $table" [lindex [dict get $arcs clk $type $table] 1 0] $measured
}
puts [format "INFO %s insertion over %d sinks: early %.3f/%.3f ps, late %.3f/%.3f ps (rise/fall)" $label [llength $sinks] \
  {*}[lmap {type table value} $insertion { set value }]]

# boundary arcs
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
        compare "$name setup_rising $table" [lindex [dict get $types setup_rising $table] 1 0] \
          [expr { [string is double -strict $slack] ? $period - $slack : $slack }]
      }
    }
  }
  if { [dict exists $types hold_rising] } {
    foreach table {rise_constraint fall_constraint} edge {rise fall} {
      if { [dict exists $types hold_rising $table] } {
        set slack [get_property $port slack_min_$edge]
        compare "$name hold_rising $table" [lindex [dict get $types hold_rising $table] 1 0] \
          [expr { [string is double -strict $slack] ? -$slack : $slack }]
      }
    }
  }
  if { [dict exists $loads $name] } {
    set position [dict get $loads $name]
    foreach table {cell_rise cell_fall} edge {rise fall} {
      lassign [dict get $types rising_edge $table] index values
      set slack [get_property $port slack_max_$edge]
      compare "$name rising_edge $table at [lindex $index $position] fF" [lindex $values $position] \
        [expr { [string is double -strict $slack] ? $period - $slack : $slack }]
    }
  }
}

if { $misses > 0 } {
  puts "FAIL views $label: $misses of $compared figures miss (insertion and $ports sampled ports)"
  puts "VIEWS FAIL $label"
} else {
  puts "PASS views $label: $compared figures within 1% or 0.5 ps (insertion and $ports sampled ports)"
  puts "VIEWS PASS $label"
}
