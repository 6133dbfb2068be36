# Slice's clock-tree hook: the hold repair's own rules (HOLD_REPAIR_TCL), then the common hook.

if { [info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne "" } {
  source $::env(HOLD_REPAIR_TCL)
}
source $::env(FLOW_DIR)/cts_post.tcl
