# Bad input of the bus report: one record link of the routed top gets a buffer in the corridor
# under u_slice0, wired there and back on its pins' layer, so that the report must fail on
# link.place.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source [[$block findInst u_slice1] findITerm {rec_out[0]}]
set target [[$block findInst u_slice0] findITerm {rec_in[0]}]
set net [$source getNet]
set layer [[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master case_link_buffer]
set corridor_y [expr { [[$block getCoreArea] yMin] + 2 * $dbu }]
set slice0 [[$block findInst u_slice0] getBBox]
set bx [expr { ([$slice0 xMin] + [$slice0 xMax]) / 2 }]
$buffer setLocation $bx $corridor_y
$buffer setPlacementStatus PLACED
set outer [odb::dbNet_create $block case_link_buffer_net]
$target disconnect
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $outer
$target connect $outer

proc path { net layer points } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  foreach { x y } $points {
    $encoder addPoint $x $y
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
set from [$source getBBox]
set to [$target getBBox]
set y [expr { ([$from yMin] + [$from yMax]) / 2 }]
set x0 [expr { ([$from xMin] + [$from xMax]) / 2 }]
set x1 [expr { ([$to xMin] + [$to xMax]) / 2 }]
path $net $layer [list $x0 $y $x0 $corridor_y $bx $corridor_y]
path $outer $layer [list $bx $corridor_y $x1 $corridor_y $x1 $y]
puts "Case: [$net getName] runs through case_link_buffer in the corridor under u_slice0"
write_db $::env(CASE_DB)
