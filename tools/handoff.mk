# Hand-off views of each level, included by the Makefile
# laypnr writes the abstract, the netlist, the parasitics and the timing
# models from the level's routed database, one session for each corner and
# mode. sta measures the port budgets' reference points for the standalone
# SDCs, and openroad, sta and KLayout then read every view back.
# eco/meco_patch.py records the layers that the metal-only revision changes.

LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
HANDOFF_THREADS ?= 4

HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
handoff_libs_ss = $(SLOW_LIBS)
handoff_libs_ff = $(FAST_LIBS)

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeregfile_128x64.lef
HANDOFF_SDC_SOURCES := $(wildcard constraints/*.sdc)
# Cells of the small tops around the block: a flop and an inverter
handoff_cells_ss = $(filter %_SEQ_RVT_SS_nldm_220123.lib %_INVBUF_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS))
handoff_cells_ff = $(filter %_SEQ_RVT_FF_nldm_220123.lib %_INVBUF_RVT_FF_nldm_220122.lib.gz,$(FAST_LIBS))

# Levels
# Each level names its design, its routed database, DEF and GDS, the SDC of
# each mode and its core clock period in ps, which the small tops of the
# read-backs take for clk and for the bounds of one period. The two
# revisions take their databases from their own ECO rules. These names are
# read when a rule runs (second expansion), so they may be set after this
# file is included.
HANDOFF_ALL_LEVELS := marb marb_eco marb_meco marb_1g marb_1g_eco

# make handoff leaves out a level in HANDOFF_PENDING until it passes
# sign-off, and make handoff-LEVEL still builds its views.
HANDOFF_PENDING :=
HANDOFF_LEVELS ?= $(filter-out $(HANDOFF_PENDING),$(HANDOFF_ALL_LEVELS))

marb_DESIGN := marb
marb_ODB := $(FINAL_ODB)
marb_DEF := $(FINAL_DEF)
marb_GDS := $(ORFS_RESULTS)/6_final.gds
marb_SDC_func := constraints/marb_func.sdc
marb_SDC_shift := constraints/marb_shift.sdc
marb_CORE_PERIOD := 1176

marb_eco_DESIGN ?= marb
marb_eco_ODB ?= $(ECO_ODB)
marb_eco_DEF ?= $(ECO_DEF)
marb_eco_GDS ?= $(ECO_GDS)
marb_eco_SDC_func ?= constraints/marb_func_eco.sdc
marb_eco_SDC_shift ?= constraints/marb_shift.sdc
marb_eco_CORE_PERIOD ?= 1176

# The metal-only revision keeps marb_eco's constraints, and its views add
# the record of the layers that it changed.
marb_meco_DESIGN ?= marb
marb_meco_ODB ?= $(MECO_ODB)
marb_meco_DEF ?= $(MECO_DEF)
marb_meco_GDS ?= $(MECO_GDS)
marb_meco_SDC_func ?= constraints/marb_func_eco.sdc
marb_meco_SDC_shift ?= constraints/marb_shift.sdc
marb_meco_CORE_PERIOD ?= 1176
marb_meco_EXTRA_VIEWS := marb_meco_change.txt

# The 1.0 GHz speed grade, from its own build folder (make 1g-flow-all).
# Its views take the functional budgets, with the downstream port at 400 ps,
# though the layout is timed at 500 ps.
MARB_1G_RESULTS := build/marb_1g/flow/orfs/results/asap7/marb/base
marb_1g_DESIGN := marb
marb_1g_ODB := $(MARB_1G_RESULTS)/6_final.odb
marb_1g_DEF := build/marb_1g/flow/def/6_final.def
marb_1g_GDS := $(MARB_1G_RESULTS)/6_final.gds
marb_1g_SDC_func := constraints/marb_1g_func.sdc
marb_1g_SDC_shift := constraints/marb_1g_shift.sdc
marb_1g_CORE_PERIOD := 1000

# The top-level ECO of marb_1g, from its own build folder (make 1g-eco), with
# the downstream port at 500 ps
MARB_1G_ECO_RESULTS := build/marb_1g/eco/orfs/results/asap7/marb/eco
marb_1g_eco_DESIGN := marb
marb_1g_eco_ODB := $(MARB_1G_ECO_RESULTS)/6_final.odb
marb_1g_eco_DEF := $(MARB_1G_ECO_RESULTS)/6_final.def
marb_1g_eco_GDS := $(MARB_1G_ECO_RESULTS)/6_final.gds
marb_1g_eco_SDC_func := constraints/marb_1g_func_eco.sdc
marb_1g_eco_SDC_shift := constraints/marb_1g_shift.sdc
marb_1g_eco_CORE_PERIOD := 1000

.SECONDEXPANSION:
.PHONY: handoff handoff-bad
handoff: $$(addprefix handoff-,$$(HANDOFF_LEVELS))

# Timing model and SPEF of one level at one corner and mode
# $(1) level, $(2) mode, $(3) corner. The functional session extracts and
# writes the corner's SPEF, and the shift session reads it.
define handoff_timing
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib $(if $(filter func,$(2)),$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef) &: \
		$(HANDOFF_DIR)/$(1)/$(1).odb $(HANDOFF_DIR)/$(1)/work/model_$(2).sdc flow/handoff_timing.tcl \
		$(if $(filter func,$(2)),,$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef)
	MARB_LIBS='$$(handoff_libs_$(3))' MARB_ODB=$(HANDOFF_DIR)/$(1)/$(1).odb \
		MARB_SDC=$(HANDOFF_DIR)/$(1)/work/model_$(2).sdc FLOW_HOME=$(FLOW_HOME) \
		MARB_EXTRACT=$(if $(filter func,$(2)),1,0) MARB_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
		MARB_LIBRARY=$(1)_$(2)_$(3) MARB_MODEL=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib \
		$(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl \
		> $(HANDOFF_DIR)/$(1)/logs/timing_$(2)_$(3).log 2>&1 \
		|| (tail -20 $(HANDOFF_DIR)/$(1)/logs/timing_$(2)_$(3).log; exit 1)

# Reference points of the port budgets at one corner and mode: sta runs the
# sign-off command's procedures on the hand-off netlist and SPEF, and the
# standalone SDC of that corner gets their times as numbers.
$(HANDOFF_DIR)/$(1)/work/reference_$(2)_$(3).txt $(HANDOFF_DIR)/$(1)/work/ports_$(2)_$(3).rpt &: \
		$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
		$(HANDOFF_DIR)/$(1)/work/sourced_$(2).sdc flow/handoff_reference.tcl flow/port_report.tcl
	MARB_LIBS='$$(handoff_libs_$(3))' MARB_VERILOG=$(HANDOFF_DIR)/$(1)/$(1).v MARB_DESIGN=$$($(1)_DESIGN) \
		MARB_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef MARB_SDC=$(HANDOFF_DIR)/$(1)/work/sourced_$(2).sdc \
		MARB_TIMES=$(HANDOFF_DIR)/$(1)/work/reference_$(2)_$(3).txt \
		MARB_PORT_REPORT=$(HANDOFF_DIR)/$(1)/work/ports_$(2)_$(3).rpt \
		$(STA) -exit flow/handoff_reference.tcl > $(HANDOFF_DIR)/$(1)/logs/reference_$(2)_$(3).log 2>&1 \
		|| (rm -f $(HANDOFF_DIR)/$(1)/work/reference_$(2)_$(3).txt; \
		tail -20 $(HANDOFF_DIR)/$(1)/logs/reference_$(2)_$(3).log; exit 1)
	@grep -h "^Reference" $(HANDOFF_DIR)/$(1)/logs/reference_$(2)_$(3).log

$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $$$$($(1)_SDC_$(2)) $(HANDOFF_SDC_SOURCES) flow/flatten_sdc.py \
		$(HANDOFF_DIR)/$(1)/work/reference_$(2)_$(3).txt
	$(PYTHON) flow/flatten_sdc.py $$< $$@ --reference $(HANDOFF_DIR)/$(1)/work/reference_$(2)_$(3).txt

# Netlist, SPEF, standalone SDC and model read back at one corner and mode
$(HANDOFF_DIR)/$(1)/logs/timing_check_$(2)_$(3).pass: $(HANDOFF_DIR)/$(1)/$(1).v \
		$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
		$(HANDOFF_DIR)/$(1)/work/ports_$(2)_$(3).rpt \
		$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib flow/handoff_timing_check.tcl flow/port_report.tcl
	@rm -f $$@
	MARB_LIBS='$$(handoff_libs_$(3))' MARB_VERILOG=$(HANDOFF_DIR)/$(1)/$(1).v MARB_DESIGN=$$($(1)_DESIGN) \
		MARB_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef MARB_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
		MARB_PORT_REPORT=$(HANDOFF_DIR)/$(1)/work/ports_$(2)_$(3).rpt \
		MARB_MODEL=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib MARB_LIBRARY=$(1)_$(2)_$(3) \
		MARB_MODE=$(2) MARB_CORNER=$(3) \
		$(STA) -exit flow/handoff_timing_check.tcl > $(HANDOFF_DIR)/$(1)/logs/timing_check_$(2)_$(3).log 2>&1 \
		|| (grep -h "^FAIL" $(HANDOFF_DIR)/$(1)/logs/timing_check_$(2)_$(3).log; \
		tail -5 $(HANDOFF_DIR)/$(1)/logs/timing_check_$(2)_$(3).log; exit 1)
	@grep -h "^Slack\|^Port timing\|^PASS" $(HANDOFF_DIR)/$(1)/logs/timing_check_$(2)_$(3).log
	@touch $$@
endef

# The views of one level, $(1)
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/views.sha256

$(HANDOFF_DIR)/$(1)/$(1).odb: $$$$($(1)_ODB)
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs $(HANDOFF_DIR)/$(1)/work
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).def: $$$$($(1)_DEF)
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs $(HANDOFF_DIR)/$(1)/work
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $$$$($(1)_GDS)
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs $(HANDOFF_DIR)/$(1)/work
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),
# The SDC of a revision may source the base's from its own folder, which
# the hand-off folder does not hold, so every copy has it inlined. This one
# still sources the sign-off command's procedures, and gives the reference
# points for the standalone SDC of each corner.
$(HANDOFF_DIR)/$(1)/work/sourced_$(mode).sdc: $$$$($(1)_SDC_$(mode)) $(HANDOFF_SDC_SOURCES) flow/flatten_sdc.py
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs $(HANDOFF_DIR)/$(1)/work
	$(PYTHON) flow/flatten_sdc.py $$< $$@

# The models' SDC leaves out set_driving_cell, since write_timing_model
# would add the input driver's delay to every arc from the clock port. The
# shift models leave scan_en free, so that they carry its arcs.
$(HANDOFF_DIR)/$(1)/work/model_$(mode).sdc: $$$$($(1)_SDC_$(mode)) $(HANDOFF_SDC_SOURCES) flow/flatten_sdc.py
	@mkdir -p $(HANDOFF_DIR)/$(1)/work
	$(PYTHON) flow/flatten_sdc.py $$< $$@ --drop set_driving_cell $(if $(filter shift,$(mode)),--drop "set_case_analysis 1 [get_ports scan_en]")
	@! grep -n "set_driving_cell" $$@ || (echo "$$@ still sets a driving cell"; rm -f $$@; exit 1)
)

# Abstract and netlist
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v &: $(HANDOFF_DIR)/$(1)/$(1).odb flow/handoff_abstract.tcl
	MARB_ODB=$(HANDOFF_DIR)/$(1)/$(1).odb MARB_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
		MARB_VERILOG=$(HANDOFF_DIR)/$(1)/$(1).v \
		$(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_abstract.tcl \
		> $(HANDOFF_DIR)/$(1)/logs/abstract.log 2>&1 \
		|| (tail -20 $(HANDOFF_DIR)/$(1)/logs/abstract.log; exit 1)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_timing,$(1),$(mode),$(corner)))))

# Read-backs
$(HANDOFF_DIR)/$(1)/logs/layout_check.pass: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).def \
		flow/handoff_layout_check.tcl
	@rm -f $$@
	MARB_TECH_LEF=$(HANDOFF_TECH_LEF) MARB_CELL_LEFS='$(HANDOFF_CELL_LEFS)' \
		MARB_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef MARB_DEF=$(HANDOFF_DIR)/$(1)/$(1).def \
		$(OPENROAD) -exit flow/handoff_layout_check.tcl > $(HANDOFF_DIR)/$(1)/logs/layout_check.log 2>&1 \
		|| (grep "FAIL" $(HANDOFF_DIR)/$(1)/logs/layout_check.log | head -20; \
		tail -5 $(HANDOFF_DIR)/$(1)/logs/layout_check.log; exit 1)
	@grep -h "^PASS" $(HANDOFF_DIR)/$(1)/logs/layout_check.log
	@touch $$@

$(HANDOFF_DIR)/$(1)/logs/gds_check.pass: $(HANDOFF_DIR)/$(1)/$(1).gds flow/handoff_gds.py
	@rm -f $$@
	$(PYTHON) flow/handoff_gds.py $(HANDOFF_DIR)/$(1)/$(1).gds $$($(1)_DESIGN) \
		> $(HANDOFF_DIR)/$(1)/logs/gds_check.log 2>&1 \
		|| (tail -20 $(HANDOFF_DIR)/$(1)/logs/gds_check.log; exit 1)
	@grep -h "^PASS" $(HANDOFF_DIR)/$(1)/logs/gds_check.log
	@touch $$@

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/logs/model_check_$(mode).pass: $(HANDOFF_DIR)/$(1)/$(1)_$(mode)_ss.lib \
		$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_ff.lib flow/handoff_model_check.tcl
	@rm -f $$@
	MARB_DESIGN=$$($(1)_DESIGN) MARB_SLOW_MODEL=$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_ss.lib \
		MARB_FAST_MODEL=$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_ff.lib MARB_WORK=$(HANDOFF_DIR)/$(1)/work \
		$(STA) -exit flow/handoff_model_check.tcl > $(HANDOFF_DIR)/$(1)/logs/model_check_$(mode).log 2>&1 \
		|| (grep "FAIL" $(HANDOFF_DIR)/$(1)/logs/model_check_$(mode).log | head -10; exit 1)
	@grep -h "^Model\|^PASS" $(HANDOFF_DIR)/$(1)/logs/model_check_$(mode).log
	@touch $$@
)

# Resets and test controls timed through the models of one mode at a small
# top, with the constraints of the integration notes
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/logs/interface_check_$(mode).pass: $(HANDOFF_DIR)/$(1)/$(1)_$(mode)_ss.lib \
		$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_ff.lib flow/handoff_interface_check.tcl
	@rm -f $$@
	MARB_DESIGN=$$($(1)_DESIGN) MARB_MODE=$(mode) MARB_SLOW_MODEL=$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_ss.lib \
		MARB_FAST_MODEL=$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_ff.lib MARB_WORK=$(HANDOFF_DIR)/$(1)/work \
		MARB_SLOW_CELLS='$$(handoff_cells_ss)' MARB_FAST_CELLS='$$(handoff_cells_ff)' \
		MARB_CORE_PERIOD=$$($(1)_CORE_PERIOD) \
		$(STA) -exit flow/handoff_interface_check.tcl > $(HANDOFF_DIR)/$(1)/logs/interface_check_$(mode).log 2>&1 \
		|| (grep "FAIL" $(HANDOFF_DIR)/$(1)/logs/interface_check_$(mode).log | head -10; exit 1)
	@grep -h "^Arc\|^Held\|^PASS" $(HANDOFF_DIR)/$(1)/logs/interface_check_$(mode).log
	@touch $$@
)

# Hold inside the block at FF, alone with its standalone SDC and flat inside
# a small top on the same netlist and SPEF
$(HANDOFF_DIR)/$(1)/work/hold_alone.txt: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_ff.spef \
		$(HANDOFF_DIR)/$(1)/$(1)_func_ff.sdc flow/handoff_flat.tcl
	MARB_RUN=alone MARB_LIBS='$$(handoff_libs_ff)' MARB_VERILOG=$(HANDOFF_DIR)/$(1)/$(1).v MARB_DESIGN=$$($(1)_DESIGN) \
		MARB_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_ff.spef MARB_SDC=$(HANDOFF_DIR)/$(1)/$(1)_func_ff.sdc \
		MARB_REPORT=$$@.tmp MARB_WORK=$(HANDOFF_DIR)/$(1)/work \
		$(STA) -exit flow/handoff_flat.tcl > $(HANDOFF_DIR)/$(1)/logs/hold_alone.log 2>&1 \
		|| (tail -5 $(HANDOFF_DIR)/$(1)/logs/hold_alone.log; exit 1)
	@grep -h "^Hold" $(HANDOFF_DIR)/$(1)/logs/hold_alone.log
	mv $$@.tmp $$@

$(HANDOFF_DIR)/$(1)/logs/hold_flat.pass: $(HANDOFF_DIR)/$(1)/work/hold_alone.txt flow/handoff_flat.tcl
	@rm -f $$@
	MARB_RUN=flat MARB_LIBS='$$(handoff_libs_ff)' MARB_VERILOG=$(HANDOFF_DIR)/$(1)/$(1).v MARB_DESIGN=$$($(1)_DESIGN) \
		MARB_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_ff.spef MARB_ALONE_REPORT=$(HANDOFF_DIR)/$(1)/work/hold_alone.txt \
		MARB_REPORT=$(HANDOFF_DIR)/$(1)/work/hold_flat.txt MARB_WORK=$(HANDOFF_DIR)/$(1)/work \
		MARB_CORE_PERIOD=$$($(1)_CORE_PERIOD) \
		$(STA) -exit flow/handoff_flat.tcl > $(HANDOFF_DIR)/$(1)/logs/hold_flat.log 2>&1 \
		|| (grep "FAIL" $(HANDOFF_DIR)/$(1)/logs/hold_flat.log; tail -5 $(HANDOFF_DIR)/$(1)/logs/hold_flat.log; exit 1)
	@grep -h "^Hold\|^Flat" $(HANDOFF_DIR)/$(1)/logs/hold_flat.log
	@touch $$@

# Checksums and sizes of the views, once every read-back has passed
$(1)_VIEWS := $(1).gds $(1).lef $(1).v $(1).odb $(1).def \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc $(1)_$(mode)_$(corner).lib)) \
	$$($(1)_EXTRA_VIEWS)
$(1)_CHECKS := layout_check gds_check hold_flat $(foreach mode,$(HANDOFF_MODES),model_check_$(mode) \
	interface_check_$(mode) $(foreach corner,$(HANDOFF_CORNERS),timing_check_$(mode)_$(corner)))

$(HANDOFF_DIR)/$(1)/views.sha256: $$(addprefix $(HANDOFF_DIR)/$(1)/,$$($(1)_VIEWS)) \
		$$(patsubst %,$(HANDOFF_DIR)/$(1)/logs/%.pass,$$($(1)_CHECKS))
	cd $(HANDOFF_DIR)/$(1) && sha256sum $$($(1)_VIEWS) > views.sha256 && ls -l $$($(1)_VIEWS)
endef

$(foreach level,$(HANDOFF_ALL_LEVELS),$(eval $(call handoff_level,$(level))))

# Nets routed again and segments changed by layer from marb_eco's DEF to
# marb_meco's, with the spares used. The record fails on a change to V7 to M9.
MECO_CHANGE := $(HANDOFF_DIR)/marb_meco/marb_meco_change.txt

$(MECO_CHANGE): $(HANDOFF_DIR)/marb_eco/marb_eco.def $(HANDOFF_DIR)/marb_meco/marb_meco.def \
		$$(MECO_PATCH)/commands.txt eco/meco_patch.py
	$(PYTHON) eco/meco_patch.py record --base-def $(HANDOFF_DIR)/marb_eco/marb_eco.def \
		--def $(HANDOFF_DIR)/marb_meco/marb_meco.def --record $(MECO_PATCH)/spares_used.csv \
		--out $@.tmp > $(HANDOFF_DIR)/marb_meco/logs/change.log 2>&1 \
		|| (cat $(HANDOFF_DIR)/marb_meco/logs/change.log; rm -f $@.tmp; exit 1)
	@cat $(HANDOFF_DIR)/marb_meco/logs/change.log
	mv $@.tmp $@

# The read-backs must fail on a notch that the abstract blocks, a GDS with a
# shape in the notch, a fast model that carries the slow corner's delays, a
# standalone SDC whose reference time is 1 ps off and shift models without
# the scan_en arcs (the functional ones), the SDC flattener on a source
# from its own folder that it cannot inline, and the record of the
# metal-only change on a DEF with one V6 via of a signal net made a V7 via.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

handoff-bad: $(HANDOFF_DIR)/marb/marb.lef $(HANDOFF_DIR)/marb/marb.def $(HANDOFF_DIR)/marb/marb_func_ss.lib \
		$(HANDOFF_DIR)/marb/marb.gds $(HANDOFF_DIR)/marb/work/reference_func_ss.txt \
		$(HANDOFF_DIR)/marb/work/ports_func_ss.rpt $(HANDOFF_DIR)/marb/marb_func_ff.lib \
		$(HANDOFF_DIR)/marb_eco/marb_eco.def $(HANDOFF_DIR)/marb_meco/marb_meco.def $$(MECO_PATCH)/commands.txt
	@mkdir -p $(HANDOFF_BAD)
	sed 's/^  OBS$$/  OBS\n    LAYER M3 ;\n      RECT 150.000 150.000 160.000 160.000 ;/' \
		$(HANDOFF_DIR)/marb/marb.lef > $(HANDOFF_BAD)/notch_blocked.lef
	sed 's/^library (marb_func_ss)/library (marb_func_ff)/' \
		$(HANDOFF_DIR)/marb/marb_func_ss.lib > $(HANDOFF_BAD)/slow_as_fast.lib
	@if MARB_TECH_LEF=$(HANDOFF_TECH_LEF) MARB_CELL_LEFS='$(HANDOFF_CELL_LEFS)' \
		MARB_LEF=$(HANDOFF_BAD)/notch_blocked.lef MARB_DEF=$(HANDOFF_DIR)/marb/marb.def \
		$(OPENROAD) -exit flow/handoff_layout_check.tcl > $(HANDOFF_BAD)/layout_check.log 2>&1; then \
		echo "the abstract read-back passed an obstruction in the notch"; exit 1; fi
	@grep -h "^FAIL" $(HANDOFF_BAD)/layout_check.log
	$(PYTHON) tests/cases/gds_notch_shape.py $(HANDOFF_DIR)/marb/marb.gds $(HANDOFF_BAD)/notch_shape.gds
	@if $(PYTHON) flow/handoff_gds.py $(HANDOFF_BAD)/notch_shape.gds marb > $(HANDOFF_BAD)/gds_check.log 2>&1; then \
		echo "the GDS read-back passed a shape in the notch"; exit 1; fi
	@grep -h "^FAIL" $(HANDOFF_BAD)/gds_check.log
	@if MARB_DESIGN=marb MARB_SLOW_MODEL=$(HANDOFF_DIR)/marb/marb_func_ss.lib \
		MARB_FAST_MODEL=$(HANDOFF_BAD)/slow_as_fast.lib MARB_WORK=$(HANDOFF_BAD) \
		$(STA) -exit flow/handoff_model_check.tcl > $(HANDOFF_BAD)/model_check.log 2>&1; then \
		echo "the model read-back passed a fast model with the slow delays"; exit 1; fi
	@grep -h "^FAIL" $(HANDOFF_BAD)/model_check.log | tail -3
	@if MARB_DESIGN=marb MARB_MODE=shift MARB_SLOW_MODEL=$(HANDOFF_DIR)/marb/marb_func_ss.lib \
		MARB_FAST_MODEL=$(HANDOFF_DIR)/marb/marb_func_ff.lib MARB_WORK=$(HANDOFF_BAD) \
		MARB_SLOW_CELLS='$(handoff_cells_ss)' MARB_FAST_CELLS='$(handoff_cells_ff)' \
		$(STA) -exit flow/handoff_interface_check.tcl > $(HANDOFF_BAD)/interface_check.log 2>&1; then \
		echo "the interface check passed shift models without scan_en arcs"; exit 1; fi
	@grep -h "^FAIL" $(HANDOFF_BAD)/interface_check.log | head -3
	awk '$$1 == "clk" { $$4 += 1 } { print }' $(HANDOFF_DIR)/marb/work/reference_func_ss.txt \
		> $(HANDOFF_BAD)/reference_off.txt
	$(PYTHON) flow/flatten_sdc.py $(marb_SDC_func) $(HANDOFF_BAD)/reference_off.sdc \
		--reference $(HANDOFF_BAD)/reference_off.txt
	@if MARB_LIBS='$(handoff_libs_ss)' MARB_VERILOG=$(HANDOFF_DIR)/marb/marb.v MARB_DESIGN=marb \
		MARB_SPEF=$(HANDOFF_DIR)/marb/marb_ss.spef MARB_SDC=$(HANDOFF_BAD)/reference_off.sdc \
		MARB_PORT_REPORT=$(HANDOFF_DIR)/marb/work/ports_func_ss.rpt \
		MARB_MODEL=$(HANDOFF_DIR)/marb/marb_func_ss.lib MARB_LIBRARY=marb_func_ss MARB_MODE=func MARB_CORNER=ss \
		$(STA) -exit flow/handoff_timing_check.tcl > $(HANDOFF_BAD)/timing_check.log 2>&1; then \
		echo "the timing read-back passed a standalone SDC with a reference time 1 ps off"; exit 1; fi
	@grep -h "^Port timing\|^FAIL" $(HANDOFF_BAD)/timing_check.log | cut -c1-300
	printf 'source [file join [file dirname [info script]] constraints marb_func.sdc]\n' > $(HANDOFF_BAD)/unflattened.sdc
	@if $(PYTHON) flow/flatten_sdc.py $(HANDOFF_BAD)/unflattened.sdc $(HANDOFF_BAD)/flat.sdc \
		2> $(HANDOFF_BAD)/flatten.log; then \
		echo "the SDC flattener passed a source that it did not inline"; exit 1; fi
	@cat $(HANDOFF_BAD)/flatten.log
	awk '/^NETS /{ nets = 1 } nets && !done && / VIA67$$/ { sub(/ VIA67$$/, " VIA78"); done = 1 } { print }' \
		$(HANDOFF_DIR)/marb_meco/marb_meco.def > $(HANDOFF_BAD)/meco_v7.def
	@if $(PYTHON) eco/meco_patch.py record --base-def $(HANDOFF_DIR)/marb_eco/marb_eco.def \
		--def $(HANDOFF_BAD)/meco_v7.def --record $(MECO_PATCH)/spares_used.csv \
		--out $(HANDOFF_BAD)/meco_change.txt > $(HANDOFF_BAD)/meco_change.log 2>&1; then \
		echo "the record of the metal-only change passed a V7 via"; exit 1; fi
	@grep -h "^FAIL" $(HANDOFF_BAD)/meco_change.log
