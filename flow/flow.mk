TDF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(TDF_ROOT)/tools/flow_tools.mk

export TDF_NETLIST ?= $(TDF_ROOT)/build/synth/tdf.v
export TDF_SDC ?= $(TDF_ROOT)/build/synth/tdf.sdc

FLOW_WORK ?= $(TDF_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tdf/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/tdf/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/tdf/$(FLOW_VARIANT)
OPENROAD ?= openroad

# scan twins must stay usable for sizing, and DFFHQx4 has none
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx*DC*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TDF_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# the clock tree hook reads the constraints again once the tree is built
export TDF_LAYOUT_SDC = $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs floorplan place place-def place-netlist place-image place-report check-floorplan check-floorplan-case place-early clean-flow
.PHONY: cts global-route route final gds route-def route-netlist route-report route-image

# a new netlist or SDC restarts the flow from its first database
$(FLOW_RESULTS)/1_2_yosys.v: $(TDF_NETLIST)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	cp $< $@

# constraints may source files that lie beside them
$(FLOW_RESULTS)/1_2_yosys.sdc: $(wildcard $(dir $(TDF_SDC))*.sdc)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	cp $(dir $(TDF_SDC))*.sdc $(@D)
	cp $(TDF_SDC) $@

flow-inputs: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: flow-inputs
	$(ORFS) floorplan

place: flow-inputs
	$(ORFS) place

place-def: $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/3_place.def: place
	if [ ! -f $@ ] || [ $(FLOW_RESULTS)/3_place.odb -nt $@ ]; then \
		ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$@ \
		$(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(TDF_ROOT)/flow/write_def.tcl; \
	fi

place-netlist: $(FLOW_RESULTS)/3_place.v

$(FLOW_RESULTS)/3_place.v: place
	if [ ! -f $@ ] || [ $(FLOW_RESULTS)/3_place.odb -nt $@ ]; then \
		ODB_FILE=$(FLOW_RESULTS)/3_place.odb VERILOG_FILE=$@ \
		$(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(TDF_ROOT)/flow/write_netlist.tcl; \
	fi

place-image: $(FLOW_WORK)/tdf_place.png

$(FLOW_WORK)/tdf_place.png: $(FLOW_RESULTS)/3_place.def
	$(FLOW_ENV) DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init $(TDF_ROOT)/flow/layout_image.tcl

place-report: place
	$(ORFS) run RUN_SCRIPT=$(TDF_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report
	grep -q "placed report complete" $(FLOW_LOGS)/3_report.log

# the check compares the layout with the settings as the flow resolves them for the variant
FLOW_SETTINGS_FILE = $(FLOW_LOGS)/flow_settings.mk

check-floorplan: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(FLOW_LOGS)
	$(MAKE) -s --no-print-directory -f $(TDF_ROOT)/flow/settings.mk FLOW_VARIANT=$(FLOW_VARIANT) \
		TDF_FLOORPLAN_DEF=$(TDF_FLOORPLAN_DEF) print-settings > $(FLOW_SETTINGS_FILE)
	$(FLOW_ENV) DEF_FILE=$< SETTINGS_FILE=$(FLOW_SETTINGS_FILE) $(OPENROAD_EXE) -exit -no_init \
		$(TDF_ROOT)/scripts/check_floorplan.tcl

# the moved pin must be caught, and by the pin checks
check-floorplan-case: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(FLOW_LOGS)
	$(MAKE) -s --no-print-directory -f $(TDF_ROOT)/flow/settings.mk FLOW_VARIANT=$(FLOW_VARIANT) \
		TDF_FLOORPLAN_DEF=$(TDF_FLOORPLAN_DEF) print-settings > $(FLOW_SETTINGS_FILE)
	$(FLOW_ENV) DEF_FILE=$< SETTINGS_FILE=$(FLOW_SETTINGS_FILE) EDIT_FILE=$(TDF_ROOT)/tests/cases/floorplan_moved_pin.tcl \
		$(OPENROAD_EXE) -exit -no_init $(TDF_ROOT)/scripts/check_floorplan.tcl \
		> $(FLOW_LOGS)/check_floorplan_case.log 2>&1; test $$? -eq 1
	grep -q "FAIL pin hdr_data\[8\]" $(FLOW_LOGS)/check_floorplan_case.log

place-early: $(FLOW_RESULTS)/3_place.def
	cd $(TDF_ROOT) && signoff run signoff/tdf.toml --early $<

# each stage starts from the database of the one before
cts: flow-inputs
	$(ORFS) cts

global-route: flow-inputs
	$(ORFS) grt

route: flow-inputs
	$(ORFS) route

final: flow-inputs
	$(ORFS) finish

gds: final

route-def: final

route-netlist: final

route-image: $(FLOW_WORK)/tdf_route.png

$(FLOW_WORK)/tdf_route.png: $(FLOW_RESULTS)/6_final.def
	$(FLOW_ENV) DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init $(TDF_ROOT)/flow/layout_image.tcl

route-report: final
	$(ORFS) run RUN_SCRIPT=$(TDF_ROOT)/flow/report_route.tcl RUN_LOG_NAME_STEM=6_route_report
	grep -q "routed report complete" $(FLOW_LOGS)/6_route_report.log

# worst paths by class at a stage, with that stage's wires
CLASS_STAGE ?= 5_1_grt
CLASS_PARASITICS ?= global_routing

.PHONY: class-report

class-report: flow-inputs
	$(ORFS) run RUN_SCRIPT=$(TDF_ROOT)/flow/report_classes.tcl RUN_LOG_NAME_STEM=$(CLASS_STAGE)_classes \
		CLASS_STAGE=$(CLASS_STAGE) CLASS_PARASITICS=$(CLASS_PARASITICS)
	grep -q "class report complete" $(FLOW_LOGS)/$(CLASS_STAGE)_classes.log
	grep "^class\|FAIL" $(FLOW_LOGS)/$(CLASS_STAGE)_classes.log

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# post-route repair: timing repair on the routed database with incremental routing, as a variant of its own that
# starts from the routed layout and ends with the same final report and GDS
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/tdf/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/tdf/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco eco-report eco-class-report

eco: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final.odb $(TDF_ROOT)/flow/eco_repair.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	for suffix in odb sdc spef; do cp $(FLOW_RESULTS)/6_final.$$suffix $(ECO_RESULTS)/6_0_routed.$$suffix || exit 1; done
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/*.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(TDF_ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco
	grep -q "eco repair complete" $(ECO_LOGS)/6_0_eco.log
	grep "^eco " $(ECO_LOGS)/6_0_eco.log
	$(ECO_ORFS) do-6_report do-gds

$(FLOW_RESULTS)/6_final.odb: flow-inputs
	$(ORFS) finish

# the post-route repair may change at most 100 cells, counted from the stage's own line
ECO_CELL_LOG ?= $(ECO_LOGS)/6_0_eco.log
ECO_CELL_LIMIT = 100

.PHONY: eco-cell-check

eco-cell-check:
	@line=$$(grep "^eco changed [0-9]* cells" $(ECO_CELL_LOG)) || { echo "FAIL no count of changed cells in $(ECO_CELL_LOG)"; exit 1; }; \
	echo "$$line"; \
	count=$$(echo "$$line" | awk '{print $$3}'); \
	if [ "$$count" -gt $(ECO_CELL_LIMIT) ]; then echo "FAIL the post-route repair changed $$count cells, over $(ECO_CELL_LIMIT)"; exit 1; fi; \
	echo "post-route repair: $$count cells changed, at most $(ECO_CELL_LIMIT)"

eco-class-report: eco
	$(ECO_ORFS) run RUN_SCRIPT=$(TDF_ROOT)/flow/report_classes.tcl RUN_LOG_NAME_STEM=6_final_classes \
		CLASS_STAGE=6_final CLASS_PARASITICS=spef
	grep -q "class report complete" $(ECO_LOGS)/6_final_classes.log
	grep "^class\|FAIL" $(ECO_LOGS)/6_final_classes.log

eco-report: eco
	$(ECO_ORFS) run RUN_SCRIPT=$(TDF_ROOT)/flow/report_route.tcl RUN_LOG_NAME_STEM=6_route_report
	grep -q "routed report complete" $(ECO_LOGS)/6_route_report.log

# hand-off views; each corner's timing view is written in a session of its own, since a session
# with both corners loaded gives the fast view the slow clock-to-output
HANDOFF = $(TDF_ROOT)/build/handoff/$(FLOW_VARIANT)
# the constraints of the level: its two modes, the main one first, the port budgets that they share and its layout
# constraints
HANDOFF_SDC ?= tdf_func.sdc tdf_shift.sdc tdf_interfaces.sdc tdf_layout.sdc

# the port budget helper lies outside the project and picks its reference pin among the registers of the session
# that loads it, which in a chip are the chip's; so the main mode is read on the routed layout as sign-off reads
# it, in the open timer that sign-off runs (the flow's own picks its pin otherwise), and the shared budgets are
# written with the clock and pin that the helper gave
HANDOFF_SDC_RUN = OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(TDF_ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc \
	HANDOFF_SDC_SOURCE=$(TDF_ROOT)/constraints

.PHONY: views

# the views come from a copy of the final stage whose constraints drop the driving cells, which name the slow
# library and would count a port driver into every arc
views: final
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/7_views.odb
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/7_views.spef
	grep -v "^set_driving_cell" $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/7_views.sdc
	$(ORFS) CORNERS=slow ABSTRACT_SOURCE=7_views do-generate_abstract
	$(ORFS) CORNERS=fast ABSTRACT_SOURCE=7_views do-generate_abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/tdf.gds
	cp $(FLOW_RESULTS)/tdf.lef $(HANDOFF)/tdf.lef
	cp $(FLOW_RESULTS)/tdf_slow.lib $(FLOW_RESULTS)/tdf_fast.lib $(HANDOFF)/
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/tdf.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/tdf.spef
	$(ORFS) $(HANDOFF_SDC_RUN) HANDOFF_SDC='$(HANDOFF_SDC)' HANDOFF_DIR=$(HANDOFF) > /dev/null
	grep -q "hand-off constraints complete" $(FLOW_LOGS)/7_views_sdc.log
	grep "^reference \|^written " $(FLOW_LOGS)/7_views_sdc.log

# the same views of the post-route repair's layout, with the constraints of the level's revision
ECO_HANDOFF = $(TDF_ROOT)/build/handoff/$(FLOW_VARIANT)
ECO_HANDOFF_SDC ?= tdf_fast_func.sdc tdf_fast_interfaces.sdc tdf_fast_layout.sdc tdf_fast_shift.sdc

.PHONY: eco-views

eco-views: eco
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/7_views.odb
	cp $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/7_views.spef
	grep -v "^set_driving_cell" $(ECO_RESULTS)/6_final.sdc > $(ECO_RESULTS)/7_views.sdc
	$(ECO_ORFS) CORNERS=slow ABSTRACT_SOURCE=7_views do-generate_abstract
	$(ECO_ORFS) CORNERS=fast ABSTRACT_SOURCE=7_views do-generate_abstract
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_HANDOFF)/tdf.gds
	cp $(ECO_RESULTS)/tdf.lef $(ECO_HANDOFF)/tdf.lef
	cp $(ECO_RESULTS)/tdf_slow.lib $(ECO_RESULTS)/tdf_fast.lib $(ECO_HANDOFF)/
	cp $(ECO_RESULTS)/6_final.v $(ECO_HANDOFF)/tdf.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_HANDOFF)/tdf.spef
	$(ECO_ORFS) $(HANDOFF_SDC_RUN) HANDOFF_SDC='$(ECO_HANDOFF_SDC)' HANDOFF_DIR=$(ECO_HANDOFF) > /dev/null
	grep -q "hand-off constraints complete" $(ECO_LOGS)/7_views_sdc.log
	grep "^reference \|^written " $(ECO_LOGS)/7_views_sdc.log

# the base floorplan database, which the final revision starts from
BASE_RESULTS = $(TDF_ROOT)/build/flow/results/asap7/tdf/base
BASE_FLOORPLAN_DEF = $(BASE_RESULTS)/2_floorplan.def

.PHONY: floorplan-def

floorplan-def: $(BASE_FLOORPLAN_DEF)

$(BASE_FLOORPLAN_DEF): $(BASE_RESULTS)/2_floorplan.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(TDF_ROOT)/flow/write_def.tcl

$(BASE_RESULTS)/2_floorplan.odb:
	$(MAKE) -C $(TDF_ROOT) floorplan FLOW_WORK=$(TDF_ROOT)/build/flow FLOW_VARIANT=base

# the final revision's layout: its own netlist in the base outline, pins and macro places
FINAL_START_DEF = $(TDF_ROOT)/build/final/floorplan_start.def

$(FINAL_START_DEF): $(BASE_FLOORPLAN_DEF) $(TDF_ROOT)/scripts/floorplan_def.py
	mkdir -p $(@D)
	$(TDF_ROOT)/scripts/floorplan_def.py $< --macro fakeram7_64x256 --macro fakeram_256x128 -o $@

FINAL_FLOW = $(MAKE) --no-print-directory -C $(TDF_ROOT) -f $(TDF_ROOT)/Makefile \
	FLOW_WORK=$(TDF_ROOT)/build/final/flow FLOW_VARIANT=final \
	TDF_NETLIST=$(TDF_ROOT)/build/final/synth/tdf.v TDF_SDC=$(TDF_ROOT)/build/final/synth/tdf.sdc \
	TDF_FLOORPLAN_DEF=$(FINAL_START_DEF) HANDOFF_SDC='tdf_func.sdc tdf_shift.sdc tdf_interfaces.sdc tdf_final_layout.sdc'

FINAL_TARGETS = floorplan place place-def global-route route final route-def route-netlist route-image route-report views

.PHONY: $(addprefix final-,$(FINAL_TARGETS))

$(addprefix final-,$(FINAL_TARGETS)): $(FINAL_START_DEF)
	$(FINAL_FLOW) $(patsubst final-%,%,$@)

# the 1.3 GHz grade of the final revision: its own netlist and constraints at 769 ps in the base outline and
# pins, with macro places of its own
FAST_DIR = $(TDF_ROOT)/build/fast
FAST_START_DEF = $(FAST_DIR)/floorplan_start.def

$(FAST_START_DEF): $(BASE_FLOORPLAN_DEF) $(TDF_ROOT)/scripts/floorplan_def.py
	mkdir -p $(@D)
	$(TDF_ROOT)/scripts/floorplan_def.py $< -o $@

FAST_FLOW = $(MAKE) --no-print-directory -C $(TDF_ROOT) -f $(TDF_ROOT)/Makefile \
	FLOW_WORK=$(FAST_DIR)/flow FLOW_VARIANT=fast DOC_IMAGE_STEM=tdf_fast \
	TDF_NETLIST=$(FAST_DIR)/synth/tdf.v TDF_SDC=$(FAST_DIR)/synth/tdf.sdc \
	TDF_FLOORPLAN_DEF=$(FAST_START_DEF)

FAST_TARGETS = floorplan place place-def global-route route final route-def route-netlist route-image route-report views \
	unit-image congestion-image class-report eco eco-report eco-class-report eco-views doc-images

.PHONY: $(addprefix fast-,$(FAST_TARGETS))

$(addprefix fast-,$(FAST_TARGETS)): $(FAST_START_DEF)
	$(FAST_FLOW) $(patsubst fast-%,%,$@)

# the compact derivative: revision 3's netlist laid out anew in the derivative chip's slot, with an outline, pins
# and macro places of its own
COMPACT_DIR = $(TDF_ROOT)/build/compact

COMPACT_FLOW = $(MAKE) --no-print-directory -C $(TDF_ROOT) -f $(TDF_ROOT)/Makefile \
	FLOW_WORK=$(COMPACT_DIR)/flow FLOW_VARIANT=compact DOC_IMAGE_STEM=tdf_compact \
	ECO_HANDOFF_SDC='tdf_func.sdc tdf_shift.sdc tdf_interfaces.sdc tdf_final_layout.sdc' \
	TDF_NETLIST=$(TDF_ROOT)/build/metal/synth/tdf.v TDF_SDC=$(TDF_ROOT)/build/metal/synth/tdf.sdc

COMPACT_TARGETS = floorplan place place-def global-route route final route-def route-netlist route-image route-report \
	views unit-image congestion-image class-report eco eco-report eco-class-report eco-views doc-images eco-route-image

.PHONY: $(addprefix compact-,$(COMPACT_TARGETS))

$(addprefix compact-,$(COMPACT_TARGETS)):
	$(COMPACT_FLOW) $(patsubst compact-%,%,$@)

# picture of the layout after the post-route repair, for the levels that have one; it draws what is built and
# builds nothing
.PHONY: eco-route-image

eco-route-image:
	test -f $(ECO_RESULTS)/6_final.def
	$(FLOW_ENV) DEF_FILE=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_WORK)/tdf_eco_route.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init $(TDF_ROOT)/flow/layout_image.tcl
	magick $(FLOW_WORK)/tdf_eco_route.png +dither -colors 40 -strip PNG8:$(TDF_ROOT)/doc/images/$(DOC_IMAGE_STEM)_routed.png

# placement picture with the units marked, and the open router's congestion map of the same placement
.PHONY: unit-image congestion-image doc-images

unit-image: $(FLOW_WORK)/tdf_units.png

$(FLOW_WORK)/tdf_units.png: $(FLOW_RESULTS)/3_place.def
	$(FLOW_ENV) DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init $(TDF_ROOT)/flow/unit_image.tcl

$(FLOW_RESULTS)/4_cts.def: cts
	if [ ! -f $@ ] || [ $(FLOW_RESULTS)/4_cts.odb -nt $@ ]; then \
		ODB_FILE=$(FLOW_RESULTS)/4_cts.odb DEF_FILE=$@ \
		$(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(TDF_ROOT)/flow/write_def.tcl; \
	fi

# the open router's global route takes about seven minutes
congestion-image: $(FLOW_WORK)/tdf_congestion.png

$(FLOW_WORK)/tdf_congestion.png: $(FLOW_RESULTS)/4_cts.def
	$(FLOW_ENV) DEF_FILE=$< SDC_FILE=$(FLOW_RESULTS)/4_cts.sdc IMAGE_FILE=$@ \
		IMAGE_LAYER=M6 LAYER_IMAGE_FILE=$(FLOW_WORK)/tdf_congestion_m6.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init $(TDF_ROOT)/flow/congestion_image.tcl \
		> $(FLOW_LOGS)/congestion_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/congestion_image.log; exit 1; }
	grep -A12 "GRT-0096" $(FLOW_LOGS)/congestion_image.log

# a palette of 40 colours keeps each picture under 300 KB (ImageMagick); the grade's pictures take their own names
DOC_IMAGE_STEM ?= tdf

doc-images: $(FLOW_WORK)/tdf_units.png $(FLOW_WORK)/tdf_congestion.png
	for image in units congestion congestion_m6; do \
		magick $(FLOW_WORK)/tdf_$$image.png +dither -colors 40 -strip PNG8:$(TDF_ROOT)/doc/images/$(DOC_IMAGE_STEM)_$$image.png || exit 1; \
	done
