# Routed figures: slack at each corner on the extracted parasitics, clock tree, area, cells,
# the router's markers and antennas

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The final report wrote one extraction. Read for every corner, it holds at each of them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set fill 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" || [$master isEndCap] } {
    incr taps
    set tap_area [expr { $tap_area + $area }]
  } elseif { [$master isFiller] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] } {
    incr fill
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]

# router markers and antennas
set markers 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $drc_file] } {
  set in [open $drc_file]
  foreach line [split [read $in] \n] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr markers
    }
  }
  close $in
} else {
  set markers "missing"
}
set antennas [check_antennas]

set report $::env(REPORT).rpt
set out [open $report w]
puts $out [format "core_um            %.2f x %.2f" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
puts $out "cells              $cells"
puts $out "taps               $taps"
puts $out "fill_and_decap     $fill"
puts $out [format "cell_area_um2      %.1f" $cell_area]
puts $out [format "macro_area_um2     %.1f" $macro_area]
puts $out [format "utilization_pct    %.1f" [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]
foreach corner $::env(CORNERS) {
  puts $out [format "setup_wns_%-4s_ps  %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $out [format "setup_tns_%-4s_ps  %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $out [format "hold_wns_%-4s_ps   %.1f" $corner [sta::worst_slack -min -corner $corner]]
  puts $out [format "hold_tns_%-4s_ps   %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
}
puts $out "router_markers     $markers"
puts $out "antenna_nets       $antennas"

# clock tree at each corner: arrival at the registers midway between early and late, macros
# apart, then the timer's own latency and skew reports
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  set registers {}
  set macros {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"] {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      continue
    }
    set time [expr { ($early + $late) / 2 }]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
      lappend macros $time
    } else {
      lappend registers $time
    }
  }
  foreach { kind times } [list registers $registers macros $macros] {
    if { [llength $times] == 0 } {
      continue
    }
    set sorted [lsort -real $times]
    puts $out [format "%-18s %d pins, %.1f to %.1f ps, mean %.1f, spread %.1f" clk_${kind}_$corner \
      [llength $times] [lindex $sorted 0] [lindex $sorted end] \
      [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
  }
  puts $out [format "clk_mean_%-4s_ps   %.1f" $corner [mean_clock_arrival clk $corner]]
  with_output_to_variable text { report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1 }
  puts $out "latency at $corner\n[string trim $text]"
  with_output_to_variable text { report_clock_skew -clock clk -corner $corner -include_internal_latency -digits 1 }
  puts $out "setup skew at $corner\n[string trim $text]"
  with_output_to_variable text { report_clock_skew -hold -clock clk -corner $corner -include_internal_latency -digits 1 }
  puts $out "hold skew at $corner\n[string trim $text]"
}
close $out

set paths $::env(REPORT).paths
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end -digits 1 > $paths
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 >> $paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $paths
set in [open $report]
puts [read $in]
close $in
