SYNTH_DIR := build/synth
EQCHECK_DIR := build/eqcheck
RTL_FILES := $(wildcard rtl/*.sv)
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: synth synth-units synth-final synth-metal synth-fast eqcheck eqcheck-layout eqcheck-final eqcheck-metal eqcheck-fast
.PHONY: eqcheck-place eqcheck-place-case

# synthesis
synth: $(SYNTH_DIR)/tdf.v

$(SYNTH_DIR)/tdf.v: tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/netlist.run.json tools/synth.tcl $(SYNTH_DIR) netlist > $(SYNTH_DIR)/netlist.log 2>&1 || { tail -20 $(SYNTH_DIR)/netlist.log; exit 1; }

# the final revision, synthesized from its patched copy of the sources
FINAL_SYNTH_DIR := build/final/synth

synth-final: $(FINAL_SYNTH_DIR)/tdf.v

$(FINAL_SYNTH_DIR)/tdf.v: tools/synth.tcl build/final/design.json
	mkdir -p $(FINAL_SYNTH_DIR)
	cd build/final/src && TDF_GRADE=final gatesyn --run-record $(abspath $(FINAL_SYNTH_DIR))/netlist.run.json $(abspath tools/synth.tcl) $(abspath $(FINAL_SYNTH_DIR)) netlist > $(abspath $(FINAL_SYNTH_DIR))/netlist.log 2>&1 || { tail -20 $(abspath $(FINAL_SYNTH_DIR))/netlist.log; exit 1; }

# revision 3, synthesized from its patched copy with the final revision's constraints
METAL_SYNTH_DIR := build/metal/synth

synth-metal: $(METAL_SYNTH_DIR)/tdf.v

$(METAL_SYNTH_DIR)/tdf.v: tools/synth.tcl build/metal/design.json
	mkdir -p $(METAL_SYNTH_DIR)
	cd build/metal/src && TDF_GRADE=final gatesyn --run-record $(abspath $(METAL_SYNTH_DIR))/netlist.run.json $(abspath tools/synth.tcl) $(abspath $(METAL_SYNTH_DIR)) netlist > $(abspath $(METAL_SYNTH_DIR))/netlist.log 2>&1 || { tail -20 $(abspath $(METAL_SYNTH_DIR))/netlist.log; exit 1; }

# the 1.3 GHz grade, synthesized from its own copy of the sources against its constraints at 769 ps
FAST_SYNTH_DIR := build/fast/synth

synth-fast: $(FAST_SYNTH_DIR)/tdf.v

$(FAST_SYNTH_DIR)/tdf.v: tools/synth.tcl build/fast/design.json
	mkdir -p $(FAST_SYNTH_DIR)
	cd build/fast/src && TDF_GRADE=fast gatesyn --run-record $(abspath $(FAST_SYNTH_DIR))/netlist.run.json $(abspath tools/synth.tcl) $(abspath $(FAST_SYNTH_DIR)) netlist > $(abspath $(FAST_SYNTH_DIR))/netlist.log 2>&1 || { tail -20 $(abspath $(FAST_SYNTH_DIR))/netlist.log; exit 1; }

synth-units: $(SYNTH_DIR)/units.cells.txt

$(SYNTH_DIR)/units.cells.txt: tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) units > $(SYNTH_DIR)/units.log 2>&1 || { tail -20 $(SYNTH_DIR)/units.log; exit 1; }

# equivalence of the synthesized netlist, guided by the synthesis stages
eqcheck: $(SYNTH_DIR)/tdf.v
	mkdir -p $(EQCHECK_DIR)
	tools/eqcheck.sh $(SYNTH_DIR)/tdf.v $(SYNTH_DIR)/stages $(EQCHECK_DIR)/synth > $(EQCHECK_DIR)/synth.log 2>&1 || { tail -20 $(EQCHECK_DIR)/synth.log; exit 1; }

eqcheck-final: $(FINAL_SYNTH_DIR)/tdf.v
	mkdir -p $(EQCHECK_DIR)
	cd build/final/src && $(abspath tools/eqcheck.sh) $(abspath $(FINAL_SYNTH_DIR))/tdf.v $(abspath $(FINAL_SYNTH_DIR))/stages $(abspath $(EQCHECK_DIR))/final > $(abspath $(EQCHECK_DIR))/final.log 2>&1 || { tail -20 $(abspath $(EQCHECK_DIR))/final.log; exit 1; }

eqcheck-metal: $(METAL_SYNTH_DIR)/tdf.v
	mkdir -p $(EQCHECK_DIR)
	cd build/metal/src && $(abspath tools/eqcheck.sh) $(abspath $(METAL_SYNTH_DIR))/tdf.v $(abspath $(METAL_SYNTH_DIR))/stages $(abspath $(EQCHECK_DIR))/metal > $(abspath $(EQCHECK_DIR))/metal.log 2>&1 || { tail -20 $(abspath $(EQCHECK_DIR))/metal.log; exit 1; }

eqcheck-fast: $(FAST_SYNTH_DIR)/tdf.v
	mkdir -p $(EQCHECK_DIR)
	cd build/fast/src && $(abspath tools/eqcheck.sh) $(abspath $(FAST_SYNTH_DIR))/tdf.v $(abspath $(FAST_SYNTH_DIR))/stages $(abspath $(EQCHECK_DIR))/fast > $(abspath $(EQCHECK_DIR))/fast.log 2>&1 || { tail -20 $(abspath $(EQCHECK_DIR))/fast.log; exit 1; }

# equivalence of a netlist that the layout wrote, with its scan chains stitched
eqcheck-layout:
	test -n "$(LAYOUT_NETLIST)"
	mkdir -p $(EQCHECK_DIR)
	tools/eqcheck.sh $(LAYOUT_NETLIST) none $(EQCHECK_DIR)/layout scan > $(EQCHECK_DIR)/layout.log 2>&1 || { tail -20 $(EQCHECK_DIR)/layout.log; exit 1; }

# equivalence of the placed netlist, with the scan flops swapped in and the chains stitched
# below about 1,800 s of budget the checker chose a search that took three times as long on this netlist
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_place.v
PLACED_BUDGET_S := 2400

eqcheck-place:
	mkdir -p $(EQCHECK_DIR)
	EQCHECK_BUDGET_S=$(PLACED_BUDGET_S) tools/eqcheck.sh $(PLACED_NETLIST) none $(EQCHECK_DIR)/place scan > $(EQCHECK_DIR)/place.log 2>&1 || { tail -20 $(EQCHECK_DIR)/place.log; exit 1; }
	grep "Verdict: EQUIVALENT (exit 0)" $(EQCHECK_DIR)/place.log

# a copy whose verdict bit 5 takes bit 4's data input must differ at that output, and an undecided run fails
eqcheck-place-case:
	mkdir -p $(EQCHECK_DIR)/place_case
	python3 tests/cases/moved_register_input.py $(PLACED_NETLIST) $(EQCHECK_DIR)/place_case/moved.v
	EQCHECK_BUDGET_S=$(PLACED_BUDGET_S) tools/eqcheck.sh $(EQCHECK_DIR)/place_case/moved.v none $(EQCHECK_DIR)/place_case/run scan > $(EQCHECK_DIR)/place_case.log 2>&1; \
		status=$$?; test $$status -eq 1 || { tail -20 $(EQCHECK_DIR)/place_case.log; exit 1; }
	grep "Found difference for PO: verdict_data\[5\] " $(EQCHECK_DIR)/place_case.log
	grep "Verdict: NOT-EQUIVALENT (exit 1)" $(EQCHECK_DIR)/place_case.log

# names for the rest of the project, which does not name the tools
.PHONY: equivalence equivalence-final equivalence-metal equivalence-fast equivalence-placed equivalence-placed-case tool-check
equivalence: eqcheck

equivalence-final: eqcheck-final

equivalence-metal: eqcheck-metal

equivalence-fast: eqcheck-fast

equivalence-placed: eqcheck-place

equivalence-placed-case: eqcheck-place-case

tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
