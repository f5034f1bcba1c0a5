# layers in which revision 3's GDS differs from the final revision's: the masks that revision 3 orders anew
FINAL_GDS ?= build/final/flow/results/asap7/tdf/final/6_final.gds
METAL_GDS ?= build/final/flow/results/asap7/tdf/final_metal/6_final.gds
MASK_DIR ?= build/metal/checks
MASK_CASE_DIR ?= build/checks/masks

# the cells' drawings carry a placement blockage layer (31/0) that the platform's layer map does not name
MASK_LIST = $(PYTHON_EXE) scripts/mask_list.py --extra-layer 31/0=blockage --threads 4

.PHONY: mask-list mask-list-case

mask-list:
	test -n "$(PYTHON_EXE)" || { echo "FAIL PYTHON_EXE names no Python with the layout module"; exit 1; }
	mkdir -p $(MASK_DIR)
	$(MASK_LIST) $(FINAL_GDS) $(METAL_GDS) -o $(MASK_DIR)/mask_list.txt > $(MASK_DIR)/mask_list.log 2>&1; \
		status=$$?; grep "^masks re-ordered\|^FAIL\|^PASS" $(MASK_DIR)/mask_list.txt $(MASK_DIR)/mask_list.log; exit $$status

# a gate layer that differs and a layer that the map does not name must fail; a change of metals and vias passes
mask-list-case:
	test -n "$(PYTHON_EXE)" || { echo "FAIL PYTHON_EXE names no Python with the layout module"; exit 1; }
	mkdir -p $(MASK_CASE_DIR)
	$(PYTHON_EXE) tests/cases/mask_list_case.py $(MASK_CASE_DIR)
	$(MASK_LIST) $(MASK_CASE_DIR)/final.gds $(MASK_CASE_DIR)/good.gds -o $(MASK_CASE_DIR)/good.txt > $(MASK_CASE_DIR)/good.log 2>&1 || \
		{ cat $(MASK_CASE_DIR)/good.log; exit 1; }
	$(MASK_LIST) $(MASK_CASE_DIR)/final.gds $(MASK_CASE_DIR)/bad.gds -o $(MASK_CASE_DIR)/bad.txt > $(MASK_CASE_DIR)/bad.log 2>&1; \
		test $$? -eq 1
	grep "^FAIL" $(MASK_CASE_DIR)/bad.txt
	$(MASK_LIST) $(MASK_CASE_DIR)/final.gds $(MASK_CASE_DIR)/unknown.gds -o $(MASK_CASE_DIR)/unknown.txt > $(MASK_CASE_DIR)/unknown.log 2>&1; \
		test $$? -eq 1
	grep "^FAIL layer 63/0 is not named" $(MASK_CASE_DIR)/unknown.txt
