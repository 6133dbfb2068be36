# Static drop per rail of one level at the workload's power: the slice alone on its own grid,
# or the top with each slice drawing its own power at its M6 supply pins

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

# Limits and supply
# The 3% per rail is the specification's, shared as 1% to the slice and 2% to the top. The SRAM
# powers are the specification's too. The drop is taken at the typical corner's 0.7 V.
set supply_v 0.7
set level_limit_pct [dict create fct_slice 1.0 fct_top 2.0]
set total_limit_pct 3.0
set sram_mw [dict create fakeram_256x128 3.0 fakeram_256x64 2.0 fakeram7_256x32 1.0]
set slices { u_slice0 u_slice1 u_slice2 u_slice3 }

set level [need IR_LEVEL]
set out_dir [need IR_DIR]
set figures [open $out_dir/$level.figures w]

proc figure { name value } {
  puts $::figures "$name $value"
  puts "FIGURE $name $value"
}

foreach lef [need CHECK_LEFS] {
  read_lef $lef
}
foreach liberty [need IR_LIBERTY] {
  read_liberty $liberty
}
read_def [need_file IR_DEF]

# Layer and via resistances are the platform's. It gives M8 and M9 none, so the top's straps
# there take the values that the layout's final report uses.
source [need_file RC_SCRIPT]
if { $level eq "fct_top" } {
  source [need_file TOP_LAYER_RC]
}
read_spef [need_file IR_SPEF]
set timing_mode func
set ::clock_tree_built 1
read_sdc [need_file IR_SDC]
set_propagated_clock [all_clocks]
foreach net { VDD VSS } {
  if { [[ord::get_db_block] findNet $net] eq "NULL" } {
    puts "FAIL input: no supply net $net in $::env(IR_DEF)"
    exit 1
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

proc sram_power {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [dict exists $::sram_mw $master] } {
      set milliwatts [dict get $::sram_mw $master]
      set_pdnsim_inst_power -inst [$inst getName] -power [expr { $milliwatts / 1000.0 }]
      set total [expr { $total + $milliwatts }]
    }
  }
  return $total
}

proc annotate { scope } {
  read_saif -scope $scope [need_file WORKLOAD_SAIF]
  with_output_to_variable text { report_activity_annotation }
  set pins 0
  set annotated 0
  foreach { line origin count } [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $text] {
    incr pins $count
    if { $origin eq "saif" } {
      incr annotated $count
    }
  }
  if { $pins == 0 || $annotated < 0.95 * $pins } {
    puts "FAIL input: the workload activity of $scope annotates $annotated of $pins pins"
    exit 1
  }
}

# Standard-cell power: the whole level's less its macro and pad groups, because the SRAMs and
# the slices take the powers set above.
proc cell_power {} {
  package require json
  report_power
  with_output_to_variable text { report_power -format json -digits 9 }
  set report [json::json2dict $text]
  foreach key { Total Macro Pad } {
    set found ""
    dict for { name values } $report {
      if { [string equal -nocase $name $key] } {
        set found [dict get $values total]
      }
    }
    if { $found eq "" } {
      puts "FAIL input: no $key group in the power report"
      exit 1
    }
    set power($key) $found
  }
  return [expr { $power(Total) - $power(Macro) - $power(Pad) }]
}

# Worst drop of a rail from the node voltages: below the supply on VDD, above 0 on VSS.
proc rail_drop_mv { net } {
  set file $::out_dir/$::level.$net.csv
  file delete $file
  analyze_power_grid -net $net -source_type FULL -voltage_file $file
  if { ![file exists $file] } {
    puts "FAIL input: no voltages for $net"
    exit 1
  }
  set channel [open $file]
  gets $channel
  set worst ""
  set nodes 0
  while { [gets $channel line] >= 0 } {
    set voltage [lindex [split $line ,] end]
    if { ![string is double -strict $voltage] } {
      continue
    }
    set drop [expr { $net eq "VDD" ? $::supply_v - $voltage : $voltage }]
    if { $worst eq "" || $drop > $worst } {
      set worst $drop
    }
    incr nodes
  }
  close $channel
  if { $nodes == 0 } {
    puts "FAIL input: $file holds no voltages"
    exit 1
  }
  return [expr { $worst * 1000.0 }]
}

set scope [need SAIF_SCOPE]
if { $level eq "fct_slice" } {
  # Each copy runs with its own activity, and the worst copy counts.
  foreach slice $slices {
    set srams [sram_power]
    annotate $scope/$slice
    set watts [cell_power]
    figure $slice.cells_mw [format %.4f [expr { $watts * 1e3 }]]
    figure $slice.power_mw [format %.4f [expr { $watts * 1e3 + $srams }]]
    foreach net { VDD VSS } {
      figure $slice.$net.drop_mv [format %.3f [rail_drop_mv $net]]
    }
  }
  close $figures
  exit 0
}

# Top: its own cells from the workload, each slice at its own run's power including its SRAMs.
set slice_figures [dict create]
set channel [open [need_file SLICE_IR_FIGURES]]
foreach line [split [read $channel] "\n"] {
  if { [llength $line] == 2 } {
    dict set slice_figures [lindex $line 0] [lindex $line 1]
  }
}
close $channel

sram_power
annotate $scope
figure top.cells_mw [format %.4f [expr { [cell_power] * 1e3 }]]
foreach slice $slices {
  if { ![dict exists $slice_figures $slice.power_mw] } {
    puts "FAIL input: no power of $slice from the slice run"
    exit 1
  }
  set_pdnsim_inst_power -inst $slice -power [expr { [dict get $slice_figures $slice.power_mw] / 1000.0 }]
}

set failures 0
foreach net { VDD VSS } {
  set top [rail_drop_mv $net]
  set slice 0.0
  foreach copy $slices {
    set slice [expr { max($slice, [dict get $slice_figures $copy.$net.drop_mv]) }]
  }
  figure top.$net.drop_mv [format %.3f $top]
  foreach { name drop limit } [list fct_slice $slice [dict get $level_limit_pct fct_slice] \
                                     fct_top $top [dict get $level_limit_pct fct_top] \
                                     "both levels" [expr { $slice + $top }] $total_limit_pct] {
    set pct [expr { 100.0 * $drop / 1000.0 / $supply_v }]
    set verdict [expr { $pct <= $limit ? "PASS" : "FAIL" }]
    if { $verdict eq "FAIL" } {
      incr failures
    }
    puts [format "%s ir %s %s: %.2f mV, %.2f%% of %.2f V, limit %.1f%%" $verdict $net $name $drop $pct $supply_v $limit]
  }
}
close $figures
if { $failures > 0 } {
  puts "IR FAIL: $failures misses"
  exit 1
}
puts "IR PASS"
