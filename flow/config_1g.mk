# Layout settings for marb_1g, the 1.0 GHz speed grade of marb: the base's
# settings, outline, pins, macros, grid, scan and spares, with marb_1g's
# netlist and constraints
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export VERILOG_FILES = $(MARB_ROOT)/build/marb_1g/flow/synth/marb.v
# Timed with the ECO's downstream budget, 50% of the period, as the base is
export SDC_FILE = $(MARB_ROOT)/constraints/marb_1g_func_eco.sdc
export MARB_SDC = $(SDC_FILE)
