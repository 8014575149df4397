# Whole sign-off and the hand-off views
#
# `make signoff` takes every level from the checkout to GDS, the top on views
# of the routed partitions, then runs the sign-off command at each level and
# the project's own checks. Each partition's sign-off run starts as soon as
# the partition is built, beside the top's build, which waits for the
# partitions' databases anyway; the top's run starts once the top is built
# and both partitions' runs have ended, since its levels check reads them
# and a partition's run empties its folder when it starts (in r28 the top's
# run started beside the slice's and failed levels). The builds go on past a
# failing level (make -k). The own checks start only once every level is
# built, since they read the final databases and the sign-off runs'
# reports, and they run whatever the verdicts were, so that one run shows
# every miss; it still ends in an error if any of them failed.

SIGNOFF_LEVEL_CORES = 4
SIGNOFF_VARS = ABSTRACT_SOURCE=6_final SCAN_STAGE=6_final SLVT_STAGE=6_final
signoff_out = build/signoff/$(1)-full
signoff_top_run = signoff run signoff/taimen.toml --out $(call signoff_out,taimen) -j $(SIGNOFF_LEVEL_CORES) --record

.PHONY: signoff signoff-builds signoff-runs signoff-taimen signoff-top-run signoff-checks handoff

signoff:
	status=0; \
	$(MAKE) -k $(SIGNOFF_VARS) signoff-builds $(addprefix signoff-,$(PARTITIONS)) || status=1; \
	for level in $(LEVELS); do \
		test -f $(call flow_stamps,$$level)/final || { echo "signoff: $$level did not build; the top's sign-off run and the own checks were not started"; exit 1; }; \
	done; \
	$(MAKE) -k $(SIGNOFF_VARS) signoff-top-run || status=1; \
	$(MAKE) -k $(SIGNOFF_VARS) signoff-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a sign-off run or an own check failed"; fi; \
	exit $$status

signoff-builds: $(addprefix final-,$(PARTITIONS)) final-taimen

signoff-runs: $(addprefix signoff-,$(PARTITIONS)) signoff-taimen

signoff-taimen: final-taimen | $(addprefix signoff-,$(PARTITIONS))
	$(signoff_top_run)

# The top's run alone, for `make signoff` once the partitions' runs have ended
signoff-top-run:
	$(signoff_top_run)

# Own checks on the final layouts: scan shift, SLVT share, collars, the reset
# run and the MBIST map, utilization at the floorplan, channels between the
# partitions, the checks across the levels, and the leaf wire report on a
# register moved out of reach (the slice's tree database)
signoff-checks: checks $(addprefix check-floorplan-,$(PARTITIONS)) check-floorplan-taimen check-levels check-input-edges \
	test-leaf-wires

# Hand-off views of every level
#
# Each level's folder under HANDOFF holds its GDS, LEF, Liberty at the slow,
# typical and fast corners, final netlist, the SPEF at the slow and fast
# extraction corners that its sign-off run timed, and an SDC for each mode
# that reads without the sign-off helper. make handoff builds the levels
# first. handoff-views only reads the routed databases and the sign-off runs,
# and ends by reading every view back.
HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)_work
HANDOFF_JOBS = 2
HANDOFF_LEVELS = $(PARTITIONS) taimen
HANDOFF_MODES = func shift mbist
VIEW_CORNERS = slow fast typical
handoff_level = $(HANDOFF)/$(1)
handoff_openroad = openroad -no_init -no_splash -threads 1 -exit
# A setting of the kit, asked of the flow once in each make
handoff_platform = $(if $(filter undefined,$(origin handoff_kit_$(1))),$(eval handoff_kit_$(1) := \
	$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/stripe_slice/config.mk print-$(1) | sed -n 's/^$(1): //p')))$(handoff_kit_$(1))
# Cell Liberty as the flow reads it, with the clock gates timing every edge
# (TIMED_GATES_LIBERTY), which is how sign-off times them. With the kit's own
# gates the registers behind a gate lose their rising clock edge in the shift
# mode, which moves the mean clock arrival that the port delays count from.
handoff_liberty = $(foreach library,$(call handoff_platform,$(if $(filter slow,$(1)),WC,BC)_NLDM_LIB_FILES), \
	$(if $(findstring _SEQ_,$(notdir $(library))),$(TIMED_GATES_LIBERTY)/$(notdir $(library)),$(library))) \
	$(call handoff_platform,ADDITIONAL_LIBS)
handoff_partitions = $(if $(filter taimen,$(1)),$(PARTITIONS))
handoff_sdc_targets = $(foreach level,$(HANDOFF_LEVELS),$(addprefix handoff-sdc-$(level)-,$(HANDOFF_MODES)))

.PHONY: handoff handoff-views handoff-files handoff-readback top-views test-handoff \
	$(addprefix handoff-copy-,$(HANDOFF_LEVELS)) $(addprefix handoff-liberty-,$(PARTITIONS)) \
	$(handoff_sdc_targets) $(addprefix handoff-readback-,$(HANDOFF_LEVELS))

handoff:
	$(MAKE) $(SIGNOFF_VARS) signoff-builds
	$(MAKE) handoff-views

handoff-views:
	rm -rf $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level))) $(HANDOFF)/SHA256SUMS $(HANDOFF_WORK)
	$(MAKE) -j $(HANDOFF_JOBS) handoff-files
	$(MAKE) -j $(HANDOFF_JOBS) handoff-readback
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: views of $(HANDOFF_LEVELS) in $(HANDOFF), each read back"

handoff-files: $(addprefix handoff-copy-,$(HANDOFF_LEVELS)) $(addprefix handoff-liberty-,$(PARTITIONS)) \
	top-views $(handoff_sdc_targets)

# Layout, netlist and the sign-off run's parasitics, which must belong to
# the routed database that sign-off judged
$(addprefix handoff-copy-,$(HANDOFF_LEVELS)): handoff-copy-%:
	$(PYTHON) scripts/handoff_files.py $* --results $(call flow_results,$*) \
		--signoff $(call signoff_out,$*) --output $(call handoff_level,$*)

# LEF and Liberty of a partition, written as the top's views are, with the
# input transition budget on every data input. The script leaves a window of
# port register latencies beside them for the top's flow, which stays in the
# work folder.
$(addprefix handoff-liberty-,$(PARTITIONS)): handoff-liberty-%:
	@echo "handoff: LEF and Liberty of $*"
	@mkdir -p $(HANDOFF_WORK)/$*
	@$(foreach corner,$(VIEW_CORNERS),$(call orfs,$*) NUM_CORES=1 WORK_HOME=$(abspath $(HANDOFF_WORK))/$* \
		SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run RUN_SCRIPT=$(CURDIR)/scripts/write_top_views.tcl \
		RUN_LOG_NAME_STEM=view_$(corner) ABSTRACT_CORNER=$(corner) VIEW_INPUT_LIMIT=1 \
		ABSTRACT_DATABASE=$(call flow_results,$*)/6_final.odb ABSTRACT_DIR=$(abspath $(HANDOFF_WORK))/$*/views \
		> $(HANDOFF_WORK)/$*/view_$(corner).log 2>&1 &&) true
	mkdir -p $(call handoff_level,$*)
	cp $(HANDOFF_WORK)/$*/views/$*.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/$*/views/$*_$(corner).lib) \
		$(call handoff_level,$*)/

# LEF and Liberty of the top, on the partitions' hand-off views
top-views: $(addprefix handoff-liberty-,$(PARTITIONS))
	@echo "handoff: LEF and Liberty of taimen"
	@mkdir -p $(HANDOFF_WORK)/taimen
	@$(foreach corner,$(VIEW_CORNERS),$(call orfs,taimen) NUM_CORES=1 WORK_HOME=$(abspath $(HANDOFF_WORK))/taimen \
		SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run RUN_SCRIPT=$(CURDIR)/scripts/write_handoff_views.tcl \
		RUN_LOG_NAME_STEM=view_$(corner) VIEW_CORNER=$(corner) VIEW_DATABASE=$(call flow_results,taimen)/6_final.odb \
		VIEW_PARTITIONS='$(PARTITIONS)' VIEW_PARTITION_DIR=$(abspath $(HANDOFF)) \
		VIEW_DIR=$(abspath $(call handoff_level,taimen)) > $(HANDOFF_WORK)/taimen/view_$(corner).log 2>&1 &&) true

# SDC of each mode, from a session at the fast corner for the -min port
# delays and one at the slow corner for the rest, both on the hand-off
# netlist and parasitics (scripts/handoff_sdc.tcl)
handoff_kit_lefs = $(call handoff_platform,TECH_LEF) $(call handoff_platform,SC_LEF) $(call handoff_platform,ADDITIONAL_LEFS)
handoff_sdc_session = LEVEL=$(1) MODE=$(2) CORNER=$(3) WORK=$(HANDOFF_WORK)/$(1) NETLIST=$(call handoff_level,$(1))/$(1).v \
	SPEF=$(call handoff_level,$(1))/$(1)_$(3).spef \
	LEFS='$(handoff_kit_lefs) $(foreach name,$(call handoff_partitions,$(1)),$(call handoff_level,$(name))/$(name).lef)' \
	LIBERTY='$(call handoff_liberty,$(3)) $(foreach name,$(call handoff_partitions,$(1)),$(call handoff_level,$(name))/$(name)_$(3).lib)' \
	$(handoff_openroad) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log 2>&1 \
	|| { tail -3 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; exit 1; }

$(foreach level,$(HANDOFF_LEVELS),$(eval $(addprefix handoff-sdc-$(level)-,$(HANDOFF_MODES)): handoff-copy-$(level)))
$(filter handoff-sdc-taimen-%,$(handoff_sdc_targets)): $(addprefix handoff-liberty-,$(PARTITIONS))

sdc_level = $(word 1,$(subst -, ,$*))
sdc_mode = $(word 2,$(subst -, ,$*))

$(handoff_sdc_targets): handoff-sdc-%:
	@echo "handoff: $(sdc_mode) SDC of $(sdc_level)"
	@mkdir -p $(HANDOFF_WORK)/$(sdc_level) $(call handoff_level,$(sdc_level))
	@OUTPUT=$(HANDOFF_WORK)/$(sdc_level)/$(sdc_mode)_min.txt $(call handoff_sdc_session,$(sdc_level),$(sdc_mode),fast)
	@OUTPUT=$(call handoff_level,$(sdc_level))/$(sdc_level)_$(sdc_mode).sdc \
		MIN_DELAYS=$(HANDOFF_WORK)/$(sdc_level)/$(sdc_mode)_min.txt \
		$(call handoff_sdc_session,$(sdc_level),$(sdc_mode),slow)
	@grep -h 'FLW-098' $(HANDOFF_WORK)/$(sdc_level)/sdc_$(sdc_mode)_*.log

# Read-back: every file present, the GDS header, the LEF and Liberty against
# the netlist's ports, every loaded net in both SPEF files, then each mode's
# SDC without warnings, timed at the slow corner for setup and at the fast
# one for hold, with the worst slack and the worst to an output held to the
# figures of the sign-off run
handoff_readback = if LEVEL=$(1) MODE=$(2) CORNER=$(3) VIEWS=$(4) PARTITIONS='$(call handoff_partitions,$(1))' \
	KIT_LEFS='$(handoff_kit_lefs)' KIT_LIBERTY='$(call handoff_liberty,$(3))' RESULT=$(basename $(5)).txt \
	$(handoff_openroad) scripts/handoff_readback.tcl > $(5) 2>&1; then grep -h 'FLW-099' $(5); \
	else grep -h 'FLW-099\|ERROR\|^Error' $(5); echo "handoff: read-back of $(1) failed, see $(5)"; false; fi
handoff_mode_readback = $(call handoff_readback,$(1),$(2),$(3),$(4),$(5)) && \
	$(PYTHON) scripts/handoff_slacks.py $(1) $(2) $(3) --report $(call signoff_out,$(1))/report.json \
		--result $(basename $(5)).txt

handoff-readback: $(addprefix handoff-readback-,$(HANDOFF_LEVELS))

$(addprefix handoff-readback-,$(HANDOFF_LEVELS)): handoff-readback-%:
	@echo "handoff: read-back of $*"
	@mkdir -p $(HANDOFF_WORK)/$*
	@$(call handoff_readback,$*,,slow,$(HANDOFF),$(HANDOFF_WORK)/$*/readback.log)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(call handoff_mode_readback,$*,$(mode),$(corner),$(HANDOFF), \
		$(HANDOFF_WORK)/$*/readback_$(mode)_$(corner).log) &&)) true

# The read-back must fail on an SDC that still needs the sign-off helper,
# port delays that time otherwise than sign-off, a Liberty cut short, a SPEF
# without one loaded net and a missing file. Each case is a copy of the
# slice's views with one file broken.
HANDOFF_TEST = $(HANDOFF_WORK)/test
handoff_test_case = rm -rf $(HANDOFF_TEST)/$(1) && mkdir -p $(HANDOFF_TEST)/$(1) && \
	cp -rs $(abspath $(call handoff_level,stripe_slice)) $(HANDOFF_TEST)/$(1)/stripe_slice && \
	rm $(HANDOFF_TEST)/$(1)/stripe_slice/$(2)
handoff_test_expect = if ( $(if $(2),$(call handoff_mode_readback,stripe_slice,$(2),slow,$(HANDOFF_TEST)/$(1),$(HANDOFF_TEST)/$(1).log), \
	$(call handoff_readback,stripe_slice,,slow,$(HANDOFF_TEST)/$(1),$(HANDOFF_TEST)/$(1).log)) ) > $(HANDOFF_TEST)/$(1).out 2>&1; then \
	cat $(HANDOFF_TEST)/$(1).out; echo "test-handoff: the read-back passed the case $(1)"; exit 1; fi; \
	cat $(HANDOFF_TEST)/$(1).out; grep -q "$(3)" $(HANDOFF_TEST)/$(1).out
handoff_test_views = $(call handoff_level,stripe_slice)/stripe_slice

test-handoff:
	@test -f $(handoff_test_views)_func.sdc || { echo "test-handoff: no views in $(HANDOFF); run make handoff-views"; exit 1; }
	$(call handoff_test_case,helper,stripe_slice_func.sdc)
	{ cat $(handoff_test_views)_func.sdc; echo "source /opt/signoff/sdc.tcl"; \
		echo "set_input_delay {*}[at_mean_arrival clk] -max 222.225 [get_ports pix_valid]"; } \
		> $(HANDOFF_TEST)/helper/stripe_slice/stripe_slice_func.sdc
	@$(call handoff_test_expect,helper,func,must stand alone)
	$(call handoff_test_case,delay,stripe_slice_func.sdc)
	awk '/^set_output_delay .* -max / { $$2 = $$2 + 5 } 1' $(handoff_test_views)_func.sdc \
		> $(HANDOFF_TEST)/delay/stripe_slice/stripe_slice_func.sdc
	@$(call handoff_test_expect,delay,func,with the hand-off SDC, .* in sign-off)
	$(call handoff_test_case,liberty,stripe_slice_typical.lib)
	head -c 20000 $(handoff_test_views)_typical.lib > $(HANDOFF_TEST)/liberty/stripe_slice/stripe_slice_typical.lib
	@$(call handoff_test_expect,liberty,,stripe_slice_typical.lib does not read)
	$(call handoff_test_case,spef,stripe_slice_fast.spef)
	awk '/^\*D_NET/ && !cut && $$2 != "*1" { skip = 1; cut = 1 } skip && /^\*END/ { skip = 0; next } !skip' \
		$(handoff_test_views)_fast.spef > $(HANDOFF_TEST)/spef/stripe_slice/stripe_slice_fast.spef
	@$(call handoff_test_expect,spef,,unannotated nets with a load)
	$(call handoff_test_case,missing,stripe_slice.lef)
	@$(call handoff_test_expect,missing,,missing or empty: .*stripe_slice.lef)
	@echo "test-handoff: the read-back rejects each broken view, as it should"

# Power sources of the top: points on the M9 straps under each bump, written
# from the top's floorplan into signoff/taimen.bumps.toml
.PHONY: bump-sources check-bump-sources test-bump-sources
BUMP_DATABASE = $(call flow_results,taimen)/2_floorplan.odb

bump-sources: floorplan-taimen
	DATABASE=$(BUMP_DATABASE) OUTPUT=signoff/taimen.bumps.toml $(checks_openroad) scripts/bump_sources.tcl

check-bump-sources: floorplan-taimen
	mkdir -p $(CHECKS_WORK)/bumps
	DATABASE=$(BUMP_DATABASE) OUTPUT=$(CHECKS_WORK)/bumps/fresh.toml $(checks_openroad) scripts/bump_sources.tcl
	diff -u signoff/taimen.bumps.toml $(CHECKS_WORK)/bumps/fresh.toml

# A partition's floorplan has no M9 straps, so no bump finds a strap
test-bump-sources: floorplan-limiter
	mkdir -p $(CHECKS_WORK)/bumps
	if DATABASE=$(call flow_results,limiter)/2_floorplan.odb OUTPUT=$(CHECKS_WORK)/bumps/limiter.toml \
		$(checks_openroad) scripts/bump_sources.tcl > $(CHECKS_WORK)/bumps/limiter.log 2>&1; then \
		echo "test-bump-sources: a grid without M9 straps passed"; exit 1; fi
	grep -q "No M9 straps on VDD" $(CHECKS_WORK)/bumps/limiter.log
	@echo "test-bump-sources: the generator rejects a grid without M9 straps, as it should"
