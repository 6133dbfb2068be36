# Detailed routing of an ECO: the stock flow's arguments, on the database as it stands
set eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -verbose 1 -drc_report_iter_step 5]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend eco_route_args -or_seed $::env(OR_SEED)
}
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend eco_route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$eco_route_args
