# Bad input for the spare report: the routed slice with one combinational spare's output joined
# to its own cluster's tie net, as if a change had used it and left it in the spare count

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set inst [$block findInst spare_0_NAND2x1_0]
set net [$block findNet spare_0_tie_net]
if { $inst eq "NULL" || $net eq "NULL" } {
  puts "the slice has no spare_0_NAND2x1_0 or spare_0_tie_net"
  exit 1
}
[$inst findITerm Y] connect $net
write_def $::env(CASE_DEF)
