export DESIGN_NAME = dsf_top
export DESIGN_NICKNAME = dsf
export PLATFORM = ihp-sg13g2

DSF_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DSF_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
DSF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
DSF_BUILD ?= $(DSF_HOME)/build/dsf

# synthesis
export SYNTH_NETLIST_FILES = $(DSF_BUILD)/synth/dsf_top.v
export SDC_FILE = $(DSF_HOME)/constraints/dsf_func.sdc
export POST_SYNTH_TCL = $(DSF_HOME)/flow/clock_gates.tcl

# libraries
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(DSF_PLATFORM)/lef/$(DSF_MACRO).lef
export ADDITIONAL_SLOW_LIBS = $(DSF_PLATFORM)/lib/$(DSF_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(DSF_PLATFORM)/lib/$(DSF_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(DSF_PLATFORM)/lib/$(DSF_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(DSF_PLATFORM)/gds/$(DSF_MACRO).gds
export LOAD_ADDITIONAL_FILES = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(DSF_HOME)/flow/outline.tcl
export FOOTPRINT_TCL = $(DSF_HOME)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(DSF_HOME)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DSF_HOME)/flow/scan_swap.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(DSF_HOME)/flow/pdn.tcl
export POST_PDN_TCL = $(DSF_HOME)/flow/pdn_channels.tcl
export MAKE_TRACKS = $(DSF_HOME)/flow/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement weights nets by slack but keeps none of its trial buffers: kept, they were
# 5,700 of the 6,570 rebuffer cells of run 34 (4.1 mW), inserted at +0.09 ns of slack with the
# setup margin still to come. Repair after placement and behind the tree buffers what timing needs.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DSF_HOME)/flow/spares.tcl
export POST_GLOBAL_PLACE_TCL = $(DSF_HOME)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DSF_HOME)/flow/place.tcl

# repair
# Sign-off's extraction at maximum RC read the long wires into the banks up to 0.6 ns slower than the
# flow's estimate (run 19), so setup is repaired with margin, and slew and load with a fifth in hand.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# clock tree
# Liberty's fanout limit of 8 binds the tree as well as the data nets. No distance between buffers is
# set: at 160 um the tree was 25 to 29 cells deep, with 3,097 cells and 2.2 ns of insertion (run 34);
# the tree builder spaces its own cells.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(DSF_HOME)/flow/cts_pre.tcl
export POST_CTS_TCL = $(DSF_HOME)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DSF_SDC = $(DSF_HOME)/constraints/dsf_func.sdc

# routing
export PRE_GLOBAL_ROUTE_TCL = $(DSF_HOME)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export PRE_DETAIL_ROUTE_TCL = $(DSF_HOME)/flow/detail_route.tcl
# Decap cells break the kit's Metal1 spacing rule (M1.b), so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
