# ============================================================================
# gate_checks.mk : gate-level checks of a layout stage's netlist
# ============================================================================

# ---------------------------------------------------------------- gate-level checks
# Scan shift through every chain, memory BIST from the pins and a reset from
# all-X on the netlist of a layout stage with the kit's models, the read slack
# of the macros in that stage and the latency of the testbench's workload run.
# Every check has a bad case that must fail, on a faulty copy made in the
# check's own folder. The checks read the layout and never rebuild it.
.PHONY: signoff-scripts check-scan-shift check-scan-shift-bad check-bist-gate check-bist-gate-bad \
        check-reset-x check-reset-x-bad check-macro-slack check-macro-slack-bad \
        check-latency check-latency-bad

CHECK_STAGE     ?= place

# The RTL and testbench of the checks are those of the hand-off, or the
# patched copy for a release made as an ECO.
CHECK_DESIGN    ?= design.json
CHECK_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')
GATESIM_DIR     ?= build/gatesim
GATESIM_NETLIST ?= $(LAYOUT_DIR)/$(CHECK_STAGE)/$(CHECK_STAGE).v
GATESIM_CHAINS  ?= $(LAYOUT_DIR)/place/scan_chains.txt
MACRO_READS     ?= $(LAYOUT_DIR)/$(CHECK_STAGE)/macro_reads.rpt

KIT_VERILOG     := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                   $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
SRAM_CORE_MODEL := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# bad cases
SCAN_BAD_CHAIN     := 3
SCAN_BAD_SKIP      := 40
RESET_BAD_REGISTER := u_core.u_bist_ctrl.done
BIST_CUT_MACRO     := u_tmpl_b
SLACK_BAD_MACRO    := wgt_b

# The checks run one after another, so that a parallel make starts one
# simulation at a time.
.NOTPARALLEL: signoff-scripts

signoff-scripts: check-scan-shift check-scan-shift-bad check-bist-gate check-bist-gate-bad \
                 check-reset-x check-reset-x-bad check-macro-slack check-macro-slack-bad \
                 check-latency check-latency-bad

# ------------------------------------------------ scan shift
SCAN_SHIFT_DIR := $(GATESIM_DIR)/scan_shift
SCAN_SHIFT_TB  := tb/pin_ratings_pkg.sv tb/pin_rating_check.sv tb/scan_shift_tb.sv

check-scan-shift: $(GATESIM_NETLIST) $(GATESIM_CHAINS) $(SCAN_SHIFT_TB)
	@mkdir -p $(SCAN_SHIFT_DIR)
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(GATESIM_NETLIST) $(SCAN_SHIFT_TB) > $(SCAN_SHIFT_DIR)/good.f
	$(call gate_sim,$(SCAN_SHIFT_DIR)/good.f,scan_shift_tb,+chains=$(GATESIM_CHAINS)) \
	    2>&1 | tee $(SCAN_SHIFT_DIR)/good.log
	grep "^scan shift PASS" $(SCAN_SHIFT_DIR)/good.log

# The SI pin of the flop in the middle of the chain is moved to the SI net
# of a flop further up, so the chain loses SCAN_BAD_SKIP flops, enough to
# break the 5% balance as well.
check-scan-shift-bad: $(GATESIM_NETLIST) $(GATESIM_CHAINS) $(SCAN_SHIFT_TB) scripts/netlist_fault.py
	@mkdir -p $(SCAN_SHIFT_DIR)
	python3 scripts/netlist_fault.py break-chain $(GATESIM_NETLIST) $(GATESIM_CHAINS) $(SCAN_BAD_CHAIN) \
	    $(SCAN_BAD_SKIP) $(SCAN_SHIFT_DIR)/broken_chain.v
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(SCAN_SHIFT_DIR)/broken_chain.v $(SCAN_SHIFT_TB) \
	    > $(SCAN_SHIFT_DIR)/bad.f
	@if $(call gate_sim,$(SCAN_SHIFT_DIR)/bad.f,scan_shift_tb,+chains=$(GATESIM_CHAINS)) \
	    > $(SCAN_SHIFT_DIR)/bad.log 2>&1; then \
	  echo "scan shift passed a broken chain $(SCAN_BAD_CHAIN)"; exit 1; \
	fi
	grep -E "chain $(SCAN_BAD_CHAIN): length [0-9]+, chain list gives [0-9]+" $(SCAN_SHIFT_DIR)/bad.log
	grep "chain lengths differ by" $(SCAN_SHIFT_DIR)/bad.log

# ------------------------------------------------ memory BIST
BIST_GATE_DIR     := $(GATESIM_DIR)/bist_gate
BIST_GOOD_DIR     := $(BIST_GATE_DIR)/good
BIST_CUT_DIR      := $(BIST_GATE_DIR)/cut
BIST_LOST_DIR     := $(BIST_GATE_DIR)/lost
BIST_GATE_TB      := tb/bist_gate_tb.sv
BIST_CUT_REGISTER := u_core.u_bist_ctrl.$(patsubst u_%,u_collar_%,$(BIST_CUT_MACRO)).fail
BIST_LOST_LOG     := u_wgt_a

# Macros in the bit order of BIST_RESULT, and the stuck cell of each one's
# failing case: address, bit and stuck value.
BIST_MACROS        := u_coef_a u_coef_b u_tmpl_a u_tmpl_b u_wgt_a u_wgt_b
BIST_CELL_u_coef_a := 0 63 0
BIST_CELL_u_coef_b := 63 0 1
BIST_CELL_u_tmpl_a := 511 15 1
BIST_CELL_u_tmpl_b := 128 7 0
BIST_CELL_u_wgt_a  := 1 31 1
BIST_CELL_u_wgt_b  := 300 17 0

bist_cell = +stuck_macro=$(1) +stuck_address=$(word 1,$(BIST_CELL_$(1))) \
            +stuck_bit=$(word 2,$(BIST_CELL_$(1))) +stuck_value=$(word 3,$(BIST_CELL_$(1)))

define newline


endef

# The pass case on the kit's SRAM model, then one case for each macro with
# its stuck cell in the model's copy. The simulator's exit status is kept at
# the end of each log, so a failing case still reaches the summary.
# Arguments: netlist, folder.
define bist_gate_cases
	@rm -f $(2)/*.log
	python3 scripts/netlist_fault.py stuck-bit $(SRAM_CORE_MODEL) $(2)/sram_stuck.sv
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(1) $(BIST_GATE_TB) > $(2)/pass.f
	printf '%s\n' $(KIT_VERILOG) $(2)/sram_stuck.sv $(1) $(BIST_GATE_TB) > $(2)/stuck.f
	$(call gate_sim,$(2)/pass.f,bist_gate_tb,+period_ns=$(BENCH_CLOCK_NS)) > $(2)/pass.log 2>&1; \
	    echo "exit status $$?" >> $(2)/pass.log
	$(foreach macro,$(BIST_MACROS),$(call gate_sim,$(2)/stuck.f,bist_gate_tb,$(call bist_cell,$(macro)) +period_ns=$(BENCH_CLOCK_NS)) \
	    > $(2)/$(macro).log 2>&1; echo "exit status $$?" >> $(2)/$(macro).log$(newline))
endef

# One row for each case. A case is right when the simulator exits 0, the
# testbench passes, bist_done is 1, bist_fail is 1 for a stuck cell alone,
# and BIST_RESULT holds every done bit (from bit 8) and the fail bit (from
# bit 0) of the stuck macro alone, in the order of BIST_MACROS. A missing
# log or line, or a value that is not a number, makes the case wrong.
define BIST_SUMMARY
function hex(text,    value, position, digit) {
    if (text !~ /^0x[0-9a-f]+$/)
        return -1
    value = 0
    for (position = 3; position <= length(text); position++) {
        digit = index("0123456789abcdef", substr(text, position, 1)) - 1
        value = value * 16 + digit
    }
    return value
}

function bit(value, position) {
    return int(value / 2 ^ position) % 2
}

function judge(name, file,    line, field, status, verdict, done, fail, result, cycles, stuck, cell, value, order,
               expected, failed, reasons, m) {
    status = ""; verdict = ""; done = ""; fail = ""; result = ""; cycles = "-"; stuck = 0; cell = "none"
    if ((getline line < file) < 0) {
        reasons = "no log"
    } else {
        do {
            split(line, field, " ")
            if (line ~ /^exit status /) status = field[3]
            else if (line ~ /^bist (PASS|FAIL):/) verdict = substr(field[2], 1, 4)
            else if (line ~ /^bist_done /) { done = field[2]; fail = field[4] }
            else if (line ~ /^BIST_RESULT /) result = tolower(field[2])
            else if (line ~ /^March C- cycles at the pins /) cycles = field[7]
            else if (line ~ /^stuck cell in /) {
                stuck++
                if (index(field[4], "." name ".") == 0) reasons = reasons ", stuck cell in another macro"
                cell = field[6] " bit " field[8] " at " field[10]
            }
        } while ((getline line < file) > 0)
        close(file)
    }

    order = 0
    for (m = 1; m <= count; m++)
        if (macro[m] == name) order = m
    if (name != "pass" && order == 0) reasons = reasons ", not a macro"
    expected = (2 ^ count - 1) * 2 ^ 8 + (order ? 2 ^ (order - 1) : 0)
    value = hex(result)

    if (reasons != "no log") {
        if (status == "") reasons = reasons ", no exit status"
        else if (status != 0) reasons = reasons ", simulator exit " status
        if (verdict == "") reasons = reasons ", no verdict"
        else if (verdict != "PASS") reasons = reasons ", testbench " verdict
        if (done == "") reasons = reasons ", no bist_done"
        else if (done != 1) reasons = reasons ", bist_done " done
        if (fail == "") reasons = reasons ", no bist_fail"
        else if (fail != (order ? 1 : 0)) reasons = reasons ", bist_fail " fail
        if (result == "") reasons = reasons ", no BIST_RESULT"
        else if (value < 0) reasons = reasons ", BIST_RESULT not a number"
        else if (value != expected) reasons = reasons ", BIST_RESULT not as expected"
        if (stuck != (order ? 1 : 0)) reasons = reasons ", " stuck " stuck cells"
    }

    failed = ""
    if (value >= 0 && result != "")
        for (m = 1; m <= count; m++)
            if (bit(value, m - 1)) failed = failed (failed == "" ? "" : ",") macro[m]
    if (failed == "") failed = (value >= 0 && result != "") ? "none" : "-"

    sub(/^, /, "", reasons)
    printf "%-9s %-16s %-6s %-9s %-9s %-11s %-9s %-9s %s\n", name, cell, cycles, \
        done == "" ? "-" : done, fail == "" ? "-" : fail, result == "" ? "-" : result, \
        sprintf("0x%04x", expected), failed, reasons == "" ? "ok" : "WRONG: " reasons
    return reasons == ""
}

BEGIN {
    count = split(macros, macro, " ")
    print "memory BIST on " netlist
    print "timing: " delays
    printf "%-9s %-16s %-6s %-9s %-9s %-11s %-9s %-9s %s\n", "case", "stuck cell", "cycles", \
        "bist_done", "bist_fail", "BIST_RESULT", "expected", "failed", "result"
    cases = split("pass " macros, name, " ")
    for (c = 1; c <= cases; c++)
        if (!judge(name[c], folder "/" name[c] ".log")) wrong = wrong " " name[c]
    if (wrong == "") print "memory BIST PASS: " cases " of " cases " cases as expected"
    else print "memory BIST FAIL: wrong" wrong
    exit wrong != ""
}
endef

# Arguments: folder, netlist.
bist_summary = awk -v macros="$(BIST_MACROS)" -v folder=$(1) -v netlist=$(2) -v delays="$(GATE_SIM_DELAYS)" \
                   -f $(1)/summary.awk

$(BIST_GOOD_DIR) $(BIST_CUT_DIR):
	mkdir -p $@

check-bist-gate: $(GATESIM_NETLIST) $(BIST_GATE_TB) scripts/netlist_fault.py | $(BIST_GOOD_DIR)
	$(call bist_gate_cases,$(GATESIM_NETLIST),$(BIST_GOOD_DIR))
	$(file >$(BIST_GOOD_DIR)/summary.awk,$(value BIST_SUMMARY))
	$(call bist_summary,$(BIST_GOOD_DIR),$(GATESIM_NETLIST)) | tee $(BIST_GOOD_DIR)/summary.txt

# The fail flag of BIST_CUT_MACRO's collar never loads, so that macro's
# stuck cell must show as a wrong case, and that case alone. Then the same
# logs with the pass case's BIST_RESULT line dropped and the log of
# BIST_LOST_LOG removed, which must be wrong for want of a result.
check-bist-gate-bad: $(GATESIM_NETLIST) $(BIST_GATE_TB) scripts/netlist_fault.py | $(BIST_CUT_DIR)
	python3 scripts/netlist_fault.py tie-pin $(GATESIM_NETLIST) $(BIST_CUT_REGISTER) D "1'b0" $(BIST_CUT_DIR)/cut_fail.v
	$(call bist_gate_cases,$(BIST_CUT_DIR)/cut_fail.v,$(BIST_CUT_DIR))
	$(file >$(BIST_CUT_DIR)/summary.awk,$(value BIST_SUMMARY))
	@if $(call bist_summary,$(BIST_CUT_DIR),$(BIST_CUT_DIR)/cut_fail.v) > $(BIST_CUT_DIR)/summary.txt; then \
	  echo "memory BIST check passed with the fail flag of $(BIST_CUT_MACRO) cut"; exit 1; \
	fi
	grep "^$(BIST_CUT_MACRO) .* WRONG: " $(BIST_CUT_DIR)/summary.txt
	grep "^memory BIST FAIL: wrong $(BIST_CUT_MACRO)$$" $(BIST_CUT_DIR)/summary.txt
	@rm -rf $(BIST_LOST_DIR)
	@mkdir -p $(BIST_LOST_DIR)
	cp $(BIST_CUT_DIR)/*.log $(BIST_CUT_DIR)/summary.awk $(BIST_LOST_DIR)/
	rm $(BIST_LOST_DIR)/$(BIST_LOST_LOG).log
	grep -v "^BIST_RESULT " $(BIST_CUT_DIR)/pass.log > $(BIST_LOST_DIR)/pass.log
	@if $(call bist_summary,$(BIST_LOST_DIR),$(BIST_CUT_DIR)/cut_fail.v) > $(BIST_LOST_DIR)/summary.txt; then \
	  echo "memory BIST check passed without a BIST_RESULT in pass.log and without $(BIST_LOST_LOG).log"; exit 1; \
	fi
	grep "^pass .* WRONG: no BIST_RESULT$$" $(BIST_LOST_DIR)/summary.txt
	grep "^$(BIST_LOST_LOG) .* WRONG: no log$$" $(BIST_LOST_DIR)/summary.txt

# ------------------------------------------------ reset from X
RESET_X_DIR := $(GATESIM_DIR)/reset_x
RESET_X_TB  := tb/reset_x_tb.sv

check-reset-x: $(GATESIM_NETLIST) $(RESET_X_TB) $(CHECK_DESIGN)
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(GATESIM_NETLIST) $(RESET_X_TB) > $(RESET_X_DIR)/good.f
	$(call gate_sim,$(RESET_X_DIR)/good.f,reset_x_tb,+period_ns=$(BENCH_CLOCK_NS)) 2>&1 | tee $(RESET_X_DIR)/good.log
	grep "^reset X PASS" $(RESET_X_DIR)/good.log
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(CHECK_RTL) $(RESET_X_TB) > $(RESET_X_DIR)/rtl.f
	$(call gate_sim,$(RESET_X_DIR)/rtl.f,reset_x_tb,+period_ns=$(BENCH_CLOCK_NS)) 2>&1 | tee $(RESET_X_DIR)/rtl.log
	grep "^reset X PASS" $(RESET_X_DIR)/rtl.log

# The register behind bist_done loses its reset, so the pad must show X.
check-reset-x-bad: $(GATESIM_NETLIST) $(RESET_X_TB) scripts/netlist_fault.py
	@mkdir -p $(RESET_X_DIR)
	python3 scripts/netlist_fault.py drop-reset $(GATESIM_NETLIST) $(RESET_BAD_REGISTER) \
	    $(RESET_X_DIR)/dropped_reset.v
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(RESET_X_DIR)/dropped_reset.v $(RESET_X_TB) \
	    > $(RESET_X_DIR)/bad.f
	@if $(call gate_sim,$(RESET_X_DIR)/bad.f,reset_x_tb,+period_ns=$(BENCH_CLOCK_NS)) > $(RESET_X_DIR)/bad.log 2>&1; then \
	  echo "reset check passed with no reset on $(RESET_BAD_REGISTER)"; exit 1; \
	fi
	grep "bist_done is x" $(RESET_X_DIR)/bad.log

# ------------------------------------------------ macro read slack
MACRO_SLACK_DIR   := $(GATESIM_DIR)/macro_slack
MACRO_SLACK_LIMIT := 0.5
MACRO_COUNT       := 6

# Every macro needs a row, and a slack that is not a number fails.
macro_slack = awk -v limit=$(MACRO_SLACK_LIMIT) -v count=$(MACRO_COUNT) ' \
    NF == 0 { next } \
    { rows++; bad = $$3 !~ /^-?[0-9.]+$$/ || $$3 < limit; faults += bad; \
      print (bad ? "FAIL" : "ok  "), $$1, $$2, $$3 } \
    END { if (rows != count) { print "FAIL", rows + 0, "macros in $(1),", count, "expected"; faults++ } \
          exit faults > 0 }' $(1)

check-macro-slack: $(MACRO_READS)
	$(call macro_slack,$(MACRO_READS))

check-macro-slack-bad: $(MACRO_READS)
	@mkdir -p $(MACRO_SLACK_DIR)
	awk '$$1 == "$(SLACK_BAD_MACRO)" { $$3 = "0.499" } { print }' $(MACRO_READS) > $(MACRO_SLACK_DIR)/bad.rpt
	@if $(call macro_slack,$(MACRO_SLACK_DIR)/bad.rpt) > $(MACRO_SLACK_DIR)/bad.log; then \
	  echo "slack check passed a read slack of 0.499 ns on $(SLACK_BAD_MACRO)"; exit 1; \
	fi
	grep "^FAIL $(SLACK_BAD_MACRO) " $(MACRO_SLACK_DIR)/bad.log

# ------------------------------------------------ latency
# The testbench's workload run on the RTL, at the first clock's period as in
# the sign-off run.
LATENCY_DIR   := $(GATESIM_DIR)/latency
LATENCY_LIMIT := 32
BENCH_TOP      = $(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["bench"]["top"])')
BENCH_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')
BENCH_CLOCK_NS = $(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["clocks"][0]["period_ns"])')

latency = awk -v limit=$(LATENCY_LIMIT) ' \
    $$1 == "FIGURE" && $$2 == "latency_cycles" { cycles = $$3 } \
    END { if (cycles == "") { print "FAIL no latency_cycles figure in $(1)"; exit 1 } \
          print (cycles + 0 > limit ? "FAIL" : "ok  "), "latency", cycles, "cycles, limit", limit; \
          exit cycles + 0 > limit }' $(1)

check-latency: $(CHECK_DESIGN)
	@mkdir -p $(LATENCY_DIR)
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(CHECK_RTL) $(BENCH_FILES) > $(LATENCY_DIR)/workload.f
	$(call bench_sim,$(LATENCY_DIR)/workload.f,$(BENCH_TOP),+test=workload +period_ns=$(BENCH_CLOCK_NS)) \
	    2>&1 | tee $(LATENCY_DIR)/workload.log
	grep "^BENCH PASS" $(LATENCY_DIR)/workload.log
	$(call latency,$(LATENCY_DIR)/workload.log)

# The workload's log once without the figure and once with one cycle over
# the limit.
check-latency-bad: check-latency
	grep -v "^FIGURE latency_cycles " $(LATENCY_DIR)/workload.log > $(LATENCY_DIR)/no_figure.log
	awk '$$1 == "FIGURE" && $$2 == "latency_cycles" { $$3 = $(LATENCY_LIMIT) + 1 } { print }' \
	    $(LATENCY_DIR)/workload.log > $(LATENCY_DIR)/late.log
	@if $(call latency,$(LATENCY_DIR)/no_figure.log) > $(LATENCY_DIR)/bad.log; then \
	  echo "latency check passed a log without the figure"; exit 1; \
	fi
	@if $(call latency,$(LATENCY_DIR)/late.log) >> $(LATENCY_DIR)/bad.log; then \
	  echo "latency check passed $(LATENCY_LIMIT) + 1 cycles"; exit 1; \
	fi
	grep "^FAIL no latency_cycles figure" $(LATENCY_DIR)/bad.log
	grep "^FAIL latency [0-9]* cycles" $(LATENCY_DIR)/bad.log

# ------------------------------------------------ macro reads
# The workload run on the RTL under a top that counts each macro's enable
# states at its A_CLK edges, over the whole run as in the sign-off's activity.
# The counter goes right after the kit's cell models (see its time scale).
# Reads are held to the data path's count for the pixels carried, at the
# workload's four sets per pixel.
MACRO_COUNT_DIR  := $(GATESIM_DIR)/macro_reads
MACRO_COUNT_TOP  := count_macro_reads
MACRO_COUNT_SETS := 4
MACRO_COUNT_BAD  := coef_b
MACRO_COUNT_LIB  := $(KIT_REF)/sg13g2_sram/lib

.PHONY: macro-reads macro-reads-bad

macro_reads = python3 scripts/macro_reads.py --sets-per-pixel $(MACRO_COUNT_SETS) --liberty $(MACRO_COUNT_LIB) $(1)

macro-reads: $(CHECK_DESIGN) scripts/bench_files.py scripts/count_macro_reads.sv scripts/macro_reads.py
	@mkdir -p $(MACRO_COUNT_DIR)
	python3 scripts/bench_files.py --design $(CHECK_DESIGN) \
	    | awk '!placed && !/\/sg13g2_(udp|stdcell|io)\.v$$/ { print "scripts/count_macro_reads.sv"; placed = 1 } { print }' \
	    > $(MACRO_COUNT_DIR)/workload.f
	$(call bench_sim,$(MACRO_COUNT_DIR)/workload.f,$(MACRO_COUNT_TOP),+test=workload +period_ns=$(BENCH_CLOCK_NS)) \
	    > $(MACRO_COUNT_DIR)/workload.log 2>&1
	$(call macro_reads,$(MACRO_COUNT_DIR)/workload.log) | tee $(MACRO_COUNT_DIR)/macro_reads.rpt

# The workload's log with the reads of one macro counted as idle edges, and
# once without that macro's row.
macro-reads-bad: macro-reads
	awk '$$1 == "MACRO" && $$2 == "$(MACRO_COUNT_BAD)" { $$14 += $$19; $$19 = 0; $$12 = 0 } { print }' \
	    $(MACRO_COUNT_DIR)/workload.log > $(MACRO_COUNT_DIR)/no_reads.log
	grep -v "^MACRO $(MACRO_COUNT_BAD) " $(MACRO_COUNT_DIR)/workload.log > $(MACRO_COUNT_DIR)/no_row.log
	@if $(call macro_reads,$(MACRO_COUNT_DIR)/no_reads.log) > $(MACRO_COUNT_DIR)/bad.log; then \
	  echo "read count passed $(MACRO_COUNT_BAD) without reads"; exit 1; \
	fi
	@if $(call macro_reads,$(MACRO_COUNT_DIR)/no_row.log) >> $(MACRO_COUNT_DIR)/bad.log; then \
	  echo "read count passed a log without $(MACRO_COUNT_BAD)"; exit 1; \
	fi
	grep "^FAIL $(MACRO_COUNT_BAD) reads 0 expected" $(MACRO_COUNT_DIR)/bad.log
	grep "^FAIL $(MACRO_COUNT_BAD): no counts" $(MACRO_COUNT_DIR)/bad.log

# ------------------------------------------------ testbench from ones
# Every run of the testbench on the RTL, with each register and memory of the
# chip starting at 1, at the first clock's period. A run passes with exit
# status 0 and BENCH PASS as its last line.
BENCH_ONES_DIR := $(GATESIM_DIR)/bench_ones

.PHONY: check-bench-ones

check-bench-ones: $(CHECK_DESIGN) scripts/bench_files.py
	@mkdir -p $(BENCH_ONES_DIR)
	python3 scripts/bench_files.py --design $(CHECK_DESIGN) > $(BENCH_ONES_DIR)/bench.f
	python3 scripts/bench_files.py --design $(CHECK_DESIGN) --runs > $(BENCH_ONES_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/^+test=//' -e 's/ .*//'); \
	  log=$(BENCH_ONES_DIR)/$$name.log; \
	  if $(call bench_sim_ones,$(BENCH_ONES_DIR)/bench.f,$(BENCH_TOP),$$plusargs +period_ns=$(BENCH_CLOCK_NS)) \
	      > $$log 2>&1 && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "ok   $$name"; \
	  else \
	    echo "FAIL $$name, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_ONES_DIR)/runs.txt; \
	echo "$$failed of $$(wc -l < $(BENCH_ONES_DIR)/runs.txt) runs failed from ones"; \
	test $$failed -eq 0
