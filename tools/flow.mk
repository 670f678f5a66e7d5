# Synthesis, floorplan and placement of marb, included by the Makefile.
# gatesyn synthesizes, laypnr runs the stages of OpenROAD-flow-scripts with
# the settings and hooks in flow/, and eqcheck proves the placed netlist.

export FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
PYTHON ?= python3
FLOW_THREADS ?= 8

# The level that this make builds: marb unless tools/marb_1g.mk, included
# before this file, has named another's folder, settings and constraints.
FLOW_BUILD ?= build/flow
FLOW_CONFIG ?= flow/config.mk
FUNC_SDC ?= constraints/marb_func.sdc
ECO_FUNC_SDC ?= constraints/marb_func_eco.sdc
SHIFT_SDC ?= constraints/marb_shift.sdc
DESIGN_FILE ?= design.json
SIGNOFF_TOML ?= signoff/marb.toml
SYNTH_DIR := $(FLOW_BUILD)/synth
ORFS_WORK := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/marb/base
DEF_DIR := $(FLOW_BUILD)/def
CHECK_DIR := $(FLOW_BUILD)/checks

# RTL in compile order: the design file's list once it exists, else the
# package first and every other unit after it.
ifneq ($(wildcard $(DESIGN_FILE)),)
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
else
RTL_FILES := rtl/marb_pkg.sv $(filter-out rtl/marb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Cells the layout may not use. The platform's list is replaced here, since
# DFFHQx4 has no scan twin and the scan flops must stay resizable.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

FLOORPLAN_INPUTS := $(FLOW_CONFIG) $(LEVEL_CONFIG_BASE) flow/footprint.tcl flow/keep_cells.tcl flow/pins.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins_clear.tcl flow/scan_swap.tcl $(FUNC_SDC) \
	$(ECO_FUNC_SDC) $(LEVEL_SDC_BASE)

.PHONY: synth floorplan global-place place flow-defs ci-flow ci-checks equivalence early-signoff \
	check-floorplan check-floorplan-bad timing-reports flow-clean

# Content stamps
# A stage depends on a stamp of its committed inputs, not on the files, and
# the stamp is rewritten only when their content changes. A checkout that
# only changes dates then redoes nothing. Each make writes its own temporary
# file, since the two levels' sign-off may run side by side.
STAMP_DIR := $(FLOW_BUILD)/stamps
.PHONY: content-check
define content_stamp
$(STAMP_DIR)/$(1).sum: $(2) content-check
	@mkdir -p $(STAMP_DIR)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; \
		if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
stamp = $(STAMP_DIR)/$(1).sum

$(eval $(call content_stamp,synth,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(LEVEL_SDC_BASE)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,global-place,flow/spares.tcl flow/spare_plan.txt flow/scan_stitch.tcl))
$(eval $(call content_stamp,cts,flow/cts_prepare.tcl flow/scan_enable_tree.tcl flow/cts_finish.tcl flow/port_flops.tcl flow/scan_restitch.tcl))
$(eval $(call content_stamp,route-repair,flow/route_repair.tcl flow/route_repair_fast.tcl))
$(eval $(call content_stamp,final,flow/final_prepare.tcl))
$(eval $(call content_stamp,def,flow/write_def.tcl))

# Synthesis
synth: $(SYNTH_DIR)/marb.v

$(SYNTH_DIR)/marb.v: $(call stamp,synth)
	@mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) \
		$(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log || true

# The outline that gives 52% utilization for the present netlist
.PHONY: outline
outline: $(SYNTH_DIR)/marb.v
	$(PYTHON) flow/check_floorplan.py outline $<

# Floorplan: pins, scan swap, macros, taps and grid
floorplan: $(DEF_DIR)/2_floorplan.def

$(ORFS_RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/marb.v $(call stamp,floorplan)
	@mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	cp $(SYNTH_DIR)/marb.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/$(notdir $(FUNC_SDC))
	cp $(ECO_FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Global placement, then the scan chains
global-place: $(DEF_DIR)/3_3_place_gp.def

$(ORFS_RESULTS)/3_3_place_gp.odb: $(ORFS_RESULTS)/2_floorplan.odb $(call stamp,global-place)
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair, detailed placement and timing repair at the slow corner
place: $(DEF_DIR)/3_6_place_repair_timing.def

$(ORFS_RESULTS)/3_5_place_dp.odb: $(ORFS_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(ORFS_RESULTS)/3_6_place_repair_timing.odb: $(ORFS_RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_6_place_repair_timing

# Clock tree, from the repaired placement. The flow's tree stage reads
# 3_place.odb, which it takes from before the timing repair, so the repaired
# database is put in its place.
.PHONY: cts global-route route final gds flow-all

cts: $(DEF_DIR)/4_cts.def

$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(call stamp,cts)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	cp $< $(ORFS_RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

# Global route with repair on its parasitics
global-route: $(DEF_DIR)/5_1_grt.def

$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_1_grt

# Detailed route, then the repair of the routed database for what is left
# of setup, hold, slew and capacitance (flow/route_repair.tcl). The router's
# own result is kept as 5_2_route_drt.odb.
route: $(DEF_DIR)/5_2_route.def

$(ORFS_RESULTS)/5_2_route_drt.odb: $(ORFS_RESULTS)/5_1_grt.odb
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_2_route
	mv $(ORFS_RESULTS)/5_2_route.odb $@

$(ORFS_RESULTS)/5_2_route.odb: $(ORFS_RESULTS)/5_2_route_drt.odb $(call stamp,route-repair)
	MARB_SLOW_LIBS='$(SLOW_LIBS)' MARB_FAST_LIBS='$(FAST_LIBS)' MARB_DONT_USE='$(LAYOUT_DONT_USE)' \
		MARB_ODB=$< MARB_OUT=$(ORFS_RESULTS)/5_2_route_both.odb \
		MARB_SDC=$(ORFS_RESULTS)/5_1_grt.sdc FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/route_repair.tcl > $(FLOW_BUILD)/route_repair.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/route_repair.log; exit 1)
	MARB_FAST_LIBS='$(FAST_LIBS)' MARB_DONT_USE='$(LAYOUT_DONT_USE)' \
		MARB_ODB=$(ORFS_RESULTS)/5_2_route_both.odb MARB_OUT=$@ \
		MARB_SDC=$(ORFS_RESULTS)/5_1_grt.sdc FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/route_repair_fast.tcl > $(FLOW_BUILD)/route_repair_fast.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/route_repair_fast.log; exit 1)

# Fill cells, the final report and the GDS, merged by the flow's KLayout step
FINAL_ODB := $(ORFS_RESULTS)/6_final.odb
FINAL_DEF := $(DEF_DIR)/6_final.def
final: $(FINAL_DEF)

$(ORFS_RESULTS)/6_final.odb: $(ORFS_RESULTS)/5_2_route.odb $(call stamp,final)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
		do-6_final.sdc do-6_report

gds: $(ORFS_RESULTS)/6_final.gds

# The merge carries the DEF's placement blockages on a layer of its own,
# one of them over the notch, so they are taken out of the final GDS.
$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.odb flow/remove_blockages.py
	$(ORFS) do-gds
	$(PYTHON) flow/remove_blockages.py $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.def \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ > $(FLOW_BUILD)/remove_blockages.log 2>&1 \
		|| (rm -f $@; tail -5 $(FLOW_BUILD)/remove_blockages.log; exit 1)
	@tail -1 $(FLOW_BUILD)/remove_blockages.log

flow-all: final gds $(DEF_DIR)/4_cts.def $(DEF_DIR)/5_1_grt.def $(DEF_DIR)/5_2_route.def

# A DEF of each stage, for signoff and the floorplan check
$(DEF_DIR)/%.def: $(ORFS_RESULTS)/%.odb $(call stamp,def)
	@mkdir -p $(DEF_DIR)
	MARB_ODB=$< MARB_DEF=$@ MARB_VERILOG=$(@:.def=.v) $(LAYPNR) -exit flow/write_def.tcl \
		> $(@:.def=.log) 2>&1 || (tail -20 $(@:.def=.log); exit 1)

flow-defs: $(DEF_DIR)/2_floorplan.def $(DEF_DIR)/3_3_place_gp.def \
	$(DEF_DIR)/3_5_place_dp.def $(DEF_DIR)/3_6_place_repair_timing.def

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(DEF_DIR) $(CHECK_DIR)

# Timing reports of the placed design: the specification's budgets, and the
# downstream budget of the ECO
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach lib,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
	$(LIB_DIR)/asap7sc7p5t_$(lib))) $(LIB_DIR)/fakeregfile_128x64.lib
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
REPORT_DIR := $(FLOW_BUILD)/reports

.PHONY: timing-reports
timing-reports: $(REPORT_DIR)/place_func.rpt $(REPORT_DIR)/place_eco.rpt

$(REPORT_DIR)/place_func.rpt: $(ORFS_RESULTS)/3_6_place_repair_timing.odb flow/report_timing.tcl
	@mkdir -p $(REPORT_DIR)
	MARB_LIBS='$(SLOW_LIBS)' MARB_ODB=$< MARB_SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/report_timing.tcl > $@ 2>&1

$(REPORT_DIR)/place_eco.rpt: $(ORFS_RESULTS)/3_6_place_repair_timing.odb flow/report_timing.tcl
	@mkdir -p $(REPORT_DIR)
	MARB_LIBS='$(SLOW_LIBS)' MARB_ODB=$< MARB_SDC=$(ECO_FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/report_timing.tcl > $@ 2>&1

# Worst setup path of each kind at one stage (PATH_STAGE: 3_6_place_repair_timing,
# 4_cts, 5_1_grt or 6_final), with the ECO's downstream budget
PATH_STAGE ?= 6_final
.PHONY: path-kinds
path-kinds: $(ORFS_RESULTS)/$(PATH_STAGE).odb flow/path_kinds.tcl
	@mkdir -p $(REPORT_DIR)
	MARB_LIBS='$(SLOW_LIBS)' MARB_ODB=$< MARB_SDC=$(ECO_FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
		MARB_ROUTED=$(if $(filter 5_2_route 6_final,$(PATH_STAGE)),1,0) \
		MARB_CTS=$(if $(filter 3_%,$(PATH_STAGE)),0,1) \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/path_kinds.tcl > $(REPORT_DIR)/paths_$(PATH_STAGE).rpt 2>&1 \
		|| (tail -20 $(REPORT_DIR)/paths_$(PATH_STAGE).rpt; exit 1)
	@grep "^path kind" $(REPORT_DIR)/paths_$(PATH_STAGE).rpt

# Continuous integration: the flow through placement, then its checks
PLACED := $(ORFS_RESULTS)/3_6_place_repair_timing.odb
PLACED_DEF := $(DEF_DIR)/3_6_place_repair_timing.def

ci-flow: ci-checks ci-checks-bad equivalence early-signoff check-floorplan check-floorplan-bad

# Names that match nothing show as warnings while the SDC is read.
ci-checks: $(PLACED_DEF)
	@mkdir -p $(CHECK_DIR)
	MARB_LIBS='$(SLOW_LIBS)' MARB_ODB=$(PLACED) MARB_SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/ci_checks.tcl > $(CHECK_DIR)/ci_checks.log 2>&1 \
		|| (grep "CI" $(CHECK_DIR)/ci_checks.log; exit 1)
	@awk '/^CI: reading/ {on = 1; next} /^CI: read / {on = 0} on && /WARNING|Warning/ {print; bad = 1} \
		END {exit bad}' $(CHECK_DIR)/ci_checks.log
	@grep "CI:" $(CHECK_DIR)/ci_checks.log

# The checks must fail on a copy of the placed design in which one spare
# flop has left its scan chain and is clocked from an input without a clock.
# Its inputs are tied, so no endpoint shows it, only the unclocked clock pin.
.PHONY: ci-checks-bad
CI_BAD := $(CHECK_DIR)/ci_bad

ci-checks-bad: $(PLACED)
	@rm -rf $(CI_BAD) && mkdir -p $(CI_BAD)
	@MARB_ODB=$(PLACED) MARB_OUT=$(CI_BAD)/marb.odb MARB_FLOP_NAME=$(CI_BAD)/flop.txt \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit tests/cases/unclocked_flop.tcl > $(CI_BAD)/case.log 2>&1 \
		|| (tail -5 $(CI_BAD)/case.log; echo "ci-checks-bad: the bad database was not written"; \
		echo "ci-checks-bad: FAIL"; exit 1)
	@grep "unclocked flop" $(CI_BAD)/case.log
	@if MARB_LIBS='$(SLOW_LIBS)' MARB_ODB=$(CI_BAD)/marb.odb MARB_SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/ci_checks.tcl > $(CI_BAD)/ci_checks.log 2>&1; then \
		grep "CI" $(CI_BAD)/ci_checks.log; echo "ci-checks-bad: the placed-stage checks passed an unclocked flop"; \
		echo "ci-checks-bad: FAIL"; exit 1; fi
	@grep "CI FAIL\|CI: .* failures" $(CI_BAD)/ci_checks.log || true
	@flop=$$(cat $(CI_BAD)/flop.txt); \
		grep -qxF "CI FAIL: 1 unclocked register/latch pin ($$flop/CLK)" $(CI_BAD)/ci_checks.log \
		|| (tail -5 $(CI_BAD)/ci_checks.log; echo "ci-checks-bad: the checks did not find $$flop/CLK unclocked"; \
		echo "ci-checks-bad: FAIL"; exit 1)
	@echo "ci-checks-bad: the placed-stage checks fail on an unclocked flop with tied inputs, as they should"
	@echo "ci-checks-bad: PASS"

# Equivalence of the placed netlist, scan included, with the RTL. eqcheck
# refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down. The scan outputs, which
# layout rewires, are taken off both sides, and scan_en is held at 0.
# The make targets carry the step's name (equivalence, equiv-eco and so on),
# not the tool's.
EQ_DIR = $(shell realpath -m $(FLOW_BUILD))/eqcheck
EQ_LIBS = $(shell echo $(SLOW_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")

.PHONY: equivalence
equivalence: $(FLOW_BUILD)/eqcheck/equivalent

$(FLOW_BUILD)/eqcheck/equivalent: $(PLACED_DEF) $(RTL_FILES) tools/eqcheck_job.yaml tools/eq_netlist.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top marb $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	$(PYTHON) tools/eq_netlist.py $(PLACED_DEF:.def=.v) $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed "s|@LIBS@|$(EQ_LIBS)|" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	@grep -o "Verdict: [A-Z]*" $(EQ_DIR)/run.log
	touch $@

early-signoff: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_TOML) --early $(PLACED_DEF)

check-floorplan: $(DEF_DIR)/2_floorplan.def $(PLACED_DEF)
	$(PYTHON) flow/check_floorplan.py floorplan $(DEF_DIR)/2_floorplan.def
	$(PYTHON) flow/check_floorplan.py placed $(PLACED_DEF)

# The check must fail on a pin moved to the wrong edge.
check-floorplan-bad: tests/cases/bad_pin_edge.def
	@mkdir -p $(CHECK_DIR)
	@if $(PYTHON) flow/check_floorplan.py floorplan $< --only pins > $(CHECK_DIR)/bad_pin_edge.log; then \
		echo "the floorplan check passed a pin on the wrong edge"; exit 1; fi
	@grep -q "dn_awvalid" $(CHECK_DIR)/bad_pin_edge.log && echo "the floorplan check fails on a pin on the wrong edge, as it should"

tests/cases/bad_pin_edge.def: tests/cases/bad_pin_edge.py
	$(PYTHON) $<

# Picture of the placed design, drawn by openroad since laypnr draws none
.PHONY: picture picture-routed
picture: $(REPORT_DIR)/placed.png
picture-routed: $(REPORT_DIR)/routed.png

$(REPORT_DIR)/routed.png: $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(REPORT_DIR)
	MARB_DEF=$(FINAL_DEF) MARB_WIRES=1 MARB_PNG=$(abspath $@) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(REPORT_DIR)/picture_routed.log 2>&1

$(REPORT_DIR)/placed.png: $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(REPORT_DIR)
	MARB_DEF=$(PLACED_DEF) MARB_PNG=$(abspath $@) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(REPORT_DIR)/picture.log 2>&1

# The project's own checks of the final layout. Each timing check runs in a
# session of its own for each corner, on parasitics that laypnr extracts.
.PHONY: check-skew check-eco-ports check-eco-flops check-eco-flops-bad check-final-floorplan

check-skew: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in func shift; do for corner in slow fast; do \
		libs='$(SLOW_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS)'; \
		sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
		log=$(CHECK_DIR)/skew_$${mode}_$$corner.log; \
		MARB_LIBS="$$libs" MARB_ODB=$(FINAL_ODB) MARB_SDC=$$sdc \
			MARB_MODE=$$mode MARB_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
			$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/clock_skew.tcl > $$log 2>&1 || status=1; \
		grep -h "clock pins\|clock skew" $$log || echo "FAIL clock skew $$mode $$corner: no result, see $$log"; \
	done; done; exit $$status

check-eco-ports: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	@MARB_LIBS='$(SLOW_LIBS)' MARB_ODB=$(FINAL_ODB) MARB_SDC=$(ECO_FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
		MARB_DN_BUDGET=$(ECO_DN_BUDGET) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/eco_ports.tcl > $(CHECK_DIR)/eco_ports.log 2>&1; \
		status=$$?; grep -h "downstream" $(CHECK_DIR)/eco_ports.log || echo "FAIL downstream margin: no result"; \
		exit $$status

# The cam2 and cam3 port flops' slack to their next stage in the base, which
# the specification keeps at 150 ps or more for the ECO's longer wires. The
# bad run asks for more than the period, which no layout has, and must fail.
ECO_FLOP_SLACK ?= 150
# The ECO's downstream budget, 50% of the level's period, as its SDC sets it
ECO_DN_BUDGET ?= 588
check-eco-flops: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	@MARB_LIBS='$(SLOW_LIBS)' MARB_ODB=$(FINAL_ODB) MARB_SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
		MARB_MIN_SLACK=$(ECO_FLOP_SLACK) \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/eco_port_flops.tcl > $(CHECK_DIR)/eco_flops.log 2>&1; \
		status=$$?; grep -h "port flops" $(CHECK_DIR)/eco_flops.log || echo "FAIL port flops: no result"; \
		exit $$status

check-eco-flops-bad: $(FINAL_ODB)
	@if $(MAKE) --no-print-directory check-eco-flops ECO_FLOP_SLACK=2000 CHECK_DIR=$(CHECK_DIR)/bad; then \
		echo "the port flop check passed a limit above the period"; exit 1; fi

# Utilization over the L, and the floorplan and scan rules, on the final DEF
check-final-floorplan: $(FINAL_DEF)
	$(PYTHON) flow/check_floorplan.py placed $(FINAL_DEF)

# Spare cells of the final layout against the record of those made after
# global placement: all there, free and tied, the flops on scan chains and
# on ungated clk leaves that are not the ECO's spare leaves. The bad run
# takes a spare out and moves one spare flop behind a clock gate and one
# onto a spare leaf, and must fail on all three.
.PHONY: check-spares check-spares-bad
SPARE_RECORD := $(ORFS_RESULTS)/3_3_spares.txt
SPARES_BAD := $(CHECK_DIR)/spares_bad

check-spares: $(FINAL_DEF)
	@test -f $(SPARE_RECORD) || (echo "check-spares: $(SPARE_RECORD) is missing"; echo "check-spares: FAIL"; exit 1)
	$(PYTHON) flow/checks/spares.py --def $(FINAL_DEF) --record $(SPARE_RECORD)

check-spares-bad: $(FINAL_DEF)
	@test -f $(SPARE_RECORD) || (echo "check-spares-bad: $(SPARE_RECORD) is missing"; echo "check-spares-bad: FAIL"; exit 1)
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	$(PYTHON) tests/cases/spares_bad.py $(FINAL_DEF) $(SPARE_RECORD) $(SPARES_BAD)/marb.def
	@if $(PYTHON) flow/checks/spares.py --def $(SPARES_BAD)/marb.def --record $(SPARE_RECORD) \
		> $(SPARES_BAD)/check.log 2>&1; then \
		cat $(SPARES_BAD)/check.log; echo "check-spares-bad: the spare check passed a bad layout"; \
		echo "check-spares-bad: FAIL"; exit 1; fi
	@grep "FAIL" $(SPARES_BAD)/check.log
	@grep -q "FAIL spares/survive: .* missing" $(SPARES_BAD)/check.log \
		&& grep -q "FAIL spares/clock: .*gated: " $(SPARES_BAD)/check.log \
		&& grep -q "FAIL spares/clock: .*ECO spare leaf: " $(SPARES_BAD)/check.log \
		|| (echo "check-spares-bad: the spare check missed a fault of the bad layout"; echo "check-spares-bad: FAIL"; exit 1)
	@echo "check-spares-bad: the spare check fails on a lost spare and on spare flops on a gated and a spare leaf, as it should"
	@echo "check-spares-bad: PASS"

# Buffers, inverters and delay cells that drive no load in the final layout.
# The bad run reads a DEF with one such buffer and one such inverter, and
# must fail on exactly those two.
.PHONY: check-unloaded check-unloaded-bad
check-unloaded: $(FINAL_DEF)
	$(PYTHON) flow/checks/unloaded_buffers.py $(FINAL_DEF)

check-unloaded-bad: tests/cases/bad_unloaded.def
	@mkdir -p $(CHECK_DIR)
	@if $(PYTHON) flow/checks/unloaded_buffers.py $< > $(CHECK_DIR)/bad_unloaded.log; then \
		cat $(CHECK_DIR)/bad_unloaded.log; echo "the unloaded buffer check passed cells that drive nothing"; exit 1; fi
	@grep -q "buffer_unloaded" $(CHECK_DIR)/bad_unloaded.log && grep -q "inverter_open" $(CHECK_DIR)/bad_unloaded.log \
		&& ! grep -q "buffer_loaded\|delay_to_port" $(CHECK_DIR)/bad_unloaded.log \
		|| (cat $(CHECK_DIR)/bad_unloaded.log; echo "the unloaded buffer check named the wrong cells"; exit 1)
	@echo "the unloaded buffer check fails on a buffer and an inverter that drive nothing, as it should"

tests/cases/bad_unloaded.def: tests/cases/bad_unloaded.py
	$(PYTHON) $<
