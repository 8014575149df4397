# Parasitics of the routed level for the timing ECO
#
# Extraction rewrites the database's wires in a form that the router and the
# DRC checker read as shorts and min-area faults, so it runs in a session of
# its own that writes only the SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(PROJECT_DIR)/scripts/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
