# ============================================================================
# timing_sim.mk : timing simulation of the routed hand-off netlist
# ============================================================================

# ---------------------------------------------------------------- timing simulation
# The routed netlist of the hand-off with the SDF of its final parasitics at
# the slow and the fast corner, the kit's timed cell and SRAM models and
# every timing check on, at the first clock's period of design.json. Each
# run is judged on the simulator's exit status, the testbench's pass line,
# the annotation of every timed instance and a violation list held to
# TSIM_ALLOW (scripts/timing_sim_report.py). The checks read the layout and
# never rebuild it.
.PHONY: sdf check-sdf check-sdf-bad timing-sim timing-sim-bad

TSIM_LAYOUT    ?= $(HANDOFF_DIR)
TSIM_NETLIST   := $(TSIM_LAYOUT)/final/final.v
TSIM_CHAINS    ?= $(HANDOFF_CHAINS)
TSIM_PERIOD_NS ?= $(BENCH_CLOCK_NS)
TSIM_SDF_DIR   := $(TSIM_LAYOUT)/sdf
TSIM_DIR       ?= $(TSIM_LAYOUT)/timing_sim
TSIM_ALLOW     := constraints/timing_sim_allow.tsv
TSIM_PROBE     := scripts/timing_sim_probe.sv
TSIM_REPORT    := scripts/timing_sim_report.py
TSIM_CORNERS   := slow fast
TSIM_MTM_slow  := max
TSIM_MTM_fast  := min
# The longest run, slow_monitor, takes about 13 minutes.
TSIM_WALL_S    ?= 1800

# Eight runs of one thread each at a time. The simulator keeps one core
# busy a run whatever its thread count, and one thread was the fastest.
TSIM_JOBS      ?= 8
TSIM_THREADS   ?= 1

# ------------------------------------------------ SDF
# One session a corner, from the final database, its SPEF and the
# functional constraints.
sdf: $(foreach corner,$(TSIM_CORNERS),$(TSIM_SDF_DIR)/ternion_$(corner).sdf)

# The SRAMs' Liberty times A_DOUT from A_CLK alone, while their models
# also time it from A_BIST_CLK, which BIST reads use. Both pins take the
# same scheduled clock, so each read path is copied to A_BIST_CLK.
$(TSIM_SDF_DIR)/ternion_%.sdf: $(TSIM_LAYOUT)/final/final.%.spef $(TSIM_NETLIST) flow/ternion/sdf.tcl $(LAYOUT_SDCS) \
                               scripts/sdf_bist_reads.py
	@mkdir -p $(@D)
	LAYOUT_DIR=$(TSIM_LAYOUT) SDF_CORNER=$* SDF_THREADS=$(TOOL_THREADS) $(PLACER_ROUTER) -exit flow/ternion/sdf.tcl \
	    > $(TSIM_SDF_DIR)/sdf_$*.log 2>&1 || { tail -20 $(TSIM_SDF_DIR)/sdf_$*.log; exit 1; }
	python3 scripts/sdf_bist_reads.py 'RM_IHPSG13_*' $@ $@.bist | tee -a $(TSIM_SDF_DIR)/sdf_$*.log
	mv $@.bist $@

# Every SRAM has its read arcs and the setup and hold checks of its
# address, data, mask and enables, and every pad cell has its paths.
TSIM_MACRO_PINS := A_ADDR,A_DIN,A_BM,A_MEN,A_WEN,A_REN,A_BIST_ADDR,A_BIST_DIN,A_BIST_MEN
sdf_content = python3 $(TSIM_REPORT) sdf --sdf $(1) --netlist $(TSIM_NETLIST) --macro 'RM_IHPSG13_*' \
                  --macro-clock A_CLK --macro-output A_DOUT --macro-checked $(TSIM_MACRO_PINS) --pad 'sg13g2_IOPad*'

# Every read path from A_CLK has its twin from A_BIST_CLK.
sdf_bist_reads = test $$(grep -c "IOPATH A_BIST_CLK A_DOUT" $(1)) -eq $$(grep -c "IOPATH A_CLK A_DOUT" $(1)) \
                     || { echo "$(1): BIST read paths missing"; exit 1; }

# The SRAM pins whose negative setup and hold limits no single shift of the
# models' delayed nets meets. The simulator counts each SRAM with such a pin
# as one infeasible window and gives its setup limits zero, a wider window.
# Each run's count must equal the number of SRAMs listed here, so that a
# window that cannot be met elsewhere fails the run until it is traced.
TSIM_NEGATIVE := $(foreach corner,$(TSIM_CORNERS),$(TSIM_SDF_DIR)/negative_$(corner).tsv)

check-sdf: sdf $(TSIM_REPORT) $(TSIM_NEGATIVE)
	$(foreach corner,$(TSIM_CORNERS),$(call sdf_content,$(TSIM_SDF_DIR)/ternion_$(corner).sdf) \
	    | tee $(TSIM_SDF_DIR)/content_$(corner).txt$(newline))
	$(foreach corner,$(TSIM_CORNERS),$(call sdf_bist_reads,$(TSIM_SDF_DIR)/ternion_$(corner).sdf)$(newline))

$(TSIM_SDF_DIR)/negative_%.tsv: $(TSIM_SDF_DIR)/ternion_%.sdf scripts/sdf_negative_limits.py
	python3 scripts/sdf_negative_limits.py 'RM_IHPSG13_*' $< $(TSIM_MTM_$*) > $@.new 2> $@.summary
	cat $@.summary >> $@.new
	mv $@.new $@
	tail -n 1 $@

# The slow SDF without the paths of u_wgt_b's macro must fail on it, and
# the slow SDF without the BIST read paths of bit 5 on the count of BIST
# reads.
check-sdf-bad: sdf $(TSIM_REPORT)
	awk '/\(INSTANCE u_core\\\.u_wgt_b\\\.u_macro\)/ { inside = 1 } /\(TIMINGCHECK/ { inside = 0 } \
	     !(inside && /\(IOPATH/)' $(TSIM_SDF_DIR)/ternion_slow.sdf > $(TSIM_SDF_DIR)/no_macro_paths.sdf
	@if $(call sdf_content,$(TSIM_SDF_DIR)/no_macro_paths.sdf) > $(TSIM_SDF_DIR)/content_bad.txt; then \
	  echo "SDF check passed a macro without its read paths"; exit 1; \
	fi
	grep "^FAIL u_core.u_wgt_b.u_macro: no A_CLK to A_DOUT path" $(TSIM_SDF_DIR)/content_bad.txt
	grep -v "IOPATH A_BIST_CLK A_DOUT\[5\]" $(TSIM_SDF_DIR)/ternion_slow.sdf > $(TSIM_SDF_DIR)/no_bist_read.sdf
	@if ( $(call sdf_bist_reads,$(TSIM_SDF_DIR)/no_bist_read.sdf) ) > $(TSIM_SDF_DIR)/bist_bad.txt 2>&1; then \
	  echo "SDF check passed an SDF without a BIST read path"; exit 1; \
	fi
	grep "no_bist_read.sdf: BIST read paths missing" $(TSIM_SDF_DIR)/bist_bad.txt

# ------------------------------------------------ runs
# Every chip testbench run of design.json and BIST with a stuck cell in each
# macro, at both corners and the grade's period, the workload and
# resets_data runs at the 117.5 MHz part's period (names ending in _part),
# and the test_mode run and scan shift through every chain at test mode's
# rated period, read from the testbench's ratings.
TSIM_TESTS      := workload resets_spi resets_data bist monitor spi strobes sets64 swaps saturation
TSIM_PART_TESTS := workload resets_data
TSIM_PART_NS     = $(MISSION_PERIOD_NS)
TSIM_RUNS       := $(foreach corner,$(TSIM_CORNERS),$(addprefix $(corner)_,$(TSIM_TESTS) test_mode scan_shift \
                       $(addprefix bist_fault_,$(BIST_MACROS)) $(addsuffix _part,$(TSIM_PART_TESTS))))
TSIM_BENCH_F    := $(TSIM_DIR)/bench.f
TSIM_STUCK_F    := $(TSIM_DIR)/stuck.f
TSIM_SCAN_F     := $(TSIM_DIR)/scan_shift.f
TSIM_KNOWN      := $(TSIM_DIR)/known.sv
TSIM_OFF        := constraints/timing_sim_off.tsv
# Registers that a reset clears must be known this long after rst_n rises.
TSIM_KNOWN_NS   := 100
TSIM_RATINGS    := tb/pin_ratings_pkg.sv
TEST_MODE_NS    := $(shell sed -n 's/^ *localparam real TEST_PERIOD_NS *= *\([0-9.]*\);.*/\1/p' $(TSIM_RATINGS))
TSIM_INPUTS     := $(TSIM_NETLIST) $(TSIM_PROBE) $(TSIM_REPORT) $(TSIM_ALLOW) tools/timing_log.py \
                   scripts/timing_sim_known.py

$(TSIM_DIR)/files: $(TSIM_INPUTS) $(CHECK_DESIGN) $(SCAN_SHIFT_TB) scripts/netlist_fault.py FORCE
	@mkdir -p $(TSIM_DIR)
	python3 scripts/netlist_fault.py stuck-bit $(SRAM_CORE_MODEL) $(TSIM_DIR)/sram_stuck.sv
	python3 scripts/timing_sim_known.py $(TSIM_NETLIST) $(TSIM_KNOWN)
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(TSIM_NETLIST) $(BENCH_FILES) $(TSIM_PROBE) $(TSIM_KNOWN) \
	    $(TSIM_EXTRA_FILE) > $(TSIM_BENCH_F)
	printf '%s\n' $(KIT_VERILOG) $(TSIM_DIR)/sram_stuck.sv $(TSIM_NETLIST) $(BENCH_FILES) $(TSIM_PROBE) $(TSIM_KNOWN) \
	    > $(TSIM_STUCK_F)
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(TSIM_NETLIST) $(SCAN_SHIFT_TB) $(TSIM_PROBE) > $(TSIM_SCAN_F)

# ------------------------------------------------ checks turned off
# Each corner's SDF with the checks of TSIM_OFF turned off, once for runs
# that hold scan_en low (scan0) and once for scan shift (scan1). The list
# must agree with the RTL's synchronizers first.
TSIM_RUN_SDFS := $(foreach corner,$(TSIM_CORNERS),$(foreach scan,0 1,$(TSIM_DIR)/sdf/ternion_$(corner)_scan$(scan).sdf))

check-sync-off: $(TSIM_NETLIST) $(TSIM_OFF) scripts/sync_off_check.py
	python3 scripts/sync_off_check.py $(CHECK_DESIGN) $(TSIM_NETLIST) $(TSIM_OFF)

# The list without one register of the FIFO's write pointer synchronizer
# must fail.
check-sync-off-bad: $(TSIM_NETLIST) $(TSIM_OFF) scripts/sync_off_check.py
	@mkdir -p $(TSIM_DIR)
	grep -v '^u_core.u_input_fifo.u_sync_wr_ptr.stage1\[2\]' $(TSIM_OFF) > $(TSIM_DIR)/off_bad.tsv
	@if python3 scripts/sync_off_check.py $(CHECK_DESIGN) $(TSIM_NETLIST) $(TSIM_DIR)/off_bad.tsv \
	    > $(TSIM_DIR)/off_bad.txt; then \
	  echo "synchronizer list check passed a list without a synchronizer"; exit 1; \
	fi
	grep '^FAIL u_core.u_input_fifo.u_sync_wr_ptr.stage1\[2\]\$$_DFF_PN0_: not in the list' $(TSIM_DIR)/off_bad.txt

$(TSIM_DIR)/sdf/ternion_%_scan0.sdf: $(TSIM_SDF_DIR)/ternion_%.sdf $(TSIM_OFF) scripts/sdf_checks_off.py
	@mkdir -p $(@D)
	python3 scripts/sdf_checks_off.py $< $(TSIM_OFF) 0 $@ $(@:.sdf=.txt)

$(TSIM_DIR)/sdf/ternion_%_scan1.sdf: $(TSIM_SDF_DIR)/ternion_%.sdf $(TSIM_OFF) scripts/sdf_checks_off.py
	@mkdir -p $(@D)
	python3 scripts/sdf_checks_off.py $< $(TSIM_OFF) 1 $@ $(@:.sdf=.txt)

tsim_corner  = $(firstword $(subst _, ,$(1)))
tsim_test    = $(patsubst %_core,%,$(patsubst %_part,%,$(patsubst $(call tsim_corner,$(1))_%,%,$(1))))
tsim_files   = $(if $(findstring bist_fault,$(1)),$(TSIM_STUCK_F),$(if $(findstring scan_shift,$(1)),$(TSIM_SCAN_F),$(TSIM_BENCH_F)))
tsim_tops    = $(if $(findstring scan_shift,$(1)),scan_shift_tb timing_sim_probe,$(BENCH_TOP) timing_sim_probe \
                 timing_sim_known $(TSIM_EXTRA_TOP))
tsim_scan    = $(if $(findstring scan_shift,$(1)),1,0)
tsim_sdf     = $(TSIM_DIR)/sdf/ternion_$(call tsim_corner,$(1))_scan$(call tsim_scan,$(1)).sdf
tsim_period  = $(if $(or $(findstring scan_shift,$(1)),$(filter %_test_mode,$(1))),$(TEST_MODE_NS),$(if \
                 $(filter %_part,$(1)),$(TSIM_PART_NS),$(TSIM_PERIOD_NS)))
tsim_known   = $(if $(findstring scan_shift,$(1)),,--known-after-ns $(TSIM_KNOWN_NS) --bus-counts)
tsim_pass    = $(if $(findstring scan_shift,$(1)),scan shift PASS,BENCH PASS)
tsim_macro   = $(patsubst bist_fault_%,%,$(call tsim_test,$(1)))
# +delays holds the chip testbench's output bus to the host window at the
# pins, in place of the zero-delay runs' 1.5-period lag, and turns on the
# pin rating check of both testbenches.
TSIM_DELAYS ?= +delays
tsim_args    = $(if $(findstring scan_shift,$(1)),+chains=$(TSIM_CHAINS) $(TSIM_DELAYS), \
                 $(if $(findstring bist_fault,$(1)),+test=bist_fault +sram_fault=$(call tsim_macro,$(1)) \
                   $(call bist_cell,$(call tsim_macro,$(1))),+test=$(call tsim_test,$(1))) \
                 +period_ns=$(call tsim_period,$(1)) +known_after_ns=$(TSIM_KNOWN_NS) $(TSIM_DELAYS))

# One run: the simulator under a wall-clock limit, with its exit status and
# wall time kept at the end of the log, then its verdict. A failed verdict
# (status 1) leaves the other runs going, and the summary fails.
# Arguments: run name, SDF file, folder.
define timing_run
	@rm -f $(3)/$(1).log $(3)/$(1).violations $(3)/$(1).json $(3)/$(1).report
	@start=$$(date +%s.%N); \
	timeout $(TSIM_WALL_S) $(call timing_sim,$(call tsim_files,$(1)),$(call tsim_tops,$(1)),$(2),$(TSIM_MTM_$(call tsim_corner,$(1))),$(3)/$(1).violations,$(call tsim_args,$(1))) \
	    > $(3)/$(1).log 2>&1; \
	echo "exit status $$?" >> $(3)/$(1).log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "wall seconds %.1f\n", end - start }' >> $(3)/$(1).log
	-@$(call timing_sim_log,$(3)/$(1).log,$(3)/$(1).violations,$(3)/$(1).json) 2>> $(3)/$(1).log
	@python3 $(TSIM_REPORT) run --name $(1) --corner $(call tsim_corner,$(1)) --period-ns $(call tsim_period,$(1)) \
	    --log $(3)/$(1).log --checks $(3)/$(1).json --sdf $(2) --netlist $(TSIM_NETLIST) \
	    --files $(call tsim_files,$(1)) --allow $(TSIM_ALLOW) --pass-line "$(call tsim_pass,$(1))" \
	    --scan-en $(call tsim_scan,$(1)) $(call tsim_known,$(1)) --ratings \
	    $(if $(filter test_mode,$(call tsim_test,$(1))),--test-mode-changes) \
	    --negative $(TSIM_SDF_DIR)/negative_$(call tsim_corner,$(1)).tsv \
	    --out $(3)/$(1).report --table $(3)/$(1).tsv > /dev/null; test $$? -le 1
	@tail -n 1 $(3)/$(1).report
endef

tsim-run-%: $(TSIM_DIR)/files $(TSIM_RUN_SDFS) $(TSIM_NEGATIVE)
	$(call timing_run,$*,$(call tsim_sdf,$*),$(TSIM_DIR))

# A run that cannot be judged stops only itself, and the summary lists it.
timing-sim: check-sdf check-sync-off check-pin-ratings
	@status=0; \
	$(MAKE) -k -j$(TSIM_JOBS) $(addprefix tsim-run-,$(TSIM_RUNS)) SIM_THREADS=$(TSIM_THREADS) || status=1; \
	python3 $(TSIM_REPORT) summary --violations $(TSIM_DIR)/violations.tsv \
	    $(foreach run,$(TSIM_RUNS),$(TSIM_DIR)/$(run).report) | tee $(TSIM_DIR)/summary.txt && test $$status -eq 0

# ------------------------------------------------ bad cases
# The slow SDF with the wire into the D pin of bit 0 of u_tmpl_a's BIST
# address counter, a path between two clk registers, raised to the period
# plus 1 ns. The bit then takes each value a cycle late and the counter
# loses its sequence, so the March of u_tmpl_a fails beside the stuck cell
# of u_coef_a, and the run must fail on BIST_RESULT.
TSIM_BAD_DIR      := $(TSIM_DIR)/bad
TSIM_BAD_REGISTER := u_core.u_bist_ctrl.u_collar_tmpl_a.address[0]
TSIM_BAD_RUN      := slow_bist_fault_u_coef_a

timing-sim-bad: $(TSIM_DIR)/files tests/cases/sdf_slow_wire.py $(TSIM_RUN_SDFS) check-sync-off-bad
	@mkdir -p $(TSIM_BAD_DIR)
	python3 tests/cases/sdf_slow_wire.py $(call tsim_sdf,$(TSIM_BAD_RUN)) $(TSIM_BAD_REGISTER) \
	    $$(awk 'BEGIN { print $(TSIM_PERIOD_NS) + 1 }') $(TSIM_BAD_DIR)/slow_wire.sdf
	$(MAKE) tsim-bad-run SIM_THREADS=$(TSIM_THREADS)
	@if grep -q "^timing run $(TSIM_BAD_RUN) PASS" $(TSIM_BAD_DIR)/$(TSIM_BAD_RUN).report; then \
	  echo "timing run passed with a register-to-register wire past the period"; exit 1; \
	fi
	grep "^timing run $(TSIM_BAD_RUN) FAIL: .*testbench: BENCH FAIL" $(TSIM_BAD_DIR)/$(TSIM_BAD_RUN).report
	grep "CHECK FAILED: BIST_RESULT with a faulty macro" $(TSIM_BAD_DIR)/$(TSIM_BAD_RUN).log
	$(MAKE) tsim-hold-bad SIM_THREADS=$(TSIM_THREADS)
	$(MAKE) tsim-known-bad
	$(MAKE) tsim-verdict-bad
	$(MAKE) tsim-rating-bad SIM_THREADS=$(TSIM_THREADS)

.PHONY: tsim-bad-run tsim-hold-bad tsim-hold-run tsim-known-bad tsim-verdict-bad check-sync-off check-sync-off-bad \
        check-pin-ratings tsim-rating-bad tsim-rating-run
tsim-bad-run:
	$(call timing_run,$(TSIM_BAD_RUN),$(TSIM_BAD_DIR)/slow_wire.sdf,$(TSIM_BAD_DIR))

# The slow SDF with the hold limit of D of one bit of the weighting unit's
# result register, which has no reset, raised to 2 ns, so that each change
# of its input violates and the register goes to X. The X reaches the
# result bytes, and the workload must fail on the testbench's result checks
# as well as on the violation.
TSIM_HOLD_REGISTER := u_core.u_weighting.result_value[3]$$_DFF_P_
TSIM_HOLD_RUN      := slow_workload

tsim-hold-bad: $(TSIM_DIR)/files tests/cases/sdf_hold_window.py $(TSIM_RUN_SDFS)
	@mkdir -p $(TSIM_BAD_DIR)
	python3 tests/cases/sdf_hold_window.py $(call tsim_sdf,$(TSIM_HOLD_RUN)) '$(TSIM_HOLD_REGISTER)' D 2.0 \
	    $(TSIM_BAD_DIR)/hold_window.sdf
	$(MAKE) tsim-hold-run SIM_THREADS=$(TSIM_THREADS)
	@if grep -q "^timing run $(TSIM_HOLD_RUN) PASS" $(TSIM_BAD_DIR)/$(TSIM_HOLD_RUN).report; then \
	  echo "timing run passed with a register's D inside its hold window"; exit 1; \
	fi
	grep -E "^timing run $(TSIM_HOLD_RUN) FAIL: .*testbench: BENCH FAIL.*violations outside the allow list" \
	    $(TSIM_BAD_DIR)/$(TSIM_HOLD_RUN).report
	grep -E "CHECK FAILED: (pixel [0-9]+: got|result bytes hold unknown bits)" $(TSIM_BAD_DIR)/$(TSIM_HOLD_RUN).log

tsim-hold-run:
	$(call timing_run,$(TSIM_HOLD_RUN),$(TSIM_BAD_DIR)/hold_window.sdf,$(TSIM_BAD_DIR))

# TSIM_JUDGED once more with the interrupt register and the latch of
# u_coef_a's capture clock gate forced to X 50 ns after rst_n first rises.
# The count of unknown registers after that reset must name both.
TSIM_FORCE_DIR := $(TSIM_BAD_DIR)/known

tsim-known-bad: tests/cases/timing_known_force.sv
	@mkdir -p $(TSIM_BAD_DIR)
	$(MAKE) tsim-run-$(TSIM_JUDGED) TSIM_DIR=$(TSIM_FORCE_DIR) TSIM_EXTRA_TOP=timing_known_force \
	    TSIM_EXTRA_FILE=tests/cases/timing_known_force.sv SIM_THREADS=$(TSIM_THREADS) > $(TSIM_BAD_DIR)/known.txt 2>&1
	@if grep -q "^timing run $(TSIM_JUDGED) PASS" $(TSIM_FORCE_DIR)/$(TSIM_JUDGED).report; then \
	  echo "a timing run passed with two reset registers at X after reset"; exit 1; \
	fi
	grep "^timing run $(TSIM_JUDGED) FAIL: registers or outputs unknown after [0-9]* of [0-9]* resets, the first 3 100.0 ns after rst_n rose at" \
	    $(TSIM_FORCE_DIR)/$(TSIM_JUDGED).report
	grep -m 1 -x "KNOWN x u_core.u_reg_file.irq\$$_DFF_PN0_" $(TSIM_FORCE_DIR)/$(TSIM_JUDGED).log
	grep -m 1 -x "KNOWN x u_core.u_coef_a.u_capture_gate.u_cell" $(TSIM_FORCE_DIR)/$(TSIM_JUDGED).log

# The verdict of the run TSIM_JUDGED of timing-sim once more, with the row
# of rst_n low taken out of the allow list, with a setup violation of
# u_wgt_a's SRAM added while rst_n is low in the run's second reset, with its log's counts of the
# output bus taken out, with the pin rating check's counts taken out, with one timed instance counted as left without
# delays, and with one negative-limit window more than the SRAMs explain. Its log without the annotation line must
# stop the log script (status 2). The run itself, stopped after 2 s of wall
# time, must fail as a time-out.
TSIM_JUDGED    := slow_resets_spi
TSIM_RESET_ROW := rst_n_low

tsim_verdict = python3 $(TSIM_REPORT) run --name $(TSIM_JUDGED) --corner slow --period-ns $(TSIM_PERIOD_NS) \
                   --log $(or $(4),$(TSIM_DIR)/$(TSIM_JUDGED).log) --checks $(1) --sdf $(call tsim_sdf,$(TSIM_JUDGED)) \
                   --netlist $(TSIM_NETLIST) --files $(TSIM_BENCH_F) --allow $(2) --pass-line "BENCH PASS" \
                   --scan-en 0 $(call tsim_known,$(TSIM_JUDGED)) --ratings --negative $(TSIM_SDF_DIR)/negative_slow.tsv \
                   --out $(3).report --table $(3).tsv > /dev/null

tsim-verdict-bad:
	@mkdir -p $(TSIM_BAD_DIR)
	awk -F '\t' '$$4 != "$(TSIM_RESET_ROW)"' $(TSIM_ALLOW) > $(TSIM_BAD_DIR)/no_reset_row.tsv
	$(call tsim_verdict,$(TSIM_DIR)/$(TSIM_JUDGED).json,$(TSIM_BAD_DIR)/no_reset_row.tsv,$(TSIM_BAD_DIR)/no_reset_row); \
	    test $$? -eq 1 || { echo "verdict passed violations in a reset without their row"; exit 1; }
	grep -E "^ +[0-9]+ .* NOT ALLOWED +u_core\." $(TSIM_BAD_DIR)/no_reset_row.report
	grep "^timing run $(TSIM_JUDGED) FAIL: [0-9]* violations outside the allow list" $(TSIM_BAD_DIR)/no_reset_row.report
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); data["violations"].append(dict( \
	    time_ns=2350.0, instance="u_core.u_wgt_a.u_macro", cell="RM_IHPSG13_1P_512x32_c2_bm_bist", check="setup", \
	    reference_ns=2350.2, event_ns=2350.0, limit_ns=0.5, short_ns=0.3)); json.dump(data, open(sys.argv[2], "w"))' \
	    $(TSIM_DIR)/$(TSIM_JUDGED).json $(TSIM_BAD_DIR)/macro.json
	$(call tsim_verdict,$(TSIM_BAD_DIR)/macro.json,$(TSIM_ALLOW),$(TSIM_BAD_DIR)/macro); \
	    test $$? -eq 1 || { echo "verdict passed an SRAM violation while rst_n is low"; exit 1; }
	grep -E "^ +1 +2350.000 .* NOT ALLOWED +u_core.u_wgt_a.u_macro$$" $(TSIM_BAD_DIR)/macro.report
	grep -v "^output bus: " $(TSIM_DIR)/$(TSIM_JUDGED).log > $(TSIM_BAD_DIR)/no_counts.log
	$(call tsim_verdict,$(TSIM_DIR)/$(TSIM_JUDGED).json,$(TSIM_ALLOW),$(TSIM_BAD_DIR)/no_counts,$(TSIM_BAD_DIR)/no_counts.log); \
	    test $$? -eq 1 || { echo "verdict passed a run without the output bus's counts"; exit 1; }
	grep "^timing run $(TSIM_JUDGED) FAIL: 0 lines of the output bus's counts, 1 expected" $(TSIM_BAD_DIR)/no_counts.report
	grep -v "^pin ratings: " $(TSIM_DIR)/$(TSIM_JUDGED).log > $(TSIM_BAD_DIR)/no_ratings.log
	$(call tsim_verdict,$(TSIM_DIR)/$(TSIM_JUDGED).json,$(TSIM_ALLOW),$(TSIM_BAD_DIR)/no_ratings,$(TSIM_BAD_DIR)/no_ratings.log); \
	    test $$? -eq 1 || { echo "verdict passed a run without the pin rating check's counts"; exit 1; }
	grep "^timing run $(TSIM_JUDGED) FAIL: 0 lines of the pin rating check's counts, 1 expected" \
	    $(TSIM_BAD_DIR)/no_ratings.report
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); data["annotation"]["bare"] += 1; \
	    data["annotation"]["fully"] -= 1; json.dump(data, open(sys.argv[2], "w"))' \
	    $(TSIM_DIR)/$(TSIM_JUDGED).json $(TSIM_BAD_DIR)/bare.json
	$(call tsim_verdict,$(TSIM_BAD_DIR)/bare.json,$(TSIM_ALLOW),$(TSIM_BAD_DIR)/bare); \
	    test $$? -eq 1 || { echo "verdict passed an instance without delays"; exit 1; }
	grep "^timing run $(TSIM_JUDGED) FAIL: instances without delays: 1, expected 0" $(TSIM_BAD_DIR)/bare.report
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); data["annotation"]["infeasible"] += 1; \
	    json.dump(data, open(sys.argv[2], "w"))' $(TSIM_DIR)/$(TSIM_JUDGED).json $(TSIM_BAD_DIR)/infeasible.json
	$(call tsim_verdict,$(TSIM_BAD_DIR)/infeasible.json,$(TSIM_ALLOW),$(TSIM_BAD_DIR)/infeasible); \
	    test $$? -eq 1 || { echo "verdict passed an untraced negative-limit window"; exit 1; }
	grep "^timing run $(TSIM_JUDGED) FAIL: negative-limit windows that cannot be met: 7, while 6 SRAMs" \
	    $(TSIM_BAD_DIR)/infeasible.report
	$(call timing_sim_cut_annotation,$(TSIM_DIR)/$(TSIM_JUDGED).log,$(TSIM_BAD_DIR)/no_annotation.log)
	$(call timing_sim_log,$(TSIM_BAD_DIR)/no_annotation.log,$(TSIM_DIR)/$(TSIM_JUDGED).violations,$(TSIM_BAD_DIR)/no_annotation.json) \
	    2> $(TSIM_BAD_DIR)/no_annotation.txt; test $$? -eq 2 || { echo "log script read a log without annotation"; exit 1; }
	grep "cannot run: .*0 SDF annotation lines" $(TSIM_BAD_DIR)/no_annotation.txt
	@if $(MAKE) tsim-run-$(TSIM_JUDGED) TSIM_DIR=$(TSIM_BAD_DIR)/late TSIM_WALL_S=2 SIM_THREADS=$(TSIM_THREADS) \
	    > $(TSIM_BAD_DIR)/late.txt 2>&1; then \
	  echo "a timing run stopped after 2 s gave a verdict"; exit 1; \
	fi
	grep "^timing run $(TSIM_JUDGED) FAIL: time-out" $(TSIM_BAD_DIR)/late/$(TSIM_JUDGED).report

# ------------------------------------------------ pin ratings
# The pin rating check of the testbench, on inputs within every rating and
# on one input beyond each.
TSIM_RATING_CHECK := $(TSIM_RATINGS) tb/pin_rating_check.sv tb/pin_rating_check_tb.sv

check-pin-ratings: $(TSIM_RATING_CHECK)
	@mkdir -p $(TSIM_DIR)/ratings
	printf '%s\n' $(TSIM_RATING_CHECK) > $(TSIM_DIR)/ratings/check.f
	$(call bench_sim,$(TSIM_DIR)/ratings/check.f,pin_rating_check_tb,+delays) 2>&1 | tee $(TSIM_DIR)/ratings/check.log
	grep "^pin rating checks PASS" $(TSIM_DIR)/ratings/check.log

# The test_mode run with delays at the grade's period, under test mode's
# rated period, must fail on the pin rating check at the first clk rise in
# test mode.
TSIM_RATING_RUN := slow_test_mode_core

tsim-rating-bad: $(TSIM_DIR)/files $(TSIM_RUN_SDFS)
	@mkdir -p $(TSIM_BAD_DIR)
	$(MAKE) tsim-rating-run SIM_THREADS=$(TSIM_THREADS)
	@if grep -q "^timing run $(TSIM_RATING_RUN) PASS" $(TSIM_BAD_DIR)/$(TSIM_RATING_RUN).report; then \
	  echo "timing run passed with clk beyond its rating in test mode"; exit 1; \
	fi
	grep "^timing run $(TSIM_RATING_RUN) FAIL: .*testbench: BENCH FAIL" $(TSIM_BAD_DIR)/$(TSIM_RATING_RUN).report
	grep -E "^first failing check: pin rating: .* clk period [0-9.]+ ns in test mode, under $(TEST_MODE_NS)" \
	    $(TSIM_BAD_DIR)/$(TSIM_RATING_RUN).log

tsim-rating-run:
	$(call timing_run,$(TSIM_RATING_RUN),$(call tsim_sdf,$(TSIM_RATING_RUN)),$(TSIM_BAD_DIR))

# ------------------------------------------------ bad cases of the output bus
# The workload run of the chip testbench with the host window at the pins.
# The fast SDF with the out_clk pad slowed by TSIM_HOLD_RAISE_NS must fail
# on hold, and the slow SDF with one data pad slowed by TSIM_SETUP_RAISE_NS
# on setup. Each raise takes the least margin of the corner's workload run
# (3.3 ns of hold, 11.2 ns of setup) well past the limit, while the bytes
# are still sampled right. A zero-delay run on the routed netlist with
# out_clk_q clocked on the rising edge of clk must fail the 1.5-period lag
# check, and the same run on the netlist as routed must pass. That run
# with +delays, and the slow timing run without it, must fail on the delays
# that the testbench measures at out_clk.
.PHONY: timing-sim-bad-bus tsim-bad-bus-runs

TSIM_BUS_DIR        := $(TSIM_DIR)/bad_bus
TSIM_BUS_CLK_PAD    := u_pads.u_pad_out_clk.u_cell
TSIM_BUS_DATA_PAD   := u_pads.u_pad_out_data_3.u_cell
TSIM_HOLD_RAISE_NS  := 3.0
TSIM_SETUP_RAISE_NS := 5.0
TSIM_EDGE_REGISTER  := u_core.u_clock_reset.out_clk_q
TSIM_EDGE_ARGS      := +test=workload +period_ns=$(TSIM_PERIOD_NS)

timing-sim-bad-bus: $(TSIM_DIR)/files tests/cases/sdf_pad_delay.py tests/cases/netlist_clock_phase.py \
                    $(TSIM_RUN_SDFS) $(TSIM_NEGATIVE)
	@mkdir -p $(TSIM_BUS_DIR)/hold $(TSIM_BUS_DIR)/setup $(TSIM_BUS_DIR)/edge
	python3 tests/cases/sdf_pad_delay.py $(call tsim_sdf,fast_workload) $(TSIM_BUS_CLK_PAD) $(TSIM_HOLD_RAISE_NS) \
	    $(TSIM_BUS_DIR)/late_out_clk.sdf
	python3 tests/cases/sdf_pad_delay.py $(call tsim_sdf,slow_workload) $(TSIM_BUS_DATA_PAD) $(TSIM_SETUP_RAISE_NS) \
	    $(TSIM_BUS_DIR)/late_out_data.sdf
	$(MAKE) tsim-bad-bus-runs SIM_THREADS=$(TSIM_THREADS)
	@if grep -q "^timing run fast_workload PASS" $(TSIM_BUS_DIR)/hold/fast_workload.report; then \
	  echo "timing run passed with the out_clk pad $(TSIM_HOLD_RAISE_NS) ns late"; exit 1; \
	fi
	grep "^timing run fast_workload FAIL: .*testbench: BENCH FAIL" $(TSIM_BUS_DIR)/hold/fast_workload.report
	grep "^first failing check: out_data or out_valid changed [0-9.]* ns after out_clk rose, 1.0 ns of hold needed" \
	    $(TSIM_BUS_DIR)/hold/fast_workload.log
	@if grep -q "^timing run slow_workload PASS" $(TSIM_BUS_DIR)/setup/slow_workload.report; then \
	  echo "timing run passed with the $(TSIM_BUS_DATA_PAD) pad $(TSIM_SETUP_RAISE_NS) ns late"; exit 1; \
	fi
	grep "^timing run slow_workload FAIL: .*testbench: BENCH FAIL" $(TSIM_BUS_DIR)/setup/slow_workload.report
	grep "^first failing check: out_data or out_valid changed [0-9.]* ns before out_clk rose, 7.7 ns of setup needed" \
	    $(TSIM_BUS_DIR)/setup/slow_workload.log
	python3 tests/cases/netlist_clock_phase.py $(TSIM_NETLIST) $(TSIM_EDGE_REGISTER) $(TSIM_BUS_DIR)/edge/other_edge.v
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(TSIM_NETLIST) $(BENCH_FILES) > $(TSIM_BUS_DIR)/edge/routed.f
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(TSIM_BUS_DIR)/edge/other_edge.v $(BENCH_FILES) \
	    > $(TSIM_BUS_DIR)/edge/other_edge.f
	$(call bench_sim,$(TSIM_BUS_DIR)/edge/routed.f,$(BENCH_TOP),$(TSIM_EDGE_ARGS)) > $(TSIM_BUS_DIR)/edge/routed.log 2>&1
	test "$$(tail -n 1 $(TSIM_BUS_DIR)/edge/routed.log)" = "BENCH PASS"
	@if $(call bench_sim,$(TSIM_BUS_DIR)/edge/other_edge.f,$(BENCH_TOP),$(TSIM_EDGE_ARGS)) \
	    > $(TSIM_BUS_DIR)/edge/other_edge.log 2>&1 && [ "$$(tail -n 1 $(TSIM_BUS_DIR)/edge/other_edge.log)" = "BENCH PASS" ]; then \
	  echo "zero-delay run passed with out_clk_q on the rising edge of clk"; exit 1; \
	fi
	grep "^first failing check: out_clk rose [0-9.]* core periods after out_data changed" \
	    $(TSIM_BUS_DIR)/edge/other_edge.log
	@if $(call bench_sim,$(TSIM_BUS_DIR)/edge/routed.f,$(BENCH_TOP),$(TSIM_EDGE_ARGS) +delays) \
	    > $(TSIM_BUS_DIR)/edge/routed_delays.log 2>&1 && [ "$$(tail -n 1 $(TSIM_BUS_DIR)/edge/routed_delays.log)" = "BENCH PASS" ]; then \
	  echo "zero-delay run passed with +delays"; exit 1; \
	fi
	grep "^first failing check: run with +delays, but out_clk rose in the time step of a clk edge" \
	    $(TSIM_BUS_DIR)/edge/routed_delays.log
	$(MAKE) tsim-run-slow_workload TSIM_DIR=$(TSIM_BUS_DIR)/plain TSIM_DELAYS= SIM_THREADS=$(TSIM_THREADS)
	grep "^timing run slow_workload FAIL: .*first failing check: out_clk rose [0-9.]* ns after the last clk edge: delays annotated" \
	    $(TSIM_BUS_DIR)/plain/slow_workload.report

tsim-bad-bus-runs:
	$(call timing_run,fast_workload,$(TSIM_BUS_DIR)/late_out_clk.sdf,$(TSIM_BUS_DIR)/hold)
	$(call timing_run,slow_workload,$(TSIM_BUS_DIR)/late_out_data.sdf,$(TSIM_BUS_DIR)/setup)
