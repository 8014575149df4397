# Top level, with the stripe slices and the limiter as hardened macros
include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

export DESIGN_NAME = taimen
export DESIGN_NICKNAME = taimen
export TOP_DIR = $(PROJECT_DIR)/flow/taimen

# The partitions come in as black boxes from their Liberty views
export VERILOG_FILES = $(PROJECT_DIR)/rtl/taimen_pkg.sv \
	$(PROJECT_DIR)/rtl/taimen.sv \
	$(wildcard $(PROJECT_DIR)/rtl/top_*.sv) \
	$(PROJECT_DIR)/rtl/reset_sync.sv \
	$(PROJECT_DIR)/rtl/bit_sync.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/taimen/flow.sdc

# Partition views, from build/flow/taimen/abstracts unless given
PARTITION_NAMES = stripe_slice limiter
ABSTRACT_DIR ?= $(PROJECT_DIR)/build/flow/taimen/abstracts
export ADDITIONAL_LEFS = $(foreach name,$(PARTITION_NAMES),$(ABSTRACT_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(PARTITION_NAMES),$(ABSTRACT_DIR)/$(name)_slow.lib)
export SLOW_LIB_FILES = $(call timed_gates,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(call timed_gates,$(BC_NLDM_LIB_FILES)) $(foreach name,$(PARTITION_NAMES),$(ABSTRACT_DIR)/$(name)_fast.lib)

# Partition layouts for the merged GDS, from build/flow unless given
PARTITION_LAYOUT_DIR ?= $(PROJECT_DIR)/build/flow
export ADDITIONAL_GDS = $(foreach name,$(PARTITION_NAMES),$(PARTITION_LAYOUT_DIR)/$(name)/results/asap7/$(name)/base/6_final.gds)

# Floorplan
export MAX_ROUTING_LAYER = M7
export WEST_STRIP_WIDTH = 21.6
export EDGE_STRIP_HEIGHT = 5.4
export CHANNEL_MIN_HEIGHT = 5.4
export CHANNEL_MAX_HEIGHT = 12.0
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/bands.tcl
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Rows stop one row short of the partition grid's halo. With both at 1.08 um
# the rail of the row next to a partition lay on the edge where the M5 straps
# end, got no via, and drew through the whole row from the west edge (VSS up
# to 471 mV at the east end of a channel).
export MACRO_ROWS_HALO_Y = 1.35
export PARTITION_GRID_HALO = 1.08

# Placement, then the top's own scan chains
export PLACE_DENSITY = 0.55
# Global placement without routability inflation. Only 725 um2 of the top's
# cells join no band, and the routability passes inflated them by 378 to
# 561% against a congestion estimate that stayed over 1.07 whatever they did;
# the placement then diverged after the timing-driven passes (GPL-0305 in two
# clean runs of the top of 1d2155f). Without them it converges at iteration
# 359 on the same floorplan.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_chains.tcl

# Repair margins, as in the partitions, whose routed hold came out up to
# 12 ps below the global-route estimate and routed slew up to 14% above it
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20

# Clock tree and routing
include $(TOP_DIR)/back_end.mk

# Hops of the core clock's trunk, from clk to the farthest tap
export CLOCK_TRUNK_HOPS = 7
# The planner keeps the trunk's and the groups' stages out of bins more than
# half full of cells (flow/common/config.mk)
export PORT_TREE_CROWD_LIMIT = 0.5
export PORT_TREE_DIRECT_HOPS = 0
# The first ECO round's clock trim takes the north group (the pixel input
# registers) to the top's mean plus 9 ps at SS and 3 ps at FF, the ratio of
# a threshold-voltage swap: their setup at SS and hold at FF left no room
# for a whole hold buffer either way on the structure's longer latency
# (specification, section Clock distribution, pixel input window; r50)
export CLOCK_TRIM_TAP_BIAS = north 9 3
