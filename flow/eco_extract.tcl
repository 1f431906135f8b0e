source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc

# Extraction rewrites the routed wires in memory (about 1.3 million wire
# segments of the routed database came out as 156,000 in a DEF written after
# it), so it runs in a session of its own and the ECO reads the SPEF alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
utl::info FLW 980 "eco: routed database extracted to 5_eco_before.spef"
