# hold buffers of one stage by path class, against the hold buffers of the stage before it
HOLD_STAGE ?= 5_1_grt
HOLD_PREVIOUS ?= 4_1_cts
HOLD_PARASITICS ?= global_routing
HOLD_OUT ?= $(FLOW_REPORTS)/hold
HOLD_CORES ?= 4
HOLD_SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
HOLD_BIN ?= 10

# the clock tree stage writes its constraints under the name of the whole stage
HOLD_SDC = $(if $(filter 4_1_cts,$(HOLD_STAGE)),4_cts,$(HOLD_STAGE)).sdc
HOLD_LOG = $(FLOW_LOGS)/$(HOLD_STAGE)_hold.log
HOLD_CASE_LOG = $(FLOW_LOGS)/$(HOLD_STAGE)_hold_case.log

HOLD_RUN = $(ORFS) NUM_CORES=$(HOLD_CORES) run RUN_SCRIPT=$(TDF_ROOT)/flow/report_hold.tcl
HOLD_STAGE_RUN = $(HOLD_RUN) HOLD_STAGE=$(HOLD_STAGE) HOLD_SDC=$(HOLD_SDC) HOLD_PARASITICS=$(HOLD_PARASITICS) \
	HOLD_PREVIOUS_CELLS=$(HOLD_OUT)/$(HOLD_PREVIOUS)_hold_cells.txt

.PHONY: hold-report hold-report-case

# names of the hold buffers that a stage already had; a buffer is the later stage's own when its name is not
# listed, and every hold buffer of the grade's clock tree stage was seen to reach global route under its own name
$(HOLD_OUT)/%_hold_cells.txt: $(FLOW_RESULTS)/%.odb $(TDF_ROOT)/flow/report_hold.tcl
	mkdir -p $(@D)
	$(HOLD_RUN) RUN_LOG_NAME_STEM=$*_hold_cells HOLD_STAGE=$* HOLD_CELLS_OUT=$@.tmp > /dev/null
	mv $@.tmp $@

hold-report: $(HOLD_OUT)/$(HOLD_PREVIOUS)_hold_cells.txt
	$(HOLD_STAGE_RUN) RUN_LOG_NAME_STEM=$(HOLD_STAGE)_hold HOLD_SCAN_CHAINS=$(HOLD_SCAN_CHAINS) > /dev/null || \
		{ grep "^FAIL\|Error" $(HOLD_LOG); exit 1; }
	grep -q "^hold report complete" $(HOLD_LOG)
	$(TDF_ROOT)/scripts/hold_classes.py $(HOLD_LOG) --rows $(HOLD_OUT)/$(HOLD_STAGE)_hold.txt --bin $(HOLD_BIN) \
		> $(HOLD_OUT)/$(HOLD_STAGE)_hold_summary.txt
	cat $(HOLD_OUT)/$(HOLD_STAGE)_hold_summary.txt

# the first two flops of every chain trade places in a copy of the list, so the report must stop at a scan link
# it cannot match
hold-report-case: $(HOLD_OUT)/$(HOLD_PREVIOUS)_hold_cells.txt
	mkdir -p $(HOLD_OUT)/case
	sed -f $(TDF_ROOT)/tests/cases/hold_chain_swapped.sed $(HOLD_SCAN_CHAINS) > $(HOLD_OUT)/case/scan_chains.txt
	! cmp -s $(HOLD_SCAN_CHAINS) $(HOLD_OUT)/case/scan_chains.txt
	$(HOLD_STAGE_RUN) RUN_LOG_NAME_STEM=$(HOLD_STAGE)_hold_case HOLD_SCAN_CHAINS=$(HOLD_OUT)/case/scan_chains.txt \
		> /dev/null 2>&1; test $$? -ne 0
	! grep -q "^hold report complete" $(HOLD_CASE_LOG)
	grep "^FAIL scan link" $(HOLD_CASE_LOG)
