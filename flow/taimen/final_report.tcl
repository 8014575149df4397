# Via resistance for extraction, and M8 and M9 resistance for the drop analysis

source $::env(PROJECT_DIR)/scripts/via_resistance.tcl

# The platform gives the mesh's top layers none, which stops the flow's own
# drop analysis (PSM-0021), so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
