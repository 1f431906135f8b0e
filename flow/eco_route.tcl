source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_edit.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(SF_FLOW_SDC)
set_propagated_clock [all_clocks]

# ROUTING
# An incremental try gets a few iterations, so that a try the router cannot
# clean falls back to the full route in minutes rather than an hour.
set route_mode $::env(SF_ECO_ROUTE)
if {$route_mode eq "incremental"} {
  set end_iteration $::env(SF_ECO_END_ITERATION)
} else {
  set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
}
utl::info FLW 978 "eco: $route_mode detailed routing, end iteration $end_iteration"
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
  -droute_end_iter $end_iteration
set elapsed [expr {[clock seconds] - $start}]
set violations [detailed_route_num_drvs]
utl::info FLW 979 [format "eco: detailed routing took %02d:%02d:%02d (%d s)" \
  [expr {$elapsed / 3600}] [expr {$elapsed / 60 % 60}] [expr {$elapsed % 60}] $elapsed]
utl::info FLW 989 "eco: detailed routing left $violations violations"
if {$violations > 0} {
  utl::error FLW 991 "eco: $violations routing violations after the ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect

# Extraction rewrites the wires, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
source $::env(SF_FLOW_DIR)/fast_reference.tcl
sf_fast_reference_inputs
set_max_transition 300 [current_design]
utl::info FLW 981 [format "eco after: %d pins over the slew limit, worst hold %.1f ps, worst setup %.1f ps" \
  [sta::max_slew_violation_count] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [expr {[sta::worst_slack_cmd max] * 1e12}]]
report_check_types -max_slew -violators
