# ============================================================================
# Makefile : proofs of page_ctrl, the lane and the array's clock gates
# ============================================================================

BUILD_DIR  ?= ../build/ctrl/formal
BROKEN_DIR := $(BUILD_DIR)/broken

.PHONY: proof proof-broken proof-lane proof-lane-broken proof-array proof-array-broken \
        proof-monitor proof-monitor-broken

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
	cp ../rtl/page_ctrl.sv page_ctrl_props.sv clock_gate_open.sv $(BROKEN_DIR)/
	patch -s $(BROKEN_DIR)/page_ctrl.sv broken_page_ctrl.patch
	sed 's|^page_ctrl.sv .*|page_ctrl.sv|' page_ctrl.sby > $(BROKEN_DIR)/page_ctrl.sby
	cd $(BROKEN_DIR) && { sby -f page_ctrl.sby prove; test $$? -eq 2; }
	test -f $(BROKEN_DIR)/page_ctrl_prove/FAIL
	grep -h "failed assertion" $(BROKEN_DIR)/page_ctrl_prove/logfile.txt

# ---------------------------------------------------------------- lane first flag
# The first flag of a lane's stages has a reset that no port can see: a
# copy without it must agree wherever the flag is read. The broken copy
# leaves the valid flags without reset as well, and must fail.
LANE_DIR        := $(BUILD_DIR)/lane_first
LANE_BROKEN_DIR := $(LANE_DIR)/broken

proof-lane:
	mkdir -p $(LANE_DIR)
	sby -f --prefix $(LANE_DIR)/lane_first lane_first.sby
	test -f $(LANE_DIR)/lane_first_prove/PASS
	test -f $(LANE_DIR)/lane_first_cover/PASS

proof-lane-broken:
	rm -rf $(LANE_BROKEN_DIR)
	mkdir -p $(LANE_BROKEN_DIR)
	cp lane_first.sv lane_first.sby $(LANE_BROKEN_DIR)/
	patch -s $(LANE_BROKEN_DIR)/lane_first.sv broken_lane_first.patch
	cd $(LANE_BROKEN_DIR) && { sby -f lane_first.sby prove; test $$? -eq 2; }
	test -f $(LANE_BROKEN_DIR)/lane_first_prove/FAIL
	grep -h "failed assertion" $(LANE_BROKEN_DIR)/lane_first_prove/logfile.txt

# ---------------------------------------------------------------- array clock gates
# The array is read from a copy without its checks section, whose
# implications the proof front end does not take. The grep fails the copy
# when that section has moved or been renamed, because the front end would
# then stop on it anyway. The broken copy drops hold_valid from the unit
# gate's enable and must fail on a_hold_hold_valid.
ARRAY_DIR        := $(BUILD_DIR)/array_gate
ARRAY_BROKEN_DIR := $(ARRAY_DIR)/broken
ARRAY_FILES      := ../rtl/ternion_pkg.sv ../rtl/xtalk_lane.sv clock_gate_open.sv \
                    lane_gate_props.sv array_gate_props.sv array_gate.sby

define array_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp $(ARRAY_FILES) $(1)/
	sed '/^  \/\/ =* checks$$/,/^endmodule/{/^endmodule/!d}' ../rtl/xtalk_array.sv > $(1)/xtalk_array.sv
	! grep -q 'assert property' $(1)/xtalk_array.sv
endef

proof-array:
	$(call array_copy,$(ARRAY_DIR)/src)
	cd $(ARRAY_DIR)/src && sby -f -j 1 --prefix ../array_gate array_gate.sby
	test -f $(ARRAY_DIR)/array_gate_prove/PASS
	test -f $(ARRAY_DIR)/array_gate_cover/PASS

proof-array-broken:
	$(call array_copy,$(ARRAY_BROKEN_DIR))
	patch -s $(ARRAY_BROKEN_DIR)/xtalk_array.sv broken_array_gate.patch
	cd $(ARRAY_BROKEN_DIR) && { sby -f -j 1 array_gate.sby prove; test $$? -eq 2; }
	test -f $(ARRAY_BROKEN_DIR)/array_gate_prove/FAIL
	grep -h "failed assertion" $(ARRAY_BROKEN_DIR)/array_gate_prove/logfile.txt
	grep -q "failed assertion .*\.a_hold_hold_valid " $(ARRAY_BROKEN_DIR)/array_gate_prove/logfile.txt

# ---------------------------------------------------------------- monitor run_seen
# The noise monitor against a copy whose run_seen takes any value in reset
# must agree at every output. Both are read from copies without the checks
# section, with run_seen_read added as the one invariant that the register
# correspondence needs. The broken copy gives the free reset value to
# engine_active instead, which holds a run in DRAIN, and must fail on a_running.
MONITOR_DIR        := $(BUILD_DIR)/monitor_run_seen
MONITOR_BROKEN_DIR := $(MONITOR_DIR)/broken
MONITOR_FILES      := ../rtl/ternion_pkg.sv clock_gate_latch.sv monitor_run_seen.sv monitor_run_seen.sby

define monitor_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp $(MONITOR_FILES) $(1)/
	sed -f monitor_copy.sed ../rtl/noise_monitor.sv > $(1)/noise_monitor.sv
	! grep -q 'assert property' $(1)/noise_monitor.sv
	grep -q '^  assign run_seen_read' $(1)/noise_monitor.sv
	sed -f $(2) $(1)/noise_monitor.sv > $(1)/noise_monitor_mutant.sv
	test $$(grep -c 'free_reset' $(1)/noise_monitor_mutant.sv) -eq 2
endef

proof-monitor:
	$(call monitor_copy,$(MONITOR_DIR)/src,monitor_run_seen.sed)
	cd $(MONITOR_DIR)/src && sby -f -j 1 --prefix ../monitor_run_seen monitor_run_seen.sby
	test -f $(MONITOR_DIR)/monitor_run_seen_prove/PASS
	test -f $(MONITOR_DIR)/monitor_run_seen_cover/PASS

proof-monitor-broken:
	$(call monitor_copy,$(MONITOR_BROKEN_DIR),broken_monitor_run_seen.sed)
	cd $(MONITOR_BROKEN_DIR) && { sby -f -j 1 monitor_run_seen.sby prove; test $$? -eq 2; }
	test -f $(MONITOR_BROKEN_DIR)/monitor_run_seen_prove/FAIL
	grep -h "failed assertion" $(MONITOR_BROKEN_DIR)/monitor_run_seen_prove/logfile.txt
	grep -q "failed assertion .*\.a_running " $(MONITOR_BROKEN_DIR)/monitor_run_seen_prove/logfile.txt
