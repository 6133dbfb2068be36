# Bad input for the floorplan check: the placed top with u_slice3 moved 3 um east, so that its
# channel is 15 um wide

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set slice [[ord::get_db_block] findInst u_slice3]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr { $x + 3000 }] $y
$slice setPlacementStatus FIRM

write_def $::env(CASE_DEF)
