# Slice timing view: clock-to-output and transition tables set to the routed slice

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

# The timing model's clock-to-output figures come from the layout tool's timer, which reads up
# to 6 ps (2%) less than sign-off's OpenSTA at the largest loads, where the output wire's
# resistance works against the load outside. Each output's clock-to-output and transition
# figures are therefore timed here on the routed slice at every load point of its tables, with
# an ideal clock edge and nominal delays as the model has them, and written into the tables. The
# latest of an output's two arcs takes the latest figure and the earliest the earliest, and the
# rows for slower clock edges move by the same amount as the ideal edge's row.

# output pins' delay and transition tables, with their axes and lines
proc output_tables { lines } {
  set templates {}
  set template ""
  set pin ""
  set output 0
  set group -1
  set table ""
  set tables {}
  set number 0
  foreach line $lines {
    set text [string trim $line]
    if { [regexp {^lu_table_template\((\w+)\)} $text -> template] } {
      dict set templates $template {}
    } elseif { [string match "cell *" $text] || [string match "cell(*" $text] } {
      set template ""
    } elseif { $template ne "" && [regexp {^(variable_[12])\s*:\s*(\w+)\s*;} $text -> key value] } {
      dict set templates $template $key $value
    } elseif { $template ne "" && [regexp {^(index_[12])\s*\("([^"]*)"\)} $text -> key values] } {
      dict set templates $template $key [lmap value [split $values ,] { string trim $value }]
    } elseif { [regexp {^pin\s*\("?([^")]+)"?\)} $text -> pin] } {
      set output 0
      set group -1
    } elseif { $pin ne "" && [regexp {^direction\s*:\s*output\s*;} $text] } {
      set output 1
    } elseif { $output && [string match "timing()*" $text] } {
      incr group
    } elseif { $output && $group >= 0 \
                 && [regexp {^(cell_rise|cell_fall|rise_transition|fall_transition)\s*\((\w+)\)} $text -> table name] } {
      if { ![dict exists $templates $name] } {
        error "$pin $table uses the undefined template $name"
      }
      set axes [dict get $templates $name]
      set start -1
      set overrides {}
    } elseif { $table ne "" && [regexp {^(index_[12])\s*\("([^"]*)"\)} $text -> key values] } {
      dict set axes $key [lmap value [split $values ,] { string trim $value }]
      lappend overrides $number
    } elseif { $table ne "" && [string match "values(*" $text] } {
      set start $number
      set body ""
    }
    if { $table ne "" && $start >= 0 } {
      append body $text
      if { [string match "*);" $text] } {
        regsub -all {[\\\s"]} $body "" body
        regexp {^values\((.*)\);$} $body -> body
        dict lappend tables $pin [list $group $table $axes $start $number [split $body ,] $overrides]
        set table ""
      }
    }
    incr number
  }
  return $tables
}

# an arc's figure for the ideal clock edge at one load
proc ideal_at { entry load } {
  return [value_at $entry 0 $load]
}

# an arc's figure for one row of its other axis at one load, linear between its load points
proc value_at { entry row load } {
  lassign $entry group table axes start end values
  set key [load_key $axes]
  set loads [dict get $axes index_$key]
  set other [expr { 3 - $key }]
  set rows [expr { [dict exists $axes index_$other] ? [llength [dict get $axes index_$other]] : 1 }]
  set columns [llength $loads]
  if { $columns == 1 } {
    return [lindex $values [expr { $key == 2 ? $row * $columns : $row }]]
  }
  set upper 1
  while { $upper < $columns - 1 && [lindex $loads $upper] < $load } {
    incr upper
  }
  set lower [expr { $upper - 1 }]
  set y0 [lindex $values [expr { $key == 2 ? $row * $columns + $lower : $lower * $rows + $row }]]
  set y1 [lindex $values [expr { $key == 2 ? $row * $columns + $upper : $upper * $rows + $row }]]
  set x0 [lindex $loads $lower]
  set x1 [lindex $loads $upper]
  return [expr { $y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0) }]
}

proc load_key { axes } {
  foreach key {1 2} {
    if { [dict exists $axes variable_$key] && [dict get $axes variable_$key] eq "total_output_net_capacitance" } {
      return $key
    }
  }
  error "an output table has no load axis"
}

# routed slice, with the constraints less the driving cells, as the model was written
foreach lef [need CHECK_LEFS] {
  read_lef $lef
}
foreach liberty [need CHECK_LIBERTY] {
  read_liberty $liberty
}
read_def [need_file SLICE_DEF]
set sdc [file join [need CHECK_WORK] [file tail [need_file SLICE_SDC]]]
set in [open $::env(SLICE_SDC)]
set out [open $sdc w]
foreach line [split [read $in] \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $out $line
  }
}
close $in
close $out
source $sdc
set_propagated_clock [all_clocks]
set view [need_file VIEW_LIB]

set in [open $view]
set lines [split [read $in] \n]
close $in
set tables [output_tables $lines]

# load points of each output
set points {}
set rounds 0
dict for {pin entries} $tables {
  set loads {}
  foreach entry $entries {
    lassign $entry group table axes
    lappend loads {*}[dict get $axes index_[load_key $axes]]
  }
  set loads [lsort -real -unique $loads]
  dict set points $pin $loads
  set rounds [expr { max($rounds, [llength $loads]) }]
}

# routed figures at each point, with the ideal clock edge and nominal delays
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_output_delay 0 -clock clk [all_outputs]
foreach side {-early -late} {
  set_timing_derate $side 1.0
  set_timing_derate $side -cell_delay 1.0 [get_lib_cells */fakeram*]
}
set period [get_property [get_clocks clk] period]
set routed {}
for { set round 0 } { $round < $rounds } { incr round } {
  dict for {pin loads} $points {
    set_load [lindex $loads [expr { min($round, [llength $loads] - 1) }]] [get_ports $pin]
  }
  # A load set after the parasitics is timed wrongly until they are read again.
  read_spef [need_file SLICE_SPEF]
  dict for {pin loads} $points {
    if { $round >= [llength $loads] } {
      continue
    }
    set port [get_ports $pin]
    set figures {}
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      if { ![string is double -strict $late] || ![string is double -strict $early] } {
        error "$pin is not timed from clk on the routed slice"
      }
      dict set figures cell_$edge max [expr { $period - $late }]
      dict set figures cell_$edge min $early
      dict set figures ${edge}_transition max [get_property $port slew_max_$edge]
      dict set figures ${edge}_transition min [get_property $port slew_min_$edge]
    }
    dict set routed $pin [lindex $loads $round] $figures
  }
}

# Tables rewritten on one load axis for all of an output's arcs, the union of their load points,
# so that a rise and a fall figure are both read at a table point. A latest figure is rounded up
# and an earliest one down.
set moved 0.0
dict for {pin entries} $tables {
  set loads [dict get $points $pin]
  foreach entry $entries {
    lassign $entry group table axes start end values overrides
    set key [load_key $axes]
    set other [expr { 3 - $key }]
    set slews [expr { [dict exists $axes index_$other] ? [dict get $axes index_$other] : {} }]
    set rows [expr { max(1, [llength $slews]) }]
    set grid {}
    foreach load $loads {
      set pick max
      foreach rival $entries {
        if { $rival ne $entry && [lindex $rival 1] eq $table && [ideal_at $rival $load] > [ideal_at $entry $load] } {
          set pick min
        }
      }
      set delta [expr { [dict get $routed $pin $load $table $pick] - [ideal_at $entry $load] }]
      set moved [expr { max($moved, abs($delta)) }]
      set column {}
      for { set row 0 } { $row < $rows } { incr row } {
        set value [expr { [value_at $entry $row $load] + $delta }]
        set value [expr { $pick eq "max" ? ceil($value * 1000.0) : floor($value * 1000.0) }]
        lappend column [format %.3f [expr { $value / 1000.0 }]]
      }
      lappend grid $column
    }

    # index_1 leads: loads first, or slews first with loads across
    set indent [string range [lindex $lines $start] 0 [expr { [string first values [lindex $lines $start]] - 1 }]]
    if { [llength $slews] == 0 } {
      set index_text "${indent}index_1(\"[join $loads ,]\");"
      set row_texts [list [join [lmap column $grid { lindex $column 0 }] ,]]
    } elseif { $key == 1 } {
      set index_text "${indent}index_1(\"[join $loads ,]\");\n${indent}index_2(\"[join $slews ,]\");"
      set row_texts [lmap column $grid { join $column , }]
    } else {
      set index_text "${indent}index_1(\"[join $slews ,]\");\n${indent}index_2(\"[join $loads ,]\");"
      set row_texts {}
      for { set row 0 } { $row < $rows } { incr row } {
        lappend row_texts [join [lmap column $grid { lindex $column $row }] ,]
      }
    }
    lset lines $start "$index_text\n${indent}values(\"[join $row_texts "\", \\\n${indent}  \""]\");"
    for { set line [expr { $start + 1 }] } { $line <= $end } { incr line } {
      lset lines $line "\0"
    }
    foreach line $overrides {
      lset lines $line "\0"
    }
  }
}
set out [open $view w]
puts -nonewline $out [join [lsearch -all -inline -not -exact $lines "\0"] \n]
close $out
puts [format "Set %d outputs' tables to the routed slice at their load points, largest change %.3f ps" \
  [dict size $tables] $moved]
