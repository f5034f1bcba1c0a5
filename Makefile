SHELL := /bin/bash
.DEFAULT_GOAL := ci

RTL := rtl/tdf_pkg.sv rtl/tdf_parse_pkg.sv $(filter-out rtl/tdf_pkg.sv rtl/tdf_parse_pkg.sv,$(wildcard rtl/*.sv))
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
CELL_MODELS := $(wildcard model/cells/*.sv)
SIGNOFF_CORES ?= 8

include tools/tools.mk
include tools/flow_tools.mk
include flow/flow.mk

.PHONY: ci lint model-test bench mutants early signoff handoff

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

# testbench and mutants through the sign-off command
bench:
	signoff run signoff/tdf.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run signoff/tdf.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/tdf.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early -j $(SIGNOFF_CORES)

# the whole sign-off of a routed layout
signoff:
	signoff run signoff/tdf.toml -j $(SIGNOFF_CORES)
