# spare clusters of the final revision's layout against its synthesized netlist
SPARE_DEF ?= build/final/flow/results/asap7/tdf/final/6_final.def
SPARE_NETLIST ?= build/final/synth/tdf.v
SPARE_DIR ?= build/final/checks
SPARE_CASE_DIR ?= build/checks/spares
SPARE_REPORT = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 scripts/spare_report.py

.PHONY: spare-report spare-report-case

spare-report:
	mkdir -p $(SPARE_DIR)
	$(SPARE_REPORT) $(SPARE_DEF) --synth-netlist $(SPARE_NETLIST) > $(SPARE_DIR)/spare_report.txt 2>&1; \
		status=$$?; cat $(SPARE_DIR)/spare_report.txt; exit $$status

# one cluster in the south-west corner leaves the north-east corner out of reach, and the same floorplan with
# clusters around the macro passes; a swapped master, a DEF without spares and one without rows must fail too
spare-report-case:
	mkdir -p $(SPARE_CASE_DIR)
	$(SPARE_REPORT) tests/cases/spares_far.def --synth-cells 1000 > $(SPARE_CASE_DIR)/far.log 2>&1; test $$? -eq 1
	test "$$(grep -c '^FAIL' $(SPARE_CASE_DIR)/far.log)" -eq 1
	grep "^FAIL distance: .* from the nearest cluster spare_c01, over 25 um" $(SPARE_CASE_DIR)/far.log
	$(SPARE_REPORT) tests/cases/spares_near.def --synth-cells 1000 > $(SPARE_CASE_DIR)/near.log 2>&1 || \
		{ cat $(SPARE_CASE_DIR)/near.log; exit 1; }
	grep "^spare report: passed" $(SPARE_CASE_DIR)/near.log
	sed 's/spare_c03_nand2_0 NAND2x1_/spare_c03_nand2_0 NAND2x2_/' tests/cases/spares_near.def > $(SPARE_CASE_DIR)/master.def
	$(SPARE_REPORT) $(SPARE_CASE_DIR)/master.def --synth-cells 1000 > $(SPARE_CASE_DIR)/master.log 2>&1; test $$? -eq 1
	grep "^FAIL spares off their kind's master (1): spare_c03_nand2_0 is NAND2x2_ASAP7_75t_L" $(SPARE_CASE_DIR)/master.log
	sed 's/spare_c/kept_c/g' tests/cases/spares_near.def > $(SPARE_CASE_DIR)/none.def
	$(SPARE_REPORT) $(SPARE_CASE_DIR)/none.def --synth-cells 1000 > $(SPARE_CASE_DIR)/none.log 2>&1; test $$? -eq 1
	grep "^FAIL .* holds no spare cell" $(SPARE_CASE_DIR)/none.log
	grep -v "^ROW" tests/cases/spares_near.def > $(SPARE_CASE_DIR)/rows.def
	$(SPARE_REPORT) $(SPARE_CASE_DIR)/rows.def --synth-cells 1000 > $(SPARE_CASE_DIR)/rows.log 2>&1; test $$? -eq 1
	grep "^FAIL .* has no ROW lines" $(SPARE_CASE_DIR)/rows.log
