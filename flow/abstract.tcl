# Views of the placed slice for the top: a timing model of one corner, and the LEF

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)

# The model would count the clock port's driving cell into every arc, so the views are
# written from a copy of the SDC without set_driving_cell.
set corner $::env(CORNERS)
set sdc [file join $::env(VIEW_DIR) fct_slice_$corner.sdc]
set in [open $::env(RESULTS_DIR)/3_place.sdc]
set out [open $sdc w]
foreach line [split [read $in] \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $out $line
  }
}
close $in
close $out
read_sdc $sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fct_slice_$corner [file join $::env(VIEW_DIR) fct_slice_$corner.lib]
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) fct_slice.lef]
}
