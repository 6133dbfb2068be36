# A stand-alone SDC against the committed constraints' figures, in a fresh session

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

set sdc [need_file CHECK_SDC]
set label [need CHECK_LABEL]
set tolerance 0.01

# The file must be plain constraints with numbers.
set in [open $sdc]
set text [read $in]
close $in
set plain 1
foreach {pattern what} {
  {(^|\n)\s*(source|set|proc|if|foreach)\s} "a Tcl command"
  {reference_pin} "a reference pin"
  {at_mean_arrival|mean_clock_arrival} "the sign-off helper"
} {
  if { [regexp $pattern $text] } {
    puts "FAIL sdc.plain $label: $sdc holds $what"
    set plain 0
  }
}
foreach {all command} [regexp -all -inline {(?:^|\s)\[\s*([^\s\]]+)} $text] {
  if { ![regexp {^(list|get_(ports|pins|clocks|cells|nets|lib_cells)|all_(inputs|outputs|clocks|registers))$} $command] } {
    puts "FAIL sdc.plain $label: $sdc computes a value with $command"
    set plain 0
    break
  }
}

# netlist and Liberty only
foreach liberty [need CHECK_LIBERTY] {
  if { ![file exists $liberty] } {
    puts "FAIL input: no Liberty at $liberty"
    exit 1
  }
  read_liberty $liberty
}
read_verilog [need_file CHECK_NETLIST]
link_design [need CHECK_DESIGN]
if { [catch { read_sdc $sdc } message] } {
  puts "FAIL sdc.read $label: $message"
  exit 1
}
read_spef [need_file CHECK_SPEF]

# figures of the committed constraints
set expected {}
set ports {}
set pairs {}
set in [open [need_file CHECK_FIGURES]]
foreach line [split [string trim [read $in]] \n] {
  switch -regexp -matchvar fields -- $line {
    {^worst (setup|hold) (\S+)$} { dict set expected [lindex $fields 1] [lindex $fields 2] }
    {^port (\S+) (\S+) (\S+)$} { dict set ports [lindex $fields 1] [lrange $fields 2 3] }
    {^pair (\S+) (\S+) (\S+) (\S+)$} { dict set pairs [lrange $fields 1 2] [lrange $fields 3 4] }
    default {
      puts "FAIL input: unparsed line in $env(CHECK_FIGURES): $line"
      exit 1
    }
  }
}
close $in
if { [dict size $expected] != 2 || [dict size $ports] == 0 || [dict size $pairs] == 0 } {
  puts "FAIL input: $env(CHECK_FIGURES) lacks the worst slacks, the ports or the clock pairs"
  exit 1
}

proc same { a b } {
  if { $a eq $b } {
    return 1
  }
  if { ![string is double -strict $a] || ![string is double -strict $b] } {
    return [expr { $a eq $b }]
  }
  return [expr { abs($a - $b) <= $::tolerance }]
}

# worst slack
set failed [expr { !$plain }]
set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach {check value} [list setup $setup hold $hold] {
  set reference [dict get $expected $check]
  if { [same $value $reference] } {
    puts "PASS sdc.$check $label: worst $check slack $value ps, $reference ps with the committed constraints"
  } else {
    puts "FAIL sdc.$check $label: worst $check slack $value ps, $reference ps with the committed constraints"
    set failed 1
  }
}

# slack at each port
set differing {}
set compared 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { ![dict exists $ports $name] } {
    continue
  }
  incr compared
  lassign [dict get $ports $name] setup_reference hold_reference
  set setup_slack [get_property $port slack_max]
  set hold_slack [get_property $port slack_min]
  if { ![same $setup_slack $setup_reference] || ![same $hold_slack $hold_reference] } {
    lappend differing [format "%s setup %s (%s) hold %s (%s)" $name $setup_slack $setup_reference $hold_slack $hold_reference]
  }
}
if { $compared != [dict size $ports] } {
  puts "FAIL sdc.ports $label: [expr { [dict size $ports] - $compared }] ports of the figures are not in the netlist"
  set failed 1
}
if { [llength $differing] > 0 } {
  puts "FAIL sdc.ports $label: [llength $differing] of $compared ports time differently, first ones as slack (committed):"
  foreach line [lrange [lsort $differing] 0 4] {
    puts "  $line"
  }
  set failed 1
} else {
  puts "PASS sdc.ports $label: $compared ports, setup and hold slack within $tolerance ps"
}

# worst slack of each launching and capturing clock
proc worst_pair_slack { from to delay } {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
  if { [llength $ends] == 0 } {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]]
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set differing {}
set timed 0
foreach from $clocks {
  foreach to $clocks {
    if { ![dict exists $pairs [list $from $to]] } {
      lappend differing "$from to $to: not in the figures"
      continue
    }
    incr timed
    lassign [dict get $pairs [list $from $to]] setup_reference hold_reference
    set setup_slack [worst_pair_slack $from $to max]
    set hold_slack [worst_pair_slack $from $to min]
    if { ![same $setup_slack $setup_reference] || ![same $hold_slack $hold_reference] } {
      lappend differing "$from to $to: setup $setup_slack ($setup_reference) hold $hold_slack ($hold_reference)"
    }
  }
}
if { $timed != [dict size $pairs] } {
  lappend differing "[expr { [dict size $pairs] - $timed }] clock pairs of the figures are not in the constraints"
}
if { [llength $differing] > 0 } {
  puts "FAIL sdc.pairs $label: [llength $differing] clock pairs time differently, as slack (committed):"
  foreach line $differing {
    puts "  $line"
  }
  set failed 1
} else {
  puts "PASS sdc.pairs $label: $timed clock pairs, worst setup and hold slack within $tolerance ps"
}

if { $failed } {
  puts "SDC FAIL $label"
} else {
  puts "SDC PASS $label"
}
