# Back end of the hardened partitions: clock tree, routing, GDS and sign-off
#
# Included from the root Makefile. Each partition's back end runs on 4 threads,
# so that both can run side by side.

BACKEND_CORES = 4
backend_orfs = $(call orfs,$(1)) NUM_CORES=$(BACKEND_CORES)
backend_run = $(call backend_orfs,$(1)) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))
BACKEND_INPUTS = $(FLOW_HOOKS) $(FLOW_CONFIG) 'constraints/$*/*.sdc'

.PHONY: backend $(addprefix cts-,$(PARTITIONS)) $(addprefix grt-,$(PARTITIONS)) \
	$(addprefix route-,$(PARTITIONS)) $(addprefix eco-,$(PARTITIONS)) $(addprefix final-,$(PARTITIONS)) \
	$(addprefix picture-,$(PARTITIONS)) $(addprefix signoff-,$(PARTITIONS))

backend: $(addprefix final-,$(PARTITIONS))

$(addprefix cts-,$(PARTITIONS)): cts-%: place-%
	$(call stage,$*,cts) --result $(call flow_results,$*)/4_cts.odb \
		--after $(call flow_stamps,$*)/place \
		--inputs $(BACKEND_INPUTS) \
		-- $(call backend_orfs,$*) do-cts

$(addprefix grt-,$(PARTITIONS)): grt-%: cts-%
	$(call stage,$*,grt) --result $(call flow_results,$*)/5_1_grt.odb \
		--after $(call flow_stamps,$*)/cts \
		--inputs $(BACKEND_INPUTS) \
		-- $(call backend_orfs,$*) do-grt

$(addprefix route-,$(PARTITIONS)): route-%: grt-%
	$(call stage,$*,route) --result $(call flow_results,$*)/5_route.odb \
		--after $(call flow_stamps,$*)/grt \
		--inputs $(BACKEND_INPUTS) \
		-- $(call backend_orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed database: extracted parasitics at each corner,
# setup repair where a path is under 12 ps, with the data inputs timed at the
# input transition budget of the partition's SDC, hold buffers where a path is
# under the margin, then routing again. It reads the router's own
# 5_3_fillcell.odb and writes 5_route.odb, so that it can be rerun.
$(addprefix eco-,$(PARTITIONS)): eco-%: route-%
	$(call stage,$*,eco_extract) --result $(call flow_results,$*)/5_eco.spef \
		--after $(call flow_stamps,$*)/route \
		--inputs scripts/eco_extract.tcl scripts/via_resistance.tcl \
		-- $(call backend_run,$*,scripts/eco_extract.tcl)
	$(call stage,$*,eco) --result $(call flow_results,$*)/5_route.odb \
		--after $(call flow_stamps,$*)/eco_extract \
		--inputs $(BACKEND_INPUTS) scripts/eco_timing.tcl scripts/eco_route.tcl \
		-- $(call backend_run,$*,scripts/eco_timing.tcl) ECO_SETUP_MARGIN=12

# Fill, the final report and GDS, then our own timing report with the
# parasitics read at each corner
$(addprefix final-,$(PARTITIONS)): final-%: eco-%
	$(call stage,$*,final) --result $(call flow_results,$*)/6_final.gds \
		--after $(call flow_stamps,$*)/eco \
		--inputs $(BACKEND_INPUTS) scripts/report_final.tcl scripts/via_resistance.tcl \
		-- $(call backend_orfs,$*) PRE_FINAL_REPORT_TCL=$(CURDIR)/scripts/via_resistance.tcl do-finish do-gds
	$(call backend_run,$*,scripts/report_final.tcl)

# Picture of the routed layout for runs/
$(addprefix picture-,$(PARTITIONS)): picture-%: final-%
	klayout -zz -r scripts/gds_picture.py -rd gds=$(call flow_results,$*)/6_final.gds -rd png=runs/pictures/$*_routed.png

# The whole sign-off run of a partition
$(addprefix signoff-,$(PARTITIONS)): signoff-%: final-%
	signoff run signoff/$*.toml --out build/signoff/$*-full -j $(BACKEND_CORES) --record

# The floorplan check must fail on a scan chain that reaches no port
.PHONY: test-check-scan
test-check-scan: place-stripe_slice
	$(call orfs_run,stripe_slice,scripts/check_scan_bad.tcl)

# The leaf wire report must stop on a register moved out of reach of its leaf
.PHONY: test-leaf-wires test-clock-shares
test-leaf-wires: cts-stripe_slice
	$(call backend_run,stripe_slice,scripts/leaf_wires_bad.tcl)

# The clock share report must stop the stage on a port leaf made late
test-clock-shares: cts-stripe_slice
	$(call backend_run,stripe_slice,scripts/clock_shares_bad.tcl)
