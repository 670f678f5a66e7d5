# Layout settings for marb, flat, on ASAP7
MARB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = marb
export PLATFORM = asap7
export VERILOG_FILES = $(MARB_ROOT)/build/flow/synth/marb.v
export SDC_FILE = $(MARB_ROOT)/constraints/marb_func.sdc

# Libraries
# LVT first: flops, clock buffers, taps and ties come from it. Timing is
# repaired at the slow corner in this stage of the flow.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Floorplan
# The die is the L itself: a 224.1 um square with its north-east quarter
# taken out for the notch. The core sits 1.08 um inside every edge, the notch
# edges included. The size gives 52% utilization of the L-shaped core, with
# every flop counted as its scan flop (check_floorplan.py outline).
export DIE_AREA = 0 0 224.1 0 224.1 112.05 112.05 112.05 112.05 224.1 0 224.1
export CORE_AREA = 1.08 1.08 223.02 1.08 223.02 110.97 110.97 110.97 110.97 223.02 1.08 223.02
# Pins go in by script through the footprint hook, which also keeps the
# flow's own pin placer out.
export FOOTPRINT_TCL = $(MARB_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(MARB_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MARB_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 5 1
export TAPCELL_TCL = $(MARB_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(MARB_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Scan chains are stitched right after global placement, by location.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MARB_ROOT)/flow/scan_stitch.tcl
export TNS_END_PERCENT = 100
