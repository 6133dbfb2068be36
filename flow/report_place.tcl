# Placement figures: slack at each corner, area, utilization, scan and the worst paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_RESULT) 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORT).rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set cell_area 0.0
set taps 0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" || [$master isEndCap] } {
    incr taps
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [$inst findITerm SI] ne "NULL" } {
      incr scan_flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]

set out [open $report w]
puts $out [format "core_um           %.2f x %.2f" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
puts $out "cells             $cells"
puts $out "taps              $taps"
puts $out "scan_flops        $scan_flops"
puts $out [format "cell_area_um2     %.1f" $cell_area]
puts $out [format "macro_area_um2    %.1f" $macro_area]
puts $out [format "utilization_pct   %.1f" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts $out [format "setup_wns_ps      %.1f" [sta::worst_slack -max]]
puts $out [format "setup_tns_ps      %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ps       %.1f" [sta::worst_slack -min]]
puts $out [format "hold_tns_ps       %.1f" [sta::total_negative_slack -min]]

# Congestion, from a trial global route of the placed cells
source $::env(FASTROUTE_TCL)
puts $out "routable          [check_routability -allow_congestion -report_file $::env(REPORT).congestion.rpt]"
global_route -allow_congestion -verbose
close $out

set paths $::env(REPORT).paths
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 >> $paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $paths
set in [open $report]
puts [read $in]
close $in
