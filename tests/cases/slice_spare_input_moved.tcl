# Bad input for the spare report: the routed slice with an input of an unused spare moved from
# its tie cell to scan_en, as a change left half made would leave it

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set inst [$block findInst spare_0_NAND2x1_0]
set net [[$block findBTerm scan_en] getNet]
if { $inst eq "NULL" || $net eq "NULL" } {
  puts "the slice has no spare_0_NAND2x1_0 or scan_en net"
  exit 1
}
set iterm [$inst findITerm A]
$iterm disconnect
$iterm connect $net
write_def $::env(CASE_DEF)
