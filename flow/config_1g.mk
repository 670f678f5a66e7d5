# Layout settings for marb_1g, the 1.0 GHz speed grade of marb: the base's
# settings, outline, pins, macros, grid, scan and spares, with marb_1g's
# netlist and constraints
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export VERILOG_FILES = $(MARB_ROOT)/build/marb_1g/flow/synth/marb.v
# Timed with the ECO's downstream budget, 50% of the period, as the base is
export SDC_FILE = $(MARB_ROOT)/constraints/marb_1g_func_eco.sdc
export MARB_SDC = $(SDC_FILE)

# The register file and spare leaves that the tree's hooks add get drivers of
# their own, off the tree builder's parent nets, each placed and sized on the
# propagated tree (flow/cts_finish.tcl). On release 1.2's layout those nets
# carried up to 29 loads, set the latest clock pins (327.6 ps at SS, 75.8 ps
# of skew) and passed the ECO's load on the spare leaves on to their standing
# siblings. The spare leaves aim 15 ps ahead of the median clock arrival,
# since the ECO's moved flops make them later: in the trial of the ECO on
# release 1.2's layout, a spare leaf with 60 sinks came 11 ps later than with
# 12, and its sinks spread over 16 ps more.
export MARB_ADDED_LEAF_DRIVERS = spare register_file
export MARB_SPARE_LEAF_ADVANCE = 15
