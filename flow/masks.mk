# layers in which revision 3's GDS differs from the final revision's: the masks that revision 3 orders anew
FINAL_GDS ?= build/final/flow/results/asap7/tdf/final/6_final.gds
METAL_GDS ?= build/final/flow/results/asap7/tdf/final_metal/6_final.gds
MASK_DIR ?= build/metal/checks
MASK_CASE_DIR ?= build/checks/mask_list_case
MASK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# the GDS merge writes the DEF's placement blockages into the top cell on layer 31/0, a number that the
# platform's layer map leaves free, so the layer is named here and held fixed like a base layer
MASK_LIST = $(MASK_PYTHON) scripts/mask_list.py --extra-layer 31/0=PLACEMENT_BLK --threads 4

.PHONY: mask-list mask-list-case mask-python

mask-python:
	@$(MASK_PYTHON) -c "import klayout.db" || { echo "FAIL $(MASK_PYTHON) cannot import klayout.db"; exit 1; }

# the masks that revision 3's change may re-order, as its plan in the specification gives them
MASK_PLANNED ?= M2,M3,M4,V1,V2,V3

mask-list: mask-python
	mkdir -p $(MASK_DIR)
	$(MASK_LIST) --planned $(MASK_PLANNED) $(FINAL_GDS) $(METAL_GDS) -o $(MASK_DIR)/mask_list.txt > $(MASK_DIR)/mask_list.log 2>&1; \
		status=$$?; grep -h "^masks re-ordered\|^only planned\|^FAIL\|^PASS\|Error" $(MASK_DIR)/mask_list.log; exit $$status

# two small pairs made at run time: metals and vias changed alone must pass; a gate changed in a cell, a layer
# that the map does not name, or a mask outside the planned set must fail
mask-list-case: mask-python
	rm -rf $(MASK_CASE_DIR)
	$(MASK_PYTHON) tests/cases/mask_list_case.py $(MASK_CASE_DIR)
	$(MASK_LIST) $(MASK_CASE_DIR)/final.gds $(MASK_CASE_DIR)/good.gds > $(MASK_CASE_DIR)/good.log 2>&1 || \
		{ cat $(MASK_CASE_DIR)/good.log; exit 1; }
	grep "^masks re-ordered: M1 (19/0), M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0)$$" $(MASK_CASE_DIR)/good.log
	grep "^other routing datatypes differing: M2 label (20/2)$$" $(MASK_CASE_DIR)/good.log
	grep "^PASS mask list" $(MASK_CASE_DIR)/good.log
	$(MASK_LIST) --planned M2,V1,V2,M3 $(MASK_CASE_DIR)/final.gds $(MASK_CASE_DIR)/good.gds > $(MASK_CASE_DIR)/unplanned.log 2>&1; \
		test $$? -eq 1
	grep "^FAIL masks outside the planned set M2,V1,V2,M3 differ: M1$$" $(MASK_CASE_DIR)/unplanned.log
	$(MASK_LIST) $(MASK_CASE_DIR)/final.gds $(MASK_CASE_DIR)/bad.gds > $(MASK_CASE_DIR)/bad.log 2>&1; test $$? -eq 1
	grep "^FAIL base layer Gate 7/0 (drawing) differs: XOR polygons 4, area 0.004320 um2" $(MASK_CASE_DIR)/bad.log
	$(MASK_LIST) $(MASK_CASE_DIR)/final.gds $(MASK_CASE_DIR)/unknown.gds > $(MASK_CASE_DIR)/unknown.log 2>&1; \
		test $$? -eq 1
	grep "^FAIL layer 63/0 is not named by the layer map" $(MASK_CASE_DIR)/unknown.log
