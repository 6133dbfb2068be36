# Bad input for the floorplan check: the placed slice with every SDFHx1 scan flop swapped for
# SDFHx4 in place, about 245 um2 more cell area in the same core

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {^SDFHx1_} $name SDFHx4_ bigger] } {
    set master [[ord::get_db] findMaster $bigger]
    if { $master eq "NULL" || ![$inst swapMaster $master] } {
      puts "cannot swap [$inst getName] to $bigger"
      exit 1
    }
    incr swapped
  }
}
puts "swapped $swapped flops"

write_def $::env(CASE_DEF)
