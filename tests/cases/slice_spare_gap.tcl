# Bad input for the spare report: the routed slice without the spare clusters within 30 um of the
# core's centre, which leaves cells there beyond 30 um of every kind

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set cx [expr { ([$core xMin] + [$core xMax]) / 2 }]
set cy [expr { ([$core yMin] + [$core yMax]) / 2 }]
set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[0-9]+)_tie$} [$inst getName] -> cluster] } {
    set box [$inst getBBox]
    if { abs([$box xMin] - $cx) + abs([$box yMin] - $cy) <= 30 * [$block getDbUnitsPerMicron] } {
      lappend clusters $cluster
    }
  }
}
if { [llength $clusters] == 0 } {
  puts "no spare cluster within 30 um of the core's centre"
  exit 1
}
set removed 0
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster] && $cluster in $clusters } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed cells of $clusters"
write_def $::env(CASE_DEF)
