# revision 3's testbench
# the directed test takes the place of the second tunnels seed, because the bench allows twelve runs
METAL_RUNS := workload mixed latency tunnels backpressure config core_reset core_reset:5 fabric_reset random:1 \
	random:2 unfinished
METAL_CASE_DIR := build/metal-case
METAL_CASE_LOG = build/signoff/metal-case/bench/run.test=unfinished*.log

.PHONY: metal-bench metal-bench-case

metal-bench: metal-sources
	signoff run signoff/tdf-metal.toml --only lock,design,bench --out build/signoff/ci-metal -j 4

# The directed test of revision 3 on the final revision's RTL must fail. The simulator's error limit is
# raised, so that every case reports instead of the first $error ending the run.
metal-bench-case: final-sources metal-sources
	rm -rf $(METAL_CASE_DIR)
	mkdir -p $(METAL_CASE_DIR)/src
	cp -r $(FINAL_SOURCES)/rtl $(METAL_CASE_DIR)/src/
	cp -r $(METAL_SOURCES)/tb $(METAL_SOURCES)/model $(METAL_CASE_DIR)/src/
	scripts/final_design.py design.json $(METAL_CASE_DIR)/src --flow-sdc constraints/tdf_final_layout.sdc \
		--runs unfinished --plusarg +verilator+error+limit+20 > $(METAL_CASE_DIR)/design.json
	sed -e 's|^name = .*|name = "tdf-metal-case"|' -e 's|^design = .*|design = "$(METAL_CASE_DIR)/design.json"|' \
		signoff/tdf-metal.toml > $(METAL_CASE_DIR)/tdf-metal-case.toml
	signoff run $(METAL_CASE_DIR)/tdf-metal-case.toml --only design,bench --out build/signoff/metal-case -j 4 \
		> $(METAL_CASE_DIR)/signoff.log 2>&1; test $$? -eq 1
	grep "^FAIL  bench" $(METAL_CASE_DIR)/signoff.log
	grep -q "Error: .*ID register: read 54440e02, hresp 0, revision field 2," $(METAL_CASE_LOG)
	test "$$(grep -c 'Error: .*too deep, [45] layers: verdict' $(METAL_CASE_LOG))" -eq 2
	test "$$(grep -c 'Error: .*truncated, .*: verdict' $(METAL_CASE_LOG))" -eq 3
	! grep -q "Error: .*hit, " $(METAL_CASE_LOG)
	grep "Error: " $(METAL_CASE_LOG)
