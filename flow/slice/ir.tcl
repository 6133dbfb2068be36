# Static drop of the slice grid, fed at its M6 supply pins as the top feeds it

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

# SRAM powers are the specification's. The cells take the default activity.
foreach { pattern milliwatts } { *u_interval_ram0* 3.0 *u_interval_ram1* 3.0 *u_stamp_ram* 2.0 } {
  foreach inst [get_cells $pattern] {
    if { [get_property $inst is_macro] } {
      set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr { $milliwatts / 1000.0 }] -corner slow
    }
  }
}
report_power -corner slow
foreach net { VDD VSS } {
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $::env(RESULTS_DIR)/ir_$net.csv
}
