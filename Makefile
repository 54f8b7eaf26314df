include tools/tools.mk

# The layout is built at the 160 MHz grade's period and signed off at both grades (doc/spec.rst, section
# Speed grades); the constraints read the period from this variable and take 7.5 ns when it is unset.
DSF_CORE_PERIOD ?= 6.25
export DSF_CORE_PERIOD

BUILD ?= build/dsf
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/dsf/base
LOGS = $(BUILD)/orfs/logs/ihp-sg13g2/dsf/base
FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
FLOW_SCRIPTS = flow/config.mk tools/repair_area.tcl flow/clock_gates.tcl flow/outline.tcl flow/outline_rule.tcl flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pdn_channels.tcl flow/tracks.tcl flow/port_registers.tcl

.PHONY: all synth floorplan place cts grt route eco final signoff handoff picture size-down-list ci-flow check-floorplan report report-final \
	eco-source eco-synth eco-final metal-source metal-synth metal-final FORCE

all: place

# a stage is redone when the hash of its inputs changes, whatever their dates
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the derivative dsf_deep, in a build folder of its own
include flow/deep/flow.mk

synth: $(BUILD)/synth/dsf_top.v

$(BUILD)/synth/inputs.sha256: $(RTL) constraints/dsf_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(BUILD)/synth/dsf_top.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIS) $@ $(BUILD)/synth/stages constraints/dsf_func.sdc dsf_top $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -A8 '^cells' $(BUILD)/synth/synth.log

floorplan: $(BUILD)/floorplan/done

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/dsf_top.v $(FLOW_SCRIPTS) constraints/dsf_func.sdc tools/tools.mk FORCE
	$(hash_inputs)

$(BUILD)/floorplan/done: $(BUILD)/floorplan/inputs.sha256
	rm -rf $(BUILD)/orfs
	$(FLOW) do-yosys do-1_synth do-floorplan
	cp $< $@

$(BUILD)/gplace/inputs.sha256: $(BUILD)/floorplan/done flow/spares.tcl flow/scan_stitch.tcl FORCE
	$(hash_inputs)

$(BUILD)/gplace/done: $(BUILD)/gplace/inputs.sha256
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

place: $(BUILD)/place/dsf_top.def

$(BUILD)/place/inputs.sha256: $(BUILD)/gplace/done flow/place.tcl flow/ties.tcl flow/tie_bound.tcl flow/buffer_trees.tcl flow/tree_size.tcl FORCE
	$(hash_inputs)

$(BUILD)/place/dsf_top.def: $(BUILD)/place/inputs.sha256
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.def $@

cts: $(BUILD)/cts/done

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/inputs.sha256 $(BUILD)/place/dsf_top.def flow/cts_pre.tcl flow/cts.tcl \
		constraints/dsf_func.sdc $(CTS_LEAF_GATES_HOOK) FORCE
	$(hash_inputs)

$(BUILD)/cts/done: $(BUILD)/cts/inputs.sha256
	$(FLOW) do-cts
	grep -h "^clock tree:" $(LOGS)/4_1_cts.log
	cp $< $@

grt: $(BUILD)/grt/done

$(BUILD)/grt/inputs.sha256: $(BUILD)/cts/done flow/global_route.tcl FORCE
	$(hash_inputs)

$(BUILD)/grt/done: $(BUILD)/grt/inputs.sha256
	$(FLOW) do-5_1_grt
	grep -h "GRT-9038\|GRT-9011" $(LOGS)/5_1_grt.log | tail -2
	grep -c "violation type" $(BUILD)/orfs/reports/ihp-sg13g2/dsf/base/congestion_post_recover_power.rpt || true
	cp $< $@

route: $(BUILD)/route/done

$(BUILD)/route/inputs.sha256: $(BUILD)/grt/done flow/detail_route.tcl FORCE
	$(hash_inputs)

$(BUILD)/route/done: $(BUILD)/route/inputs.sha256
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# slew and load repaired on the extracted wires of the routed database, in place of its 5_route.odb
eco: $(BUILD)/eco/done

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/done flow/eco_electrical.tcl flow/cut_resistance.tcl flow/tree_size.tcl flow/size_down.tcl flow/size_down.txt constraints/dsf_func.sdc FORCE
	$(hash_inputs)

$(BUILD)/eco/done: $(BUILD)/eco/inputs.sha256
	ECO_INPUT=$(RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(RESULTS)/5_route.odb ECO_SPEF=$(BUILD)/eco/eco.spef ECO_MASTERS=$(BUILD)/eco/masters.tsv \
		ECO_DRC=$(BUILD)/eco/drc.rpt DSF_SDC=constraints/dsf_func.sdc FILL_CELLS="$(FILL_CELLS)" \
		$(LAYOUT) flow/eco_electrical.tcl > $(BUILD)/eco/eco.log 2>&1 || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	grep -h "^eco:\|Number of violations\|^worst slack" $(BUILD)/eco/eco.log | tail -5
	cp $< $@

# OpenROAD can't read the router's database, so the sign-off's copy is built from the final DEF
final: $(BUILD)/final/dsf_top.odb

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/done FORCE
	$(hash_inputs)

$(BUILD)/final/dsf_top.odb: $(BUILD)/final/inputs.sha256
	$(FLOW) do-finish do-gds
	cp $(RESULTS)/6_final.def $(BUILD)/final/dsf_top.def
	cp $(RESULTS)/6_final.v $(BUILD)/final/dsf_top.v
	cp $(RESULTS)/6_final.spef $(BUILD)/final/dsf_top.spef
	cp $(RESULTS)/6_final.gds $(BUILD)/final/dsf_top.gds
	FINAL_DEF=$(BUILD)/final/dsf_top.def FINAL_ODB=$@.new openroad -exit -no_init -threads $(THREADS) \
		flow/final_db.tcl > $(BUILD)/final/final_db.log 2>&1 || { tail -20 $(BUILD)/final/final_db.log; exit 1; }
	mv $@.new $@

# ECO revision: urgent row reads
# The patch in eco/ is applied to a copy of the sources. The change is made on the routed base database:
# the patched RTL is synthesised, the base's scan cells and chains are carried into that netlist, and the
# router takes the routed base over to it, with only new gates placed and changed nets routed again.
ECO = build/eco
ECO_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/dsf/eco
ECO_RTL = $(addprefix $(ECO)/src/,$(RTL))

eco-source: $(ECO)/source.done

$(ECO)/source.sha256: $(RTL) tb/dsf_tb.sv eco/urgent_rows.patch FORCE
	$(hash_inputs)

$(ECO)/source.done: $(ECO)/source.sha256
	rm -rf $(ECO)/src $(ECO)/src.new
	mkdir -p $(ECO)/src.new
	cp -r rtl tb $(ECO)/src.new/
	patch -p1 -s -d $(ECO)/src.new < eco/urgent_rows.patch
	mv $(ECO)/src.new $(ECO)/src
	cp $< $@

eco-synth: $(ECO)/synth/dsf_top.v

$(ECO)/synth/inputs.sha256: $(ECO)/source.done constraints/dsf_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(ECO)/synth/dsf_top.v: $(ECO)/synth/inputs.sha256
	rm -rf $(ECO)/synth/stages
	$(SYNTHESIS) $@ $(ECO)/synth/stages constraints/dsf_func.sdc dsf_top $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO)/synth/synth.log; exit 1; }
	grep -A8 '^cells' $(ECO)/synth/synth.log

$(ECO)/golden/inputs.sha256: $(ECO)/synth/dsf_top.v $(BUILD)/final/dsf_top.odb flow/eco_chains.tcl flow/eco_golden.tcl \
		flow/clock_gates.tcl FORCE
	$(hash_inputs)

$(ECO)/golden/dsf_top.v: $(ECO)/golden/inputs.sha256
	ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_CHAINS=$(ECO)/golden/base_chains.txt \
		$(LAYOUT) flow/eco_chains.tcl > $(ECO)/golden/chains.log 2>&1 || { tail -20 $(ECO)/golden/chains.log; exit 1; }
	ECO_SYNTH=$(ECO)/synth/dsf_top.v ECO_CHAINS=$(ECO)/golden/base_chains.txt ECO_GOLDEN=$@.new \
		ECO_GOLDEN_CHAINS=$(ECO)/golden/chains.txt $(LAYOUT) flow/eco_golden.tcl > $(ECO)/golden/golden.log 2>&1 \
		|| { tail -20 $(ECO)/golden/golden.log; exit 1; }
	grep "^eco golden:" $(ECO)/golden/golden.log
	mv $@.new $@

# the ECO's results lie under the base's flow folder, which a new base run empties
$(ECO)/route/inputs.sha256: $(ECO)/golden/dsf_top.v $(BUILD)/final/dsf_top.def flow/eco.tcl flow/cut_resistance.tcl constraints/dsf_func.sdc $(ECO_NETLIST_HOOK) FORCE
	@test -f $(ECO_RESULTS)/5_route.odb || rm -f $@
	$(hash_inputs)

$(ECO)/route/done: $(ECO)/route/inputs.sha256
	mkdir -p $(ECO_RESULTS)
	ECO_BASE_ODB=$(RESULTS)/6_final.odb DSF_SDC=constraints/dsf_func.sdc ECO_GOLDEN=$(ECO)/golden/dsf_top.v ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) \
		ECO_DRC=$(ECO)/route/drc.rpt ECO_SPEF=$(ECO)/route/eco.spef ECO_OUTPUT=$(ECO_RESULTS)/5_route.odb \
		ECO_OUTPUT_SDC=$(ECO_RESULTS)/5_route.sdc \
		FILL_CELLS="$(FILL_CELLS)" $(LAYOUT) flow/eco.tcl > $(ECO)/route/eco.log 2>&1 \
		|| { tail -20 $(ECO)/route/eco.log; exit 1; }
	grep -h "^eco: [a-z0-9]* *[a-z]" $(ECO)/route/eco.log | grep -v "^eco: new"
	cp $< $@

eco-final: $(ECO)/final/dsf_top.odb

$(ECO)/final/inputs.sha256: $(ECO)/route/done FORCE
	@test -f $(ECO_RESULTS)/6_final.odb -a -f $(ECO)/final/dsf_top.sdc || rm -f $@
	$(hash_inputs)

$(ECO)/final/dsf_top.odb: $(ECO)/final/inputs.sha256
	$(FLOW) FLOW_VARIANT=eco do-finish do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO)/final/dsf_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO)/final/dsf_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO)/final/dsf_top.spef
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/final/dsf_top.gds
	cp $(ECO_RESULTS)/6_final.sdc $(ECO)/final/dsf_top.sdc
	cp $(ECO)/golden/chains.txt $(ECO)/final/chains.txt
	FINAL_DEF=$(ECO)/final/dsf_top.def FINAL_ODB=$@.new openroad -exit -no_init -threads $(THREADS) \
		flow/final_db.tcl > $(ECO)/final/final_db.log 2>&1 || { tail -20 $(ECO)/final/final_db.log; exit 1; }
	mv $@.new $@

# Metal-only revision: urgent threshold of one row, urgent flag in STATUS
# Its patch applies on top of the ECO patch, to a copy of its own.
METAL = build/metal
METAL_RTL = $(addprefix $(METAL)/src/,$(RTL))

metal-source: $(METAL)/source.done

$(METAL)/source.sha256: $(RTL) tb/dsf_tb.sv eco/urgent_rows.patch eco/metal_status.patch FORCE
	$(hash_inputs)

$(METAL)/source.done: $(METAL)/source.sha256
	rm -rf $(METAL)/src $(METAL)/src.new
	mkdir -p $(METAL)/src.new
	cp -r rtl tb $(METAL)/src.new/
	patch -p1 -s -d $(METAL)/src.new < eco/urgent_rows.patch
	patch -p1 -s -d $(METAL)/src.new < eco/metal_status.patch
	mv $(METAL)/src.new $(METAL)/src
	cp $< $@

metal-synth: $(METAL)/synth/dsf_top.v

$(METAL)/synth/inputs.sha256: $(METAL)/source.done constraints/dsf_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(METAL)/synth/dsf_top.v: $(METAL)/synth/inputs.sha256
	rm -rf $(METAL)/synth/stages
	$(SYNTHESIS) $@ $(METAL)/synth/stages constraints/dsf_func.sdc dsf_top $(METAL_RTL) > $(METAL)/synth/synth.log 2>&1 \
		|| { tail -20 $(METAL)/synth/synth.log; exit 1; }
	grep -A8 '^cells' $(METAL)/synth/synth.log

# The metal change is made on the ECO revision's final layout by rewiring alone: spare cells and existing
# cells are connected anew, only the nets whose pins change are routed again while every other net is held,
# and the wiring of those nets is spliced into the final DEF. A rule fault beside a held net is cleared by
# a second route in which the nets listed beside it may move.
METAL_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/dsf/metal
METAL_CHECK = FLOW_HOME=$(FLOW_HOME) DSF_SDC=constraints/dsf_func.sdc $(LAYOUT) flow/metal_check.tcl

$(METAL)/route/inputs.sha256: $(ECO)/final/dsf_top.odb flow/metal_map.py flow/metal_route.tcl flow/metal_splice.py \
		flow/metal_check.tcl $(METAL_ROUTE_HOOK) $(METAL_WIRING_HOOK) FORCE
	$(hash_inputs)

$(METAL)/route/done: $(METAL)/route/inputs.sha256
	rm -f $(METAL)/route/*.def $(METAL)/route/free.txt
	python3 flow/metal_map.py $(ECO)/final/dsf_top.def $(SLOW_LIB) $(METAL)/route/edits.txt $(METAL)/route/map.txt
	METAL_INPUT_DEF=$(ECO)/final/dsf_top.def METAL_EDITS=$(METAL)/route/edits.txt METAL_DRC=$(METAL)/route/drc_first.rpt \
		METAL_ROUTED_DEF=$(METAL)/route/routed.def METAL_NETS=$(METAL)/route/nets.txt FLOW_HOME=$(FLOW_HOME) \
		$(LAYOUT) flow/metal_route.tcl > $(METAL)/route/route_first.log 2>&1 \
		|| { grep "^beside " $(METAL)/route/nets.txt | cut -d" " -f2 > $(METAL)/route/free.txt && test -s $(METAL)/route/free.txt \
		&& METAL_FREE=$(METAL)/route/free.txt METAL_INPUT_DEF=$(ECO)/final/dsf_top.def METAL_EDITS=$(METAL)/route/edits.txt \
		METAL_DRC=$(METAL)/route/drc.rpt METAL_ROUTED_DEF=$(METAL)/route/routed.def METAL_NETS=$(METAL)/route/nets.txt \
		FLOW_HOME=$(FLOW_HOME) $(LAYOUT) flow/metal_route.tcl > $(METAL)/route/route.log 2>&1; } \
		|| { tail -20 $(METAL)/route/route*.log; exit 1; }
	python3 flow/metal_splice.py splice --input $(ECO)/final/dsf_top.def --routed $(METAL)/route/routed.def \
		--nets $(METAL)/route/nets.txt --output $(METAL)/route/dsf_top.def
	METAL_CHECK_DEF=$(ECO)/final/dsf_top.def METAL_NETS=$(METAL)/route/nets.txt METAL_CHECK_DRC=$(METAL)/route/check_input.drc \
		METAL_SHAPES=$(METAL)/route/shapes_input.txt METAL_ARRIVALS=$(METAL)/route/arrivals_input.txt \
		METAL_SPEF=$(METAL)/route/input.spef $(METAL_CHECK) > $(METAL)/route/check_input.log 2>&1 \
		|| { tail -20 $(METAL)/route/check_input.log; exit 1; }
	METAL_CHECK_DEF=$(METAL)/route/dsf_top.def METAL_NETS=$(METAL)/route/nets.txt METAL_CHECK_DRC=$(METAL)/route/check.drc \
		METAL_SHAPES=$(METAL)/route/shapes.txt METAL_ARRIVALS=$(METAL)/route/arrivals.txt \
		METAL_SPEF=$(METAL)/route/output.spef $(METAL_CHECK) > $(METAL)/route/check.log 2>&1 \
		|| { tail -20 $(METAL)/route/check.log; exit 1; }
	python3 flow/metal_splice.py compare --input $(ECO)/final/dsf_top.def --output $(METAL)/route/dsf_top.def \
		--nets $(METAL)/route/nets.txt --shapes $(METAL)/route/shapes_input.txt $(METAL)/route/shapes.txt \
		--arrivals $(METAL)/route/arrivals_input.txt $(METAL)/route/arrivals.txt > $(METAL)/route/compare.log \
		|| { tail -20 $(METAL)/route/compare.log; exit 1; }
	head -16 $(METAL)/route/compare.log
	cp $< $@

metal-final: $(METAL)/final/dsf_top.odb

$(METAL)/final/inputs.sha256: $(METAL)/route/done FORCE
	@test -f $(METAL_RESULTS)/6_final.odb || rm -f $@
	$(hash_inputs)

$(METAL)/final/dsf_top.odb: $(METAL)/final/inputs.sha256
	rm -rf $(METAL_RESULTS) $(BUILD)/orfs/logs/ihp-sg13g2/dsf/metal $(BUILD)/orfs/reports/ihp-sg13g2/dsf/metal
	mkdir -p $(METAL_RESULTS) $(METAL)/final
	FINAL_DEF=$(METAL)/route/dsf_top.def FINAL_ODB=$(METAL_RESULTS)/6_1_fill.odb $(LAYOUT) flow/final_db.tcl \
		> $(METAL)/final/fill_db.log 2>&1 || { tail -20 $(METAL)/final/fill_db.log; exit 1; }
	cp $(ECO)/final/dsf_top.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(ECO)/final/dsf_top.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(FLOW) FLOW_VARIANT=metal do-6_final.sdc do-6_report do-gds
	cp $(METAL_RESULTS)/6_final.def $(METAL)/final/dsf_top.def
	cp $(METAL_RESULTS)/6_final.v $(METAL)/final/dsf_top.v
	cp $(METAL_RESULTS)/6_final.spef $(METAL)/final/dsf_top.spef
	cp $(METAL_RESULTS)/6_final.gds $(METAL)/final/dsf_top.gds
	cp $(ECO)/final/chains.txt $(METAL)/final/chains.txt
	FINAL_DEF=$(METAL)/final/dsf_top.def FINAL_ODB=$@.new openroad -exit -no_init -threads $(THREADS) \
		flow/final_db.tcl > $(METAL)/final/final_db.log 2>&1 || { tail -20 $(METAL)/final/final_db.log; exit 1; }
	mv $@.new $@

# Parasitics of each final layout at the slow, typical and fast corners, extracted as the sign-off extracts
# them; the three files come from one run.
TIMER = openroad -exit -no_init -threads 1
DEEP_FINAL = build/deep/final
DEEP_ECO_FINAL = build/deep_eco/final

.PRECIOUS: %_spef.sha256

%_spef.sha256: %.odb flow/corner_spef.tcl flow/cut_resistance.tcl FORCE
	$(hash_inputs)

%_slow.spef %_typ.spef %_fast.spef: %_spef.sha256
	SPEF_ODB=$*.odb SPEF_PREFIX=$* $(TIMER) flow/corner_spef.tcl > $*_spef.log 2>&1 || { tail -20 $*_spef.log; exit 1; }

# Views for the chip: netlist, GDS, the corner parasitics, constraints for each grade and mode at each
# corner, timing models and the abstract with its pins' antenna figures. The models are written with the
# constraints of the grade the layout was built to.
SRAM_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_SCRIPTS = flow/handoff.sh flow/handoff_netlist.tcl flow/handoff_sdc.tcl flow/abstract.tcl flow/pin_antenna.py constraints/dsf_func.sdc \
	constraints/dsf_shift.sdc tools/tools.mk
HANDOFF = HANDOFF_LAYOUT_TOOL="$(LAYOUT)" flow/handoff.sh

$(BUILD)/final/handoff.sha256: $(BUILD)/final/dsf_top_slow.spef $(BUILD)/final/dsf_top.gds $(HANDOFF_SCRIPTS) FORCE
	$(hash_inputs)

$(BUILD)/final/handoff.done: $(BUILD)/final/handoff.sha256
	$(HANDOFF) $(BUILD)/final $(RESULTS)/6_final.odb $(BUILD)/handoff dsf_top $(SRAM_MACRO) "the base revision" 160 \
		133:7.5 160:6.25
	cp $< $@

$(ECO)/final/handoff.sha256: $(ECO)/final/dsf_top_slow.spef $(ECO)/final/dsf_top.gds $(HANDOFF_SCRIPTS) FORCE
	$(hash_inputs)

$(ECO)/final/handoff.done: $(ECO)/final/handoff.sha256
	$(HANDOFF) $(ECO)/final $(ECO_RESULTS)/6_final.odb $(ECO)/handoff dsf_top $(SRAM_MACRO) "the ECO revision" 160 \
		133:7.5 160:6.25
	cp $< $@

$(METAL)/final/handoff.sha256: $(METAL)/final/dsf_top_slow.spef $(METAL)/final/dsf_top.gds $(HANDOFF_SCRIPTS) FORCE
	$(hash_inputs)

$(METAL)/final/handoff.done: $(METAL)/final/handoff.sha256
	$(HANDOFF) $(METAL)/final $(METAL_RESULTS)/6_final.odb $(METAL)/handoff dsf_top $(SRAM_MACRO) "the metal revision" 160 \
		133:7.5 160:6.25
	cp $< $@

$(DEEP_FINAL)/handoff.sha256: $(DEEP_FINAL)/dsf_deep_top_slow.spef $(DEEP_FINAL)/dsf_deep_top.gds $(HANDOFF_SCRIPTS) FORCE
	$(hash_inputs)

$(DEEP_FINAL)/handoff.done: $(DEEP_FINAL)/handoff.sha256
	$(HANDOFF) $(DEEP_FINAL) $(DEEP_RESULTS)/6_final.odb build/deep/handoff dsf_deep_top $(DEEP_MACRO) "the derivative" 133 \
		133:7.5
	cp $< $@

$(DEEP_ECO_FINAL)/handoff.sha256: $(DEEP_ECO_FINAL)/dsf_deep_top_slow.spef $(DEEP_ECO_FINAL)/dsf_deep_top.gds $(HANDOFF_SCRIPTS) FORCE
	$(hash_inputs)

$(DEEP_ECO_FINAL)/handoff.done: $(DEEP_ECO_FINAL)/handoff.sha256
	$(HANDOFF) $(DEEP_ECO_FINAL) $(DEEP_ECO_RESULTS)/6_final.odb build/deep_eco/handoff dsf_deep_top $(DEEP_MACRO) \
		"the derivative's ECO revision" 133 133:7.5
	cp $< $@

HANDOFF_DONE = $(BUILD)/final/handoff.done $(ECO)/final/handoff.done $(METAL)/final/handoff.done $(DEEP_FINAL)/handoff.done \
	$(DEEP_ECO_FINAL)/handoff.done

handoff: $(HANDOFF_DONE)

# The whole sign-off of each revision at both speed grades, at the release bars, and the project's own
# checks of each final netlist and layout and of the hand-off views against the sign-off's reports; every
# part runs, and any failure fails. The two grades of a revision are signed off side by side, the
# revisions one after the other.
SIGNOFF_THREADS = 7
# SIGNOFF_FLAGS=--record writes each configuration's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

define signoff_grades
	signoff run signoff/$(1).toml --release $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1 & \
	grade_133=$$!; \
	signoff run signoff/$(1)_160.toml --release $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/$(1)_160 > build/signoff/$(1)_160.log 2>&1 & \
	grade_160=$$!; \
	wait $$grade_133 || failed "sign-off $(1)"; wait $$grade_160 || failed "sign-off $(1)_160"; \
	tail -n 3 build/signoff/$(1).log build/signoff/$(1)_160.log;
endef

# the derivative and its ECO revision are signed off at their one grade after the three revisions
DEEP_SIGNOFF_THREADS = 14

signoff: $(BUILD)/final/dsf_top.odb $(ECO)/final/dsf_top.odb $(METAL)/final/dsf_top.odb $(METAL)/synth/dsf_top.v \
		$(DEEP_FINAL)/dsf_deep_top.odb build/deep/synth/dsf_deep_top.v $(DEEP_ECO_FINAL)/dsf_deep_top.odb \
		$(BUILD)/final/dsf_top_slow.spef $(ECO)/final/dsf_top_slow.spef $(METAL)/final/dsf_top_slow.spef \
		$(DEEP_FINAL)/dsf_deep_top_slow.spef $(DEEP_ECO_FINAL)/dsf_deep_top_slow.spef $(HANDOFF_DONE)
	mkdir -p build/signoff
	status=0; failures=""; \
	failed() { status=1; failures="$$failures$${failures:+, }$$1"; }; \
	$(call signoff_grades,dsf) \
	WORK=build/tests/scan_shift tests/scan/scan_shift.sh $(BUILD)/final/dsf_top.v $(RESULTS)/chains.txt || failed "scan shift (base)"; \
	WORK=build/tests/four_state tests/xprop/four_state.sh $(BUILD)/final/dsf_top.v || failed "four-state (base)"; \
	LAYOUT_CHECK_DIR=build/layout tests/layout/run.sh $(BUILD)/final || failed "layout (base)"; \
	$(call signoff_grades,dsf_eco) \
	WORK=build/tests/scan_shift_eco tests/scan/scan_shift.sh $(ECO)/final/dsf_top.v $(ECO)/final/chains.txt || failed "scan shift (ECO)"; \
	WORK=build/tests/four_state_eco tests/xprop/four_state.sh $(ECO)/final/dsf_top.v || failed "four-state (ECO)"; \
	LAYOUT_CHECK_DIR=build/layout_eco tests/layout/run.sh $(ECO)/final || failed "layout (ECO)"; \
	python3 tests/layout/grid_frozen.py $(BUILD)/final/dsf_top.def $(ECO)/final/dsf_top.def || failed "frozen grid (ECO)"; \
	$(call signoff_grades,dsf_metal) \
	WORK=build/tests/scan_shift_metal tests/scan/scan_shift.sh $(METAL)/final/dsf_top.v $(METAL)/final/chains.txt || failed "scan shift (metal)"; \
	WORK=build/tests/four_state_metal tests/xprop/four_state.sh $(METAL)/final/dsf_top.v || failed "four-state (metal)"; \
	LAYOUT_CHECK_DIR=build/layout_metal tests/layout/run.sh $(METAL)/final || failed "layout (metal)"; \
	python3 tests/layout/grid_frozen.py $(ECO)/final/dsf_top.def $(METAL)/final/dsf_top.def || failed "frozen grid (metal)"; \
	signoff run signoff/dsf_deep.toml --release $(SIGNOFF_FLAGS) -j $(DEEP_SIGNOFF_THREADS) --out build/signoff/dsf_deep > build/signoff/dsf_deep.log 2>&1 \
		|| failed "sign-off dsf_deep"; \
	tail -n 3 build/signoff/dsf_deep.log; \
	DEEP=1 WORK=build/tests/scan_shift_deep tests/scan/scan_shift.sh $(DEEP_FINAL)/dsf_deep_top.v $(DEEP_FINAL)/chains.txt || failed "scan shift (derivative)"; \
	DEEP=1 WORK=build/tests/four_state_deep tests/xprop/four_state.sh $(DEEP_FINAL)/dsf_deep_top.v || failed "four-state (derivative)"; \
	LAYOUT_DESIGN=dsf_deep_top LAYOUT_MACRO=$(DEEP_MACRO) LAYOUT_CHECK_DIR=build/layout_deep tests/layout/run.sh $(DEEP_FINAL) \
		|| failed "layout (derivative)"; \
	python3 tests/layout/grid_pattern.py $(BUILD)/final/dsf_top.def $(DEEP_FINAL)/dsf_deep_top.def || failed "grid pattern (derivative)"; \
	signoff run signoff/dsf_deep_eco.toml --release $(SIGNOFF_FLAGS) -j $(DEEP_SIGNOFF_THREADS) --out build/signoff/dsf_deep_eco \
		> build/signoff/dsf_deep_eco.log 2>&1 || failed "sign-off dsf_deep_eco"; \
	tail -n 3 build/signoff/dsf_deep_eco.log; \
	DEEP=1 WORK=build/tests/scan_shift_deep_eco tests/scan/scan_shift.sh $(DEEP_ECO_FINAL)/dsf_deep_top.v \
		$(DEEP_ECO_FINAL)/chains.txt || failed "scan shift (derivative ECO)"; \
	DEEP=1 WORK=build/tests/four_state_deep_eco tests/xprop/four_state.sh $(DEEP_ECO_FINAL)/dsf_deep_top.v || failed "four-state (derivative ECO)"; \
	LAYOUT_DESIGN=dsf_deep_top LAYOUT_MACRO=$(DEEP_MACRO) LAYOUT_CHECK_DIR=build/layout_deep_eco tests/layout/run.sh \
		$(DEEP_ECO_FINAL) || failed "layout (derivative ECO)"; \
	python3 tests/layout/grid_frozen.py $(DEEP_FINAL)/dsf_deep_top.def $(DEEP_ECO_FINAL)/dsf_deep_top.def || failed "frozen grid (derivative ECO)"; \
	for layout in $(BUILD)/final/dsf_top $(ECO)/final/dsf_top $(METAL)/final/dsf_top; do \
		python3 tests/layout/power_sources_check.py $$layout.def signoff/dsf_layout.toml || failed "feed points $$layout"; \
	done; \
	for layout in $(DEEP_FINAL)/dsf_deep_top $(DEEP_ECO_FINAL)/dsf_deep_top; do \
		python3 tests/layout/power_sources_check.py $$layout.def signoff/dsf_deep_layout.toml || failed "feed points $$layout"; \
	done; \
	WORK=build/tests/power_sources tests/layout/power_sources_test.sh $(BUILD)/final/dsf_top.def signoff/dsf_layout.toml \
		|| failed "feed-point check test"; \
	for lef in $(BUILD)/handoff/dsf_top.lef $(ECO)/handoff/dsf_top.lef $(METAL)/handoff/dsf_top.lef \
			build/deep/handoff/dsf_deep_top.lef build/deep_eco/handoff/dsf_deep_top.lef; do \
		python3 tests/handoff/lef_antenna.py $$lef || failed "antenna figures $$lef"; \
	done; \
	WORK=build/tests/lef_antenna tests/handoff/lef_antenna_test.sh $(BUILD)/handoff/dsf_top.lef || failed "antenna figures test"; \
	mkdir -p build/handoff_check; \
	FLAT_JOBS=8 tests/handoff/flat_run.sh > build/handoff_check/flat.log 2>&1 || failed "flat hand-off correlation"; \
	grep -h "^FAIL\|negative\|^sessions\|^flat_run" build/handoff_check/flat.log; \
	tests/handoff/model_run.sh > build/handoff_check/model.log 2>&1 || failed "model correlation"; \
	grep -h "^FAIL\|^pass\|negative\|^model_run" build/handoff_check/model.log; \
	if [ $$status = 0 ]; then echo "make signoff: pass"; else echo "make signoff: FAIL in $$failures"; fi; \
	exit $$status

# The list of cells that the routed repair sizes down is made from trial layouts of the three revisions
# and committed; it goes stale, and the base flow stops, once any stage before the routed repair
# changes. The trial is a build with an empty list.
SIZE_DOWN_MARGIN = 1.5
size-down-list: $(BUILD)/final/dsf_top_slow.spef $(ECO)/final/dsf_top_slow.spef $(METAL)/final/dsf_top_slow.spef
	mkdir -p build/size_down
	for revision in base:$(BUILD) eco:$(ECO); do \
		name=$${revision%%:*}; folder=$${revision#*:}; \
		SLACK_DEF=$$folder/final/dsf_top.def SLACK_SPEF=$$folder/final/dsf_top_slow.spef DSF_SDC=constraints/dsf_func.sdc \
		SLACK_OUT=build/size_down/$$name.tsv $(LAYOUT) flow/size_down_slack.tcl > build/size_down/$$name.log 2>&1 \
		|| { tail -20 build/size_down/$$name.log; exit 1; }; \
	done
	SLACK_DEF=$(METAL)/final/dsf_top.def SLACK_SPEF=$(METAL)/final/dsf_top_slow.spef DSF_SDC=constraints/dsf_func.sdc \
		SLACK_OUT=build/size_down/metal.tsv SLACK_LOOP='u_framer.row_urgent$$_DFF_PP0_' SLACK_LOOP_OUT=build/size_down/loop.txt \
		$(LAYOUT) flow/size_down_slack.tcl > build/size_down/metal.log 2>&1 || { tail -20 build/size_down/metal.log; exit 1; }
	python3 runs/size_down.py build/size_down/base.tsv build/size_down/eco.tsv build/size_down/metal.tsv \
		--loop build/size_down/loop.txt --before $(BUILD)/eco/masters.tsv --margin $(SIZE_DOWN_MARGIN) --runs "$(SIZE_DOWN_RUNS)" -o flow/size_down.txt

ci-flow: $(BUILD)/gplace/checks.log $(BUILD)/equivalence/verdict

$(BUILD)/gplace/check_inputs.sha256: $(BUILD)/gplace/done flow/checks.tcl constraints/dsf_func.sdc FORCE
	$(hash_inputs)

# a constraint that matches nothing shows as a warning of the timer, which fails the check too
$(BUILD)/gplace/checks.log: $(BUILD)/gplace/check_inputs.sha256
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/dsf_func.sdc CHECK_DEF=$(BUILD)/gplace/dsf_top.def \
		CHECK_NETLIST=$(BUILD)/gplace/dsf_top.v $(LAYOUT) flow/checks.tcl > $@.new 2>&1 \
		|| { tail -30 $@.new; exit 1; }
	! grep -E 'not found|does nothing|matches nothing' $@.new
	mv $@.new $@
	grep -A3 '^worst slack max' $@

$(BUILD)/equivalence/inputs.sha256: $(BUILD)/gplace/checks.log $(RTL) $(EQUIVALENCE_JOB) FORCE
	$(hash_inputs)

# The RTL ties scan_out low and the stitched netlist drives it from the chains, so the port leaves both
# sides. In the copy of the netlist it becomes a wire that nothing reads.
define DROP_SCAN_OUT
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r'\n\s*scan_out,', '', text, count=1)
text, outputs = re.subn(r'^ output (\[7:0\]) scan_out;', r' wire \1 scan_out;', text, count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit('scan_out not found in the port list and declarations of ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
endef
export DROP_SCAN_OUT

$(BUILD)/equivalence/verdict: $(BUILD)/equivalence/inputs.sha256
	rm -rf $(BUILD)/equivalence/in $@
	mkdir -p $(BUILD)/equivalence/in
	$(REFERENCE) $(BUILD)/equivalence/in/reference.v $(RTL) > $(BUILD)/equivalence/reference.log 2>&1 \
		|| { tail -20 $(BUILD)/equivalence/reference.log; exit 1; }
	python3 -c "$$DROP_SCAN_OUT" $(BUILD)/gplace/dsf_top.v $(BUILD)/equivalence/in/placed.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	cp $(SLOW_LIB) $(MACRO_SLOW_LIB) $(BUILD)/equivalence/in/
	cd $(realpath $(BUILD)/equivalence) && $(EQUIVALENCE) > equivalence.log 2>&1 \
		|| { tail -5 equivalence.log; exit 1; }
	grep Verdict $(BUILD)/equivalence/equivalence.log | tee $@

check-floorplan: $(BUILD)/place/dsf_top.def
	python3 tests/floorplan/check_floorplan.py $< --config flow/config.mk --limits signoff/dsf.limits.toml \
		--chains $(RESULTS)/chains.txt

-include model/murphi/model.mk

# figures of the placed design for runs/runs.csv: slack, area, cells, the arbiter loop and congestion
report: $(BUILD)/place/dsf_top.def
	REPORT_ODB=$(RESULTS)/3_place.odb REPORT_SDC=constraints/dsf_func.sdc REPORT_CONGESTION=$(BUILD)/place/congestion.rpt \
		$(LAYOUT) flow/report.tcl > $(BUILD)/place/report.log 2>&1 || { tail -20 $(BUILD)/place/report.log; exit 1; }
	grep FIGURES $(BUILD)/place/report.log

# the same figures of the routed design, with the extracted parasitics and the tree
report-final: $(BUILD)/final/dsf_top_slow.spef
	REPORT_ODB=$(RESULTS)/6_final.odb REPORT_SDC=constraints/dsf_func.sdc REPORT_TREE=1 REPORT_SPEF=$(BUILD)/final/dsf_top_CORNER.spef \
		$(LAYOUT) flow/report.tcl > $(BUILD)/final/report.log 2>&1 || { tail -20 $(BUILD)/final/report.log; exit 1; }
	grep FIGURES $(BUILD)/final/report.log

# picture of the final layout, drawn by OpenROAD from the DEF
picture: $(BUILD)/final/dsf_top.odb
	cd $(BUILD)/final && PICTURE_DEF=dsf_top.def PICTURE=layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 2 $(CURDIR)/flow/picture.tcl > picture.log 2>&1 || { tail -20 picture.log; exit 1; }
	convert $(BUILD)/final/layout.png -resize 1000x -colors 64 png8:doc/layout.png
