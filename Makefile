SHELL := /bin/bash
.DEFAULT_GOAL := ci

RTL := rtl/tdf_pkg.sv rtl/tdf_parse_pkg.sv $(filter-out rtl/tdf_pkg.sv rtl/tdf_parse_pkg.sv,$(wildcard rtl/*.sv))
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
CELL_MODELS := $(wildcard model/cells/*.sv)
SIGNOFF_CORES ?= 7

include tools/tools.mk
include tools/flow_tools.mk
include flow/flow.mk
include flow/cells.mk
include flow/hold.mk
include flow/spares.mk
include flow/metal.mk
include flow/masks.mk
include tb/revisions.mk
include tools/checks.mk

.PHONY: ci lint model-test bench mutants early signoff handoff final-sources

# checks that every landing runs
ci:
	scripts/ci.sh

lint:
	verilator --lint-only -Wall $(RTL) $(MACRO_MODELS) $(CELL_MODELS) --top-module tdf

model-test:
	mkdir -p build/model
	verilator --binary --timing -j 4 --top-module tdf_model_test -Mdir build/model/obj -o tdf_model_test model/tdf_model_pkg.sv model/tdf_model_test.sv > build/model/build.log 2>&1 || { tail -20 build/model/build.log; exit 1; }
	build/model/obj/tdf_model_test +verilator+quiet | tee build/model/run.log
	grep -q "^[0-9]* passed, 0 failed" build/model/run.log

# the final revision's sources: the base RTL, testbench and model with the changes of eco/
FINAL_DIR := build/final
FINAL_SOURCES := $(FINAL_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

final-sources: $(FINAL_DIR)/design.json

$(FINAL_DIR)/design.json: $(ECO_PATCHES) $(RTL) $(MACRO_MODELS) $(wildcard tb/*.sv model/*.sv constraints/*.sdc) design.json scripts/final_design.py
	rm -rf $(FINAL_SOURCES)
	mkdir -p $(FINAL_SOURCES)
	cp -r rtl tb model constraints $(FINAL_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FINAL_SOURCES) < $$patch || exit 1; done
	scripts/final_design.py design.json $(FINAL_SOURCES) --flow-sdc constraints/tdf_final_layout.sdc > $@.tmp
	mv $@.tmp $@

# revision 3: the final revision's sources with the metal-only change of eco/metal/
METAL_SOURCES := build/metal/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-sources

metal-sources: build/metal/design.json

build/metal/design.json: $(ECO_PATCHES) $(METAL_PATCHES) $(RTL) $(MACRO_MODELS) $(wildcard tb/*.sv model/*.sv constraints/*.sdc) design.json scripts/final_design.py tb/revisions.mk
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r rtl tb model constraints $(METAL_SOURCES)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(METAL_SOURCES) < $$patch || exit 1; done
	scripts/final_design.py design.json $(METAL_SOURCES) --flow-sdc constraints/tdf_final_layout.sdc --runs $(METAL_RUNS) > $@.tmp
	mv $@.tmp $@

# the 1.3 GHz grade: the final revision's sources with the grade's patches of eco/fast/, if any, its core clock
# at 769 ps and the bench run at that clock
FAST_SOURCES := build/fast/src
FAST_PATCHES := $(sort $(wildcard eco/fast/*.patch))
FAST_PERIOD_NS := 0.769

# at 769 ps the fabric edge moves 193 ps a fabric cycle against the core edge, against 1 ps at 833 ps, so the
# runs that cross the clocks take the places of a second tunnels seed and a second random seed
FAST_RUNS := workload mixed latency tunnels backpressure config config:2 core_reset core_reset:5 fabric_reset fabric_reset:6 \
	random:1

.PHONY: fast-sources

fast-sources: build/fast/design.json

build/fast/design.json: $(ECO_PATCHES) $(FAST_PATCHES) $(RTL) $(MACRO_MODELS) $(wildcard tb/*.sv model/*.sv constraints/*.sdc) design.json scripts/final_design.py
	rm -rf $(FAST_SOURCES)
	mkdir -p $(FAST_SOURCES)
	cp -r rtl tb model constraints $(FAST_SOURCES)/
	for patch in $(ECO_PATCHES) $(FAST_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FAST_SOURCES) < $$patch || exit 1; done
	scripts/final_design.py design.json $(FAST_SOURCES) --core-period-ns $(FAST_PERIOD_NS) \
		--plusarg +period_ns=$(FAST_PERIOD_NS) --flow-sdc constraints/tdf_fast_layout.sdc \
		--runs $(FAST_RUNS) > $@.tmp
	mv $@.tmp $@

# testbench and mutants through the sign-off command
bench:
	signoff run signoff/tdf.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run signoff/tdf.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/tdf.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early -j $(SIGNOFF_CORES)

# views for chip integration, of the three revisions, the 1.3 GHz grade and the compact derivative, from a
# clean checkout: the base netlist first, since the flow takes it as a file and has no rule for it
handoff:
	$(MAKE) synth
	$(MAKE) views
	$(MAKE) final-sources synth-final
	$(MAKE) final-views
	$(MAKE) floorplan-def fast-sources synth-fast
	$(MAKE) fast-eco-views
	$(MAKE) metal-sources synth-metal
	$(MAKE) metal-views
	$(MAKE) compact-eco-views

# each level's hand-off views against its routed DEF (written by make handoff): files, abstract size and pins,
# both timing views with the fast one faster on every clock-to-output arc, netlist ports, parasitics, GDS, clocks,
# and each mode's constraints loaded in the timer from the folder alone; the small cases must pass once and fail
# five times
VIEWS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VIEWS_TIMER ?= sta
VIEWS_LIBERTY = $(addprefix '$(FLOW_HOME)/platforms/asap7/lib/NLDM/,$(addsuffix ',asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
	asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* fakeram7_64x256.lib fakeram_256x128.lib))
VIEWS_CHECK = $(VIEWS_PYTHON) scripts/check_views.py --timer $(VIEWS_TIMER) --liberty $(VIEWS_LIBERTY)
VIEWS_LEVELS = base:build/flow/results/asap7/tdf/base final:build/final/flow/results/asap7/tdf/final \
	fast:build/fast/flow/results/asap7/tdf/fast_eco final_metal:build/final/flow/results/asap7/tdf/final_metal \
	compact:build/compact/flow/results/asap7/tdf/compact_eco
VIEWS_DIR = build/checks/views
VIEWS_CASE_DIR = build/checks/views_case

.PHONY: views-check views-check-case

views-check:
	mkdir -p $(VIEWS_DIR)
	status=0; \
	for level in $(VIEWS_LEVELS); do \
		name=$${level%%:*}; results=$${level#*:}; \
		$(VIEWS_CHECK) --work $(VIEWS_DIR)/$$name build/handoff/$$name --def $$results/6_final.def \
			> $(VIEWS_DIR)/$$name.log 2>&1 || status=1; \
		grep "^FAIL" $(VIEWS_DIR)/$$name.log; tail -1 $(VIEWS_DIR)/$$name.log; \
	done; \
	exit $$status

views-check-case:
	$(VIEWS_PYTHON) tests/cases/views_case.py $(VIEWS_CASE_DIR)
	$(VIEWS_CHECK) --work $(VIEWS_CASE_DIR)/good_timer $(VIEWS_CASE_DIR)/good --def $(VIEWS_CASE_DIR)/tdf.def \
		> $(VIEWS_CASE_DIR)/good.log 2>&1 || { cat $(VIEWS_CASE_DIR)/good.log; exit 1; }
	grep "^views check .*: 17 of 17 passed$$" $(VIEWS_CASE_DIR)/good.log
	$(VIEWS_CHECK) --work $(VIEWS_CASE_DIR)/slow_as_fast_timer $(VIEWS_CASE_DIR)/slow_as_fast --def $(VIEWS_CASE_DIR)/tdf.def \
		> $(VIEWS_CASE_DIR)/slow_as_fast.log 2>&1; test $$? -eq 1
	grep "^FAIL nominal voltage 0.63 V slow, 0.63 V fast$$" $(VIEWS_CASE_DIR)/slow_as_fast.log
	grep "^FAIL fast view's longest clock-to-output below the slow view's on every output; .*not faster: verdict_valid (1)$$" \
		$(VIEWS_CASE_DIR)/slow_as_fast.log
	$(VIEWS_CHECK) --work $(VIEWS_CASE_DIR)/abstract_too_wide_timer $(VIEWS_CASE_DIR)/abstract_too_wide \
		--def $(VIEWS_CASE_DIR)/tdf.def > $(VIEWS_CASE_DIR)/abstract_too_wide.log 2>&1; test $$? -eq 1
	grep "^FAIL abstract size 10.540 x 5.000 um, die 10.000 x 5.000 um$$" $(VIEWS_CASE_DIR)/abstract_too_wide.log
	$(VIEWS_CHECK) --work $(VIEWS_CASE_DIR)/no_parasitics_timer $(VIEWS_CASE_DIR)/no_parasitics --def $(VIEWS_CASE_DIR)/tdf.def \
		> $(VIEWS_CASE_DIR)/no_parasitics.log 2>&1; test $$? -eq 1
	grep "^FAIL views present: .*(missing or empty: tdf.spef)$$" $(VIEWS_CASE_DIR)/no_parasitics.log
	$(VIEWS_CHECK) --work $(VIEWS_CASE_DIR)/outside_helper_timer $(VIEWS_CASE_DIR)/outside_helper --def $(VIEWS_CASE_DIR)/tdf.def \
		> $(VIEWS_CASE_DIR)/outside_helper.log 2>&1; test $$? -eq 1
	grep "^FAIL constraints name no file outside the folder: .*; tdf_interfaces.sdc line 2 names /opt/signoff/sdc.tcl, outside the folder$$" \
		$(VIEWS_CASE_DIR)/outside_helper.log
	grep "^FAIL tdf_func.sdc does not load: .*/opt/signoff/sdc.tcl lies outside the hand-off folder$$" $(VIEWS_CASE_DIR)/outside_helper.log
	$(VIEWS_CHECK) --work $(VIEWS_CASE_DIR)/missing_pin_timer $(VIEWS_CASE_DIR)/missing_pin --def $(VIEWS_CASE_DIR)/tdf.def \
		> $(VIEWS_CASE_DIR)/missing_pin.log 2>&1; test $$? -eq 1
	grep "^FAIL tdf_func.sdc does not load: Warning .*: tdf_interfaces.sdc line 2, pin 'u_merge.s1_slice\[684\]\$$_DFF_P_/CLK' not found.$$" \
		$(VIEWS_CASE_DIR)/missing_pin.log

# the whole sign-off of the routed layout, rebuilt from the RTL, then the own checks on it
ROUTED_DEF = $(FLOW_RESULTS)/6_final.def
ROUTED_NETLIST = $(FLOW_RESULTS)/6_final.v

.PHONY: routed-checks

# both revisions are rebuilt to GDS and signed off side by side; SIGNOFF_ARGS takes --record or --release
SIGNOFF_ARGS ?=
FINAL_RESULTS = build/final/flow/results/asap7/tdf/final
FINAL_ROUTED_DEF = $(FINAL_RESULTS)/6_final.def
FINAL_ROUTED_NETLIST = $(FINAL_RESULTS)/6_final.v

.PHONY: layouts final-routed-checks revision-compare

layouts: synth route-def route-netlist final-sources synth-final final-route-def final-route-netlist

signoff: layouts
	status=0; \
	signoff run signoff/tdf.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-tdf.log 2>&1 & base=$$!; \
	sleep 60; \
	signoff run signoff/tdf-final.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-tdf-final.log 2>&1 & final=$$!; \
	wait $$base || status=1; \
	wait $$final || status=1; \
	tail -1 build/signoff-tdf.log build/signoff-tdf-final.log; \
	$(MAKE) routed-checks || status=1; \
	$(MAKE) final-routed-checks || status=1; \
	$(MAKE) revision-compare || status=1; \
	exit $$status

# the final revision with its spare cells and revision 3 as a metal-only change of it, rebuilt from the RTL and
# signed off side by side; the second run starts five minutes later, so that the two runs' memory peaks do not meet
.PHONY: metal-layouts signoff-metal final-compare

metal-layouts: synth floorplan-def final-sources synth-final metal-sources synth-metal metal-eco

signoff-metal: metal-layouts
	status=0; \
	signoff run signoff/tdf-final.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-tdf-final.log 2>&1 & final=$$!; \
	sleep 300; \
	signoff run signoff/tdf-metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-tdf-metal.log 2>&1 & metal=$$!; \
	wait $$final || status=1; \
	wait $$metal || status=1; \
	tail -1 build/signoff-tdf-final.log build/signoff-tdf-metal.log; \
	$(MAKE) final-spare-checks || status=1; \
	$(MAKE) metal-checks || status=1; \
	exit $$status

# either level alone, on the same two layouts, for a run that signs off one of them again
.PHONY: signoff-final-spares signoff-revision-3 final-spare-checks metal-checks

signoff-final-spares: metal-layouts
	status=0; \
	signoff run signoff/tdf-final.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-tdf-final.log 2>&1 || status=1; \
	tail -1 build/signoff-tdf-final.log; \
	$(MAKE) final-spare-checks || status=1; \
	exit $$status

signoff-revision-3: metal-layouts
	status=0; \
	signoff run signoff/tdf-metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-tdf-metal.log 2>&1 || status=1; \
	tail -1 build/signoff-tdf-metal.log; \
	$(MAKE) metal-checks || status=1; \
	exit $$status

final-spare-checks:
	status=0; \
	$(MAKE) final-routed-checks || status=1; \
	$(MAKE) final-compare || status=1; \
	$(MAKE) spare-report || status=1; \
	exit $$status

metal-checks:
	status=0; \
	$(MAKE) spare-report SPARE_DEF=$(METAL_ROUTED_DEF) SPARE_DIR=$(METAL_CHECKS) || status=1; \
	$(MAKE) metal-routed-checks || status=1; \
	$(MAKE) metal-compare || status=1; \
	$(MAKE) mask-list || status=1; \
	exit $$status

# die, core and every signal pin of the routed final revision against the base floorplan, which fixed them
final-compare:
	mkdir -p build/final/checks
	{ echo "# written by make final-compare: scripts/dump_outline.py --compare $(BASE_FLOORPLAN_DEF:$(CURDIR)/%=%) $(FINAL_ROUTED_DEF)"; \
	  scripts/dump_outline.py --compare $(BASE_FLOORPLAN_DEF) $(FINAL_ROUTED_DEF); } > build/final/checks/base_compare.txt 2>&1; \
	status=$$?; tail -3 build/final/checks/base_compare.txt; exit $$status

# the 1.3 GHz grade, rebuilt from the base floorplan and the grade's netlist to the post-route repair, then
# signed off; its own checks and the comparison with the base outline and pins follow
FAST_RESULTS = build/fast/flow/results/asap7/tdf/fast_eco
FAST_ROUTED_DEF = $(FAST_RESULTS)/6_final.def
FAST_ROUTED_NETLIST = $(FAST_RESULTS)/6_final.v
FAST_CHECKS = build/fast/checks

.PHONY: fast-layout signoff-fast fast-routed-checks fast-compare

fast-layout: synth floorplan-def fast-sources synth-fast fast-eco

signoff-fast: fast-layout
	status=0; \
	signoff run signoff/tdf-fast.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-tdf-fast.log 2>&1 || status=1; \
	tail -1 build/signoff-tdf-fast.log; \
	$(MAKE) fast-routed-checks || status=1; \
	$(MAKE) fast-compare || status=1; \
	exit $$status

# the grade's restitched scan chains and its north row's channels, on its routed layout; CI runs these
.PHONY: fast-chain-checks

fast-chain-checks:
	$(MAKE) scan-shift SCAN_NETLIST=$(FAST_ROUTED_NETLIST) SCAN_CHAINS=$(FAST_RESULTS)/scan_chains.txt CHECKS_DIR=$(FAST_CHECKS)
	$(MAKE) channel-check CHANNEL_CHECK_DEF=$(FAST_ROUTED_DEF)

fast-routed-checks:
	$(MAKE) check-slvt SLVT_NETLIST=$(FAST_ROUTED_NETLIST)
	$(MAKE) check-utilization UTILIZATION_DEF=$(FAST_ROUTED_DEF) UTILIZATION_LIMIT=final UTILIZATION_NETLIST=build/fast/synth/tdf.v
	$(MAKE) scan-shift SCAN_NETLIST=$(FAST_ROUTED_NETLIST) SCAN_CHAINS=$(FAST_RESULTS)/scan_chains.txt CHECKS_DIR=$(FAST_CHECKS)
	$(MAKE) reset-xcheck-netlist XCHECK_NETLIST=$(FAST_ROUTED_NETLIST) XCHECK_DIR=$(FAST_CHECKS)/xcheck
	$(MAKE) outline-dump OUTLINE_DEF=$(FAST_ROUTED_DEF) CHECKS_DIR=$(FAST_CHECKS)
	$(MAKE) channel-check CHANNEL_CHECK_DEF=$(FAST_ROUTED_DEF)

# the compact derivative, rebuilt from revision 3's netlist in its own outline to the post-route repair, then
# signed off; its own checks and the comparison of its pin order and layers with the base follow
COMPACT_RESULTS = build/compact/flow/results/asap7/tdf/compact_eco
COMPACT_ROUTED_DEF = $(COMPACT_RESULTS)/6_final.def
COMPACT_ROUTED_NETLIST = $(COMPACT_RESULTS)/6_final.v
COMPACT_CHECKS = build/compact/checks

.PHONY: compact-layout signoff-compact compact-checks compact-routed-checks compact-compare

compact-layout: synth floorplan-def final-sources metal-sources synth-metal compact-eco

signoff-compact: compact-layout
	status=0; \
	signoff run signoff/tdf-compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-tdf-compact.log 2>&1 || status=1; \
	tail -1 build/signoff-tdf-compact.log; \
	$(MAKE) compact-checks || status=1; \
	exit $$status

compact-checks:
	status=0; \
	$(MAKE) compact-routed-checks || status=1; \
	$(COMPACT_FLOW) eco-cell-check || status=1; \
	$(MAKE) compact-compare || status=1; \
	$(MAKE) spare-report SPARE_DEF=$(COMPACT_ROUTED_DEF) SPARE_NETLIST=build/metal/synth/tdf.v SPARE_DIR=$(COMPACT_CHECKS) || status=1; \
	exit $$status

compact-routed-checks:
	$(MAKE) check-slvt SLVT_NETLIST=$(COMPACT_ROUTED_NETLIST)
	$(MAKE) check-utilization UTILIZATION_DEF=$(COMPACT_ROUTED_DEF) UTILIZATION_LIMIT=compact UTILIZATION_NETLIST=build/metal/synth/tdf.v
	$(MAKE) scan-shift SCAN_NETLIST=$(COMPACT_ROUTED_NETLIST) SCAN_CHAINS=$(COMPACT_RESULTS)/scan_chains.txt CHECKS_DIR=$(COMPACT_CHECKS)
	$(MAKE) reset-xcheck-netlist XCHECK_NETLIST=$(COMPACT_ROUTED_NETLIST) XCHECK_DIR=$(COMPACT_CHECKS)/xcheck
	$(MAKE) outline-dump OUTLINE_DEF=$(COMPACT_ROUTED_DEF) CHECKS_DIR=$(COMPACT_CHECKS)

# every signal pin of the routed derivative against the base floorplan: the same order along each edge and the
# same layers, at positions of its own
compact-compare:
	mkdir -p $(COMPACT_CHECKS)
	{ echo "# written by make compact-compare: scripts/dump_outline.py --compare --order $(BASE_FLOORPLAN_DEF:$(CURDIR)/%=%) $(COMPACT_ROUTED_DEF)"; \
	  scripts/dump_outline.py --compare --order $(BASE_FLOORPLAN_DEF) $(COMPACT_ROUTED_DEF); } > $(COMPACT_CHECKS)/base_compare.txt 2>&1; \
	status=$$?; tail -9 $(COMPACT_CHECKS)/base_compare.txt; exit $$status

# die, core and every signal pin of the routed grade against the base floorplan, which fixed them
fast-compare:
	mkdir -p $(FAST_CHECKS)
	{ echo "# written by make fast-compare: scripts/dump_outline.py --compare $(BASE_FLOORPLAN_DEF:$(CURDIR)/%=%) $(FAST_ROUTED_DEF)"; \
	  scripts/dump_outline.py --compare $(BASE_FLOORPLAN_DEF) $(FAST_ROUTED_DEF); } > $(FAST_CHECKS)/base_compare.txt 2>&1; \
	status=$$?; tail -3 $(FAST_CHECKS)/base_compare.txt; exit $$status

routed-checks:
	$(MAKE) check-slvt SLVT_NETLIST=$(ROUTED_NETLIST)
	$(MAKE) check-utilization UTILIZATION_DEF=$(ROUTED_DEF)
	$(MAKE) scan-shift SCAN_NETLIST=$(ROUTED_NETLIST)
	$(MAKE) reset-xcheck-netlist XCHECK_NETLIST=$(ROUTED_NETLIST)
	$(MAKE) outline-dump OUTLINE_DEF=$(ROUTED_DEF)

final-routed-checks:
	$(MAKE) check-slvt SLVT_NETLIST=$(FINAL_ROUTED_NETLIST)
	$(MAKE) check-utilization UTILIZATION_DEF=$(FINAL_ROUTED_DEF) UTILIZATION_LIMIT=final UTILIZATION_NETLIST=build/final/synth/tdf.v
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_ROUTED_NETLIST) SCAN_CHAINS=$(FINAL_RESULTS)/scan_chains.txt CHECKS_DIR=build/final/checks
	$(MAKE) reset-xcheck-netlist XCHECK_NETLIST=$(FINAL_ROUTED_NETLIST) XCHECK_DIR=build/final/checks/xcheck
	$(MAKE) outline-dump OUTLINE_DEF=$(FINAL_ROUTED_DEF) CHECKS_DIR=build/final/checks

# die, core and every signal pin of the two routed revisions
revision-compare:
	mkdir -p $(CHECKS_DIR)
	scripts/dump_outline.py --compare $(ROUTED_DEF) $(FINAL_ROUTED_DEF) > $(CHECKS_DIR)/revision_compare.txt 2>&1; status=$$?; tail -3 $(CHECKS_DIR)/revision_compare.txt; exit $$status

# own checks of the layout and the netlist, each with a case that must fail
CHECKS_DIR := build/checks
SLVT_NETLIST ?= build/synth/tdf.v
UTILIZATION_DEF ?= $(FLOW_RESULTS)/3_place.def
UTILIZATION_LIMIT ?= base
UTILIZATION_NETLIST ?= build/synth/tdf.v
OUTLINE_DEF ?= $(FLOW_RESULTS)/3_place.def
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

.PHONY: check-slvt check-slvt-case check-utilization check-utilization-case outline-dump outline-compare outline-compare-case scan-shift scan-shift-case

check-slvt:
	scripts/check_slvt.py $(SLVT_NETLIST)

check-slvt-case:
	mkdir -p $(CHECKS_DIR)
	scripts/check_slvt.py tests/cases/slvt_over_limit.v > $(CHECKS_DIR)/slvt_case.log 2>&1; test $$? -eq 1
	grep "FAIL SLVT share" $(CHECKS_DIR)/slvt_case.log

check-utilization:
	scripts/check_utilization.py --limit $(UTILIZATION_LIMIT) --netlist $(UTILIZATION_NETLIST) $(UTILIZATION_DEF)

check-utilization-case:
	mkdir -p $(CHECKS_DIR)
	scripts/check_utilization.py tests/cases/utilization_over_limit.def > $(CHECKS_DIR)/utilization_case.log 2>&1; test $$? -eq 1
	grep "FAIL utilization" $(CHECKS_DIR)/utilization_case.log

# every signal pin of every SRAM macro on an M4 track of the layout's grid (design review, case 33); the case
# moves one value memory half a pitch north and must fail
MACRO_TRACKS_DEF ?= $(FLOW_RESULTS)/3_place.def
MACRO_TRACK_LEFS = --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef --lef $(CHANNEL_MACRO_LEF)

.PHONY: macro-tracks macro-tracks-case

macro-tracks:
	mkdir -p $(CHECKS_DIR)/macro_tracks
	scripts/check_macro_tracks.py $(MACRO_TRACKS_DEF) $(MACRO_TRACK_LEFS) > $(CHECKS_DIR)/macro_tracks/tracks.log 2>&1; \
		status=$$?; grep "^FAIL" $(CHECKS_DIR)/macro_tracks/tracks.log; tail -1 $(CHECKS_DIR)/macro_tracks/tracks.log; exit $$status

macro-tracks-case:
	mkdir -p $(CHECKS_DIR)/macro_tracks
	sed -f tests/cases/macro_off_track.sed $(MACRO_TRACKS_DEF) > $(CHECKS_DIR)/macro_tracks/off_track.def
	scripts/check_macro_tracks.py $(CHECKS_DIR)/macro_tracks/off_track.def $(MACRO_TRACK_LEFS) \
		> $(CHECKS_DIR)/macro_tracks/off_track.log 2>&1; test $$? -eq 1
	grep "^FAIL u_lanes.g_value\[0\].u_sram.u_macro (fakeram_256x128 at [0-9.]* 99.384 FN): 267 of its M4 pins off the tracks, first .* 24 nm above a track$$" \
		$(CHECKS_DIR)/macro_tracks/off_track.log
	grep "^macro track check: 14 of 15 macros" $(CHECKS_DIR)/macro_tracks/off_track.log

outline-dump:
	mkdir -p $(CHECKS_DIR)/outline
	scripts/dump_outline.py $(OUTLINE_DEF) -o $(CHECKS_DIR)/outline/$(basename $(notdir $(OUTLINE_DEF))).txt

outline-compare:
	test -n "$(OUTLINE_OLD)" -a -n "$(OUTLINE_NEW)"
	scripts/dump_outline.py --compare $(OUTLINE_OLD) $(OUTLINE_NEW)

outline-compare-case:
	mkdir -p $(CHECKS_DIR)/outline
	sed -f tests/cases/outline_moved_pin.sed $(OUTLINE_DEF) > $(CHECKS_DIR)/outline/moved_pin.def
	scripts/dump_outline.py --compare $(OUTLINE_DEF) $(CHECKS_DIR)/outline/moved_pin.def > $(CHECKS_DIR)/outline/moved_pin.log 2>&1; test $$? -eq 1
	grep -q "^-pin hdr_data\[8\] M5 south" $(CHECKS_DIR)/outline/moved_pin.log
	tail -1 $(CHECKS_DIR)/outline/moved_pin.log
	scripts/dump_outline.py --compare --order $(OUTLINE_DEF) $(CHECKS_DIR)/outline/moved_pin.def > $(CHECKS_DIR)/outline/moved_order.log 2>&1; test $$? -eq 1
	grep -q "^FAIL pin order or layers differ" $(CHECKS_DIR)/outline/moved_order.log
	scripts/dump_outline.py --compare --order $(OUTLINE_DEF) $(OUTLINE_DEF) | tail -1

scan-shift:
	mkdir -p $(CHECKS_DIR)
	scripts/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift > $(CHECKS_DIR)/scan_shift.log 2>&1 || { tail -40 $(CHECKS_DIR)/scan_shift.log; exit 1; }
	grep "scan trace:\|scan shift" $(CHECKS_DIR)/scan_shift.log

scan-shift-case:
	mkdir -p $(CHECKS_DIR)/scan_shift_case
	python3 tests/cases/scan_shift_bad_links.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift_case/bad_links.v
	scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_case/bad_links.v $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift_case > $(CHECKS_DIR)/scan_shift_case.log 2>&1; test $$? -eq 1
	test "$$(grep -c 'shift FAIL' $(CHECKS_DIR)/scan_shift_case.log)" -eq 3
	grep "shift FAIL" $(CHECKS_DIR)/scan_shift_case.log

# the helper scripts of the final revision and the run records refuse bad inputs
.PHONY: script-cases

script-cases:
	mkdir -p $(CHECKS_DIR)/scripts
	scripts/floorplan_def.py tests/cases/floorplan_no_macro.def --macro fakeram_256x128 -o $(CHECKS_DIR)/scripts/floorplan.def > $(CHECKS_DIR)/scripts/floorplan.log 2>&1; test $$? -eq 1
	grep "FAIL no macro" $(CHECKS_DIR)/scripts/floorplan.log
	scripts/path_excerpts.py tests/cases/timing_no_path.rpt > $(CHECKS_DIR)/scripts/paths.log 2>&1; test $$? -eq 1
	grep "FAIL no path" $(CHECKS_DIR)/scripts/paths.log
	scripts/final_design.py tests/cases/design_outside_path.json build/final/src > $(CHECKS_DIR)/scripts/design.log 2>&1; test $$? -eq 1
	grep "FAIL ../elsewhere/tdf_extra.sv lies outside" $(CHECKS_DIR)/scripts/design.log
	scripts/final_design.py design.json build/fast/src --runs tunnels:three > $(CHECKS_DIR)/scripts/run.log 2>&1; test $$? -eq 1
	grep "FAIL bench run tunnels:three is not TEST or TEST:SEED" $(CHECKS_DIR)/scripts/run.log
	scripts/channel_report.py tests/cases/floorplan_no_macro.def --lef '$(CHANNEL_LEFS)' > $(CHECKS_DIR)/scripts/channel.log 2>&1; test $$? -eq 1
	grep "channel report: .* lacks UNITS, COMPONENTS or ROW lines" $(CHECKS_DIR)/scripts/channel.log
	scripts/channel_report.py tests/cases/channel_rows_released.def --lef '$(CHANNEL_LEFS)' --lef $(CHANNEL_MACRO_LEF) --check > $(CHECKS_DIR)/scripts/channel_rows_released.log 2>&1; test $$? -eq 1
	test "$$(grep -c '^FAIL channel' $(CHECKS_DIR)/scripts/channel_rows_released.log)" -eq 6
	scripts/channel_report.py tests/cases/channel_rows_remade.def --lef '$(CHANNEL_LEFS)' --lef $(CHANNEL_MACRO_LEF) --check > $(CHECKS_DIR)/scripts/channel_rows_remade.log 2>&1
	grep "^channel check: every channel" $(CHECKS_DIR)/scripts/channel_rows_remade.log
	scripts/overflow_picture.py tests/cases/channel_rows_remade.def --lef $(CHANNEL_MACRO_LEF) bad=tests/cases/congestion_no_bbox.rpt -o $(CHECKS_DIR)/scripts/overflow.svg > $(CHECKS_DIR)/scripts/overflow.log 2>&1; test $$? -eq 1
	grep "FAIL .*congestion_no_bbox.rpt: 1 violations but 0 boxes read" $(CHECKS_DIR)/scripts/overflow.log
	$(MAKE) --no-print-directory eco-cell-check ECO_CELL_LOG=tests/cases/eco_over_limit.log > $(CHECKS_DIR)/scripts/eco_cells.log 2>&1; test $$? -ne 0
	grep "FAIL the post-route repair changed 101 cells, over 100" $(CHECKS_DIR)/scripts/eco_cells.log
	$(MAKE) --no-print-directory eco-cell-check ECO_CELL_LOG=tests/cases/congestion_no_bbox.rpt > $(CHECKS_DIR)/scripts/eco_cells_none.log 2>&1; test $$? -ne 0
	grep "FAIL no count of changed cells" $(CHECKS_DIR)/scripts/eco_cells_none.log

# rows and cells in the channels of the north macro row of a placed layout, and in the band below it; for
# the grade: make channel-report CHANNEL_DEF=build/fast/flow/results/asap7/tdf/fast/3_place.def
CHANNEL_DEF ?= $(FLOW_RESULTS)/3_place.def
CHANNEL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef
CHANNEL_MACRO_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: channel-report channel-check

channel-report:
	scripts/channel_report.py $(CHANNEL_DEF) --lef '$(CHANNEL_LEFS)' --lef $(CHANNEL_MACRO_LEF)

# the routed grade: every channel between two north macros must hold the rows that its macros leave
CHANNEL_CHECK_DEF ?= $(FAST_ROUTED_DEF)

channel-check:
	scripts/channel_report.py $(CHANNEL_CHECK_DEF) --lef '$(CHANNEL_LEFS)' --lef $(CHANNEL_MACRO_LEF) --check
