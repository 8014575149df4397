# Limiter partition
include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

export DESIGN_NAME = limiter
export DESIGN_NICKNAME = limiter

DESIGN_SOURCES = $(PROJECT_DIR)/rtl/limiter.sv $(wildcard $(PROJECT_DIR)/rtl/limiter_*.sv)
export VERILOG_FILES = $(PROJECT_DIR)/rtl/taimen_pkg.sv \
	$(DESIGN_SOURCES) \
	$(PROJECT_DIR)/rtl/row_buffer_ram.sv \
	$(PROJECT_DIR)/rtl/mbist_collar_1rw.sv \
	$(PROJECT_DIR)/rtl/clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/limiter/flow.sdc

# Floorplan
export CORE_HEIGHT = 49.68
export TARGET_UTILIZATION = 0.54
export INPUT_WIDTH = 6.48
export ROW_STORE_WIDTH = 19.44
export DATAPATH_MIN_WIDTH = 54.0
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/limiter/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/limiter/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/limiter/pins.tcl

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
# The line of hops ahead of the core tree loops back to the clock pin at the
# west edge, beside the row buffers, where no hop has a way along the free
# area as short as its straight wire (FLW-0803 at the tree stage of the
# clean run of e3d4493). The limiter's clock runs on M5 and M6 over its
# macros, and its chains routed without detours before the rule existed
# (r51), so it plans its hops without the rule.
export PORT_TREE_DIRECT_HOPS = 0

# Global routing with the clock on M5 and M6
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route.tcl

# Repair margins. Routed hold came out up to 12 ps below the global-route
# estimate, and routed slew up to 14% above it.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
