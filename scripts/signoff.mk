# Whole sign-off and the hand-off views
#
# `make signoff` takes every level from the checkout to GDS, the top on views
# of the routed partitions, then runs the sign-off command at each level and
# the project's own checks, in three phases. The builds go on past a failing
# level (make -k), and the runs and checks start only once every level is
# built, since the checks read the final databases and the sign-off runs'
# reports. The checks run whatever the sign-off verdicts were, so that one run
# shows every miss; it still ends in an error if any of them failed.

SIGNOFF_LEVEL_CORES = 4
SIGNOFF_VARS = ABSTRACT_SOURCE=6_final SCAN_STAGE=6_final SLVT_STAGE=6_final
signoff_out = build/signoff/$(1)-full

.PHONY: signoff signoff-builds signoff-runs signoff-taimen signoff-checks handoff

signoff:
	$(MAKE) -k $(SIGNOFF_VARS) signoff-builds || { echo "signoff: a level did not build; no sign-off run started"; exit 1; }
	status=0; \
	$(MAKE) -k $(SIGNOFF_VARS) signoff-runs || status=1; \
	$(MAKE) -k $(SIGNOFF_VARS) signoff-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a sign-off run or an own check failed"; fi; \
	exit $$status

signoff-builds: $(addprefix final-,$(PARTITIONS)) final-taimen

signoff-runs: $(addprefix signoff-,$(PARTITIONS)) signoff-taimen

signoff-taimen: final-taimen
	signoff run signoff/taimen.toml --out $(call signoff_out,taimen) -j $(SIGNOFF_LEVEL_CORES) --record

# Own checks on the final layouts: scan shift, SLVT share, collars, the reset
# run and the MBIST map, utilization at the floorplan, channels between the
# partitions, and the checks across the levels
signoff-checks: checks $(addprefix check-floorplan-,$(PARTITIONS)) check-floorplan-taimen check-levels

# Hand-off views of every level: GDS, LEF, Liberty at each corner, netlist,
# SPEF and the SDC of each mode, all from the routed databases
HANDOFF = build/handoff
handoff_level = $(HANDOFF)/$(1)
VIEW_CORNERS = slow fast typical

handoff:
	$(MAKE) ABSTRACT_SOURCE=6_final handoff-views

.PHONY: handoff-views top-views
top-views: final-taimen abstracts
	rm -rf $(call handoff_level,taimen)
	$(foreach corner,$(VIEW_CORNERS),$(top_orfs) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
		RUN_SCRIPT=$(CURDIR)/scripts/write_handoff_views.tcl RUN_LOG_NAME_STEM=handoff_view_$(corner) \
		VIEW_CORNER=$(corner) VIEW_DIR=$(CURDIR)/$(call handoff_level,taimen) &&) true

handoff-views: top-views
	$(foreach level,$(PARTITIONS),rm -rf $(call handoff_level,$(level)) && mkdir -p $(call handoff_level,$(level)) && \
		cp $(abstract_dir)/$(level).lef $(abstract_dir)/$(level)_*.lib $(call handoff_level,$(level))/ &&) true
	$(foreach level,$(PARTITIONS) taimen,cp $(call flow_results,$(level))/6_final.gds \
		$(call flow_results,$(level))/6_final.v $(call flow_results,$(level))/6_final.spef \
		constraints/$(level)/*.sdc $(call handoff_level,$(level))/ &&) true
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: views of $(PARTITIONS) taimen in $(HANDOFF)"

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
