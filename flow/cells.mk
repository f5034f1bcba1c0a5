ifndef TDF_ROOT
TDF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
include $(TDF_ROOT)/tools/flow_tools.mk

# cells that the flow adds to a grade, by kind and step, against its synthesized netlist
CELLS_FLOW_WORK ?= $(TDF_ROOT)/build/fast/flow
CELLS_VARIANT ?= fast
CELLS_NETLIST ?= build/fast/synth/tdf.v
CELLS_DIR ?= $(CELLS_FLOW_WORK)/cells
CELLS_RESULTS = $(CELLS_FLOW_WORK)/results/asap7/tdf
CELLS_LOGS = $(CELLS_FLOW_WORK)/logs/asap7/tdf
CELLS_STAGES = $(addprefix $(CELLS_VARIANT)/,3_3_place_gp 3_place 4_cts 5_1_grt 6_final) $(CELLS_VARIANT)_eco/6_final
CELLS_DUMPS = $(CELLS_STAGES:%=$(CELLS_DIR)/%.txt)
CELLS_REPORT = $(TDF_ROOT)/scripts/added_cells.py --flow-work $(CELLS_FLOW_WORK) --variant $(CELLS_VARIANT) \
	--netlist $(CELLS_NETLIST) --dumps $(CELLS_DIR)

.PHONY: cells-report cells-report-case

# global placement is dumped too, to keep its own repair apart from the design-rule repair that follows it
$(CELLS_DIR)/%.txt: $(CELLS_RESULTS)/%.odb $(TDF_ROOT)/flow/dump_cells.tcl
	mkdir -p $(@D)
	ODB_FILE=$< CELLS_FILE=$@.tmp $(OPENROAD_EXE) -exit -no_init -threads 4 $(TDF_ROOT)/flow/dump_cells.tcl \
		> $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	mv $@.tmp $@

cells-report: $(CELLS_DUMPS)
	$(CELLS_REPORT) --csv $(CELLS_DIR)/added_cells.csv > $(CELLS_DIR)/added_cells.rst
	cat $(CELLS_DIR)/added_cells.rst

# the same build with the post-route hold repair cut from its log must fail
cells-report-case: $(CELLS_DUMPS)
	rm -rf $(CELLS_DIR)/case
	mkdir -p $(CELLS_DIR)/case
	cp -r $(CELLS_LOGS)/$(CELLS_VARIANT) $(CELLS_LOGS)/$(CELLS_VARIANT)_eco $(CELLS_DIR)/case/
	sed -f $(TDF_ROOT)/tests/cases/cells_cut_hold_repair.sed $(CELLS_LOGS)/$(CELLS_VARIANT)_eco/6_0_eco.log \
		> $(CELLS_DIR)/case/$(CELLS_VARIANT)_eco/6_0_eco.log
	! cmp -s $(CELLS_LOGS)/$(CELLS_VARIANT)_eco/6_0_eco.log $(CELLS_DIR)/case/$(CELLS_VARIANT)_eco/6_0_eco.log
	$(CELLS_REPORT) --logs $(CELLS_DIR)/case > $(CELLS_DIR)/case/report.log 2>&1; test $$? -eq 1
	grep "^FAIL .*6_0_eco.log has neither a hold repair table nor RSZ-0033" $(CELLS_DIR)/case/report.log
