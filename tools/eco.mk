# The top-level ECO of a level, included by the Makefile after tools/flow.mk:
# marb_eco on marb, and marb_1g_eco on marb_1g when LEVEL is marb_1g. laypnr
# runs eco/marb_eco.tcl on the level's routed database with the level's ECO
# constraints, the flow's KLayout step merges the GDS, eqcheck proves the
# netlist against the RTL, and signoff runs the ECO's level. What differs
# between the two ECOs is a setting of the level (tools/marb_1g.mk), with
# these defaults for marb_eco.

ECO_BUILD ?= build/eco
ECO_WORK := $(CURDIR)/$(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/marb/eco
ECO_ODB := $(ECO_RESULTS)/6_final.odb
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_CHECKS := $(ECO_BUILD)/checks
BASE_ODB := $(ORFS_RESULTS)/6_final.odb
BASE_DEF := $(FINAL_DEF)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(ECO_WORK) \
	FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS)

.PHONY: eco eco-checks equiv-eco eco-skew eco-ports \
	eco-floorplan eco-floorplan-bad eco-spares

eco: $(ECO_GDS)

# The ECO on the routed base. The base database is only read.
$(ECO_ODB): $(BASE_ODB) eco/marb_eco.tcl $(FUNC_SDC) $(ECO_FUNC_SDC)
	@mkdir -p $(ECO_RESULTS) $(ECO_BUILD)
	MARB_SLOW_LIBS='$(SLOW_LIBS)' MARB_FAST_LIBS='$(FAST_LIBS)' MARB_DONT_USE='$(LAYOUT_DONT_USE)' \
		MARB_BASE_ODB=$(BASE_ODB) MARB_SDC=$(ECO_FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
		MARB_ECO_ODB=$(ECO_ODB).tmp MARB_ECO_DEF=$(ECO_DEF) MARB_ECO_VERILOG=$(ECO_NETLIST) \
		MARB_DRC_REPORT=$(ECO_BUILD)/route_drc.rpt \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit eco/marb_eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
		|| (grep "^eco:\|ERROR" $(ECO_BUILD)/eco.log; tail -5 $(ECO_BUILD)/eco.log; exit 1)
	@grep "^eco:" $(ECO_BUILD)/eco.log
	mv $(ECO_ODB).tmp $@

$(ECO_DEF) $(ECO_NETLIST): $(ECO_ODB)

# The GDS, merged from the ECO's DEF as the base flow merges its own, and
# without the placement blockages
$(ECO_GDS): $(ECO_ODB) flow/remove_blockages.py
	@mkdir -p $(ECO_WORK)/logs/asap7/marb/eco $(ECO_WORK)/reports/asap7/marb/eco
	$(ECO_ORFS) do-gds > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; exit 1)
	$(PYTHON) flow/remove_blockages.py $(ECO_RESULTS)/6_1_merged.gds $(ECO_DEF) \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ > $(ECO_BUILD)/remove_blockages.log 2>&1 \
		|| (rm -f $@; tail -5 $(ECO_BUILD)/remove_blockages.log; exit 1)
	@tail -1 $(ECO_BUILD)/remove_blockages.log

# The ECO's own checks: skew in both modes at both corners, the downstream
# margin at the level's budget, and the pins and changed cells against the
# base
eco-checks: eco-skew eco-ports eco-floorplan eco-floorplan-bad eco-spares

# Core skew of a revision in both modes at both corners. $(1) is the
# database, $(2) the folder of the logs.
define skew_checks
	@mkdir -p $(2)
	@status=0; for mode in func shift; do for corner in slow fast; do \
		libs='$(SLOW_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS)'; \
		sdc=$(SHIFT_SDC); [ $$mode = func ] && sdc=$(ECO_FUNC_SDC); \
		log=$(2)/skew_$${mode}_$$corner.log; \
		MARB_LIBS="$$libs" MARB_ODB=$(1) MARB_SDC=$$sdc \
			MARB_MODE=$$mode MARB_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
			$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/clock_skew.tcl > $$log 2>&1 || status=1; \
		grep -h "clock pins\|clock skew" $$log || { echo "FAIL clock skew $$mode $$corner: no result, see $$log"; status=1; }; \
	done; done; exit $$status
endef

# The downstream margin of a revision at the level's budget. $(1) is the
# database, $(2) the folder of the log.
define downstream_check
	@mkdir -p $(2)
	@MARB_LIBS='$(SLOW_LIBS)' MARB_ODB=$(1) MARB_SDC=$(ECO_FUNC_SDC) MARB_DN_BUDGET=$(ECO_DN_BUDGET) FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/eco_ports.tcl > $(2)/eco_ports.log 2>&1; \
		status=$$?; grep -h "downstream" $(2)/eco_ports.log || { echo "FAIL downstream margin: no result"; status=1; }; \
		exit $$status
endef

eco-skew: $(ECO_ODB)
	$(call skew_checks,$(ECO_ODB),$(ECO_CHECKS))

eco-ports: $(ECO_ODB)
	$(call downstream_check,$(ECO_ODB),$(ECO_CHECKS))

# Buffers, inverters and delay cells that drive no load, as for the base
.PHONY: eco-unloaded
eco-unloaded: $(ECO_DEF)
	$(PYTHON) flow/checks/unloaded_buffers.py $(ECO_DEF)

eco-floorplan: $(ECO_DEF) $(BASE_DEF)
	$(PYTHON) flow/check_floorplan.py eco $(ECO_DEF) --base $(BASE_DEF)

# The base's spares, still free and tied in the ECO, and where and as the
# base has them
eco-spares: $(ECO_DEF) $(BASE_DEF)
	@test -f $(SPARE_RECORD) || (echo "eco-spares: $(SPARE_RECORD) is missing"; echo "eco-spares: FAIL"; exit 1)
	$(PYTHON) flow/checks/spares.py --def $(ECO_DEF) --record $(SPARE_RECORD) --base $(BASE_DEF)

# The check must fail on an ECO that leaves a cam3 pin on the west edge,
# moves a dn pin and moves more than 5% of the cells.
eco-floorplan-bad: tests/cases/bad_eco.def
	@mkdir -p $(ECO_CHECKS)
	@if $(PYTHON) flow/check_floorplan.py eco tests/cases/bad_eco.def --base tests/cases/bad_eco_base.def \
		> $(ECO_CHECKS)/bad_eco.log; then \
		cat $(ECO_CHECKS)/bad_eco.log; echo "the ECO check passed a bad ECO"; exit 1; fi
	@grep -q "FAIL eco/pins: .*cam3_awvalid" $(ECO_CHECKS)/bad_eco.log \
		&& grep -q "FAIL eco/others: .*dn_awvalid" $(ECO_CHECKS)/bad_eco.log \
		&& grep -q "FAIL eco/changes" $(ECO_CHECKS)/bad_eco.log \
		|| (cat $(ECO_CHECKS)/bad_eco.log; echo "the ECO check missed a fault of the bad ECO"; exit 1)
	@echo "the ECO check fails on a pin left behind, a pin moved and too many cells changed, as it should"

tests/cases/bad_eco.def tests/cases/bad_eco_base.def: tests/cases/bad_eco.py
	$(PYTHON) $<

# Equivalence of a revision's netlist with its RTL, as for the base. $(1) is
# the netlist, $(2) the RTL files, $(3) the synthesis folder whose stages
# guide the proof, $(4) the real folder of the proof, $(5) the options of
# tools/eq_ladder.py that name the spare flops of new registers.
# The ladder's register rows are written over to the netlist's own flops,
# because eqcheck leaves out a ladder whose rows name flops that the netlist
# lacks, and then pairs nothing that was renamed.
define equivalence_inputs
	rm -rf $(4)
	mkdir -p $(4)/in
	$(GATESYN) ref --top marb $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		-o $(4)/in/ref.v --findings $(4)/findings.txt $(2) > $(4)/ref.log 2>&1
	$(PYTHON) tools/eq_netlist.py $(1) $(4)/in/net.v scan_out
	cp -r $(3)/stages $(4)/in/stages
	$(PYTHON) tools/eq_ladder.py $(4)/in/stages/ladder.txt $(4)/in/net.v $(5)
	sed "s|@LIBS@|$(EQ_LIBS)|" tools/eqcheck_job.yaml > $(4)/job.yaml
endef

define equivalence_proof
	$(call equivalence_inputs,$(1),$(2),$(3),$(4),$(5))
	cd $(4) && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	@grep -o "Verdict: [A-Z]*" $(4)/run.log
endef

# The ECO's netlist against the unchanged RTL
ECO_EQ_DIR = $(shell realpath -m $(ECO_BUILD))/eqcheck

equiv-eco: $(ECO_BUILD)/eqcheck/equivalent

$(ECO_BUILD)/eqcheck/equivalent: $(ECO_NETLIST) $(SYNTH_DIR)/marb.v $(RTL_FILES) tools/eqcheck_job.yaml tools/eq_netlist.py \
		tools/eq_ladder.py
	$(call equivalence_proof,$(ECO_NETLIST),$(RTL_FILES),$(SYNTH_DIR),$(ECO_EQ_DIR))
	touch $@

# The same proof on a copy of the ECO's netlist in which two moved flops,
# cam3's B ID bits 0 and 1, trade their D pins, which must end
# NOT-EQUIVALENT (exit 1)
ECO_EQ_BAD_DIR = $(shell realpath -m $(ECO_BUILD))/eqcheck_bad
ECO_SWAPPED := $(ECO_CHECKS)/eco_swapped.v

.PHONY: equiv-eco-bad
equiv-eco-bad: $(ECO_NETLIST) $(SYNTH_DIR)/marb.v $(RTL_FILES) tools/eqcheck_job.yaml tools/eq_netlist.py \
		tools/eq_ladder.py tests/cases/swap_pins.py
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON) tests/cases/swap_pins.py $(ECO_NETLIST) $(ECO_SWAPPED) \
		'u_port_cam3.bid[0]$$_DFFE_PP_' D 'u_port_cam3.bid[1]$$_DFFE_PP_' D
	$(call equivalence_inputs,$(ECO_SWAPPED),$(RTL_FILES),$(SYNTH_DIR),$(ECO_EQ_BAD_DIR))
	@cd $(ECO_EQ_BAD_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -o "Verdict: [A-Z-]*" run.log; \
		if [ $$status -ne 1 ]; then tail -3 run.log; echo "equiv-eco-bad: exit $$status, where a difference must be found"; exit 1; fi
	@grep "Found difference for" $(ECO_EQ_BAD_DIR)/run.log | sed 's/^.*\[eqcheck\] //'
	@echo "the proof finds the traded pins, as it should"

# Scan shift through every chain and the four-state run on the ECO's
# netlist, and the random-start resets of the level's RTL, each at the
# level's bench period, in the ECO's own folder
.PHONY: eco-scan eco-xprop eco-random-start
eco-scan: $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(ECO_NETLIST) CHECKS_BUILD=$(ECO_CHECKS)

eco-xprop: $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-xprop CHECK_NETLIST=$(ECO_NETLIST) CHECKS_BUILD=$(ECO_CHECKS)

eco-random-start:
	$(MAKE) --no-print-directory check-random-start CHECKS_BUILD=$(ECO_CHECKS)

# The ECO's own checks beside signoff, which the Makefile runs for the ECO's
# level. marb_1g_eco's add the simulations and the bad copy of the proof.
ECO_OWN_CHECKS := eco-skew eco-ports eco-floorplan eco-floorplan-bad eco-spares eco-unloaded equiv-eco
ECO_1G_OWN_CHECKS := $(ECO_OWN_CHECKS) equiv-eco-bad eco-scan eco-xprop eco-random-start

# Where the ECO's first hold repair puts its delay cells: laypnr runs the
# copy of the ECO script that eco/hold_trace.py writes, on the same base and
# constraints, up to that repair, and writes no database. The table of the
# added cells is $(ECO_BUILD)/hold_trace/cells.txt, the counts end the log.
.PHONY: eco-hold-trace
eco-hold-trace: $(BASE_ODB) eco/marb_eco.tcl eco/hold_trace.tcl eco/hold_trace.py $(ECO_FUNC_SDC)
	@mkdir -p $(ECO_BUILD)/hold_trace
	$(PYTHON) eco/hold_trace.py eco/marb_eco.tcl $(ECO_BUILD)/hold_trace/eco_traced.tcl
	MARB_SLOW_LIBS='$(SLOW_LIBS)' MARB_FAST_LIBS='$(FAST_LIBS)' MARB_DONT_USE='$(LAYOUT_DONT_USE)' \
		MARB_BASE_ODB=$(BASE_ODB) MARB_SDC=$(ECO_FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
		MARB_ECO_ODB=$(ECO_BUILD)/hold_trace/unused.odb MARB_ECO_DEF=$(ECO_BUILD)/hold_trace/unused.def \
		MARB_ECO_VERILOG=$(ECO_BUILD)/hold_trace/unused.v MARB_DRC_REPORT=$(ECO_BUILD)/hold_trace/unused.rpt \
		MARB_TRACE_OUT=$(ECO_BUILD)/hold_trace/cells.txt \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit $(ECO_BUILD)/hold_trace/eco_traced.tcl > $(ECO_BUILD)/hold_trace/trace.log 2>&1 \
		|| (tail -5 $(ECO_BUILD)/hold_trace/trace.log; exit 1)
	@grep "^hold trace:" $(ECO_BUILD)/hold_trace/trace.log
	@grep -q "^hold trace: met" $(ECO_BUILD)/hold_trace/trace.log || (echo "eco-hold-trace: no counts in the log"; exit 1)

# Picture of the ECO's routed layout, drawn by openroad as the base's
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/routed.png

$(ECO_BUILD)/routed.png: $(ECO_DEF) flow/picture.tcl
	MARB_DEF=$(ECO_DEF) MARB_WIRES=1 MARB_PNG=$(abspath $@) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(ECO_BUILD)/picture_routed.log 2>&1
