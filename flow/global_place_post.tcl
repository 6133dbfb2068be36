# After global placement: spare cells and the revision's tie cells (when the level plans
# spares), then the scan chains, which take the spare flip-flops in, and the port buffers
if { [info exists ::env(SPARE_CLUSTER)] && $::env(SPARE_CLUSTER) ne "" } {
  source $::env(FLOW_DIR)/spares.tcl
}
source $::env(FLOW_DIR)/scan_stitch.tcl
