# Flat timing of fct_top with its four slices, one mode and corner a session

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

set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set stage [need FLAT_STAGE]
set slices { u_slice0 u_slice1 u_slice2 u_slice3 }
set figures [open [need FLAT_FIGURES] w]
set failures 0

proc figure { name value } {
  puts $::figures "$name $value"
  puts "FIGURE $name $value"
}

proc result { ok item text } {
  if { $ok } {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

sta::set_thread_count [need FLAT_THREADS]

# design
foreach liberty [need FLAT_LIBERTY] {
  if { ![file exists $liberty] } {
    puts "FAIL input: no Liberty at $liberty"
    exit 1
  }
  read_liberty $liberty
}
read_verilog [need_file SLICE_NETLIST]
read_verilog [need_file TOP_NETLIST]
if { ![link_design fct_top] } {
  puts "FAIL input: fct_top does not link"
  exit 1
}

# Parasitics come before the constraints, because the port budgets count from the mean clock
# arrival that the SDC measures on the loaded design. Each copy takes the slice's SPEF by path.
read_spef [need_file TOP_SPEF]
foreach slice $slices {
  read_spef -path $slice [need_file SLICE_SPEF]
}

# A placed design has no tree, so its clocks stay ideal.
if { $stage eq "routed" } {
  set ::clock_tree_built 1
}
set timing_mode $mode
read_sdc [need_file FLAT_SDC]
if { $stage eq "routed" } {
  set_propagated_clock [all_clocks]
}

# whole design
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
foreach value [list $setup_wns $hold_wns $setup_tns $hold_tns] {
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    puts "FAIL timing: no slack figure from the timer ($value)"
    exit 1
  }
}
figure setup_wns_ps [ps $setup_wns]
figure setup_tns_ps [ps $setup_tns]
figure hold_wns_ps [ps $hold_wns]
figure hold_tns_ps [ps $hold_tns]
result [expr { $setup_wns >= 0 }] "setup $mode $corner" "WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
result [expr { $hold_wns >= 0 }] "hold $mode $corner" "WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

# every setup end under FLAT_LIST_SLACK_PS, for the run records
if { [info exists ::env(FLAT_LIST_SLACK_PS)] && $::env(FLAT_LIST_SLACK_PS) ne "" } {
  set list_slack [sta::time_sta_ui [expr { $::env(FLAT_LIST_SLACK_PS) * 1e-12 }]]
  set listed 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $list_slack -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    puts [format "LIST %8s ps  %s  <-  %s" [ps [$path_end slack]] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
    incr listed
  }
  figure listed_ends $listed
}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min

# Slice boundaries
# Worst slack of the paths that cross each copy's edge, inputs and outputs apart. A lane tied
# off or left open has no path, which reads "none".
proc boundary_slack { pins delay } {
  if { [llength $pins] == 0 } {
    return none
  }
  set worst none
  foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [$path_end slack]
    if { $worst eq "none" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr { $worst eq "none" ? "none" : [ps $worst] }]
}

foreach slice $slices {
  set inputs [get_pins -quiet "$slice/desc_in* $slice/rec_in* $slice/rst_n $slice/scan_en $slice/scan_in*"]
  set outputs [get_pins -quiet "$slice/desc_out* $slice/rec_out* $slice/scan_out*"]
  if { [llength $inputs] == 0 || [llength $outputs] == 0 } {
    puts "FAIL input: $slice has no boundary pins in the netlist"
    exit 1
  }
  foreach { direction pins } [list in $inputs out $outputs] {
    figure boundary.$slice.$direction.setup_ps [boundary_slack $pins max]
    figure boundary.$slice.$direction.hold_ps [boundary_slack $pins min]
  }
}

# Clock arrivals
# Late arrival at the slice clock pins (at the cells that the pin drives inside), the mean over
# the clk registers of each slice and of the top (SRAMs aside), and the spread of the top's clk
# port registers.
proc late_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || $path eq "" } {
    return ""
  }
  return [$path arrival]
}

if { $stage eq "routed" && $mode eq "func" } {
  set register_arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
    if { [string match fakeram* [get_full_name [[$pin instance] cell]]] } {
      continue
    }
    set arrival [late_arrival $pin]
    if { $arrival ne "" } {
      dict set register_arrivals [get_full_name [$pin instance]] $arrival
    }
  }

  foreach slice [concat $slices top] {
    set sum 0.0
    set count 0
    dict for { name arrival } $register_arrivals {
      if { ($slice eq "top" && ![string match u_slice* $name]) || [string match $slice/* $name] } {
        set sum [expr { $sum + $arrival }]
        incr count
      }
    }
    if { $count == 0 } {
      puts "FAIL clock: no register arrivals in $slice"
      exit 1
    }
    set mean($slice) [expr { $sum / $count }]
    figure clock.$slice.registers_ps [ps $mean($slice)]
  }

  foreach slice $slices {
    set entry ""
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk]] {
      if { [get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical] } {
        set arrival [late_arrival $pin]
        if { $arrival ne "" && ($entry eq "" || $arrival > $entry) } {
          set entry $arrival
        }
      }
    }
    if { $entry eq "" } {
      puts "FAIL clock: no arrival at the clock pin of $slice"
      exit 1
    }
    figure clock.$slice.pin_ps [ps $entry]
  }

  set port_registers {}
  set clk_inputs [get_ports {desc*_tvalid desc*_tdata* exp_tready}]
  set clk_outputs [get_ports {desc*_tready done_* exp_tvalid exp_tdata*}]
  set ends [concat \
    [lmap path_end [find_timing_paths -from $clk_inputs -path_delay max -group_path_count 100000] {
      get_property $path_end endpoint }] \
    [lmap path_end [find_timing_paths -to $clk_outputs -path_delay max -group_path_count 100000] {
      get_property $path_end startpoint }]]
  foreach pin $ends {
    set name [get_full_name [$pin instance]]
    if { [dict exists $register_arrivals $name] } {
      lappend port_registers $name
    }
  }
  set arrivals {}
  foreach name [lsort -unique $port_registers] {
    lappend arrivals [dict get $register_arrivals $name]
  }
  if { [llength $arrivals] == 0 } {
    puts "FAIL clock: no port registers with a clock arrival at the top"
    exit 1
  }
  figure clock.top.port_registers_min_ps [ps [tcl::mathfunc::min {*}$arrivals]]
  figure clock.top.port_registers_max_ps [ps [tcl::mathfunc::max {*}$arrivals]]
  figure clock.top.port_registers_count [llength $arrivals]
}

# paths through the nets that a metal change added (FLAT_REPORT_NETS), for its notes
# Only func times them: in shift, scan_en selects the scan input of every flop.
if { [info exists ::env(FLAT_REPORT_NETS)] && $::env(FLAT_REPORT_NETS) ne "" && $mode ne "func" } {
  puts "INFO eco: the nets $::env(FLAT_REPORT_NETS) reach flop data inputs, which shift does not time"
} elseif { [info exists ::env(FLAT_REPORT_NETS)] && $::env(FLAT_REPORT_NETS) ne "" } {
  foreach name $::env(FLAT_REPORT_NETS) {
    set net [get_nets -quiet $name]
    if { [llength $net] == 0 } {
      puts "FAIL input: no net $name to report"
      exit 1
    }
    foreach delay { max min } {
      set path_end [lindex [find_timing_paths -through $net -path_delay $delay] 0]
      if { $path_end eq "" } {
        result 0 eco.$name "no $delay path through $name"
        continue
      }
      figure eco.$name.$delay.slack_ps [format %.1f [get_property $path_end slack]]
      report_checks -through $net -path_delay $delay -fields {capacitance slew} -digits 1
    }
  }
}

close $figures
if { $failures > 0 } {
  puts "FLAT TIMING FAIL $mode $corner ($stage): $failures misses"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner ($stage)"
