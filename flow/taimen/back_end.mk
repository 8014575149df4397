# Top level from the clock tree on, in a file of its own so that a change
# here leaves synthesis and placement alone

# Clock tree. The partitions' clock pins stay on the tree, which clocks them
# ahead of the registers by the insertion delay that their views give.
export TOP_SDC = $(SDC_FILE)
export CROSSINGS_SDC = $(PROJECT_DIR)/constraints/taimen/crossings.sdc
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Global routing, with M7 open over the partitions and the clock on M4 and up
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/detail_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# The hardened partitions, whose tied inputs the ECO round gives a tie cell
# each beside the pin (scripts/eco_timing.tcl); the SRAM macros keep theirs
export PARTITION_MASTERS = $(PARTITION_NAMES)
