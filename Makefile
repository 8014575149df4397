# Taimen-SRL build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Physical flow of the hardened partitions
#
# Each stage is rerun when the content of its inputs changes (scripts/stage.py),
# never because of file dates. One run takes 8 threads, two side by side 4 each.

PARTITIONS = stripe_slice limiter
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and SDF* come in only through the scan swap.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t*

# Synthesis maps to LVT and RVT alone. Repair may still take SLVT where timing
# needs it, which keeps SLVT under the 35% of cells that leakage allows.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

flow_work = $(CURDIR)/build/flow/$(1)
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_stamps = $(call flow_work,$(1))/stamps
# The flow's steps on one command line depend on each other, so its make runs
# them one at a time even when this make runs jobs side by side.
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call flow_work,$(1)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'
orfs_run = $(call orfs,$(1)) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))
stage = $(PYTHON) scripts/stage.py $(call flow_stamps,$(1))/$(2)

RTL_stripe_slice = rtl/taimen_pkg.sv rtl/stripe_slice.sv 'rtl/slice_*.sv' rtl/state_bank_ram.sv \
	rtl/line_buffer_ram.sv rtl/accumulator_regfile.sv 'rtl/mbist_collar_*.sv' rtl/clock_gate.sv
RTL_limiter = rtl/taimen_pkg.sv rtl/limiter.sv 'rtl/limiter_*.sv' rtl/row_buffer_ram.sv \
	rtl/mbist_collar_1rw.sv rtl/clock_gate.sv
FLOW_CONFIG = flow/common/config.mk flow/$*/config.mk
FLOW_HOOKS = flow/common/*.tcl flow/$*/*.tcl

.PHONY: partitions ci-place test-check-floorplan $(addprefix synth-,$(PARTITIONS)) \
	$(addprefix floorplan-,$(PARTITIONS)) $(addprefix place-,$(PARTITIONS)) \
	$(addprefix check-floorplan-,$(PARTITIONS)) $(addprefix check-routability-,$(PARTITIONS)) \
	$(addprefix clean-flow-,$(PARTITIONS))

partitions: $(addprefix check-floorplan-,$(PARTITIONS)) $(addprefix check-routability-,$(PARTITIONS))

# Copies of the kit's sequential Liberty whose clock gates time every edge
# (flow/common/config.mk), written before any stage reads them
TIMED_GATES_LIBERTY = $(CURDIR)/build/liberty
SEQUENTIAL_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib)

.PHONY: timed-gates-liberty
timed-gates-liberty:
	mkdir -p $(TIMED_GATES_LIBERTY)
	$(foreach library,$(SEQUENTIAL_LIBERTY),$(PYTHON) scripts/timed_gates_liberty.py $(library) \
		$(TIMED_GATES_LIBERTY)/$(notdir $(library)) &&) true

$(addprefix synth-,$(PARTITIONS)): synth-%: timed-gates-liberty
	$(call stage,$*,synth) --result $(call flow_results,$*)/1_synth.odb \
		--inputs $(RTL_$*) 'constraints/$*/*.sdc' $(FLOW_CONFIG) scripts/timed_gates_liberty.py \
		--tool 'yosys -V' --tool 'openroad -version' \
		-- $(call orfs,$*) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/synth_summary.py $(call flow_work,$*)/reports/asap7/$*/base/synth_stat.txt

$(addprefix floorplan-,$(PARTITIONS)): floorplan-%: synth-%
	$(call stage,$*,floorplan) --result $(call flow_results,$*)/2_floorplan.odb \
		--after $(call flow_stamps,$*)/synth \
		--inputs $(FLOW_HOOKS) $(FLOW_CONFIG) \
		-- $(call orfs,$*) do-floorplan

$(addprefix place-,$(PARTITIONS)): place-%: floorplan-%
	$(call stage,$*,place) --result $(call flow_results,$*)/3_place.odb \
		--after $(call flow_stamps,$*)/floorplan \
		--inputs $(FLOW_HOOKS) $(FLOW_CONFIG) \
		-- $(call orfs,$*) do-place
	$(call orfs_run,$*,scripts/report_placed.tcl)

$(addprefix check-floorplan-,$(PARTITIONS)): check-floorplan-%: place-%
	$(call orfs_run,$*,scripts/check_floorplan.tcl)

$(addprefix check-routability-,$(PARTITIONS)): check-routability-%: place-%
	$(call orfs_run,$*,scripts/check_routability.tcl)

# Stripe slice through global placement, as CI runs it
ci-place: check-floorplan-stripe_slice check-routability-stripe_slice

# The floorplan check must fail on a macro turned the wrong way
test-check-floorplan: place-stripe_slice
	$(call orfs_run,stripe_slice,scripts/check_floorplan_bad.tcl)

$(addprefix clean-flow-,$(PARTITIONS)): clean-flow-%:
	rm -rf $(call flow_work,$*)

# Back end of the partitions: scan chains, clock tree, routing, views
-include flow/backend.mk

# The project's own checks
-include scripts/checks.mk
-include scripts/levels.mk

# Top level, with the partitions as macros
-include flow/taimen/taimen.mk

# Whole sign-off and hand-off views
-include scripts/signoff.mk

# Reference model and its cases
.PHONY: cases model-test

cases:
	$(PYTHON) -m model.cases

model-test:
	$(PYTHON) -m model.cases --check
	$(PYTHON) -m pytest -q tests/test_model.py

# Checks that CI runs at every level
#
# The testbench, coverage and mutants need only the sources. The early
# sign-off run judges constraints and taps on the placed slice and on the
# synthesized netlists of the other two levels.

LEVELS = taimen stripe_slice limiter
SIGNOFF_CORES ?= 4
ci_out = build/ci/$(1)

.PHONY: ci $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants \
		--out $(call ci_out,$*-function) -j $(SIGNOFF_CORES)

ci-early-stripe_slice: ci-place
	signoff run signoff/stripe_slice.toml --early $(call flow_results,stripe_slice)/3_place.odb \
		--out $(call ci_out,stripe_slice-early) -j 1

ci-early-limiter: synth-limiter
	signoff run signoff/limiter.toml --early $(call flow_results,limiter)/1_2_yosys.v \
		--out $(call ci_out,limiter-early) -j 1

TAIMEN_SYNTH_NETLIST = $(call flow_results,taimen)/1_2_yosys.v

ci-early-taimen: synth-taimen
	signoff run signoff/taimen.toml --early $(TAIMEN_SYNTH_NETLIST) \
		--out $(call ci_out,taimen-early) -j 1

ci: model-test checks-rtl $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS)) test-check-floorplan

# Layout pictures for runs/, from a stage's database of each level. A routed
# top is drawn with the partitions' own layouts, so they are written first.
PICTURE_STAGE ?= 3_place
PICTURE_NAME ?= placed
PICTURE_DIR ?= runs/pictures
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(wildcard $(KIT_LEF)/fakeram*.lef $(KIT_LEF)/fakeregfile*.lef) \
	$(wildcard build/flow/*/abstract/*.lef build/flow/taimen/abstracts/*.lef)
PICTURE_INSIDES = stripe_slice=build/pictures/stripe_slice.def limiter=build/pictures/limiter.def

.PHONY: pictures
pictures:
	mkdir -p $(PICTURE_DIR) build/pictures
	for level in stripe_slice limiter taimen; do \
		odb=$(call flow_results,$$level)/$(PICTURE_STAGE).odb; \
		[ -f $$odb ] || { echo "no $$odb"; exit 1; }; \
		PICTURE_ODB=$$odb PICTURE_DEF=build/pictures/$$level.def openroad -exit -no_init scripts/write_def.tcl > build/pictures/$$level.log || exit 1; \
		insides=; \
		if [ $$level = taimen ]; then insides="--inside $(PICTURE_INSIDES)"; fi; \
		OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 $(PYTHON) scripts/layout_picture.py build/pictures/$$level.def \
			$(PICTURE_DIR)/$${level}_$(PICTURE_NAME).png --lef $(PICTURE_LEFS) $$insides || exit 1; \
	done
