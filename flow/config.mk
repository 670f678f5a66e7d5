# Layout settings for marb, flat, on ASAP7
MARB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = marb
export PLATFORM = asap7
export VERILOG_FILES = $(MARB_ROOT)/build/flow/synth/marb.v
# The layout is timed with the ECO's downstream budget, since the frozen base
# must already meet it. The base budget is the looser one.
export SDC_FILE = $(MARB_ROOT)/constraints/marb_func_eco.sdc

# Libraries
# LVT first: flops, clock buffers, taps and ties come from it. Every stage
# times the slow and the fast corner together. The register file has one
# view, which serves both corners with the SDC's derate.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The die is the L itself: a 218.16 um square with its north-east quarter
# taken out for the notch. The core sits 1.08 um inside every edge, the notch
# edges included. The size gives 52% utilization of the L-shaped core, with
# every flop counted as its scan flop (check_floorplan.py outline).
export DIE_AREA = 0 0 218.16 0 218.16 109.08 109.08 109.08 109.08 218.16 0 218.16
export CORE_AREA = 1.08 1.08 217.08 1.08 217.08 108 108 108 108 217.08 1.08 217.08
# Pins go in by script through the footprint hook, which also keeps the
# flow's own pin placer out. The same hook fixes the cut points and VERSION
# cells before the flow's tie repair.
export FOOTPRINT_TCL = $(MARB_ROOT)/flow/footprint.tcl
export POST_FLOORPLAN_TCL = $(MARB_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MARB_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 5 1
export TAPCELL_TCL = $(MARB_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(MARB_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MARB_ROOT)/flow/pins_clear.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Spare cells are made right after global placement, and the scan chains
# are then stitched by location and stitched again along the clock leaves
# once the tree stands.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MARB_ROOT)/flow/spares.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The hooks take the register file clock pins off the tree and hang them on
# register leaves afterwards, and add spare leaves along the north edge for
# the ECO. The port budgets count from the mean clock arrival, so the SDC is
# read again after the tree, under a name that the flow keeps, and both
# corners are repaired then.
export PRE_CTS_TCL = $(MARB_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(MARB_ROOT)/flow/cts_finish.tcl
export MARB_SDC = $(SDC_FILE)
# The register file and spare leaves that the hooks add get drivers of their
# own, each placed and sized on the propagated tree, since the tree builder's
# parent nets would otherwise carry up to 29 loads and set the latest clock
# pins. The spare leaves aim 15 ps ahead of the median clock arrival, because
# the ECO's moved flops make them later (a spare leaf with 60 sinks came 11 ps
# later than with 12).
export MARB_ADDED_LEAF_DRIVERS = spare register_file
export MARB_SPARE_LEAF_ADVANCE = 15
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L \
	-buf_list "BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
	-no_inverters -max_skew 50 -max_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired 15 ps beyond the SDC's uncertainty after the tree and
# after global routing, whose wires are estimates. Routing and extraction
# took 7 to 11 ps off the slack that those repairs left, and with 5 ps the
# routed database needed about 1,200 more buffers (runs/hold_repair.rst).
export HOLD_SLACK_MARGIN = 15

# Routing
# Signals stay on M1 to M7. The grid above them reaches M9.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Finishing
# The register file has no layout of its own. M8 and M9 get resistance for
# the flow's own drop analysis.
export GDS_ALLOW_EMPTY = fakeregfile.*
export PRE_FINAL_REPORT_TCL = $(MARB_ROOT)/flow/final_prepare.tcl
