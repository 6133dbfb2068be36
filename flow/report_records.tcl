# Record FIFO placement and the FIFO to arbiter paths of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set slice_box [[$block findInst u_slice0] getBBox]
set corridor_top [$slice_box yMin]
set corridor_west [expr { [$slice_box xMin] - round($::env(CHANNEL_MAX) * $dbu) }]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# arbiter centre
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if { [string match u_arbiter.* [$inst getName]] && [[$inst getMaster] isSequential] } {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 970 "No arbiter registers found."
}
set arbiter_x [expr { $sum_x / $count }]
set arbiter_y [expr { $sum_y / $count }]
puts [format "arbiter registers: %d, centre %.1f %.1f um" $count [expr { $arbiter_x / $dbu }] [expr { $arbiter_y / $dbu }]]

set results [open $::env(REPORT).txt w]
puts $results [format "%-6s %8s %8s %10s %10s %10s" fifo flops corridor mean_um max_um slack_ps]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set flops {}
  set in_corridor 0
  set distances {}
  foreach inst [$block getInsts] {
    if { ![regexp {^g_record\\?\[(\d)\\?\]\.u_record_fifo\.} [$inst getName] -> owner]
         || $owner != $lane || ![[$inst getMaster] isSequential] } {
      continue
    }
    lappend flops [$inst getName]
    lassign [centre $inst] x y
    if { $y < $corridor_top && $x > $corridor_west } {
      incr in_corridor
    }
    lappend distances [expr { (abs($x - $arbiter_x) + abs($y - $arbiter_y)) / $dbu }]
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 971 "No registers of record FIFO $lane found."
  }
  set mean [expr { [tcl::mathop::+ {*}$distances] / [llength $distances] }]
  set far [tcl::mathfunc::max {*}$distances]

  # worst setup path from the FIFO's registers, at the slow corner
  set paths [find_timing_paths -from [get_cells $flops] -path_delay max -corner slow -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 972 "No timed path leaves record FIFO $lane."
  }
  set path [lindex $paths 0]
  set slack [expr { [get_property $path slack] }]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $results [format "%-6d %8d %8d %10.1f %10.1f %10.1f  %s" $lane [llength $flops] $in_corridor $mean $far \
    $slack $endpoint]
}
close $results
puts [exec cat $::env(REPORT).txt]
