# Top pins: descriptors on the west edge, done and export on the north edge of the top region,
# APB, scan, clocks and resets on its south edge

source $::env(FLOW_DIR)/pin_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# The top region is what the slices and channels leave at the west end of the core.
set slices 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fct_slice" } {
    incr slices
  }
}
set slice_width [expr { [[[ord::get_db] findMaster fct_slice] getWidth] / double($dbu) }]
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]
set channel [expr { floor($::env(CHANNEL_MAX) / $site_width) * $site_width }]
set region_width [expr { [$core dx] / double($dbu) - $slices * ($channel + $slice_width) - $channel }]
set region_ux [expr { $core_lx + $region_width }]

# The SRAM column in the middle of the region has M5 straps of its own, which would stand in
# the tracks of M5 pins on the north and south edges, so those take M7 there.
set table_width [expr { [[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu) }]
set column_x [expr { ($core_lx + $region_ux - $table_width) / 2 }]
set closed [list M5 [expr { $column_x - 2.0 }] [expr { $column_x + $table_width + 2.0 }]]

proc bus_ports { names } {
  set ports {}
  foreach name $names {
    foreach port [get_ports $name] {
      lappend ports [get_name $port]
    }
  }
  return [lsort -dictionary $ports]
}

# Descriptors, port 0 at the north, each stream in bit order
set west_ports {}
for { set stream 0 } { $stream < 4 } { incr stream } {
  lappend west_ports desc${stream}_tvalid {*}[bus_ports desc${stream}_tdata*] desc${stream}_tready
}
place_edge [lreverse $west_ports] west [expr { $core_ly + 1.0 }] [expr { $core_uy - 1.0 }] {M4 M6}

# Collective-done and export
set north_ports [list done_valid {*}[bus_ports done_data*] exp_tvalid {*}[bus_ports exp_tdata*] exp_tready]
place_edge $north_ports north [expr { $core_lx + 0.5 }] [expr { $region_ux - 0.5 }] {M5 M7} $closed

# APB at the west, then clocks and resets, then scan towards the corridor at the east
set south_ports [list apb_psel apb_penable apb_pwrite {*}[bus_ports apb_paddr*] {*}[bus_ports apb_pwdata*] \
  {*}[bus_ports apb_prdata*] apb_pready apb_pslverr pclk presetn clk rst_n scan_en]
foreach chain [lsort -dictionary [bus_ports scan_in*]] {
  regexp {\[(\d+)\]} $chain -> index
  lappend south_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
place_edge $south_ports south [expr { $core_lx + 0.5 }] [expr { $region_ux - 0.5 }] {M5 M7} $closed

foreach bterm [$block getBTerms] {
  set status [$bterm getFirstPinPlacementStatus]
  if { [$bterm getSigType] ni {POWER GROUND} && $status in {NONE UNPLACED} } {
    utl::error FLW 902 "Port [$bterm getName] has no place in the top pin plan."
  }
}
