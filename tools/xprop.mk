# Four-state reset check in the simulator (Poppy).
RTL_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS  = sim/fakeram7_64x28.sv sim/fakeram_256x64.sv sim/icg_cell.sv
XPROP_DIR   = $(BUILD)/xprop

.PHONY: xprop
xprop:
	mkdir -p $(XPROP_DIR)
	poppy sim --threads 4 --top tb_xprop $(SIM_MODELS) $(RTL_FILES) tests/xprop/tb_xprop.sv > $(XPROP_DIR)/xprop.log 2>&1; \
	status=$$?; \
	grep -E "XPROP|rror" $(XPROP_DIR)/xprop.log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q "^XPROP PASS" $(XPROP_DIR)/xprop.log; then echo "xprop: FAIL"; exit 1; fi
