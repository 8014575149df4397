# Settings shared by the hardened partitions, included from each partition's config.mk

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export COMMON_DIR = $(PROJECT_DIR)/flow/common

# Macros of the kit
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeram7_64x256
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export SYNTH_REPEATABLE_BUILD = 1
export POST_SYNTH_TCL = $(COMMON_DIR)/check_sdc.tcl

# Floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/check_floorplan_stage.tcl

# Placement and repair, at the slow and the fast corner
#
# The kit's clock gates carry a condition on their clock arc that leaves the
# registers behind a gate with its enable held without a clock edge, so the
# flow never repaired their hold, while sign-off times them. The flow reads
# copies without that condition, written under build/ by make.
export TIMED_GATES_LIBERTY ?= $(PROJECT_DIR)/build/liberty
timed_gates = $(foreach library,$(1),$(if $(findstring _SEQ_,$(notdir $(library))),$(TIMED_GATES_LIBERTY)/$(notdir $(library)),$(library)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call timed_gates,$(WC_NLDM_LIB_FILES)) $(MACRO_LIBS)
export FAST_LIB_FILES = $(call timed_gates,$(BC_NLDM_LIB_FILES)) $(MACRO_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/check_placed_stage.tcl

# Clock tree: the longest wire from a leaf driver to a register's clock pin,
# in um along x and y (specification, section Clock distribution, leaf
# wires). The tree stage and each ECO round keep every register within it
# and stop on one over it (flow/common/leaf_wires.tcl).
export LEAF_WIRE_LIMIT = 40
# Sign-off limits the edge at every register's clock pin to 60 ps at TT. Each
# ECO round clocks a register whose edge on its extracted wires is slower
# than this at SS from a copy of its leaf beside it (flow/common/leaf_wires.tcl).
export CLOCK_PIN_SLEW_LIMIT = 50

# Port registers' clock tree
export PORT_TREE_ROOT_CELL = BUFx24_ASAP7_75t_L
export PORT_TREE_CELL = BUFx12_ASAP7_75t_L
export PORT_TREE_HOP = 45
export PORT_TREE_HOP_SHORTEST = 25
export PORT_TREE_HOP_LONGEST = 58
export PORT_TREE_HOPS = 7
export PORT_TREE_LEAF_SIZE = 24
export PORT_TREE_LEAF_REACH = 20
export PORT_TREE_ROOT_LOADS = 48
# Bins over this share of cell area are no place for a stage of a port tree
# (flow/common/port_tree.tcl); none excludes no bin, and crowding then only
# weighs on the choice. The partitions' bins are mostly over half full at
# their tree stage, where a limit of 0.5 left no chain across the slice or
# the limiter in the first clean run of release 1.1 (FLW-0803); the top,
# whose north strip it serves, sets 0.5.
export PORT_TREE_CROWD_LIMIT ?= none
# Each hop of a port tree keeps to a way along the free area no longer than
# its straight wire, where the level routes its clock below its macros' top
# (flow/common/port_tree.tcl); the top, which routes over its partitions on
# M7, sets 0
export PORT_TREE_DIRECT_HOPS ?= 1
export PORT_TREE_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_SHARES_STOP ?= 1
# The first ECO round's shares after the trim by threshold voltage report
# but do not stop: the trim leaves the slice's port registers 12 ps apart on
# routed wires against the 8 ps share (r50), and the clock check across the
# levels judges the sum
export CLOCK_SHARES_ROUTED_STOP ?= 0
