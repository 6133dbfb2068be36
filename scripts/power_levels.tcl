# Standard-cell power of each level in the workload's sustained window, at TT with the
# testbench's activity, and the share of the hold buffers (cells named hold* by the repair) and
# of the spare cells (spare_*, their tie cells included; the clock tree's extra load from the
# spare flip-flops is in the tree's buffers, not here)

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
set slices { u_slice0 u_slice1 u_slice2 u_slice3 }
read_spef [need_file TOP_SPEF]
foreach slice $slices {
  read_spef -path $slice [need_file SLICE_SPEF]
}
set ::clock_tree_built 1
set timing_mode func
read_sdc [need_file POWER_SDC]
set_propagated_clock [all_clocks]
read_saif -scope [need SAIF_SCOPE] [need_file WORKLOAD_SAIF]

# The whole design's standard-cell power from the power report, to check the sums against
sta::redirect_string_begin
report_power -digits 9
set text [sta::redirect_string_end]
if { ![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> - - - total]
     || ![regexp -line {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> - - - macro] } {
  puts "FAIL input: no Total or Macro row in the power report"
  exit 1
}
set report_cells [expr { $total - $macro }]

set scene [sta::cmd_scene]
foreach group [concat $slices top] {
  foreach kind { cells hold spare } {
    set power($group.$kind) 0.0
    set count($group.$kind) 0
  }
}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set cell [get_property $inst ref_name]
  if { [string match fakeram* $cell] } {
    continue
  }
  set name [get_full_name $inst]
  set group top
  set leaf $name
  foreach slice $slices {
    if { [string match $slice/* $name] } {
      set group $slice
      set leaf [string range $name [string length $slice/] end]
    }
  }
  set value [lindex [sta::instance_power $inst $scene] 3]
  set power($group.cells) [expr { $power($group.cells) + $value }]
  incr count($group.cells)
  if { [string match hold* $leaf] } {
    set power($group.hold) [expr { $power($group.hold) + $value }]
    incr count($group.hold)
  }
  if { [string match spare_* $leaf] } {
    set power($group.spare) [expr { $power($group.spare) + $value }]
    incr count($group.spare)
  }
}

set sum 0.0
foreach group [concat $slices top] {
  set sum [expr { $sum + $power($group.cells) }]
  figure $group.cells [expr { $count($group.cells) }]
  figure $group.cells_mw [format %.4f [expr { $power($group.cells) * 1e3 }]]
  figure $group.hold_buffers $count($group.hold)
  figure $group.hold_mw [format %.4f [expr { $power($group.hold) * 1e3 }]]
  figure $group.hold_share_pct [format %.2f [expr { 100.0 * $power($group.hold) / max(1e-12, $power($group.cells)) }]]
  figure $group.spare_cells $count($group.spare)
  figure $group.spare_uw [format %.2f [expr { $power($group.spare) * 1e6 }]]
}
figure design.cells_mw [format %.4f [expr { $sum * 1e3 }]]
figure report.cells_mw [format %.4f [expr { $report_cells * 1e3 }]]
close $figures
if { $count(top.cells) == 0 || $count(u_slice0.cells) == 0 } {
  puts "FAIL input: no cells found in a level"
  exit 1
}
if { abs($sum - $report_cells) > 0.001 * $report_cells } {
  puts [format "FAIL sum: the cells add up to %.4f mW, the power report gives %.4f mW" \
    [expr { $sum * 1e3 }] [expr { $report_cells * 1e3 }]]
  exit 1
}
# the top's own cells against the limit of the grade (TOP_POWER_LIMIT_MW)
if { [info exists ::env(TOP_POWER_LIMIT_MW)] && $::env(TOP_POWER_LIMIT_MW) ne "" } {
  set top_mw [expr { $power(top.cells) * 1e3 }]
  if { $top_mw > $::env(TOP_POWER_LIMIT_MW) } {
    puts [format "FAIL top power: %.3f mW of standard cells in the workload, limit %s mW" $top_mw $::env(TOP_POWER_LIMIT_MW)]
    exit 1
  }
  puts [format "PASS top power: %.3f mW of standard cells in the workload, limit %s mW" $top_mw $::env(TOP_POWER_LIMIT_MW)]
}
puts "POWER LEVELS DONE"
