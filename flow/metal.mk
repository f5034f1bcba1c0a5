# revision 3: the metal-only change on the routed final revision, a variant of its own that starts from the
# routed database and ends with the same final report and GDS
METAL_VARIANT = $(FLOW_VARIANT)_metal
METAL_RESULTS = $(FLOW_WORK)/results/asap7/tdf/$(METAL_VARIANT)
METAL_LOGS = $(FLOW_WORK)/logs/asap7/tdf/$(METAL_VARIANT)
METAL_REPORTS = $(FLOW_WORK)/reports/asap7/tdf/$(METAL_VARIANT)
METAL_ORFS = $(ORFS) FLOW_VARIANT=$(METAL_VARIANT)

.PHONY: metal-stage metal-eco metal-route-image

metal-stage: $(METAL_RESULTS)/6_final.def

# the layers that the change may use (metals, vias, and the span that the router is given), the rest held
METAL_METALS = M2,M3,M4
METAL_VIAS = VIA12,VIA23,VIA34
METAL_ROUTE_LAYERS = M2 M4
METAL_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_WIRES = $(TDF_ROOT)/scripts/metal_wires.py --metals $(METAL_METALS) --vias $(METAL_VIAS)
METAL_STAGE_INPUTS = $(TDF_ROOT)/flow/metal_eco.tcl $(TDF_ROOT)/flow/metal_timing.tcl $(TDF_ROOT)/flow/metal_route.tcl \
	$(TDF_ROOT)/flow/metal_finish.tcl $(TDF_ROOT)/scripts/metal_wires.py $(METAL_DRC_SCRIPT) $(TDF_ROOT)/eco/metal/gates.txt

# the stage, in steps that each leave their file: the changed connections on the routed layout (6_0_metal_patched
# .def), the wires that reached moved pins cut (6_0_metal_cut.def), the new connections routed in a scratch session
# on the change's layers alone (6_0_metal_routed.def), spliced into their nets (6_1_metal.def), checked against the
# router's rules, then extracted, timed and saved (6_1_fill.odb) for the final report and the GDS
$(METAL_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(METAL_STAGE_INPUTS)
	rm -rf $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	for suffix in odb sdc spef; do cp $(FLOW_RESULTS)/6_final.$$suffix $(METAL_RESULTS)/6_0_routed.$$suffix || exit 1; done
	cp $(FLOW_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/*.sdc $(METAL_RESULTS)/
	$(METAL_ORFS) run RUN_SCRIPT=$(TDF_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal METAL_GATES=$(TDF_ROOT)/eco/metal/gates.txt
	grep -q "metal netlist change complete" $(METAL_LOGS)/6_0_metal.log
	grep "^metal " $(METAL_LOGS)/6_0_metal.log
	$(METAL_WIRES) cut --patched $(METAL_RESULTS)/6_0_metal_patched.def --change $(METAL_RESULTS)/6_0_metal_change.txt \
		--tech-lef $(METAL_TECH_LEF) --cut-def $(METAL_RESULTS)/6_0_metal_cut.def --tasks $(METAL_RESULTS)/6_0_metal_tasks.txt \
		--report $(METAL_REPORTS)/6_0_metal_cut.txt
	$(METAL_ORFS) run RUN_SCRIPT=$(TDF_ROOT)/flow/metal_route.tcl RUN_LOG_NAME_STEM=6_0_metal_route \
		METAL_CUT_DEF=$(METAL_RESULTS)/6_0_metal_cut.def METAL_TASKS=$(METAL_RESULTS)/6_0_metal_tasks.txt \
		METAL_LAYERS="$(METAL_ROUTE_LAYERS)" METAL_SEED=0 METAL_ROUTED_DEF=$(METAL_RESULTS)/6_0_metal_routed.def
	grep -q "metal route complete" $(METAL_LOGS)/6_0_metal_route.log
	$(METAL_WIRES) splice --cut-def $(METAL_RESULTS)/6_0_metal_cut.def --routed $(METAL_RESULTS)/6_0_metal_routed.def \
		--start $(FLOW_RESULTS)/6_final.def --change $(METAL_RESULTS)/6_0_metal_change.txt \
		--tasks $(METAL_RESULTS)/6_0_metal_tasks.txt --tech-lef $(METAL_TECH_LEF) --output $(METAL_RESULTS)/6_1_metal.def \
		--report $(METAL_REPORTS)/6_0_metal_splice.txt
	$(METAL_ORFS) run RUN_SCRIPT=$(METAL_DRC_SCRIPT) RUN_LOG_NAME_STEM=6_0_metal_drc METAL_DEF=$(METAL_RESULTS)/6_1_metal.def \
		METAL_DRC_REPORT=$(METAL_REPORTS)/6_0_metal_drc.rpt
	grep "^metal wiring" $(METAL_LOGS)/6_0_metal_drc.log
	grep -q "check_drc: 0 violations" $(METAL_LOGS)/6_0_metal_drc.log || \
		{ echo "FAIL the changed layout breaks the router's rules: $(METAL_REPORTS)/6_0_metal_drc.rpt"; exit 1; }
	$(METAL_ORFS) run RUN_SCRIPT=$(TDF_ROOT)/flow/metal_finish.tcl RUN_LOG_NAME_STEM=6_0_metal_finish \
		METAL_DEF=$(METAL_RESULTS)/6_1_metal.def METAL_GATES=$(TDF_ROOT)/eco/metal/gates.txt
	grep -q "metal change complete" $(METAL_LOGS)/6_0_metal_finish.log
	grep "^metal " $(METAL_LOGS)/6_0_metal_finish.log
	$(METAL_ORFS) do-6_report do-gds

# the final revision's routed layout is built first, in its own build folder
metal-eco: $(FINAL_START_DEF)
	$(FINAL_FLOW) metal-stage

# revision 3's own checks, and its outline and pins against the base floorplan
METAL_DIR = build/final/flow/results/asap7/tdf/final_metal
METAL_REPORT_DIR = build/final/flow/reports/asap7/tdf/final_metal
METAL_ROUTED_DEF = $(METAL_DIR)/6_final.def
METAL_ROUTED_NETLIST = $(METAL_DIR)/6_final.v
METAL_CHECKS = build/metal/checks

.PHONY: metal-routed-checks metal-compare

metal-routed-checks:
	$(MAKE) check-slvt SLVT_NETLIST=$(METAL_ROUTED_NETLIST)
	$(MAKE) check-utilization UTILIZATION_DEF=$(METAL_ROUTED_DEF) UTILIZATION_LIMIT=final UTILIZATION_NETLIST=build/final/synth/tdf.v
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_ROUTED_NETLIST) SCAN_CHAINS=$(METAL_DIR)/scan_chains.txt CHECKS_DIR=$(METAL_CHECKS)
	$(MAKE) reset-xcheck-netlist XCHECK_NETLIST=$(METAL_ROUTED_NETLIST) XCHECK_DIR=$(METAL_CHECKS)/xcheck
	$(MAKE) outline-dump OUTLINE_DEF=$(METAL_ROUTED_DEF) CHECKS_DIR=$(METAL_CHECKS)

metal-compare:
	mkdir -p $(METAL_CHECKS)
	{ echo "# written by make metal-compare: scripts/dump_outline.py --compare $(BASE_FLOORPLAN_DEF:$(CURDIR)/%=%) $(METAL_ROUTED_DEF)"; \
	  scripts/dump_outline.py --compare $(BASE_FLOORPLAN_DEF) $(METAL_ROUTED_DEF); } > $(METAL_CHECKS)/base_compare.txt 2>&1; \
	status=$$?; tail -3 $(METAL_CHECKS)/base_compare.txt; exit $$status

# hand-off views of revision 3, each corner's timing view in a session of its own as for the other layouts
METAL_HANDOFF = $(TDF_ROOT)/build/handoff/$(METAL_VARIANT)

.PHONY: metal-views-stage metal-views

metal-views-stage: metal-stage
	cp $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/7_views.odb
	cp $(METAL_RESULTS)/6_final.spef $(METAL_RESULTS)/7_views.spef
	grep -v "^set_driving_cell" $(METAL_RESULTS)/6_final.sdc > $(METAL_RESULTS)/7_views.sdc
	$(METAL_ORFS) CORNERS=slow ABSTRACT_SOURCE=7_views do-generate_abstract
	$(METAL_ORFS) CORNERS=fast ABSTRACT_SOURCE=7_views do-generate_abstract
	rm -rf $(METAL_HANDOFF)
	mkdir -p $(METAL_HANDOFF)
	cp $(METAL_RESULTS)/6_final.gds $(METAL_HANDOFF)/tdf.gds
	cp $(METAL_RESULTS)/tdf.lef $(METAL_HANDOFF)/tdf.lef
	cp $(METAL_RESULTS)/tdf_slow.lib $(METAL_RESULTS)/tdf_fast.lib $(METAL_HANDOFF)/
	cp $(METAL_RESULTS)/6_final.v $(METAL_HANDOFF)/tdf.v
	cp $(METAL_RESULTS)/6_final.spef $(METAL_HANDOFF)/tdf.spef
	$(METAL_ORFS) $(HANDOFF_SDC_RUN) HANDOFF_DIR=$(METAL_HANDOFF) \
		HANDOFF_SDC='tdf_func.sdc tdf_shift.sdc tdf_interfaces.sdc tdf_final_layout.sdc' > /dev/null
	grep -q "hand-off constraints complete" $(METAL_LOGS)/7_views_sdc.log
	grep "^reference \|^written " $(METAL_LOGS)/7_views_sdc.log

metal-views: $(FINAL_START_DEF)
	$(FINAL_FLOW) metal-views-stage

# pictures of the final revision's spare cells and of revision 3's new nets and used spares, with the palette of
# the other pictures
SPARE_IMAGES = build/final/images
METAL_PICTURE = scripts/metal_picture.py --metals $(METAL_METALS) --vias $(METAL_VIAS) --metal-def $(METAL_DIR)/6_1_metal.def \
	--routed $(METAL_DIR)/6_0_metal_routed.def --cut-report $(METAL_REPORT_DIR)/6_0_metal_cut.txt \
	--spares $(METAL_REPORT_DIR)/6_0_metal_spares.txt --tech-lef $(METAL_TECH_LEF) \
	--macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	--output doc/images/tdf_metal_layers.png

.PHONY: spare-images

spare-images:
	mkdir -p $(SPARE_IMAGES)
	$(FLOW_ENV) DEF_FILE=$(FINAL_ROUTED_DEF) IMAGE_FILE=$(SPARE_IMAGES)/tdf_final_spares.png IMAGE_CHANGE=0 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/spares_image.tcl
	$(FLOW_ENV) DEF_FILE=$(METAL_ROUTED_DEF) IMAGE_FILE=$(SPARE_IMAGES)/tdf_metal_change.png IMAGE_CHANGE=1 \
		CORNER_IMAGE_FILE=$(SPARE_IMAGES)/tdf_metal_change_corner.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/spares_image.tcl
	$(METAL_PICTURE)
	for image in final_spares metal_change metal_change_corner; do \
		magick $(SPARE_IMAGES)/tdf_$$image.png +dither -colors 40 -strip PNG8:doc/images/tdf_$$image.png || exit 1; \
	done

# the wire cut and splice on small layouts: a moved pin's wire is cut whole where nothing is left at its ends, a
# good route passes, and a route on a held layer or one that leaves a net open must fail
METAL_WIRES_CASE_DIR = build/checks/metal_wires_case
METAL_CASE_WIRES = scripts/metal_wires.py --metals $(METAL_METALS) --vias $(METAL_VIAS)

.PHONY: metal-wires-case

metal-wires-case:
	rm -rf $(METAL_WIRES_CASE_DIR)
	tests/cases/metal_wires_case.py $(METAL_WIRES_CASE_DIR)
	$(METAL_CASE_WIRES) cut --patched $(METAL_WIRES_CASE_DIR)/patched.def --change $(METAL_WIRES_CASE_DIR)/change.txt \
		--tech-lef $(METAL_TECH_LEF) --cut-def $(METAL_WIRES_CASE_DIR)/cut.def --tasks $(METAL_WIRES_CASE_DIR)/tasks.txt \
		--report $(METAL_WIRES_CASE_DIR)/cut.txt
	grep -x "cut a M2 ( 1000 1000 ) ( 3000 \* )" $(METAL_WIRES_CASE_DIR)/cut.txt
	grep -x "net a task: 2 pieces, 2 lone pins, 0 taps" $(METAL_WIRES_CASE_DIR)/cut.txt
	grep -x "cut on V1: 2 wires and vias, 0.000 um" $(METAL_WIRES_CASE_DIR)/cut.txt
	for routed in good high open; do \
		$(METAL_CASE_WIRES) splice --cut-def $(METAL_WIRES_CASE_DIR)/cut.def --routed $(METAL_WIRES_CASE_DIR)/routed_$$routed.def \
			--start $(METAL_WIRES_CASE_DIR)/start.def --change $(METAL_WIRES_CASE_DIR)/change.txt \
			--tasks $(METAL_WIRES_CASE_DIR)/tasks.txt --tech-lef $(METAL_TECH_LEF) \
			--output $(METAL_WIRES_CASE_DIR)/metal_$$routed.def --report $(METAL_WIRES_CASE_DIR)/splice_$$routed.txt \
			> $(METAL_WIRES_CASE_DIR)/splice_$$routed.log 2>&1; echo $$? > $(METAL_WIRES_CASE_DIR)/splice_$$routed.status; \
	done
	test "$$(cat $(METAL_WIRES_CASE_DIR)/splice_good.status)" = 0
	grep -x "M1 landings of new vias inside pins of their nets: 4 of 4" $(METAL_WIRES_CASE_DIR)/splice_good.txt
	test "$$(cat $(METAL_WIRES_CASE_DIR)/splice_high.status)" = 1
	grep -x "FAIL net b: the route drew M5 ( 3000 4000 ) ( \* 5000 ), outside the change's layers" \
		$(METAL_WIRES_CASE_DIR)/splice_high.log
	test "$$(cat $(METAL_WIRES_CASE_DIR)/splice_open.status)" = 1
	grep -x "FAIL net a is open: its pins lie in 2 pieces" $(METAL_WIRES_CASE_DIR)/splice_open.log
