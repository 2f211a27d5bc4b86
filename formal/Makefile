# ============================================================================
# Makefile : page_ctrl proof and its check against a broken copy
# ============================================================================

BUILD_DIR  ?= ../build/ctrl/formal
BROKEN_DIR := $(BUILD_DIR)/broken

.PHONY: proof proof-broken

# ---------------------------------------------------------------- proof
# The prove task must pass on every assertion and the cover task must reach every cover.
proof:
	mkdir -p $(BUILD_DIR)
	sby -f --prefix $(BUILD_DIR)/page_ctrl page_ctrl.sby
	test -f $(BUILD_DIR)/page_ctrl_prove/PASS
	test -f $(BUILD_DIR)/page_ctrl_cover/PASS

# ---------------------------------------------------------------- broken copy
# Passes only when the prove task ends in FAIL with a counterexample, since an error
# or a time-out would show nothing about the properties.
proof-broken:
	rm -rf $(BROKEN_DIR)
	mkdir -p $(BROKEN_DIR)
	cp ../rtl/page_ctrl.sv page_ctrl_props.sv $(BROKEN_DIR)/
	patch -s $(BROKEN_DIR)/page_ctrl.sv broken_page_ctrl.patch
	sed 's|^page_ctrl.sv .*|page_ctrl.sv|' page_ctrl.sby > $(BROKEN_DIR)/page_ctrl.sby
	cd $(BROKEN_DIR) && { sby -f page_ctrl.sby prove; test $$? -eq 2; }
	test -f $(BROKEN_DIR)/page_ctrl_prove/FAIL
	grep -h "failed assertion" $(BROKEN_DIR)/page_ctrl_prove/logfile.txt
