# The project's own checks beside signoff
# poppy simulates, gatesyn writes the cell models and the scripts in
# flow/checks/ judge the results. A check reads what the flow has built and
# fails where that is missing, so none of them starts the flow.

POPPY ?= poppy
GATESYN ?= gatesyn
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECK_THREADS ?= 4

CHECKS_BUILD ?= build/checks
CHECK_DEF_DIR ?= $(DEF_DIR)

# The routed database once it is built, else the placed one
CHECK_STAGE ?= $(if $(wildcard $(CHECK_DEF_DIR)/6_final.def),6_final,3_6_place_repair_timing)
CHECK_NETLIST ?= $(CHECK_DEF_DIR)/$(CHECK_STAGE).v
CHECK_DEF ?= $(CHECK_DEF_DIR)/$(CHECK_STAGE).def

CHECK_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
OWN_CELLS := tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/fakeregfile_128x64.v
# Standard cells that the RTL itself instantiates, for simulations of the RTL
RTL_CELLS := tb/cells/AND2x2_ASAP7_75t_R.v tb/cells/BUFx2_ASAP7_75t_R.v \
	tb/cells/TIEHIx1_ASAP7_75t_R.v tb/cells/TIELOx1_ASAP7_75t_R.v

.PHONY: checks check-scan check-scan-bad check-xprop check-slvt check-random-start

checks: check-scan check-scan-bad check-xprop check-slvt check-random-start

# Delay-free models of the standard cells at SS, all three thresholds. Clock
# gates and the macro get none and take the project's own models.
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach lib,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib)))
CELL_MODELS := $(CHECKS_BUILD)/models/cells.v

$(CELL_MODELS): tools/checks.mk
	@mkdir -p $(@D)
	$(GATESYN) models $(addprefix --lib ,$(CELL_LIBS)) -o $@ > $(@D)/models.log 2>&1 \
		|| (cat $(@D)/models.log; exit 1)

# Fails, with the file named, where a netlist or DEF is missing
need = @test -f $(1) || (echo "$(2): $(1) is missing, build it with the flow first"; echo "$(2): FAIL"; exit 1)

# Scan shift
# The chains are traced from each scan_out back to its scan_in, which gives
# every chain's flops and polarity, then 256 random bits are shifted through
# all seventeen at once in shift mode. $(1) is the netlist, $(2) the folder.
define scan_shift
	@rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) flow/checks/scan_chains.py trace $(1) --models $(CELL_MODELS) $(OWN_CELLS) \
		--json $(2)/chains.json --plusargs $(2)/chains.f --list $(2)/chains.txt
	$(PYTHON) flow/checks/physical_stubs.py $(1) $(2)/physical.v
	-cd $(2) && timeout 600 $(POPPY) sim --threads $(CHECK_THREADS) -I $(CURDIR)/tests -f chains.f \
		$(abspath $(1)) $(abspath $(CELL_MODELS)) physical.v $(addprefix $(CURDIR)/,$(OWN_CELLS)) \
		$(CURDIR)/tests/scan_shift_tb.sv --top scan_shift_tb > shift.log 2>&1
	@grep "first mismatch" $(2)/shift.log || true
endef

check-scan: $(CELL_MODELS)
	$(call need,$(CHECK_NETLIST),check-scan)
	$(call scan_shift,$(CHECK_NETLIST),$(CHECKS_BUILD)/scan)
	@$(PYTHON) flow/checks/scan_chains.py verdict --json $(CHECKS_BUILD)/scan/chains.json \
		--log $(CHECKS_BUILD)/scan/shift.log

# The same check must fail on a copy in which one SI pin of chain 5 is moved
# to the SI net of the flop before it, so that flop drops out of the chain.
SCAN_BAD := $(CHECKS_BUILD)/scan_bad
SCAN_BAD_NETLIST := $(CHECKS_BUILD)/scan_bad_netlist

check-scan-bad: $(CELL_MODELS)
	$(call need,$(CHECK_NETLIST),check-scan-bad)
	@rm -rf $(SCAN_BAD_NETLIST) && mkdir -p $(SCAN_BAD_NETLIST)
	$(PYTHON) flow/checks/scan_chains.py trace $(CHECK_NETLIST) --models $(CELL_MODELS) $(OWN_CELLS) \
		--json $(SCAN_BAD_NETLIST)/good.json --plusargs $(SCAN_BAD_NETLIST)/good.f \
		--list $(SCAN_BAD_NETLIST)/good.txt > /dev/null
	$(PYTHON) flow/checks/scan_chains.py move-si $(CHECK_NETLIST) $(SCAN_BAD_NETLIST)/marb.v \
		--json $(SCAN_BAD_NETLIST)/good.json --chain 5 --position 100
	$(call scan_shift,$(SCAN_BAD_NETLIST)/marb.v,$(SCAN_BAD))
	@if $(PYTHON) flow/checks/scan_chains.py verdict --json $(SCAN_BAD)/chains.json \
		--log $(SCAN_BAD)/shift.log > $(SCAN_BAD)/verdict.txt; then \
		cat $(SCAN_BAD)/verdict.txt; echo "check-scan-bad: the scan check passed a moved SI pin"; \
		echo "check-scan-bad: FAIL"; exit 1; fi
	@grep "^check-scan: chain 5\|^check-scan: FAIL" $(SCAN_BAD)/verdict.txt
	@grep -q "^check-scan: chain 5: .* mismatches" $(SCAN_BAD)/verdict.txt \
		|| (echo "check-scan-bad: the shift did not see the moved pin"; echo "check-scan-bad: FAIL"; exit 1)
	@echo "check-scan-bad: the scan check fails on a moved SI pin, as it should"
	@echo "check-scan-bad: PASS"

# Unknown control outputs after reset, in four states, on the RTL and on the
# netlist of the flow with scan_en at 0, at the core clock of the level's
# design file
XPROP := $(CHECKS_BUILD)/xprop

check-xprop: $(CELL_MODELS)
	$(call need,$(CHECK_NETLIST),check-xprop)
	@rm -rf $(XPROP) && mkdir -p $(XPROP)
	-timeout 300 $(POPPY) sim --threads $(CHECK_THREADS) -I tests $(CHECK_RTL) $(OWN_CELLS) $(RTL_CELLS) \
		tests/xprop_tb.sv --top xprop_tb +period_ns=$(BENCH_PERIOD_NS) > $(XPROP)/rtl.log 2>&1
	$(PYTHON) flow/checks/physical_stubs.py $(CHECK_NETLIST) $(XPROP)/physical.v
	-timeout 300 $(POPPY) sim --threads $(CHECK_THREADS) -I tests $(CHECK_NETLIST) $(CELL_MODELS) \
		$(XPROP)/physical.v $(OWN_CELLS) \
		tests/xprop_tb.sv --top xprop_tb +period_ns=$(BENCH_PERIOD_NS) > $(XPROP)/netlist.log 2>&1
	@$(PYTHON) flow/checks/xprop_verdict.py rtl=$(XPROP)/rtl.log netlist=$(XPROP)/netlist.log

# SLVT share of the cells
check-slvt:
	@$(PYTHON) flow/checks/slvt_share.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --limit 28

# The testbench's both_resets run from random two-state starts of marb, each
# seed also setting the ring clock's phase
RANDOM_START_SEEDS ?= 1 2 3
RANDOM_START := $(CHECKS_BUILD)/random_start
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['bench']['files']))")
BENCH_INC := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['bench']['inc']))")
BENCH_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_FILE)'))['clocks'][0]['period_ns'])")

check-random-start:
	@rm -rf $(RANDOM_START) && mkdir -p $(RANDOM_START)
	@test -n "$(BENCH_FILES)" || (echo "check-random-start: $(DESIGN_FILE) lists no bench files"; \
		echo "check-random-start: FAIL"; exit 1)
	@failed=0; for seed in $(RANDOM_START_SEEDS); do \
		timeout 300 $(POPPY) sim --threads $(CHECK_THREADS) $(addprefix -I ,$(BENCH_INC)) \
			$(CHECK_RTL) $(filter-out $(BENCH_FILES),$(OWN_CELLS)) $(BENCH_FILES) \
			--top marb_tb --two-state=random:$$seed --two-state-module marb \
			+test=both_resets +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $(RANDOM_START)/seed_$$seed.log 2>&1; \
		status=$$?; last=$$(grep -E "BENCH (PASS|FAIL)" $(RANDOM_START)/seed_$$seed.log | tail -1); \
		echo "check-random-start: seed $$seed: exit $$status, $${last:-no verdict}"; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] \
			|| grep -q "BENCH FAIL" $(RANDOM_START)/seed_$$seed.log; then failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-random-start: PASS"; else echo "check-random-start: FAIL"; exit 1; fi

# Hold buffers by kind of path and by the stage that added them, with the
# worst hold slack of each mode and corner. The databases are only read.
HOLD_RESULTS ?= $(ORFS_RESULTS)
HOLD_STAGES := 3_6_place_repair_timing 4_cts 5_1_grt 5_2_route_drt 5_2_route
HOLD_DIR := $(CHECKS_BUILD)/hold

.PHONY: hold-census
hold-census:
	$(call need,$(HOLD_RESULTS)/6_final.odb,hold-census)
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@for stage in $(HOLD_STAGES); do \
		MARB_ODB=$(HOLD_RESULTS)/$$stage.odb MARB_NAMES=$(HOLD_DIR)/$$stage.names \
			$(LAYPNR) -exit flow/checks/hold_census.tcl > $(HOLD_DIR)/names_$$stage.log 2>&1 \
			|| { tail -5 $(HOLD_DIR)/names_$$stage.log; echo "hold-census: FAIL at $$stage"; exit 1; }; \
	done
	@for mode in func shift; do for corner in slow fast; do \
		libs='$(SLOW_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS)'; \
		log=$(HOLD_DIR)/census_$${mode}_$$corner.log; \
		sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
		MARB_ODB=$(HOLD_RESULTS)/6_final.odb MARB_LIBS="$$libs" MARB_SDC=$$sdc \
			MARB_MODE=$$mode MARB_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
			MARB_STAGE_NAMES="$(foreach stage,$(HOLD_STAGES),$(stage)=$(HOLD_DIR)/$(stage).names)" \
			$(LAYPNR) -threads $(CHECK_THREADS) -exit flow/checks/hold_census.tcl > $$log 2>&1 \
			|| { tail -5 $$log; echo "hold-census: FAIL $$mode $$corner"; exit 1; }; \
		grep -q "worst hold slack" $$log || { echo "hold-census: FAIL $$mode $$corner, no result in $$log"; exit 1; }; \
	done; done
	@grep -h "hold census" $(HOLD_DIR)/census_func_fast.log | grep -v "worst hold slack"
	@grep -h "worst hold slack" $(HOLD_DIR)/census_*.log
