THREADS = 6
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIB = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis: netlist, stages folder, constraints, top, sources
SYNTHESIS = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) gatesyn $(CURDIR)/tools/synth.tcl

# reference for the equivalence check without scan_out: output, sources
REFERENCE = gatesyn ref --top dsf_top --lib $(SLOW_LIB) --lib $(MACRO_SLOW_LIB) --remove-port scan_out --threads $(THREADS) -o

# place and route, through the stock flow
LAYOUT_TOOL = /usr/local/bin/laypnr
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) WORK_HOME=$(CURDIR)/$(BUILD)/orfs DSF_BUILD=$(CURDIR)/$(BUILD)

# equivalence of the placed netlist, run from the job's own folder
EQUIVALENCE_JOB = tools/eqcheck.yaml
EQUIVALENCE = eqcheck --config $(CURDIR)/$(EQUIVALENCE_JOB)

# the router's netlist update, sourced by the ECO script
ECO_NETLIST_HOOK = $(CURDIR)/tools/eco_netlist.tcl

# the tree builder's setting of leaf gates, sourced before the clock tree is built
CTS_LEAF_GATES_HOOK := $(CURDIR)/tools/cts_leaf_gates.tcl
export CTS_LEAF_GATES_HOOK

# the router's setting of area recovery, sourced before placement
REPAIR_AREA_HOOK := $(CURDIR)/tools/repair_area.tcl
export REPAIR_AREA_HOOK

# the router's detailed route and wiring check, sourced by the metal-only route stage
METAL_ROUTE_HOOK := $(CURDIR)/tools/metal_detail_route.tcl
METAL_WIRING_HOOK := $(CURDIR)/tools/metal_wiring.tcl
export METAL_ROUTE_HOOK METAL_WIRING_HOOK

# the derivative dsf_deep: 512-word banks, four slots, built at 7.5 ns alone, at a fixed thread count
DEEP_THREADS = 8
DEEP_PERIOD = 7.5
DEEP_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
DEEP_SYNTHESIS = DSF_CORE_PERIOD=$(DEEP_PERIOD) SYNTH_MACRO=$(DEEP_MACRO) SYNTH_DEFINES=DSF_DEEP PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(DEEP_THREADS) gatesyn $(CURDIR)/tools/synth.tcl
DEEP_REFERENCE = gatesyn ref --top dsf_deep_top -D DSF_DEEP --lib $(SLOW_LIB) --lib $(PLATFORM_DIR)/lib/$(DEEP_MACRO)_slow_1p08V_125C.lib \
	--remove-port scan_out --threads $(DEEP_THREADS) -o
DEEP_LAYOUT = DSF_CORE_PERIOD=$(DEEP_PERIOD) DSF_MACRO=$(DEEP_MACRO) $(LAYOUT_TOOL) -exit -no_init -threads $(DEEP_THREADS)
DEEP_FLOW = DSF_CORE_PERIOD=$(DEEP_PERIOD) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/deep/config.mk OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(DEEP_THREADS) \
	WORK_HOME=$(CURDIR)/$(DEEP_BUILD)/orfs DSF_BUILD=$(CURDIR)/$(DEEP_BUILD)
DEEP_EQUIVALENCE_JOB = tools/eqcheck_deep.yaml
DEEP_EQUIVALENCE = eqcheck --config $(CURDIR)/$(DEEP_EQUIVALENCE_JOB)
