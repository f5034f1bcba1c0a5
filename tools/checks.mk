XCHECK_DIR := build/checks/reset_xcheck
XCHECK_CASE_DIR := build/checks/reset_xcheck_case
XCHECK_RTL := rtl/tdf_pkg.sv rtl/tdf_parse_pkg.sv $(filter-out rtl/tdf_pkg.sv rtl/tdf_parse_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/macros/*.sv)
XCHECK_NETLIST ?= build/synth/tdf.v
XCHECK_SIM = poppy sim --top reset_xcheck --threads 4 --build-threads 4 --timescale 1ns/1ps

.PHONY: reset-xcheck reset-xcheck-netlist reset-xcheck-case

# four-state reset of the RTL
reset-xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) $(XCHECK_RTL) $(wildcard model/cells/*.sv) tools/reset_xcheck.sv > $(XCHECK_DIR)/run.log 2>&1 || { tail -20 $(XCHECK_DIR)/run.log; exit 1; }
	tail -2 $(XCHECK_DIR)/run.log
	grep -q "^reset xcheck: passed" $(XCHECK_DIR)/run.log

# the same on a netlist, with cell models from the Liberty files
reset-xcheck-netlist:
	mkdir -p $(XCHECK_DIR)
	scripts/scan_shift/cells.sh $(XCHECK_DIR)/cells.v
	$(XCHECK_SIM) $(XCHECK_DIR)/cells.v $(wildcard model/cells/*.sv) $(wildcard rtl/macros/*.sv) $(XCHECK_NETLIST) tools/reset_xcheck.sv > $(XCHECK_DIR)/netlist.log 2>&1 || { tail -20 $(XCHECK_DIR)/netlist.log; exit 1; }
	tail -2 $(XCHECK_DIR)/netlist.log
	grep -q "^reset xcheck: passed" $(XCHECK_DIR)/netlist.log

# a copy of the RTL whose input valid bit has no reset must fail
reset-xcheck-case:
	rm -rf $(XCHECK_CASE_DIR)
	mkdir -p $(XCHECK_CASE_DIR)
	cp -r rtl $(XCHECK_CASE_DIR)/rtl
	patch -s -p1 -d $(XCHECK_CASE_DIR) < tests/cases/reset_xcheck_lost_reset.patch
	$(XCHECK_SIM) $(addprefix $(XCHECK_CASE_DIR)/,$(XCHECK_RTL)) $(wildcard model/cells/*.sv) tools/reset_xcheck.sv > $(XCHECK_CASE_DIR)/run.log 2>&1; test $$? -eq 1
	grep -q "unknown at .* hdr_ready x" $(XCHECK_CASE_DIR)/run.log
	grep "reset xcheck:" $(XCHECK_CASE_DIR)/run.log
