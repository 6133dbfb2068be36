# Standard-cell power of the flat design in the workload's idle and sustained windows

package require json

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

# The ratio is the specification's limit.
set ratio_limit_pct 15.0
set stage [need POWER_STAGE]
set figures [open [need POWER_FIGURES] w]

proc figure { name value } {
  puts $::figures "$name $value"
  puts "FIGURE $name $value"
}

foreach liberty [need POWER_LIBERTY] {
  read_liberty $liberty
}
read_verilog [need_file SLICE_NETLIST]
read_verilog [need_file TOP_NETLIST]
if { ![link_design fct_top] } {
  puts "FAIL input: fct_top does not link"
  exit 1
}
read_spef [need_file TOP_SPEF]
foreach slice { u_slice0 u_slice1 u_slice2 u_slice3 } {
  read_spef -path $slice [need_file SLICE_SPEF]
}
if { $stage eq "routed" } {
  set ::clock_tree_built 1
}
set timing_mode func
read_sdc [need_file POWER_SDC]
if { $stage eq "routed" } {
  set_propagated_clock [all_clocks]
}

# The SAIF header gives the window it covers, which must be the one the testbench printed.
proc saif_window_ns { path } {
  set channel [open $path]
  set head [read $channel 4096]
  close $channel
  if { ![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $head -> count unit]
       || ![regexp {\(DURATION\s+([0-9.eE+]+)\)} $head -> duration] } {
    puts "FAIL input: $path has no TIMESCALE or DURATION"
    exit 1
  }
  set scale [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
  return [expr { $duration * $count * $scale }]
}

# Pins in the annotation report, and those that the SAIF annotated; a report without counts fails.
proc annotation { text } {
  set pins 0
  set annotated 0
  foreach { line origin count } [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $text] {
    incr pins $count
    if { $origin eq "saif" } {
      incr annotated $count
    }
  }
  if { $pins == 0 } {
    puts "FAIL input: no counts in the activity annotation report"
    exit 1
  }
  return [list $pins $annotated]
}

# Standard-cell power is the whole design's less the macro and pad groups. Each slice copy counts
# its own cells, because the flat netlist holds them.
proc window_power { window saif expected_ns } {
  set seen_ns [saif_window_ns $saif]
  if { abs($seen_ns - $expected_ns) > 0.01 * $expected_ns } {
    puts [format "FAIL input: %s covers %.1f ns, the %s window is %.1f ns" $saif $seen_ns $window $expected_ns]
    exit 1
  }
  read_saif -scope [need SAIF_SCOPE] $saif
  with_output_to_variable text { report_activity_annotation }
  lassign [annotation $text] pins annotated
  set annotated_pct [expr { 100.0 * $annotated / max(1, $pins) }]
  figure $window.annotated_pct [format %.1f $annotated_pct]
  if { $annotated_pct < 95.0 } {
    puts [format "FAIL input: %s annotates %.1f%% of the pins, at least 95%% is needed" $saif $annotated_pct]
    exit 1
  }

  with_output_to_variable text { report_power -format json -digits 9 }
  set report [json::json2dict $text]
  report_power
  foreach group { total macro pad } key { Total Macro Pad } {
    set found ""
    dict for { name values } $report {
      if { [string equal -nocase $name $key] || [string equal -nocase $name $group] } {
        set found [dict get $values total]
      }
    }
    if { $found eq "" } {
      puts "FAIL input: no $key group in the power report"
      exit 1
    }
    set power($group) $found
  }
  set cells [expr { $power(total) - $power(macro) - $power(pad) }]
  # the spare cells' own share (spare_* and their ties, at every level)
  set scene [sta::cmd_scene]
  set spare 0.0
  set spares 0
  foreach inst [get_cells -hierarchical spare_*] {
    if { [get_property $inst is_hierarchical] } {
      continue
    }
    set spare [expr { $spare + [lindex [sta::instance_power $inst $scene] 3] }]
    incr spares
  }
  if { $spares == 0 } {
    puts "FAIL input: no spare cells found"
    exit 1
  }
  figure $window.spare_cells $spares
  figure $window.spare_uw [format %.2f [expr { $spare * 1e6 }]]
  figure $window.total_mw [format %.4f [expr { $power(total) * 1e3 }]]
  figure $window.macro_mw [format %.4f [expr { $power(macro) * 1e3 }]]
  figure $window.cells_mw [format %.4f [expr { $cells * 1e3 }]]
  return $cells
}

set windows [dict create]
set channel [open [need_file POWER_WINDOWS]]
foreach line [split [read $channel] "\n"] {
  if { [llength $line] == 2 } {
    dict set windows [lindex $line 0] [lindex $line 1]
  }
}
close $channel
foreach name { workload_start_ns workload_end_ns idle_start_ns idle_end_ns } {
  if { ![dict exists $windows $name] } {
    puts "FAIL input: no $name in $::env(POWER_WINDOWS)"
    exit 1
  }
}

set workload [window_power workload [need_file WORKLOAD_SAIF] \
  [expr { [dict get $windows workload_end_ns] - [dict get $windows workload_start_ns] }]]
set idle [window_power idle [need_file IDLE_SAIF] \
  [expr { [dict get $windows idle_end_ns] - [dict get $windows idle_start_ns] }]]
if { $workload <= 0 } {
  puts "FAIL input: no standard-cell power in the workload window"
  exit 1
}
set ratio [expr { 100.0 * $idle / $workload }]
figure idle_ratio_pct [format %.2f $ratio]
close $figures

set text [format "idle %.4f mW over workload %.4f mW is %.2f%%, limit %.0f%% (%s)" \
  [expr { $idle * 1e3 }] [expr { $workload * 1e3 }] $ratio $ratio_limit_pct $stage]
if { $ratio > $ratio_limit_pct } {
  puts "FAIL idle ratio: $text"
  exit 1
}
puts "PASS idle ratio: $text"
