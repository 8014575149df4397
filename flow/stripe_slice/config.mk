# Stripe slice partition
include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

export DESIGN_NAME = stripe_slice
export DESIGN_NICKNAME = stripe_slice

DESIGN_SOURCES = $(PROJECT_DIR)/rtl/stripe_slice.sv $(wildcard $(PROJECT_DIR)/rtl/slice_*.sv)
export VERILOG_FILES = $(PROJECT_DIR)/rtl/taimen_pkg.sv \
	$(DESIGN_SOURCES) \
	$(PROJECT_DIR)/rtl/state_bank_ram.sv \
	$(PROJECT_DIR)/rtl/line_buffer_ram.sv \
	$(PROJECT_DIR)/rtl/accumulator_regfile.sv \
	$(PROJECT_DIR)/rtl/mbist_collar_1rw.sv \
	$(PROJECT_DIR)/rtl/mbist_collar_1r1w.sv \
	$(PROJECT_DIR)/rtl/clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/stripe_slice/flow.sdc

# Floorplan
export CORE_HEIGHT = 90.72
export TARGET_UTILIZATION = 0.53
export PIPELINE_WIDTH = 10.8
export ACCUMULATION_WIDTH = 6.48
export CHANNEL_WIDTH = 5.4
export ENGINES_MIN_WIDTH = 8.64
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/stripe_slice/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/stripe_slice/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/stripe_slice/pins.tcl

# Placement
export PLACE_DENSITY = 0.62

# Scan chains, stitched once the cells have places
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_chains.tcl

# Clock tree. Timing is repaired in POST_CTS_TCL, after the SDC is read again
# against the built tree, and the flow has unset SDC_FILE by then.
export PARTITION_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Global routing with the clock on M5 and M6
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route.tcl

# Repair margins. Routed hold came out up to 12 ps below the global-route
# estimate, and routed slew up to 14% above it.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
