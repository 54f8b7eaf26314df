include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export DESIGN_NAME = dsf_deep_top
export DESIGN_NICKNAME = dsf_deep
export DSF_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist

# synthesis
export SYNTH_NETLIST_FILES = $(DSF_BUILD)/synth/dsf_deep_top.v

# floorplan
export PRE_FLOORPLAN_TCL = $(DSF_HOME)/flow/deep/outline.tcl
export FOOTPRINT_TCL = $(DSF_HOME)/flow/deep/pins.tcl
export MACRO_PLACEMENT_TCL = $(DSF_HOME)/flow/deep/floorplan.tcl
# The stream and write-channel pins spread over their span below the bottom banks, about 2.1 um a
# write-channel pin. As one group at the tracks' pitch they stood against the span's top, and the port
# registers of the last pins, with no free row above them, stood up to 154.7 um from their pins (run 96).
export DSF_STREAM_SPREAD = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Each bank's channel carries the base's data wires and one more address bit. The channels are 23 rows
# and the gap between the pairs three, which puts every channel edge 2.9 to 4.9 um into a 7.2 um gcell
# of the global route. With the base's 22 rows and two, the lower channels' top edge stood 0.9 um above
# a gcell boundary, and the gcell at the east column's inner corner there ended each route of runs 92
# and 93 one track over; 22 rows and three left the west lower mouth one track over (run 94), and 24
# rows put the bottom banks' top edge on a boundary (47 edges over, run 95). The halos and thin zones at
# the mouths are the base's.
export DSF_CHANNEL_ROWS = 23
export DSF_BACK_GAP_ROWS = 3
export DSF_MOUTH_HALO = 14.4
export DSF_MOUTH_FAN = 28.8
export DSF_MOUTH_ZONE = 240.0

# placement
# spares: denser around the arbiter, the framer's credit counters and the control registers, and the
# reserves beside the framer's row flags and under the read data registers (places of run 91, moved with
# the die centre to this core)
export DSF_SPARE_PLACES = {1060 815} {1170 815} {1060 925} {1170 925} {1176 1389} {1126 1470} {1286 1470} {1231 1430}
export DSF_SPARE_RESERVES = {1266 864} {1281 1460}
