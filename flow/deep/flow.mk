# The derivative dsf_deep: the base's stages and scripts on its own netlist, outline and build folder,
# at 7.5 ns. Trials go to folders of their own (make DEEP_BUILD=build/deep_92 deep-final).
DEEP_BUILD ?= build/deep
DEEP_TOP = dsf_deep_top
DEEP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("deep/design.json"))["files"]))')
DEEP_RESULTS = $(DEEP_BUILD)/orfs/results/ihp-sg13g2/dsf_deep/base
DEEP_LOGS = $(DEEP_BUILD)/orfs/logs/ihp-sg13g2/dsf_deep/base
DEEP_REPORTS = $(DEEP_BUILD)/orfs/reports/ihp-sg13g2/dsf_deep/base
DEEP_SCRIPTS = $(FLOW_SCRIPTS) flow/deep/config.mk flow/deep/outline.tcl flow/deep/pins.tcl flow/deep/floorplan.tcl

.PHONY: deep-synth deep-floorplan deep-place deep-cts deep-grt deep-route deep-eco deep-final deep-ci-flow \
	deep-check-floorplan deep-report deep-report-final deep-picture deep-size-down-list

deep-synth: $(DEEP_BUILD)/synth/$(DEEP_TOP).v

$(DEEP_BUILD)/synth/inputs.sha256: $(DEEP_RTL) deep/design.json constraints/dsf_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(DEEP_BUILD)/synth/$(DEEP_TOP).v: $(DEEP_BUILD)/synth/inputs.sha256
	rm -rf $(DEEP_BUILD)/synth/stages
	$(DEEP_SYNTHESIS) $@ $(DEEP_BUILD)/synth/stages constraints/dsf_func.sdc $(DEEP_TOP) $(DEEP_RTL) > $(DEEP_BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(DEEP_BUILD)/synth/synth.log; exit 1; }
	grep -A8 '^cells' $(DEEP_BUILD)/synth/synth.log

deep-floorplan: $(DEEP_BUILD)/floorplan/done

$(DEEP_BUILD)/floorplan/inputs.sha256: $(DEEP_BUILD)/synth/$(DEEP_TOP).v $(DEEP_SCRIPTS) constraints/dsf_func.sdc tools/tools.mk FORCE
	$(hash_inputs)

$(DEEP_BUILD)/floorplan/done: $(DEEP_BUILD)/floorplan/inputs.sha256
	rm -rf $(DEEP_BUILD)/orfs
	$(DEEP_FLOW) do-yosys do-1_synth do-floorplan
	cp $< $@

$(DEEP_BUILD)/gplace/inputs.sha256: $(DEEP_BUILD)/floorplan/done flow/spares.tcl flow/scan_stitch.tcl FORCE
	$(hash_inputs)

$(DEEP_BUILD)/gplace/done: $(DEEP_BUILD)/gplace/inputs.sha256
	$(DEEP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

deep-place: $(DEEP_BUILD)/place/$(DEEP_TOP).def

$(DEEP_BUILD)/place/inputs.sha256: $(DEEP_BUILD)/gplace/done flow/place.tcl flow/ties.tcl flow/tie_bound.tcl flow/buffer_trees.tcl \
		flow/tree_size.tcl FORCE
	$(hash_inputs)

$(DEEP_BUILD)/place/$(DEEP_TOP).def: $(DEEP_BUILD)/place/inputs.sha256
	$(DEEP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(DEEP_RESULTS)/3_place.def $@

deep-cts: $(DEEP_BUILD)/cts/done

$(DEEP_BUILD)/cts/inputs.sha256: $(DEEP_BUILD)/place/inputs.sha256 $(DEEP_BUILD)/place/$(DEEP_TOP).def flow/cts_pre.tcl flow/cts.tcl \
		constraints/dsf_func.sdc $(CTS_LEAF_GATES_HOOK) FORCE
	$(hash_inputs)

$(DEEP_BUILD)/cts/done: $(DEEP_BUILD)/cts/inputs.sha256
	$(DEEP_FLOW) do-cts
	grep -h "^clock tree:" $(DEEP_LOGS)/4_1_cts.log
	cp $< $@

deep-grt: $(DEEP_BUILD)/grt/done

$(DEEP_BUILD)/grt/inputs.sha256: $(DEEP_BUILD)/cts/done flow/global_route.tcl FORCE
	$(hash_inputs)

$(DEEP_BUILD)/grt/done: $(DEEP_BUILD)/grt/inputs.sha256
	$(DEEP_FLOW) do-5_1_grt
	grep -h "GRT-9038\|GRT-9011" $(DEEP_LOGS)/5_1_grt.log | tail -2
	grep -c "violation type" $(DEEP_REPORTS)/congestion_post_recover_power.rpt || true
	cp $< $@

deep-route: $(DEEP_BUILD)/route/done

$(DEEP_BUILD)/route/inputs.sha256: $(DEEP_BUILD)/grt/done flow/detail_route.tcl FORCE
	$(hash_inputs)

$(DEEP_BUILD)/route/done: $(DEEP_BUILD)/route/inputs.sha256
	$(DEEP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# routed repair, as the base's, with the derivative's own (empty) list of cells to size down
deep-eco: $(DEEP_BUILD)/eco/done

$(DEEP_BUILD)/eco/inputs.sha256: $(DEEP_BUILD)/route/done flow/eco_electrical.tcl flow/cut_resistance.tcl flow/tree_size.tcl \
		flow/size_down.tcl flow/deep/size_down.txt flow/deep/patches.txt constraints/dsf_func.sdc FORCE
	$(hash_inputs)

$(DEEP_BUILD)/eco/done: $(DEEP_BUILD)/eco/inputs.sha256
	ECO_INPUT=$(DEEP_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(DEEP_RESULTS)/5_route.odb ECO_SPEF=$(DEEP_BUILD)/eco/eco.spef \
		ECO_MASTERS=$(DEEP_BUILD)/eco/masters.tsv \
		ECO_DRC=$(DEEP_BUILD)/eco/drc.rpt ECO_SIZE_DOWN=flow/deep/size_down.txt ECO_PATCHES=flow/deep/patches.txt \
		DSF_SDC=constraints/dsf_func.sdc \
		FILL_CELLS="$(FILL_CELLS)" $(DEEP_LAYOUT) flow/eco_electrical.tcl > $(DEEP_BUILD)/eco/eco.log 2>&1 \
		|| { tail -20 $(DEEP_BUILD)/eco/eco.log; exit 1; }
	grep -h "^eco:\|Number of violations\|^worst slack" $(DEEP_BUILD)/eco/eco.log | tail -5
	cp $< $@

deep-final: $(DEEP_BUILD)/final/$(DEEP_TOP).odb

$(DEEP_BUILD)/final/inputs.sha256: $(DEEP_BUILD)/eco/done FORCE
	$(hash_inputs)

$(DEEP_BUILD)/final/$(DEEP_TOP).odb: $(DEEP_BUILD)/final/inputs.sha256
	$(DEEP_FLOW) do-finish do-gds
	cp $(DEEP_RESULTS)/6_final.def $(DEEP_BUILD)/final/$(DEEP_TOP).def
	cp $(DEEP_RESULTS)/6_final.v $(DEEP_BUILD)/final/$(DEEP_TOP).v
	cp $(DEEP_RESULTS)/6_final.spef $(DEEP_BUILD)/final/$(DEEP_TOP).spef
	cp $(DEEP_RESULTS)/6_final.gds $(DEEP_BUILD)/final/$(DEEP_TOP).gds
	cp $(DEEP_RESULTS)/chains.txt $(DEEP_BUILD)/final/chains.txt
	FINAL_DEF=$(DEEP_BUILD)/final/$(DEEP_TOP).def FINAL_ODB=$@.new DSF_MACRO=$(DEEP_MACRO) openroad -exit -no_init \
		-threads $(DEEP_THREADS) flow/final_db.tcl > $(DEEP_BUILD)/final/final_db.log 2>&1 \
		|| { tail -20 $(DEEP_BUILD)/final/final_db.log; exit 1; }
	mv $@.new $@

deep-ci-flow: $(DEEP_BUILD)/gplace/checks.log $(DEEP_BUILD)/equivalence/verdict

$(DEEP_BUILD)/gplace/check_inputs.sha256: $(DEEP_BUILD)/gplace/done flow/checks.tcl constraints/dsf_func.sdc FORCE
	$(hash_inputs)

$(DEEP_BUILD)/gplace/checks.log: $(DEEP_BUILD)/gplace/check_inputs.sha256
	CHECK_ODB=$(DEEP_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/dsf_func.sdc CHECK_DEF=$(DEEP_BUILD)/gplace/$(DEEP_TOP).def \
		CHECK_NETLIST=$(DEEP_BUILD)/gplace/$(DEEP_TOP).v $(DEEP_LAYOUT) flow/checks.tcl > $@.new 2>&1 \
		|| { tail -30 $@.new; exit 1; }
	! grep -E 'not found|does nothing|matches nothing' $@.new
	mv $@.new $@
	grep -A3 '^worst slack max' $@

$(DEEP_BUILD)/equivalence/inputs.sha256: $(DEEP_BUILD)/gplace/checks.log $(DEEP_RTL) $(DEEP_EQUIVALENCE_JOB) FORCE
	$(hash_inputs)

# the scan_out port leaves both sides, as in the base's check
$(DEEP_BUILD)/equivalence/verdict: $(DEEP_BUILD)/equivalence/inputs.sha256
	rm -rf $(DEEP_BUILD)/equivalence/in $@
	mkdir -p $(DEEP_BUILD)/equivalence/in
	$(DEEP_REFERENCE) $(DEEP_BUILD)/equivalence/in/reference.v $(DEEP_RTL) > $(DEEP_BUILD)/equivalence/reference.log 2>&1 \
		|| { tail -20 $(DEEP_BUILD)/equivalence/reference.log; exit 1; }
	python3 -c "$$DROP_SCAN_OUT" $(DEEP_BUILD)/gplace/$(DEEP_TOP).v $(DEEP_BUILD)/equivalence/in/placed.v
	cp -r $(DEEP_BUILD)/synth/stages $(DEEP_BUILD)/equivalence/in/stages
	cp $(SLOW_LIB) $(PLATFORM_DIR)/lib/$(DEEP_MACRO)_slow_1p08V_125C.lib $(DEEP_BUILD)/equivalence/in/
	cd $(realpath $(DEEP_BUILD)/equivalence) && $(DEEP_EQUIVALENCE) > equivalence.log 2>&1 \
		|| { tail -5 equivalence.log; exit 1; }
	grep Verdict $(DEEP_BUILD)/equivalence/equivalence.log | tee $@

deep-check-floorplan: $(DEEP_BUILD)/place/$(DEEP_TOP).def
	python3 tests/floorplan/check_floorplan.py $< --config flow/deep/config.mk --limits signoff/dsf_deep.limits.toml \
		--macro $(DEEP_MACRO) --chains $(DEEP_RESULTS)/chains.txt

deep-report: $(DEEP_BUILD)/place/$(DEEP_TOP).def
	REPORT_ODB=$(DEEP_RESULTS)/3_place.odb REPORT_SDC=constraints/dsf_func.sdc REPORT_CONGESTION=$(DEEP_BUILD)/place/congestion.rpt \
		$(DEEP_LAYOUT) flow/report.tcl > $(DEEP_BUILD)/place/report.log 2>&1 || { tail -20 $(DEEP_BUILD)/place/report.log; exit 1; }
	grep FIGURES $(DEEP_BUILD)/place/report.log

deep-report-final: $(DEEP_BUILD)/final/$(DEEP_TOP)_slow.spef
	REPORT_ODB=$(DEEP_RESULTS)/6_final.odb REPORT_SDC=constraints/dsf_func.sdc REPORT_TREE=1 \
		REPORT_SPEF=$(DEEP_BUILD)/final/$(DEEP_TOP)_CORNER.spef $(DEEP_LAYOUT) flow/report.tcl > $(DEEP_BUILD)/final/report.log 2>&1 \
		|| { tail -20 $(DEEP_BUILD)/final/report.log; exit 1; }
	grep FIGURES $(DEEP_BUILD)/final/report.log

deep-picture: $(DEEP_BUILD)/final/$(DEEP_TOP).odb
	cd $(DEEP_BUILD)/final && PICTURE_DEF=$(DEEP_TOP).def PICTURE=layout.png DSF_MACRO=$(DEEP_MACRO) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 2 $(CURDIR)/flow/picture.tcl > picture.log 2>&1 || { tail -20 picture.log; exit 1; }
	convert $(DEEP_BUILD)/final/layout.png -resize 1000x -colors 64 png8:doc/layout_deep.png

# ECO revision of the derivative: the base ECO's patch on a copy of the derivative's sources, made on
# the derivative's routed database (build/deep) with its own build folder
DEEP_ECO = build/deep_eco
DEEP_ECO_RTL = $(addprefix $(DEEP_ECO)/src/,$(DEEP_RTL))

.PHONY: deep-eco-source deep-eco-synth

deep-eco-source: $(DEEP_ECO)/source.done

$(DEEP_ECO)/source.sha256: $(DEEP_RTL) tb/dsf_tb.sv eco/urgent_rows.patch FORCE
	$(hash_inputs)

$(DEEP_ECO)/source.done: $(DEEP_ECO)/source.sha256
	rm -rf $(DEEP_ECO)/src $(DEEP_ECO)/src.new
	mkdir -p $(DEEP_ECO)/src.new
	cp -r rtl tb $(DEEP_ECO)/src.new/
	patch -p1 -s -d $(DEEP_ECO)/src.new < eco/urgent_rows.patch
	mv $(DEEP_ECO)/src.new $(DEEP_ECO)/src
	cp $< $@

deep-eco-synth: $(DEEP_ECO)/synth/$(DEEP_TOP).v

$(DEEP_ECO)/synth/inputs.sha256: $(DEEP_ECO)/source.done deep/design.json constraints/dsf_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(DEEP_ECO)/synth/$(DEEP_TOP).v: $(DEEP_ECO)/synth/inputs.sha256
	rm -rf $(DEEP_ECO)/synth/stages
	$(DEEP_SYNTHESIS) $@ $(DEEP_ECO)/synth/stages constraints/dsf_func.sdc $(DEEP_TOP) $(DEEP_ECO_RTL) \
		> $(DEEP_ECO)/synth/synth.log 2>&1 || { tail -20 $(DEEP_ECO)/synth/synth.log; exit 1; }
	grep -A8 '^cells' $(DEEP_ECO)/synth/synth.log

# golden netlist: the derivative's scan flops and chains carried into the ECO's netlist; the flag joins
# a chain beside the registers it reaches, since it is placed among its arbiter loads
DEEP_ECO_RESULTS = $(DEEP_BUILD)/orfs/results/ihp-sg13g2/dsf_deep/eco
DEEP_ECO_LAYOUT = ECO_TOP=$(DEEP_TOP) ECO_PREFIX=u_dsf. $(DEEP_LAYOUT)

.PHONY: deep-eco-golden deep-eco-route deep-eco-final deep-eco-picture

deep-eco-golden: $(DEEP_ECO)/golden/$(DEEP_TOP).v

$(DEEP_ECO)/golden/inputs.sha256: $(DEEP_ECO)/synth/$(DEEP_TOP).v $(DEEP_BUILD)/final/$(DEEP_TOP).odb flow/eco_chains.tcl \
		flow/eco_golden.tcl flow/clock_gates.tcl FORCE
	$(hash_inputs)

$(DEEP_ECO)/golden/$(DEEP_TOP).v: $(DEEP_ECO)/golden/inputs.sha256
	ECO_BASE_ODB=$(DEEP_RESULTS)/6_final.odb ECO_CHAINS=$(DEEP_ECO)/golden/base_chains.txt \
		$(DEEP_ECO_LAYOUT) flow/eco_chains.tcl > $(DEEP_ECO)/golden/chains.log 2>&1 \
		|| { tail -20 $(DEEP_ECO)/golden/chains.log; exit 1; }
	ECO_SYNTH=$(DEEP_ECO)/synth/$(DEEP_TOP).v ECO_CHAINS=$(DEEP_ECO)/golden/base_chains.txt ECO_GOLDEN=$@.new \
		ECO_GOLDEN_CHAINS=$(DEEP_ECO)/golden/chains.txt ECO_CHAIN_NEIGHBOUR=loads $(DEEP_ECO_LAYOUT) flow/eco_golden.tcl \
		> $(DEEP_ECO)/golden/golden.log 2>&1 || { tail -20 $(DEEP_ECO)/golden/golden.log; exit 1; }
	grep "^eco golden:" $(DEEP_ECO)/golden/golden.log
	mv $@.new $@

# the ECO's results lie under the derivative's flow folder, which a new derivative run empties
deep-eco-route: $(DEEP_ECO)/route/done

$(DEEP_ECO)/route/inputs.sha256: $(DEEP_ECO)/golden/$(DEEP_TOP).v $(DEEP_BUILD)/final/$(DEEP_TOP).def flow/eco.tcl \
		flow/cut_resistance.tcl constraints/dsf_func.sdc $(ECO_NETLIST_HOOK) FORCE
	@test -f $(DEEP_ECO_RESULTS)/5_route.odb || rm -f $@
	$(hash_inputs)

$(DEEP_ECO)/route/done: $(DEEP_ECO)/route/inputs.sha256
	mkdir -p $(DEEP_ECO_RESULTS)
	ECO_BASE_ODB=$(DEEP_RESULTS)/6_final.odb DSF_SDC=constraints/dsf_func.sdc ECO_GOLDEN=$(DEEP_ECO)/golden/$(DEEP_TOP).v \
		ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) ECO_DRC=$(DEEP_ECO)/route/drc.rpt ECO_SPEF=$(DEEP_ECO)/route/eco.spef \
		ECO_OUTPUT=$(DEEP_ECO_RESULTS)/5_route.odb ECO_OUTPUT_SDC=$(DEEP_ECO_RESULTS)/5_route.sdc FILL_CELLS="$(FILL_CELLS)" \
		$(DEEP_ECO_LAYOUT) flow/eco.tcl > $(DEEP_ECO)/route/eco.log 2>&1 || { tail -20 $(DEEP_ECO)/route/eco.log; exit 1; }
	grep -h "^eco: [a-z0-9_]* *[a-z]" $(DEEP_ECO)/route/eco.log | grep -v "^eco: new\|^eco: [a-z_]* \(adds\|resizes\|moves\) "
	cp $< $@

deep-eco-final: $(DEEP_ECO)/final/$(DEEP_TOP).odb

$(DEEP_ECO)/final/inputs.sha256: $(DEEP_ECO)/route/done FORCE
	@test -f $(DEEP_ECO_RESULTS)/6_final.odb -a -f $(DEEP_ECO)/final/$(DEEP_TOP).sdc || rm -f $@
	$(hash_inputs)

$(DEEP_ECO)/final/$(DEEP_TOP).odb: $(DEEP_ECO)/final/inputs.sha256
	$(DEEP_FLOW) FLOW_VARIANT=eco do-finish do-gds
	cp $(DEEP_ECO_RESULTS)/6_final.def $(DEEP_ECO)/final/$(DEEP_TOP).def
	cp $(DEEP_ECO_RESULTS)/6_final.v $(DEEP_ECO)/final/$(DEEP_TOP).v
	cp $(DEEP_ECO_RESULTS)/6_final.spef $(DEEP_ECO)/final/$(DEEP_TOP).spef
	cp $(DEEP_ECO_RESULTS)/6_final.gds $(DEEP_ECO)/final/$(DEEP_TOP).gds
	cp $(DEEP_ECO_RESULTS)/6_final.sdc $(DEEP_ECO)/final/$(DEEP_TOP).sdc
	cp $(DEEP_ECO)/golden/chains.txt $(DEEP_ECO)/final/chains.txt
	FINAL_DEF=$(DEEP_ECO)/final/$(DEEP_TOP).def FINAL_ODB=$@.new DSF_MACRO=$(DEEP_MACRO) openroad -exit -no_init \
		-threads $(DEEP_THREADS) flow/final_db.tcl > $(DEEP_ECO)/final/final_db.log 2>&1 \
		|| { tail -20 $(DEEP_ECO)/final/final_db.log; exit 1; }
	mv $@.new $@

deep-eco-picture: $(DEEP_ECO)/final/$(DEEP_TOP).odb
	cd $(DEEP_ECO)/final && PICTURE_DEF=$(DEEP_TOP).def PICTURE=layout.png DSF_MACRO=$(DEEP_MACRO) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 2 $(CURDIR)/flow/picture.tcl > picture.log 2>&1 || { tail -20 picture.log; exit 1; }
	convert $(DEEP_ECO)/final/layout.png -resize 1000x -colors 64 png8:doc/layout_deep_eco.png

# The derivative's list of cells to size down, from a trial of the derivative and its ECO revision built
# with an empty list, at the derivative's period (make DEEP_BUILD=... DEEP_ECO=... deep-size-down-list).
# Its margin of 1.0 ns only chooses the cells to try: the size-down step keeps 1.2 ns of slack for each
# cell it sizes, at its own point before the wires are routed again, where slacks differ from the
# trial's final ones. At 1.5 ns the derivative's cells filled its core to 56.28% (run 126).
DEEP_SIZE_DOWN_MARGIN = 1.0
deep-size-down-list: $(DEEP_BUILD)/final/$(DEEP_TOP)_slow.spef $(DEEP_ECO)/final/$(DEEP_TOP)_slow.spef
	mkdir -p build/size_down_deep
	for revision in deep:$(DEEP_BUILD) deep_eco:$(DEEP_ECO); do \
		name=$${revision%%:*}; folder=$${revision#*:}; \
		SLACK_DEF=$$folder/final/$(DEEP_TOP).def SLACK_SPEF=$$folder/final/$(DEEP_TOP)_slow.spef DSF_SDC=constraints/dsf_func.sdc \
		SLACK_OUT=build/size_down_deep/$$name.tsv $(DEEP_LAYOUT) flow/size_down_slack.tcl > build/size_down_deep/$$name.log 2>&1 \
		|| { tail -20 build/size_down_deep/$$name.log; exit 1; }; \
	done
	python3 runs/size_down.py build/size_down_deep/deep.tsv build/size_down_deep/deep_eco.tsv \
		--before $(DEEP_BUILD)/eco/masters.tsv --margin $(DEEP_SIZE_DOWN_MARGIN) --runs "$(SIZE_DOWN_RUNS)" -o flow/deep/size_down.txt
