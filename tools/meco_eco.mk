# The metal-only ECO of marb_eco that gives marb_meco, included by the
# Makefile after tools/eco.mk and tools/meco.mk. gatesyn synthesizes the
# patched RTL and then the patch alone onto the spares' masters,
# eco/meco_patch.py finds the patch and maps it onto the nearest spares,
# laypnr runs eco/marb_meco.tcl on marb_eco's routed database, and eqcheck
# proves the result against the patched RTL.

MECO_SYNTH := $(MECO_BUILD)/synth
MECO_PATCH := $(MECO_BUILD)/patch
MECO_WORK := $(CURDIR)/$(MECO_BUILD)/orfs
MECO_RESULTS := $(MECO_WORK)/results/asap7/marb/meco
MECO_ODB := $(MECO_RESULTS)/6_final.odb
MECO_DEF := $(MECO_RESULTS)/6_final.def
MECO_NETLIST := $(MECO_RESULTS)/6_final.v
MECO_GDS := $(MECO_RESULTS)/6_final.gds
MECO_CHECKS := $(MECO_BUILD)/checks
MECO_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design_meco.json'))['files']))")
MECO_MODELS = $(CELL_MODELS) tb/cells/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_R.v

MECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(MECO_WORK) \
	FLOW_VARIANT=meco \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS)

.PHONY: meco meco-synth meco-patch

meco: $(MECO_GDS)
meco-synth: $(MECO_SYNTH)/marb.v
meco-patch: $(MECO_PATCH)/commands.txt

# The patched RTL, synthesized as the base is
$(MECO_SYNTH)/marb.v: $(MECO_SRC)/applied tools/synth.tcl constraints/marb_func.sdc design_meco.json
	@mkdir -p $(MECO_SYNTH)
	TMPDIR=/tmp $(GATESYN) tools/synth.tcl $(MECO_SYNTH) constraints/marb_func.sdc \
		$(MECO_RTL_FILES) > $(MECO_SYNTH)/synth.log 2>&1 || (tail -30 $(MECO_SYNTH)/synth.log; exit 1)

# Outputs of marb_eco on paths of under 100 ps of setup slack, which the
# patch may not load
$(MECO_PATCH)/critical.txt: $(ECO_ODB) eco/meco_timing.tcl constraints/marb_func_eco.sdc
	@mkdir -p $(MECO_PATCH)
	MARB_SLOW_LIBS='$(SLOW_LIBS)' MARB_BASE_ODB=$(ECO_ODB) MARB_SDC=constraints/marb_func_eco.sdc \
		FLOW_HOME=$(FLOW_HOME) MARB_SLACK_OUT=$@.tmp MARB_SLACK_LIMIT=100 \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit eco/meco_timing.tcl > $(MECO_PATCH)/critical.log 2>&1 \
		|| (tail -20 $(MECO_PATCH)/critical.log; exit 1)
	@grep "^meco timing" $(MECO_PATCH)/critical.log
	mv $@.tmp $@

# The logic that differs from marb_eco's routed netlist at the cut points
# and registers, as a module of its own for each group
$(MECO_PATCH)/patch.v $(MECO_PATCH)/bindings.json: $(ECO_NETLIST) $(MECO_SYNTH)/marb.v eco/meco_patch.py $(CELL_MODELS) \
		$(MECO_PATCH)/critical.txt
	@mkdir -p $(MECO_PATCH)
	$(PYTHON) eco/meco_patch.py difference --models $(MECO_MODELS) --base $(ECO_NETLIST) \
		--patched $(MECO_SYNTH)/marb.v --critical $(MECO_PATCH)/critical.txt --out $(MECO_PATCH)

# The base's arrival and required times where each group joins it
$(MECO_PATCH)/timing: $(MECO_PATCH)/patch.v $(ECO_ODB) eco/meco_timing.tcl constraints/marb_func_eco.sdc
	@rm -rf $@ && mkdir -p $@
	MARB_SLOW_LIBS='$(SLOW_LIBS)' MARB_BASE_ODB=$(ECO_ODB) MARB_SDC=constraints/marb_func_eco.sdc \
		FLOW_HOME=$(FLOW_HOME) MARB_TIMING_POINTS=$(MECO_PATCH)/timing_points.txt MARB_TIMING_DIR=$@ \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit eco/meco_timing.tcl > $@/timing.log 2>&1 \
		|| (tail -20 $@/timing.log; exit 1)
	@grep "^meco timing" $@/timing.log

# Each group of the patch on the spares' masters alone, timed by the base
$(MECO_PATCH)/mapped: $(MECO_PATCH)/patch.v $(MECO_PATCH)/timing tools/meco_patch_synth.tcl $(ECO_DEF)
	@rm -rf $@ && mkdir -p $@
	masters=$$($(PYTHON) eco/meco_patch.py masters --def $(ECO_DEF)) || exit 1; \
	for group in $$(cat $(MECO_PATCH)/groups.txt); do \
		TMPDIR=/tmp $(GATESYN) tools/meco_patch_synth.tcl $@/mapped_$$group.v $< marb_meco_patch_$$group \
			$(MECO_PATCH)/timing/timing_$$group.sdc $$masters > $@/synth_$$group.log 2>&1 \
			|| { tail -30 $@/synth_$$group.log; exit 1; }; \
		grep -h "FLOW-040" $@/synth_$$group.log; \
	done

# Each patch cell on the nearest free spare of its master
$(MECO_PATCH)/commands.txt: $(MECO_PATCH)/mapped $(MECO_PATCH)/bindings.json $(ECO_DEF) eco/meco_patch.py
	$(PYTHON) eco/meco_patch.py map --models $(MECO_MODELS) --mapped $(MECO_PATCH)/mapped \
		--bindings $(MECO_PATCH)/bindings.json --def $(ECO_DEF) \
		--commands $@.tmp --record $(MECO_PATCH)/spares_used.csv
	mv $@.tmp $@

# The ECO on marb_eco's routed database, which is only read
$(MECO_ODB): $(ECO_ODB) $(MECO_PATCH)/commands.txt eco/marb_meco.tcl constraints/marb_func_eco.sdc
	@mkdir -p $(MECO_RESULTS)
	MARB_SLOW_LIBS='$(SLOW_LIBS)' MARB_FAST_LIBS='$(FAST_LIBS)' \
		MARB_BASE_ODB=$(ECO_ODB) MARB_SDC=constraints/marb_func_eco.sdc FLOW_HOME=$(FLOW_HOME) \
		MARB_PATCH_COMMANDS=$(MECO_PATCH)/commands.txt \
		MARB_ECO_ODB=$(MECO_ODB).tmp MARB_ECO_DEF=$(MECO_DEF) MARB_ECO_VERILOG=$(MECO_NETLIST) \
		MARB_DRC_REPORT=$(MECO_BUILD)/route_drc.rpt \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit eco/marb_meco.tcl > $(MECO_BUILD)/meco.log 2>&1 \
		|| (grep "^meco:\|ERROR" $(MECO_BUILD)/meco.log; tail -5 $(MECO_BUILD)/meco.log; exit 1)
	@grep "^meco:" $(MECO_BUILD)/meco.log
	mv $(MECO_ODB).tmp $@

$(MECO_DEF) $(MECO_NETLIST): $(MECO_ODB)

# The GDS, merged as the base's and the ECO's, and without the placement
# blockages
$(MECO_GDS): $(MECO_ODB) flow/remove_blockages.py
	@mkdir -p $(MECO_WORK)/logs/asap7/marb/meco $(MECO_WORK)/reports/asap7/marb/meco
	$(MECO_ORFS) do-gds > $(MECO_BUILD)/gds.log 2>&1 || (tail -20 $(MECO_BUILD)/gds.log; exit 1)
	$(PYTHON) flow/remove_blockages.py $(MECO_RESULTS)/6_1_merged.gds $(MECO_DEF) \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ > $(MECO_BUILD)/remove_blockages.log 2>&1 \
		|| (rm -f $@; tail -5 $(MECO_BUILD)/remove_blockages.log; exit 1)
	@tail -1 $(MECO_BUILD)/remove_blockages.log

# Own checks of marb_meco
# Skew in both modes at both corners, the downstream margin at 588 ps, every
# pin and cell as in marb_eco, scan shift through every chain with the used
# spare flops in place, unknown control outputs after reset, and the proof
# against the patched RTL.
.PHONY: meco-checks meco-skew meco-ports meco-floorplan meco-floorplan-bad meco-scan equiv-meco equiv-meco-bad
MECO_OWN_CHECKS := meco-skew meco-ports meco-floorplan meco-floorplan-bad meco-scan check-xprop-meco \
	equiv-meco equiv-meco-bad version-bits version-bits-bad

meco-checks: $(MECO_OWN_CHECKS)

meco-skew: $(MECO_ODB)
	$(call skew_checks,$(MECO_ODB),$(MECO_CHECKS))

meco-ports: $(MECO_ODB)
	$(call downstream_check,$(MECO_ODB),$(MECO_CHECKS))

meco-floorplan: $(MECO_DEF) $(ECO_DEF)
	$(PYTHON) flow/check_floorplan.py metal $(MECO_DEF) --base $(ECO_DEF)

# The metal-only check must fail on a revision that moves cells and pins.
meco-floorplan-bad: tests/cases/bad_eco.def
	@mkdir -p $(MECO_CHECKS)
	@if $(PYTHON) flow/check_floorplan.py metal tests/cases/bad_eco.def --base tests/cases/bad_eco_base.def \
		> $(MECO_CHECKS)/bad_metal.log; then \
		cat $(MECO_CHECKS)/bad_metal.log; echo "the metal-only check passed moved cells"; exit 1; fi
	@grep -q "FAIL metal/cells" $(MECO_CHECKS)/bad_metal.log && grep -q "FAIL metal/pins" $(MECO_CHECKS)/bad_metal.log \
		|| (cat $(MECO_CHECKS)/bad_metal.log; echo "the metal-only check missed a fault"; exit 1)
	@echo "the metal-only check fails on moved cells and pins, as it should"

meco-scan: $(MECO_NETLIST)
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(MECO_NETLIST) CHECKS_BUILD=$(MECO_CHECKS)

MECO_EQ_DIR = $(shell realpath -m build)/meco/eqcheck

equiv-meco: $(MECO_BUILD)/eqcheck/equivalent

MECO_EQ_SPARES = --bindings $(MECO_PATCH)/bindings.json --record $(MECO_PATCH)/spares_used.csv

$(MECO_BUILD)/eqcheck/equivalent: $(MECO_NETLIST) $(MECO_SYNTH)/marb.v $(MECO_SRC)/applied tools/eqcheck_job.yaml \
		tools/eq_netlist.py tools/eq_ladder.py $(MECO_PATCH)/bindings.json $(MECO_PATCH)/commands.txt
	$(call equivalence_proof,$(MECO_NETLIST),$(MECO_RTL_FILES),$(MECO_SYNTH),$(MECO_EQ_DIR),$(MECO_EQ_SPARES))
	touch $@

# The proof must find a difference in marb_meco's netlist in which port
# dsp0's hold compare reads fill bits 1 and 2 traded: the first patch pin that
# reads bit 1 and the first that reads bit 2 trade their nets. With the reset
# threshold of 2, a fill level of 4 then reads as 2 and holds pressure, which
# shows on dn_arqos within a few cycles of reset.
MECO_EQ_BAD_DIR = $(shell realpath -m build)/meco/eqcheck_bad
MECO_SWAPPED := $(MECO_CHECKS)/meco_swapped.v

equiv-meco-bad: $(MECO_NETLIST) $(MECO_SYNTH)/marb.v $(MECO_SRC)/applied $(MECO_PATCH)/commands.txt \
		tools/eq_netlist.py tools/eq_ladder.py tests/cases/swap_pins.py
	@mkdir -p $(MECO_CHECKS)
	set -- $$(awk '$$1 == "connect" && $$4 == "pin" && $$5 ~ /^\{u_port_dsp0\.fill_q\[[12]\]\}$$/ \
		{gsub(/[{}]/, "", $$2); if (!($$5 in cell)) {cell[$$5] = $$2; pin[$$5] = $$3}} \
		END {if (length(cell) == 2) print cell["{u_port_dsp0.fill_q[1]}"], pin["{u_port_dsp0.fill_q[1]}"], \
		cell["{u_port_dsp0.fill_q[2]}"], pin["{u_port_dsp0.fill_q[2]}"]}' $(MECO_PATCH)/commands.txt); \
		test $$# -eq 4 || { echo "equiv-meco-bad: the patch does not read fill bits 1 and 2 of dsp0"; exit 1; }; \
		$(PYTHON) tests/cases/swap_pins.py $(MECO_NETLIST) $(MECO_SWAPPED) $$1 $$2 $$3 $$4
	$(call equivalence_inputs,$(MECO_SWAPPED),$(MECO_RTL_FILES),$(MECO_SYNTH),$(MECO_EQ_BAD_DIR),$(MECO_EQ_SPARES))
	@cd $(MECO_EQ_BAD_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -o "Verdict: [A-Z-]*" run.log; \
		if [ $$status -ne 1 ]; then tail -3 run.log; echo "equiv-meco-bad: exit $$status, where a difference must be found"; exit 1; fi
	@grep "Found difference for" $(MECO_EQ_BAD_DIR)/run.log | sed 's/^.*\[eqcheck\] //'
	@echo "the proof finds the traded pins, as it should"
