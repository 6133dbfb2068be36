# Views of the routed slice for the top: the timing model of one corner, and in the slow
# session the LEF abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)

# The model would count the clock port's driving cell into every arc, and the driving cells
# name the slow library, so the views are written from a copy of the SDC without them.
set corner $::env(CORNERS)
set sdc [file join $::env(VIEW_DIR) fct_slice_$corner.sdc]
set in [open $::env(RESULTS_DIR)/6_final.sdc]
set out [open $sdc w]
foreach line [split [read $in] \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $out $line
  }
}
close $in
close $out
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics of the routed slice, as sign-off extracts them
read_spef $::env(VIEW_SPEF)

# Insertion delay from the clk pin to the registers, for the top's tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
with_output_to_variable text { report_clock_latency -digits 1 }
set latency [open [file join $::env(VIEW_DIR) fct_slice_$corner.latency.txt] w]
puts $latency [format "mean_ps %.1f" [mean_clock_arrival clk]]
puts $latency [string trim $text]
close $latency

# write_timing_model adds the source latency to the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fct_slice_$corner [file join $::env(VIEW_DIR) fct_slice_$corner.lib]
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) fct_slice.lef]
}
