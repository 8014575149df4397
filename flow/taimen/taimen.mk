# Physical flow of the top level, with the partitions as hardened macros
#
# Included after the root Makefile, whose stage and flow macros it uses. The
# top runs on 4 threads beside the partitions' flow.

TOP_CORES = 8
RTL_taimen = rtl/taimen_pkg.sv rtl/taimen.sv 'rtl/top_*.sv' rtl/reset_sync.sv rtl/bit_sync.sv
TOP_CONFIG = flow/common/config.mk flow/taimen/config.mk
TOP_PLACE_HOOKS = flow/common/check_*.tcl flow/common/tapcell.tcl \
	$(addprefix flow/taimen/,floorplan.tcl scan_flops.tcl bands.tcl pins.tcl pdn.tcl scan_chains.tcl)
TOP_BACK_END_HOOKS = $(addprefix flow/taimen/,pre_cts.tcl post_cts.tcl clock_distribution.tcl clock_shares.tcl clock_trim.tcl \
	partition_clocks.tcl hold_buffers.tcl global_route.tcl post_global_route.tcl detail_route.tcl final_report.tcl)
TOP_HOOKS = $(TOP_PLACE_HOOKS) $(addprefix flow/common/,port_registers.tcl leaf_wires.tcl port_tree.tcl clock_shares.tcl clock_trim.tcl) \
	$(TOP_BACK_END_HOOKS)
top_orfs = $(call orfs,taimen) NUM_CORES=$(TOP_CORES) ABSTRACT_DIR=$(abstract_dir) \
	PARTITION_LAYOUT_DIR=$(abspath $(or $(PARTITION_WORK),build/flow))
top_run = $(top_orfs) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))
# From the first ECO round on, and at sign-off, the top reads partition views
# that carry the input transition budget as each data input's max_transition,
# so that repair and sign-off hold every edge into a partition to it. Before,
# it reads views without the limit: with it, the timing-driven global
# placement diverged (GPL-0305; r21 at 50 ps, r25 at 150 ps).
top_orfs_limit = $(top_orfs) ABSTRACT_DIR=$(abstract_limit_dir)
top_run_limit = $(top_orfs_limit) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

.PHONY: abstracts $(addprefix abstract-,$(PARTITIONS)) synth-taimen floorplan-taimen place-taimen \
	check-floorplan-taimen test-check-floorplan-taimen ci-place-taimen clean-flow-taimen \
	cts-taimen grt-taimen route-taimen eco-taimen levels-taimen final-taimen

# Partition views
#
# Each partition's LEF and its Liberty at the slow, fast and typical corners,
# written in one session a corner from its placed database, or from its
# routed one and the extracted parasitics with ABSTRACT_SOURCE = 6_final.
# PARTITION_WORK names another work folder of the same layout, such as the
# back end's, and then the partition's own flow is not run first.
ABSTRACT_CORNERS = slow fast typical
ABSTRACT_SOURCE ?= 3_place
PARTITION_WORK ?=
abstract_dir = $(call flow_work,taimen)/abstracts
partition_database = $(if $(PARTITION_WORK),$(PARTITION_WORK)/$(1)/results/asap7/$(1)/base,$(call flow_results,$(1)))/$(ABSTRACT_SOURCE).odb
abstract_limit_dir = $(abstract_dir)/limit
abstract_view = $(call stage,taimen,abstract_$(3)$(1)_$(2)) --result $(4)/$(1)_$(2).lib \
	--inputs $(call partition_database,$(1)) \
	$(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(basename $(call partition_database,$(1))).spef) \
	scripts/write_top_views.tcl constraints/taimen/partition_view.sdc constraints/$(1)/ports.sdc \
	--tool 'openroad -version' \
	-- $(call orfs,$(1)) NUM_CORES=$(TOP_CORES) WORK_HOME=$(4)/work \
	SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	RUN_SCRIPT=$(CURDIR)/scripts/write_top_views.tcl RUN_LOG_NAME_STEM=abstract_$(2) \
	ABSTRACT_CORNER=$(2) ABSTRACT_DATABASE=$(call partition_database,$(1)) ABSTRACT_DIR=$(4) \
	$(if $(3),VIEW_INPUT_LIMIT=1)

abstracts: $(addprefix abstract-,$(PARTITIONS))

$(addprefix abstract-,$(PARTITIONS)): abstract-%: timed-gates-liberty $(if $(PARTITION_WORK),,$(if $(filter 6_final,$(ABSTRACT_SOURCE)),final-%,place-%))
	$(call abstract_view,$*,slow,,$(abstract_dir))
	$(call abstract_view,$*,fast,,$(abstract_dir))
	$(call abstract_view,$*,typical,,$(abstract_dir))
	$(call abstract_view,$*,slow,limit_,$(abstract_limit_dir))
	$(call abstract_view,$*,fast,limit_,$(abstract_limit_dir))
	$(call abstract_view,$*,typical,limit_,$(abstract_limit_dir))
	test -s $(abstract_dir)/$*.lef
	test -s $(abstract_limit_dir)/$*.lef

# Top through global placement
synth-taimen: abstracts timed-gates-liberty
	$(call stage,taimen,synth) --result $(call flow_results,taimen)/1_synth.odb \
		--inputs $(RTL_taimen) 'constraints/taimen/*.sdc' $(TOP_CONFIG) '$(abstract_dir)/*.l*' \
		--tool 'yosys -V' --tool 'openroad -version' \
		-- $(top_orfs) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/synth_summary.py $(call flow_work,taimen)/reports/asap7/taimen/base/synth_stat.txt

floorplan-taimen: synth-taimen
	$(call stage,taimen,floorplan) --result $(call flow_results,taimen)/2_floorplan.odb \
		--after $(call flow_stamps,taimen)/synth \
		--inputs $(TOP_PLACE_HOOKS) $(TOP_CONFIG) \
		-- $(top_orfs) do-floorplan

place-taimen: floorplan-taimen
	$(call stage,taimen,place) --result $(call flow_results,taimen)/3_place.odb \
		--after $(call flow_stamps,taimen)/floorplan \
		--inputs $(TOP_PLACE_HOOKS) $(TOP_CONFIG) scripts/report_placed.tcl \
		-- $(top_orfs) do-place
	$(call top_run,scripts/report_placed.tcl)

check-floorplan-taimen: place-taimen
	$(call top_run,scripts/check_top_floorplan.tcl)

# The check must fail on a partition moved out of its band
test-check-floorplan-taimen: place-taimen
	$(call top_run,scripts/check_top_floorplan_bad.tcl)

ci-place-taimen: check-floorplan-taimen

# Top from the clock tree to GDS
TOP_INPUTS = $(TOP_HOOKS) $(TOP_CONFIG) flow/taimen/back_end.mk 'constraints/taimen/*.sdc'

# The tree stage and the first ECO round judge the copies of L against the
# views only where the views' wires are of their own kind
# (flow/taimen/clock_shares.tcl), so they are told which stage the views
# were written from. The flow unsets its own ABSTRACT_SOURCE, hence a name
# of the project's.
top_views_stage = TOP_VIEWS_STAGE=$(ABSTRACT_SOURCE)

cts-taimen: place-taimen
	$(call stage,taimen,cts) --result $(call flow_results,taimen)/4_cts.odb \
		--after $(call flow_stamps,taimen)/place \
		--inputs $(TOP_INPUTS) \
		-- $(top_orfs) $(top_views_stage) do-cts

grt-taimen: cts-taimen
	$(call stage,taimen,grt) --result $(call flow_results,taimen)/5_1_grt.odb \
		--after $(call flow_stamps,taimen)/cts \
		--inputs $(TOP_INPUTS) \
		-- $(top_orfs) do-grt

route-taimen: grt-taimen
	$(call stage,taimen,route) --result $(call flow_results,taimen)/5_route.odb \
		--after $(call flow_stamps,taimen)/grt \
		--inputs $(TOP_INPUTS) \
		-- $(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed top, as on the partitions, against the flow's SDC
# and the crossings. A second round balances the clock branches on the
# extracted wires and repairs hold with the placed cells locked; it reads a
# copy of the first round's result, so that it can be rerun on its own.
# Setup is left to the second round. In the first, at the top, the setup
# repair's buffer removal crashed (a segmentation fault in its slew
# estimate), and without removal it sized up the pixel inputs' hold buffers
# until the north strip had no room for them (r21).
eco-taimen: route-taimen
	$(call stage,taimen,eco_extract) --result $(call flow_results,taimen)/5_eco.spef \
		--after $(call flow_stamps,taimen)/route \
		--inputs scripts/eco_extract.tcl scripts/via_resistance.tcl \
		-- $(call top_run_limit,scripts/eco_extract.tcl)
	$(call stage,taimen,eco) --result $(call flow_results,taimen)/5_route.odb \
		--after $(call flow_stamps,taimen)/eco_extract \
		--inputs $(TOP_INPUTS) scripts/eco_timing.tcl scripts/eco_route.tcl '$(abstract_limit_dir)/*.l*' \
		-- $(call top_run_limit,scripts/eco_timing.tcl) ECO_SETUP=0 $(top_views_stage)
	$(call stage,taimen,eco_keep) --result $(call flow_results,taimen)/5_eco_first.odb \
		--after $(call flow_stamps,taimen)/eco \
		-- cp $(call flow_results,taimen)/5_route.odb $(call flow_results,taimen)/5_eco_first.odb
	$(call stage,taimen,hold_extract) --result $(call flow_results,taimen)/5_hold.spef \
		--after $(call flow_stamps,taimen)/eco_keep \
		--inputs flow/taimen/hold_extract.tcl scripts/via_resistance.tcl \
		-- $(call top_run_limit,flow/taimen/hold_extract.tcl)
	$(call stage,taimen,eco_hold) --result $(call flow_results,taimen)/5_route.odb \
		--after $(call flow_stamps,taimen)/hold_extract \
		--inputs $(TOP_INPUTS) flow/taimen/eco_hold.tcl scripts/eco_route.tcl \
		-- $(call top_run_limit,flow/taimen/eco_hold.tcl)

# Threshold-voltage round: the partitions' clock chains onto the top's mean at
# SS and FF together, timed flat with every partition copy on the extracted
# wires of the second round's result, and the setup that this costs repaired
# the same way (scripts/levels_swaps.py). Each swap keeps the cell's outline
# and pins, so nothing is routed again. It reads a copy of the second round's
# result, so that it can be rerun on its own.
levels_partition = $(if $(PARTITION_WORK),$(PARTITION_WORK)/$(1)/results/asap7/$(1)/base,$(call flow_results,$(1)))/6_final
LEVELS_SWAPS_WORK = $(call flow_work,taimen)/levels_swaps
levels_swaps_copies = $(foreach slice,0 1 2 3,--partition u_slice$(slice)=$(call levels_partition,stripe_slice).v,$(call levels_partition,stripe_slice).spef) \
	--partition u_limiter=$(call levels_partition,limiter).v,$(call levels_partition,limiter).spef

levels-taimen: eco-taimen timed-gates-liberty
	$(call stage,taimen,levels_keep) --result $(call flow_results,taimen)/5_eco_hold.odb \
		--after $(call flow_stamps,taimen)/eco_hold \
		-- cp $(call flow_results,taimen)/5_route.odb $(call flow_results,taimen)/5_eco_hold.odb
	$(call stage,taimen,levels_extract) --result $(call flow_results,taimen)/5_levels.spef \
		--after $(call flow_stamps,taimen)/levels_keep \
		--inputs flow/taimen/levels_extract.tcl scripts/via_resistance.tcl \
		-- $(call top_run_limit,flow/taimen/levels_extract.tcl)
	$(call stage,taimen,levels_swaps) --result $(call flow_results,taimen)/5_levels_swaps.txt \
		--after $(call flow_stamps,taimen)/levels_extract \
		--inputs scripts/levels_swaps.py scripts/levels_swaps.tcl scripts/flat_timing.py scripts/flat_timing.tcl \
		scripts/clock_levels.tcl 'constraints/taimen/*.sdc' \
		$(foreach partition,$(PARTITIONS),$(call levels_partition,$(partition)).v $(call levels_partition,$(partition)).spef) \
		-- $(PYTHON) scripts/levels_swaps.py --work $(LEVELS_SWAPS_WORK) \
		--top-netlist $(call flow_results,taimen)/5_levels.v --top-spef $(call flow_results,taimen)/5_levels.spef \
		$(levels_swaps_copies) --liberty-slow $(LEVELS_SLOW_LIBS) --liberty-fast $(LEVELS_FAST_LIBS) \
		--chains $(call flow_results,taimen)/5_levels_chains.txt --swaps $(call flow_results,taimen)/5_levels_swaps.txt \
		--summary $(call flow_work,taimen)/reports/asap7/taimen/base/5_levels_swaps.rpt
	$(call stage,taimen,levels_apply) --result $(call flow_results,taimen)/5_route.odb \
		--after $(call flow_stamps,taimen)/levels_swaps \
		--inputs flow/taimen/levels_apply.tcl \
		-- $(call top_run_limit,flow/taimen/levels_apply.tcl)

# Fill, the final report, GDS, then timing with the parasitics read at each corner
final-taimen: levels-taimen
	$(call stage,taimen,final) --result $(call flow_results,taimen)/6_final.gds \
		--after $(call flow_stamps,taimen)/levels_apply \
		--inputs $(TOP_INPUTS) scripts/report_top_final.tcl scripts/via_resistance.tcl \
		-- $(top_orfs_limit) do-finish do-gds
	$(call top_run_limit,scripts/report_top_final.tcl)

clean-flow-taimen:
	rm -rf $(call flow_work,taimen)
