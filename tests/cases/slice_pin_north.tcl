# Bad input for the floorplan check: the placed slice with rec_out[0] moved to the north edge

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {rec_out[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr { ([$die xMin] + [$die xMax]) / 2 }]
odb::dbBox_create $pin $layer [expr { $x - 12 }] [expr { [$die yMax] - 500 }] [expr { $x + 12 }] [$die yMax]

write_def $::env(CASE_DEF)
