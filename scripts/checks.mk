# The project's own checks
#
# Each check-* target fails when its rule is broken and when it cannot run.
# Each test-* target gives its check a broken input and passes only when the
# check fails for the expected reason.

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECK_PARTITIONS = stripe_slice limiter
CHECKS_WORK = build/checks
checks_results = build/flow/$(1)/results/asap7/$(1)/base
checks_openroad = openroad -no_init -no_splash -threads 1 -exit

# Databases that the scan shift and the SLVT count read. The chains are
# stitched after global placement, so SCAN_STAGE=3_place works as well.
SCAN_STAGE ?= 6_final
SLVT_STAGE ?= 3_place

.PHONY: checks checks-rtl test-checks check-reset-x test-reset-x mbist-map check-mbist-map test-mbist-map \
	$(addprefix check-collars-,$(CHECK_PARTITIONS)) test-collars \
	$(addprefix check-slvt-,$(CHECK_PARTITIONS) taimen) test-slvt \
	$(addprefix check-scan-shift-,$(CHECK_PARTITIONS)) test-scan-shift check-scan-shift-taimen test-scan-shift-taimen

checks: checks-rtl $(addprefix check-collars-,$(CHECK_PARTITIONS)) $(addprefix check-slvt-,$(CHECK_PARTITIONS) taimen) \
	$(addprefix check-scan-shift-,$(CHECK_PARTITIONS)) check-scan-shift-taimen

checks-rtl: check-reset-x check-mbist-map

test-checks: test-reset-x test-mbist-map test-collars test-slvt test-scan-shift test-scan-shift-taimen

# Four-state reset run of the whole design
check-reset-x:
	$(PYTHON) scripts/reset_x.py --work $(CHECKS_WORK)/reset_x

test-reset-x:
	$(PYTHON) scripts/reset_x.py --work $(CHECKS_WORK)/reset_x_without_reset \
		--without-reset rtl/mbist_collar_1rw.sv:mbist_fail --expect-unknown mbist_fail

# MBIST status map in doc/mbist_map.rst
mbist-map:
	$(PYTHON) scripts/mbist_map.py

check-mbist-map:
	$(PYTHON) scripts/mbist_map.py --check

# Two state banks on one status bit, then a stale map
test-mbist-map:
	rm -rf $(CHECKS_WORK)/mbist_map && mkdir -p $(CHECKS_WORK)/mbist_map
	cp -r rtl $(CHECKS_WORK)/mbist_map/rtl
	sed -i 's/mbist_fail(mbist_fail\[1\])/mbist_fail(mbist_fail[0])/' $(CHECKS_WORK)/mbist_map/rtl/stripe_slice.sv
	if $(PYTHON) scripts/mbist_map.py --check --rtl $(CHECKS_WORK)/mbist_map/rtl > $(CHECKS_WORK)/mbist_map/shared.log; then \
		echo "test-mbist-map: a shared status bit passed"; exit 1; fi
	cat $(CHECKS_WORK)/mbist_map/shared.log
	grep -q "status bit 0 is shared by u_slice0.u_bank0.u_macro, u_slice0.u_bank1.u_macro" $(CHECKS_WORK)/mbist_map/shared.log
	sed '/u_limiter.u_row1.u_macro/d' doc/mbist_map.rst > $(CHECKS_WORK)/mbist_map/stale.rst
	if $(PYTHON) scripts/mbist_map.py --check --output $(CHECKS_WORK)/mbist_map/stale.rst > $(CHECKS_WORK)/mbist_map/stale.log; then \
		echo "test-mbist-map: a stale map passed"; exit 1; fi
	cat $(CHECKS_WORK)/mbist_map/stale.log
	grep -q "differs from a fresh generation" $(CHECKS_WORK)/mbist_map/stale.log
	@echo "test-mbist-map: the map check rejects a shared status bit and a stale map, as it should"

# BIST collars on the synthesized, hierarchical partition netlists
$(addprefix check-collars-,$(CHECK_PARTITIONS)): check-collars-%: synth-%
	$(PYTHON) scripts/collar_check.py $(call checks_results,$*)/1_2_yosys.v --top $* \
		--work $(CHECKS_WORK)/collars/$*

test-collars: synth-limiter
	mkdir -p $(CHECKS_WORK)/collars/second_level
	$(PYTHON) tests/collar_second_level.py $(call checks_results,limiter)/1_2_yosys.v limiter \
		$(CHECKS_WORK)/collars/second_level

# SLVT share of the cells
$(addprefix check-slvt-,$(CHECK_PARTITIONS) taimen): check-slvt-%:
	DATABASE=$(call checks_results,$*)/$(SLVT_STAGE).odb $(checks_openroad) scripts/slvt_share.tcl

test-slvt: place-limiter
	mkdir -p $(CHECKS_WORK)/slvt
	DATABASE=$(call checks_results,limiter)/3_place.odb OUTPUT=$(CHECKS_WORK)/slvt/slvt_heavy.odb \
		$(checks_openroad) tests/slvt_heavy.tcl
	if DATABASE=$(CHECKS_WORK)/slvt/slvt_heavy.odb $(checks_openroad) scripts/slvt_share.tcl \
		> $(CHECKS_WORK)/slvt/slvt_heavy.log; then echo "test-slvt: 40% SLVT passed"; exit 1; fi
	cat $(CHECKS_WORK)/slvt/slvt_heavy.log
	grep -q "FAIL: SLVT is .* above the 35% limit" $(CHECKS_WORK)/slvt/slvt_heavy.log
	@echo "test-slvt: the SLVT check rejects 40% SLVT, as it should"

# Scan shift through every chain of the stitched partitions
$(addprefix check-scan-shift-,$(CHECK_PARTITIONS)): check-scan-shift-%:
	$(PYTHON) scripts/scan_shift.py --database $(call checks_results,$*)/$(SCAN_STAGE).odb \
		--chains $(call checks_results,$*)/scan_chains.txt --top $* --work $(CHECKS_WORK)/scan_shift/$*

# The scan sample is synthesized and stitched here, once as it should be and
# twice broken: a flip-flop with scan enable tied low, and a cut chain. A chain
# report that lists two flip-flops the wrong way round must fail as well.
SCAN_SAMPLE = $(CHECKS_WORK)/scan_sample

test-scan-shift:
	rm -rf $(SCAN_SAMPLE) && mkdir -p $(SCAN_SAMPLE)
	WORK=$(SCAN_SAMPLE) PROJECT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) yosys -q -l $(SCAN_SAMPLE)/synth.log \
		-c tests/cases/scan_sample/synth.tcl
	WORK=$(SCAN_SAMPLE) FLOW_HOME=$(FLOW_HOME) $(checks_openroad) tests/cases/scan_sample/stitch.tcl \
		> $(SCAN_SAMPLE)/stitch.log
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_SAMPLE)/stitched.v --chains $(SCAN_SAMPLE)/scan_chains.txt \
		--top scan_sample --work $(SCAN_SAMPLE)/stitched
	if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_SAMPLE)/stitched.v --chains $(SCAN_SAMPLE)/scan_chains_swapped.txt \
		--top scan_sample --work $(SCAN_SAMPLE)/swapped > $(SCAN_SAMPLE)/swapped.log; then \
		echo "test-scan-shift: a chain report that differs from the netlist passed"; exit 1; fi
	cat $(SCAN_SAMPLE)/swapped.log
	grep -q "chain 0 differs from the report at flip-flop 0" $(SCAN_SAMPLE)/swapped.log
	if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_SAMPLE)/broken_enable.v --top scan_sample \
		--work $(SCAN_SAMPLE)/broken_enable > $(SCAN_SAMPLE)/broken_enable.log; then \
		echo "test-scan-shift: a flip-flop that does not shift passed"; exit 1; fi
	cat $(SCAN_SAMPLE)/broken_enable.log
	grep -q "chain 0: 16 flip-flops, not inverting, .* bits wrong" $(SCAN_SAMPLE)/broken_enable.log
	if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_SAMPLE)/broken_cut.v --top scan_sample \
		--work $(SCAN_SAMPLE)/broken_cut > $(SCAN_SAMPLE)/broken_cut.log; then \
		echo "test-scan-shift: a cut chain passed"; exit 1; fi
	cat $(SCAN_SAMPLE)/broken_cut.log
	grep -q "chain 2 is broken after" $(SCAN_SAMPLE)/broken_cut.log
	@echo "test-scan-shift: the shift check rejects a wrong chain report, a flip-flop that does not shift and a cut chain, as it should"

# Scan shift through every chain of the top, flattened with the partitions'
# own netlists. It takes about a minute for 110,000 cells.
scan_shift_partitions = $(foreach partition,$(CHECK_PARTITIONS),--partition $(partition) \
	$(call checks_results,$(partition))/$(SCAN_STAGE).odb $(call checks_results,$(partition))/scan_chains.txt)

check-scan-shift-taimen:
	$(PYTHON) scripts/scan_shift.py --database $(call checks_results,taimen)/$(SCAN_STAGE).odb \
		--chains $(call checks_results,taimen)/scan_chains.txt --top taimen $(scan_shift_partitions) \
		--work $(CHECKS_WORK)/scan_shift/taimen

# Two scan outputs of the limiter swapped in the top's netlist, a partition
# chain report that lists two flip-flops the wrong way round, and a top chain
# report that puts a pclk chain on clk
TOP_SCAN = $(CHECKS_WORK)/scan_shift/taimen_broken

test-scan-shift-taimen:
	rm -rf $(TOP_SCAN) && mkdir -p $(TOP_SCAN)
	printf 'read_db %s\nwrite_verilog %s\n' $(call checks_results,taimen)/$(SCAN_STAGE).odb $(TOP_SCAN)/taimen.v \
		> $(TOP_SCAN)/write_netlist.tcl
	$(checks_openroad) $(TOP_SCAN)/write_netlist.tcl > $(TOP_SCAN)/write_netlist.log
	sed '/^ limiter u_limiter (/,/);$$/{/^    \.scan_out({/{N;s/({\([^,]*\),\n *\([^,]*\),/({\2,\n    \1,/}}' \
		$(TOP_SCAN)/taimen.v > $(TOP_SCAN)/swapped_pins.v
	if cmp -s $(TOP_SCAN)/taimen.v $(TOP_SCAN)/swapped_pins.v; then \
		echo "test-scan-shift-taimen: no scan_out connection of u_limiter found to swap"; exit 1; fi
	if $(PYTHON) scripts/scan_shift.py --netlist $(TOP_SCAN)/swapped_pins.v \
		--chains $(call checks_results,taimen)/scan_chains.txt --top taimen $(scan_shift_partitions) \
		--work $(TOP_SCAN)/swapped_pins > $(TOP_SCAN)/swapped_pins.log; then \
		echo "test-scan-shift-taimen: two swapped partition scan pins passed"; exit 1; fi
	cat $(TOP_SCAN)/swapped_pins.log
	grep -q "scan_in\[91\] reaches scan_out\[92\]" $(TOP_SCAN)/swapped_pins.log
	sed -e '4{h;d}' -e '5G' $(call checks_results,stripe_slice)/scan_chains.txt > $(TOP_SCAN)/stripe_slice_swapped.txt
	if $(PYTHON) scripts/scan_shift.py --netlist $(TOP_SCAN)/taimen.v \
		--chains $(call checks_results,taimen)/scan_chains.txt --top taimen \
		--partition stripe_slice $(TOP_SCAN)/swapped_pins/stripe_slice.v $(TOP_SCAN)/stripe_slice_swapped.txt \
		--partition limiter $(TOP_SCAN)/swapped_pins/limiter.v $(call checks_results,limiter)/scan_chains.txt \
		--work $(TOP_SCAN)/swapped_report > $(TOP_SCAN)/swapped_report.log; then \
		echo "test-scan-shift-taimen: a partition chain report that differs from the netlist passed"; exit 1; fi
	cat $(TOP_SCAN)/swapped_report.log
	grep -q "chain 0 differs from chain 0 of the stripe_slice report at flip-flop 0" $(TOP_SCAN)/swapped_report.log
	sed 's/^\(chain 103 .*\) pclk /\1 clk /' $(call checks_results,taimen)/scan_chains.txt > $(TOP_SCAN)/wrong_clock.txt
	if $(PYTHON) scripts/scan_shift.py --netlist $(TOP_SCAN)/taimen.v --chains $(TOP_SCAN)/wrong_clock.txt --top taimen \
		--partition stripe_slice $(TOP_SCAN)/swapped_pins/stripe_slice.v $(call checks_results,stripe_slice)/scan_chains.txt \
		--partition limiter $(TOP_SCAN)/swapped_pins/limiter.v $(call checks_results,limiter)/scan_chains.txt \
		--work $(TOP_SCAN)/wrong_clock > $(TOP_SCAN)/wrong_clock.log; then \
		echo "test-scan-shift-taimen: a top chain report with a wrong clock passed"; exit 1; fi
	cat $(TOP_SCAN)/wrong_clock.log
	grep -q "the report's chain 103 runs on clk, the netlist's on pclk" $(TOP_SCAN)/wrong_clock.log
	@echo "test-scan-shift-taimen: the shift check rejects swapped partition scan pins in the top, a wrong partition chain report and a wrong clock in the top's report, as it should"
