# Bad input of the bus report: one descriptor link of the routed top takes a detour of 40 um
# on its own layer, so that the report must fail on link.length.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source [[$block findInst u_slice0] findITerm {desc_out[0]}]
set target [[$block findInst u_slice1] findITerm {desc_in[0]}]
set net [$source getNet]
set layer [[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
set from [$source getBBox]
set to [$target getBBox]
set y [expr { ([$from yMin] + [$from yMax]) / 2 }]
set x0 [expr { ([$from xMin] + [$from xMax]) / 2 }]
set x1 [expr { ([$to xMin] + [$to xMax]) / 2 }]
set xm [expr { ($x0 + $x1) / 2 }]
set up [expr { $y + 20 * $dbu }]
set wire [$net getWire]
if { $wire eq "NULL" } {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x0 $y
$encoder addPoint $xm $y
$encoder addPoint $xm $up
$encoder addPoint [expr { $xm + [$layer getWidth] * 4 }] $up
$encoder addPoint [expr { $xm + [$layer getWidth] * 4 }] $y
$encoder addPoint $x1 $y
$encoder end
odb::delete_dbWireEncoder $encoder
puts "Case: [$net getName] from [[$source getMTerm] getName] detours 40 um on [$layer getName]"
write_db $::env(CASE_DB)
