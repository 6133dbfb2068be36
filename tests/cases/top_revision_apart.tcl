# Bad input for the spare report: the routed top with the open tie cell of revision bit 0 moved
# 10 um west of the one that drives the bit

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {u_revision\.g_bit\[0\]\.u_(hi|lo)$} $name] } {
    set net [[lindex [$inst getITerms] 0] getNet]
    set open 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
        set open 0
      }
    }
    if { $open } {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr { $x - 10000 }] $y
      incr moved
    }
  }
}
if { $moved != 1 } {
  puts "moved $moved open tie cells of revision bit 0, not one"
  exit 1
}
write_def $::env(CASE_DEF)
