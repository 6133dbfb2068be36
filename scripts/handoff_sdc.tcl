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
set out [open $env(OUT_SDC) w]
puts $out "# $design $mode, budgets resolved at $corner from [join $arrivals {, }] (early/late clock arrival)"
puts $out [join $body \n]
close $out
puts [format "INFO %s %s %s: worst setup %.3f ps, worst hold %.3f ps with the committed constraints" \
  $design $mode $corner $setup $hold]
