# marb_1g, the 1.0 GHz speed grade of marb, included by the Makefile before
# tools/flow.mk when LEVEL is marb_1g. The flow, its hooks and the checks are
# marb's; only the level's folder, settings, constraints, design file and
# sign-off configuration differ.
FLOW_BUILD := build/marb_1g/flow
FLOW_CONFIG := flow/config_1g.mk
LEVEL_CONFIG_BASE := flow/config.mk
FUNC_SDC := constraints/marb_1g_func.sdc
ECO_FUNC_SDC := constraints/marb_1g_func_eco.sdc
SHIFT_SDC := constraints/marb_1g_shift.sdc
DESIGN_FILE := design_1g.json
SIGNOFF_TOML := signoff/marb_1g.toml
CHECKS_BUILD := build/marb_1g/checks
ECO_DN_BUDGET := 500
# Its top-level ECO, marb_1g_eco, in a folder of its own (tools/eco.mk)
ECO_BUILD := build/marb_1g/eco
