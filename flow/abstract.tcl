# Views of the routed slice for the top: the timing model of one corner, and in the slow
# session the LEF abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)

# The model would count the clock port's driving cell into every arc, and the driving cells
# name the slow library, so the views are written from a copy of the SDC without them.
set corner $::env(CORNERS)
set sdc [file join $::env(VIEW_DIR) fct_slice_$corner.sdc]
set in [open $::env(RESULTS_DIR)/6_final.sdc]
set out [open $sdc w]
foreach line [split [read $in] \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $out $line
  }
}
close $in
close $out
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics of the routed slice, as sign-off extracts them
read_spef $::env(VIEW_SPEF)

# Insertion delay from the clk pin to the registers, for the top's tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
with_output_to_variable text { report_clock_latency -digits 1 }
set latency [open [file join $::env(VIEW_DIR) fct_slice_$corner.latency.txt] w]
puts $latency [format "mean_ps %.1f" [mean_clock_arrival clk]]
puts $latency [string trim $text]
close $latency

# Output loads without the pin's own capacitance
#
# The model gives each output the capacitance of the slice's own wire as its pin capacitance and
# indexes the output's tables by the total load. A timer that adds an output pin's capacitance to
# the net reads them right, and one that leaves it out reads up to 3% too little delay where the
# wire is long. We fold the wire into the tables, moving each output's load axis down by its pin
# capacitance, which then reads 0, so that both kinds of timer get the routed slice's delays.
proc fold_output_capacitance { path } {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in

  set templates {}
  set template ""
  set pin ""
  set pin_depth 0
  set output 0
  set wire 0.0
  set depth 0
  set folded 0
  set result {}
  foreach line $lines {
    set text [string trim $line]
    set indent [string range $line 0 [expr { [string length $line] - [string length [string trimleft $line]] - 1 }]]

    # table templates, ahead of the cell
    if { [regexp {^lu_table_template\((\w+)\)} $text -> template] } {
      dict set templates $template {}
    } elseif { [string match "cell *" $text] || [string match "cell(*" $text] } {
      set template ""
    } elseif { $template ne "" && [regexp {^(variable_[123])\s*:\s*(\w+)\s*;} $text -> key value] } {
      dict set templates $template $key $value
    } elseif { $template ne "" && [regexp {^(index_[123])\s*\("([^"]*)"\)} $text -> key values] } {
      dict set templates $template $key [lmap value [split $values ,] { string trim $value }]
    }

    # pins
    if { [regexp {^pin\s*\("?([^")]+)"?\)} $text -> name] } {
      set pin $name
      set pin_depth $depth
      set output 0
      set wire 0.0
    } elseif { $pin ne "" && [regexp {^direction\s*:\s*output\s*;} $text] } {
      set output 1
    } elseif { $pin ne "" && $output && [regexp {^capacitance\s*:\s*([-0-9.eE+]+)\s*;} $text -> wire] } {
      set line "${indent}capacitance : 0.0000;"
    } elseif { $pin ne "" && $output && [regexp {^(rise|fall)_capacitance\s*:\s*([-0-9.eE+]+)\s*;} $text -> edge value] } {
      if { abs($value - $wire) > 1e-3 } {
        error "$pin has $edge capacitance $value against $wire"
      }
      set line "${indent}${edge}_capacitance : 0.000000;"
    } elseif { $pin ne "" && $output && [regexp {^(rise|fall)_capacitance_range\s*\(} $text -> edge] } {
      set line "${indent}${edge}_capacitance_range (0.000000, 0.000000);"
    } elseif { $pin ne "" && $output && $wire > 0 && [regexp {^max_capacitance\s*:\s*([-0-9.eE+]+)\s*;} $text -> limit] } {
      set line [format "%smax_capacitance : %.5f;" $indent [expr { $limit - $wire }]]
    } elseif { $pin ne "" && $output && $wire > 0 \
                 && [regexp {^(cell_rise|cell_fall|rise_transition|fall_transition)\s*\((\w+)\)} $text -> table name] } {
      if { $name ne "scalar" } {
        if { ![dict exists $templates $name] } {
          error "$pin $table uses the undefined template $name"
        }
        set axes [dict get $templates $name]
        set moved 0
        foreach key {1 2 3} {
          if { [dict exists $axes variable_$key] && [dict get $axes variable_$key] eq "total_output_net_capacitance" } {
            set loads {}
            foreach value [dict get $axes index_$key] {
              set load [expr { $value - $wire }]
              if { $load < -1e-4 } {
                error "$pin $table has a load point $value under its pin capacitance $wire"
              }
              lappend loads [format %.4f [expr { max($load, 0.0) }]]
            }
            lappend result $line
            set line "${indent}  index_$key\(\"[join $loads ,]\"\);"
            set moved 1
          }
        }
        if { $moved } {
          incr folded
        }
      }
    }

    lappend result $line
    incr depth [expr { [regexp -all {\{} $text] - [regexp -all {\}} $text] }]
    if { $pin ne "" && $depth <= $pin_depth } {
      set pin ""
    }
  }

  set out [open $path w]
  puts -nonewline $out [join $result \n]
  close $out
  return $folded
}

# write_timing_model adds the source latency to the model.
set_clock_latency -source 0 [all_clocks]
set view [file join $::env(VIEW_DIR) fct_slice_$corner.lib]
write_timing_model -library_name fct_slice_$corner $view
puts "Folded the output pin capacitance into [fold_output_capacitance $view] output tables"

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) fct_slice.lef]
}
