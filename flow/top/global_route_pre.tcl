# Top's global route hook: the common layer reserves, then the repair against switching
# neighbours for the classes that NOISE_CURE_CLASSES names alone (doc/bus_plan.rst, "Repair
# against switching neighbours"). The layout tool's part of it is in NOISE_CURE_TCL.

source $::env(FLOW_DIR)/global_route_pre.tcl
source $::env(NOISE_CURE_TCL)
if { [info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne "" } {
  source $::env(HOLD_REPAIR_TCL)
}
