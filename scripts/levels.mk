# Checks across the levels: flat timing, clock arrival and IR drop

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
LEVELS_WORK = build/levels
LEVELS_JOBS = 2
LEVELS_PARTITIONS = u_slice0 u_slice1 u_slice2 u_slice3 u_limiter
comma := ,

# Routed netlists and parasitics of every level
LEVELS_TOP_NETLIST ?= build/flow/taimen/results/asap7/taimen/base/6_final.v
LEVELS_TOP_SPEF ?= build/flow/taimen/results/asap7/taimen/base/6_final.spef
LEVELS_SLICE_NETLIST ?= build/flow/stripe_slice/results/asap7/stripe_slice/base/6_final.v
LEVELS_SLICE_SPEF ?= build/flow/stripe_slice/results/asap7/stripe_slice/base/6_final.spef
LEVELS_LIMITER_NETLIST ?= build/flow/limiter/results/asap7/limiter/base/6_final.v
LEVELS_LIMITER_SPEF ?= build/flow/limiter/results/asap7/limiter/base/6_final.spef

# The kit's slow and fast Liberty as the flow takes them, with the clock gates
# timing every edge (Makefile, timed-gates-liberty), and the macros'
levels_platform = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/taimen/config.mk print-$(1) | sed -n 's/^$(1): //p')
LEVELS_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeram7_64x256
LEVELS_MACRO_LIBS = $(foreach name,$(LEVELS_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
levels_timed_gates = $(foreach library,$(1),$(if $(findstring _SEQ_,$(notdir $(library))),$(TIMED_GATES_LIBERTY)/$(notdir $(library)),$(library)))
LEVELS_SLOW_LIBS ?= $(call levels_timed_gates,$(call levels_platform,WC_NLDM_LIB_FILES)) $(LEVELS_MACRO_LIBS)
LEVELS_FAST_LIBS ?= $(call levels_timed_gates,$(call levels_platform,BC_NLDM_LIB_FILES)) $(LEVELS_MACRO_LIBS)

# Sign-off output folders, whose ir/ the drop check reads
LEVELS_TOP_SIGNOFF ?= build/signoff/taimen-full
LEVELS_SLICE_SIGNOFF ?= build/signoff/stripe_slice-full
LEVELS_LIMITER_SIGNOFF ?= build/signoff/limiter-full

levels_copies = $(foreach slice,0 1 2 3,--partition u_slice$(slice)=$(1)) --partition u_limiter=$(2)
levels_flat = $(PYTHON) scripts/flat_timing.py run --jobs $(LEVELS_JOBS) \
	--liberty-slow $(LEVELS_SLOW_LIBS) --liberty-fast $(LEVELS_FAST_LIBS)

.PHONY: check-levels flat-sessions check-flat-timing check-clock-levels check-ir-levels test-check-levels

check-levels: check-flat-timing check-clock-levels check-ir-levels

# One sta session for each mode and corner, two at a time on one thread each.
# Both checks below read the same sessions, so naming both on one command line
# runs them once.
flat-sessions: timed-gates-liberty
	$(levels_flat) --work $(LEVELS_WORK)/flat \
		--top-netlist $(LEVELS_TOP_NETLIST) --top-spef $(LEVELS_TOP_SPEF) \
		$(call levels_copies,$(LEVELS_SLICE_NETLIST)$(comma)$(LEVELS_SLICE_SPEF),$(LEVELS_LIMITER_NETLIST)$(comma)$(LEVELS_LIMITER_SPEF))

check-flat-timing: flat-sessions
	$(PYTHON) scripts/flat_timing.py check --work $(LEVELS_WORK)/flat --summary $(LEVELS_WORK)/flat_timing.txt

check-clock-levels: flat-sessions
	$(PYTHON) scripts/clock_levels.py --work $(LEVELS_WORK)/flat --partitions $(LEVELS_PARTITIONS) \
		--summary $(LEVELS_WORK)/clock_levels.txt

check-ir-levels:
	$(PYTHON) scripts/ir_levels.py --top $(LEVELS_TOP_SIGNOFF) \
		$(call levels_copies,$(LEVELS_SLICE_SIGNOFF),$(LEVELS_LIMITER_SIGNOFF)) --summary $(LEVELS_WORK)/ir_levels.txt

# Each check on a broken input, passing only when the check fails for the
# expected reason. The clock and drop checks take the small cases in
# tests/cases/levels as they are, then with a partition's arrivals left out, a
# port register 50 ps late, a drop over 3% and a missing voltage file. Flat
# timing gets a missing SPEF, then a limiter SPEF whose pix_in_valid wire has
# 10,000 times its resistance, which must show as a setup miss of several
# hundred ps at the slow corner on a path into u_limiter.
LEVELS_TEST = $(LEVELS_WORK)/test
LEVELS_CASES = tests/cases/levels

test-check-levels:
	rm -rf $(LEVELS_TEST) && mkdir -p $(LEVELS_TEST)
	mkdir -p $(LEVELS_TEST)/clock/func_slow $(LEVELS_TEST)/clock_late/func_slow
	$(PYTHON) scripts/clock_levels.py --work $(LEVELS_CASES) --modes func --corners slow \
		--partitions u_slice0 u_limiter --summary $(LEVELS_TEST)/clock_good.txt
	grep -v '^\(arrival\|macro\) .* u_limiter/' $(LEVELS_CASES)/func_slow/clock_arrivals.txt \
		| sed 's/^sinks .*/sinks 10/' > $(LEVELS_TEST)/clock/func_slow/clock_arrivals.txt
	if $(PYTHON) scripts/clock_levels.py --work $(LEVELS_TEST)/clock --modes func --corners slow \
		--partitions u_slice0 u_limiter --summary $(LEVELS_TEST)/clock.txt > $(LEVELS_TEST)/clock.log; then \
		echo "test-check-levels: a partition without clock arrivals passed"; exit 1; fi
	cat $(LEVELS_TEST)/clock.log
	grep -q "no register of u_limiter" $(LEVELS_TEST)/clock.log
	sed 's|^arrival clk rise 297.000 309.000 u_slice0/pixel_valid/CLK|arrival clk rise 347.000 359.000 u_slice0/pixel_valid/CLK|' \
		$(LEVELS_CASES)/func_slow/clock_arrivals.txt > $(LEVELS_TEST)/clock_late/func_slow/clock_arrivals.txt
	if $(PYTHON) scripts/clock_levels.py --work $(LEVELS_TEST)/clock_late --modes func --corners slow \
		--partitions u_slice0 u_limiter --summary $(LEVELS_TEST)/clock_late.txt > $(LEVELS_TEST)/clock_late.log; then \
		echo "test-check-levels: a port register 56 ps late passed"; exit 1; fi
	cat $(LEVELS_TEST)/clock_late.log
	grep -q "1 port registers of u_slice0 are more than 30 ps from the top's mean, worst +56.6 ps" $(LEVELS_TEST)/clock_late.log
	@echo "test-check-levels: the clock check rejects missing arrivals and a late port register"

	$(PYTHON) scripts/ir_levels.py --top $(LEVELS_CASES)/ir/top --partition u_slice0=$(LEVELS_CASES)/ir/stripe_slice \
		--partition u_limiter=$(LEVELS_CASES)/ir/limiter --summary $(LEVELS_TEST)/ir_good.txt
	mkdir -p $(LEVELS_TEST)/ir_top/ir
	cp $(LEVELS_CASES)/ir/top/ir/VSS.voltage.csv $(LEVELS_TEST)/ir_top/ir/
	sed 's/^u_slice0,VDD,M6,120.5200,60.1200,0.693100/u_slice0,VDD,M6,120.5200,60.1200,0.680000/' \
		$(LEVELS_CASES)/ir/top/ir/VDD.voltage.csv > $(LEVELS_TEST)/ir_top/ir/VDD.voltage.csv
	if $(PYTHON) scripts/ir_levels.py --top $(LEVELS_TEST)/ir_top --partition u_slice0=$(LEVELS_CASES)/ir/stripe_slice \
		--partition u_limiter=$(LEVELS_CASES)/ir/limiter --summary $(LEVELS_TEST)/ir.txt > $(LEVELS_TEST)/ir.log; then \
		echo "test-check-levels: a drop of 3.8% passed"; exit 1; fi
	cat $(LEVELS_TEST)/ir.log
	grep -q "VDD at u_slice0: 2.857% in the top and 0.929% in the partition add up to 3.786%, above 3%" $(LEVELS_TEST)/ir.log
	if $(PYTHON) scripts/ir_levels.py --top $(LEVELS_CASES)/ir/top --partition u_slice0=$(LEVELS_CASES)/ir/stripe_slice \
		--partition u_limiter=$(LEVELS_TEST)/ir_none --summary $(LEVELS_TEST)/ir_none.txt > $(LEVELS_TEST)/ir_none.log; then \
		echo "test-check-levels: the limiter's drop went missing and passed"; exit 1; fi
	cat $(LEVELS_TEST)/ir_none.log
	grep -q "missing $(LEVELS_TEST)/ir_none/ir/VDD.voltage.csv" $(LEVELS_TEST)/ir_none.log
	@echo "test-check-levels: the drop check rejects a sum over 3% and a missing voltage file"

	if $(levels_flat) --work $(LEVELS_TEST)/no_spef --top-netlist $(LEVELS_TOP_NETLIST) --top-spef $(LEVELS_TOP_SPEF) \
		$(call levels_copies,$(LEVELS_SLICE_NETLIST)$(comma)$(LEVELS_SLICE_SPEF),$(LEVELS_LIMITER_NETLIST)$(comma)$(LEVELS_TEST)/none.spef) \
		> $(LEVELS_TEST)/no_spef.log; then echo "test-check-levels: flat timing ran without the limiter's SPEF"; exit 1; fi
	cat $(LEVELS_TEST)/no_spef.log
	grep -q "missing SPEF of u_limiter" $(LEVELS_TEST)/no_spef.log
	awk '/^\*D_NET/ { late = 0; resistors = 0 } /^\*P pix_in_valid / { late = 1 } /^\*RES/ { resistors = 1 } \
		late && resistors && NF == 4 { $$4 = $$4 * 10000 } { print }' $(LEVELS_LIMITER_SPEF) > $(LEVELS_TEST)/late.spef
	$(levels_flat) --work $(LEVELS_TEST)/late --modes func --corners slow \
		--top-netlist $(LEVELS_TOP_NETLIST) --top-spef $(LEVELS_TOP_SPEF) \
		$(call levels_copies,$(LEVELS_SLICE_NETLIST)$(comma)$(LEVELS_SLICE_SPEF),$(LEVELS_LIMITER_NETLIST)$(comma)$(LEVELS_TEST)/late.spef)
	if $(PYTHON) scripts/flat_timing.py check --work $(LEVELS_TEST)/late --modes func --corners slow \
		--summary $(LEVELS_TEST)/late.txt > $(LEVELS_TEST)/late.log; then \
		echo "test-check-levels: a late path passed flat timing"; exit 1; fi
	cat $(LEVELS_TEST)/late.log
	grep -Eq "^func +slow +setup +-[0-9]{3,}\.[0-9] .* -> u_limiter/" $(LEVELS_TEST)/late.log
	@echo "test-check-levels: flat timing rejects a missing SPEF and a late path"

# Input edges of the partitions. Each mode is timed at the slow corner twice,
# with the data inputs at the transition budget of the partition's ports.sdc
# and with the SDC's BUFx2 as sign-off reads it, in sessions of one thread, at
# most three at a time. Only the budget edge is judged.
INPUT_EDGES_WORK = $(LEVELS_WORK)/input_edges
INPUT_EDGES_JOBS = 3
INPUT_EDGES_MODES = func shift mbist
INPUT_EDGES_NETLIST_stripe_slice = $(LEVELS_SLICE_NETLIST)
INPUT_EDGES_SPEF_stripe_slice = $(LEVELS_SLICE_SPEF)
INPUT_EDGES_NETLIST_limiter = $(LEVELS_LIMITER_NETLIST)
INPUT_EDGES_SPEF_limiter = $(LEVELS_LIMITER_SPEF)

input_edges_platform = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')
input_edges_pairs = $(foreach partition,$(1),$(foreach mode,$(2),$(partition)-$(mode)))
input_edges_sessions = $(foreach pair,$(1),input-edges-$(pair)-budget input-edges-$(pair)-driver)
input_edges_run = $(MAKE) --no-print-directory -k -j $(INPUT_EDGES_JOBS) INPUT_EDGES_WORK=$(1) $(2)
input_edges_summary = INPUT_EDGES_STEP=summary INPUT_EDGES_WORK=$(1) INPUT_EDGES_SESSIONS='$(2)' \
	INPUT_EDGES_SUMMARY=$(3) $(checks_openroad) scripts/input_edges.tcl
input_edges_field = $(word $(2),$(subst -, ,$(1)))
INPUT_EDGES_PAIRS = $(call input_edges_pairs,$(PARTITIONS),$(INPUT_EDGES_MODES))

.PHONY: check-input-edges test-check-input-edges
.PHONY: $(call input_edges_sessions,$(INPUT_EDGES_PAIRS))

# A session that fails leaves no result, which the summary reports
check-input-edges: timed-gates-liberty
	rm -rf $(INPUT_EDGES_WORK) && mkdir -p $(INPUT_EDGES_WORK)
	-$(call input_edges_run,$(INPUT_EDGES_WORK),$(call input_edges_sessions,$(INPUT_EDGES_PAIRS)))
	$(call input_edges_summary,$(INPUT_EDGES_WORK),$(INPUT_EDGES_PAIRS),$(LEVELS_WORK)/input_edges.txt)

$(call input_edges_sessions,$(INPUT_EDGES_PAIRS)): input-edges-%:
	mkdir -p $(INPUT_EDGES_WORK)/$*
	INPUT_EDGES_STEP=session INPUT_EDGES_OUT=$(INPUT_EDGES_WORK)/$* \
		INPUT_EDGES_PARTITION=$(call input_edges_field,$*,1) INPUT_EDGES_MODE=$(call input_edges_field,$*,2) \
		INPUT_EDGES_EDGE=$(call input_edges_field,$*,3) \
		INPUT_EDGES_LEF='$(call input_edges_platform,$(call input_edges_field,$*,1))' \
		INPUT_EDGES_LIBERTY='$(LEVELS_SLOW_LIBS)' \
		INPUT_EDGES_NETLIST=$(INPUT_EDGES_NETLIST_$(call input_edges_field,$*,1)) \
		INPUT_EDGES_SPEF=$(INPUT_EDGES_SPEF_$(call input_edges_field,$*,1)) \
		$(checks_openroad) scripts/input_edges.tcl > $(INPUT_EDGES_WORK)/$*/session.log 2>&1

# The check on a broken input, passing only when the check fails for the
# expected reason: the limiter without its SPEF, the slice in mbist with a
# 600 ps edge, which must show as a setup miss there and nowhere else (the
# slice has about 30 ps to spare at 150 ps), and a budget from the
# environment below the SDC's
INPUT_EDGES_TEST = $(LEVELS_WORK)/test_input_edges

test-check-input-edges: timed-gates-liberty
	rm -rf $(INPUT_EDGES_TEST) && mkdir -p $(INPUT_EDGES_TEST)
	-$(call input_edges_run,$(INPUT_EDGES_TEST)/no_spef,$(call input_edges_sessions,limiter-func)) \
		INPUT_EDGES_SPEF_limiter=$(INPUT_EDGES_TEST)/none.spef
	if $(call input_edges_summary,$(INPUT_EDGES_TEST)/no_spef,limiter-func,$(INPUT_EDGES_TEST)/no_spef.txt) \
		> $(INPUT_EDGES_TEST)/no_spef.log; then echo "test-check-input-edges: the limiter passed without its SPEF"; exit 1; fi
	cat $(INPUT_EDGES_TEST)/no_spef.log
	grep -q "^limiter func (budget): no result in $(INPUT_EDGES_TEST)/no_spef/limiter-func-budget" $(INPUT_EDGES_TEST)/no_spef.log
	grep -q "missing $(INPUT_EDGES_TEST)/none.spef" $(INPUT_EDGES_TEST)/no_spef/limiter-func-budget/session.log

	-INPUT_TRANSITION_BUDGET=600 $(call input_edges_run,$(INPUT_EDGES_TEST)/slow,$(call input_edges_sessions,stripe_slice-mbist))
	if $(call input_edges_summary,$(INPUT_EDGES_TEST)/slow,stripe_slice-mbist,$(INPUT_EDGES_TEST)/slow.txt) \
		> $(INPUT_EDGES_TEST)/slow.log; then echo "test-check-input-edges: a 600 ps edge passed"; exit 1; fi
	cat $(INPUT_EDGES_TEST)/slow.log
	grep -Eq "^stripe_slice mbist: worst slack -[0-9]+\.[0-9] ps with a 600 ps edge .*, failing endpoints [1-9]" $(INPUT_EDGES_TEST)/slow.log
	test $$(grep -c "^stripe_slice mbist" $(INPUT_EDGES_TEST)/slow.log) -eq 1

	-INPUT_TRANSITION_BUDGET=10 $(call input_edges_run,$(INPUT_EDGES_TEST)/fast,input-edges-stripe_slice-mbist-budget)
	grep -q "INPUT_TRANSITION_BUDGET 10 is below the SDC's 150 ps" $(INPUT_EDGES_TEST)/fast/stripe_slice-mbist-budget/session.log
	test ! -e $(INPUT_EDGES_TEST)/fast/stripe_slice-mbist-budget/result.txt
	@echo "test-check-input-edges: the check rejects a missing SPEF, a 600 ps edge and a budget below the SDC's"
