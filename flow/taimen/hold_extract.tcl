# Parasitics of the top after the first ECO round, for the second
#
# As in the first round, extraction runs in a session that writes nothing but
# the SPEF, since it leaves the wires in a form that the router reads as faults.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_first.odb 5_route.sdc
source $::env(PROJECT_DIR)/scripts/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_hold.spef
