# Stand-alone SDC of one level, mode and corner, with every port budget a number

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

# routed level
foreach lef [need HANDOFF_LEFS] {
  if { ![file exists $lef] } {
    puts "FAIL input: no LEF at $lef"
    exit 1
  }
  read_lef $lef
}
foreach liberty [need HANDOFF_LIBERTY] {
  if { ![file exists $liberty] } {
    puts "FAIL input: no Liberty at $liberty"
    exit 1
  }
  read_liberty $liberty
}
read_def [need_file LEVEL_DEF]
read_spef [need_file LEVEL_SPEF]
set design [[ord::get_db_block] getName]
set corner [need HANDOFF_CORNER]
set mode [need HANDOFF_MODE]

# Constraints as the flow reads them after the tree
set ::clock_tree_built 1
source [need_file LEVEL_SDC]
set_propagated_clock [all_clocks]

# Reference figures with the committed constraints
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set figures [open [need OUT_FIGURES] w]
puts $figures [format "worst setup %.3f" $setup]
puts $figures [format "worst hold %.3f" $hold]
foreach port [get_ports *] {
  if { [get_property $port direction] in {input output} } {
    lappend ports [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
}
foreach port [lsort -unique -index 0 $ports] {
  puts $figures "port [join $port]"
}
# worst setup and hold slack of each launching and capturing clock, or none
proc worst_pair_slack { from to delay } {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
  if { [llength $ends] == 0 } {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]]
}
foreach from [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach to [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts $figures "pair $from $to [worst_pair_slack $from $to max] [worst_pair_slack $from $to min]"
  }
}
close $figures

# Resolved budgets
# write_sdc keeps each budget as a reference to the mean register's clock pin, which only a
# session with this layout can time. OpenSTA counts a -max budget from the pin's late arrival and a
# -min budget from its early one, and so do the numbers here.
set raw [need OUT_SDC].raw
write_sdc -digits 3 $raw
set in [open $raw]
set body {}
set references {}
set budgets {}
set unresolved 0
set header 1
foreach line [split [string trimright [read $in] \n] \n] {
  if { $header && [string match "#*" $line] } {
    continue
  }
  set header 0
  if { [regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
          -> command direction delay options reference rest] } {
    set pin [get_pins -quiet $reference]
    if { [llength $pin] != 1 } {
      puts "FAIL sdc $design $mode: reference pin $reference matches [llength $pin] pins"
      exit 1
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { [string match "*-min*" $options] } {
      set arrival $early
    } else {
      set arrival $late
    }
    # An input budget adds to the arrival and an output budget takes from it.
    if { $direction eq "input" } {
      set delay [expr { $delay + $arrival }]
    } else {
      set delay [expr { $delay - $arrival }]
    }
    regexp {\[get_clocks \{([^\}]+)\}\]} $options -> clock
    dict set references $clock [list $reference $early $late]
    if { ![string match "*-min*" $options] } {
      foreach name [regexp -all -inline {\[get_ports \{[^\}]+\}\]} $rest] {
        regexp {\{([^\}]+)\}} $name -> name
        lappend budgets [list $direction $name $clock $late]
      }
    }
    set line [format "%s %.3f %s %s" $command $delay $options $rest]
  }
  if { [string match "*reference_pin*" $line] } {
    incr unresolved
  }
  lappend body $line
}
close $in
file delete $raw
if { $unresolved > 0 } {
  puts "FAIL sdc $design $mode: $unresolved delays still name a reference pin"
  exit 1
}

set arrivals {}
dict for {clock values} $references {
  lassign $values reference early late
  lappend arrivals [format "%s %.1f/%.1f ps" $clock $early $late]
  puts [format "INFO %s %s %s: %s arrives at %.3f ps early, %.3f ps late at %s" $design $mode $corner \
    $clock $early $late $reference]
}
# Crossings under set_max_delay -ignore_clock_latency
# Under such a maximum delay the timer leaves out the budget's reference arrival as it leaves out
# the clocks' latency, so a port budget on a crossing path counts from the ideal edge in the
# committed constraints. With the budget resolved to a number, the same path would gain the
# reference arrival. Each port that such a crossing reaches gets the crossing's maximum delay
# of its own, moved by that arrival, so that its slack stays as the committed constraints give it.
set crossings {}
set command ""
foreach line $body {
  append command " [string trimright $line \\]"
  if { [string index $line end] eq "\\" } {
    continue
  }
  if { [regexp {^\s*set_max_delay -ignore_clock_latency\s+-from \[get_clocks \{(\S+)\}\]\s+-to \[get_clocks \{(\S+)\}\] (\S+)$} \
          $command -> from to limit] } {
    lappend crossings [list $from $to $limit]
  } elseif { [string match "*-ignore_clock_latency*" $command] && [string match "*get_clocks*" $command] } {
    puts "FAIL sdc $design $mode: unparsed maximum delay between clocks:$command"
    exit 1
  }
  set command ""
}
set port_limits {}
foreach crossing $crossings {
  lassign $crossing from to limit
  foreach budget $budgets {
    lassign $budget direction name clock late
    if { $direction eq "output" && $clock eq $to } {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_ports $name] -path_delay max]
      set port_limit [expr { $limit - $late }]
      set exception [format "set_max_delay -ignore_clock_latency %.3f -from \[get_clocks {%s}\] -to \[get_ports {%s}\]" \
        $port_limit $from $name]
    } elseif { $direction eq "input" && $clock eq $from } {
      set ends [find_timing_paths -from [get_ports $name] -to [get_clocks $to] -path_delay max]
      set port_limit [expr { $limit + $late }]
      set exception [format "set_max_delay -ignore_clock_latency %.3f -from \[get_ports {%s}\] -to \[get_clocks {%s}\]" \
        $port_limit $name $to]
    } else {
      continue
    }
    if { [llength $ends] > 0 } {
      lappend port_limits [format "# %s reaches the %s to %s crossing (%s ps), whose budget counts from the ideal edge" \
        $name $from $to $limit]
      lappend port_limits $exception
      puts [format "INFO %s %s %s: %s under the %s to %s crossing, %.3f ps" $design $mode $corner $name $from $to $port_limit]
    }
  }
}

set out [open $env(OUT_SDC) w]
puts $out "# $design $mode, budgets resolved at $corner from [join $arrivals {, }] (early/late clock arrival)"
puts $out [join $body \n]
if { [llength $port_limits] > 0 } {
  puts $out "# Port budgets on clock crossings"
  puts $out [join $port_limits \n]
}
close $out
puts [format "INFO %s %s %s: worst setup %.3f ps, worst hold %.3f ps with the committed constraints" \
  $design $mode $corner $setup $hold]
