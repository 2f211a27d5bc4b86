# ============================================================================
# Makefile : ternion layout stages and their checks
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE ci ci-bench proof ci-equiv ci-early ci-flow floorplan scan pdn place picture check-floorplan check-floorplan-bad

OPENROAD ?= openroad

LAYOUT_DIR     ?= build/ternion
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= constraints/ternion_func.sdc
LAYOUT_SDCS    ?= $(LAYOUT_SDC) constraints/ternion_common.sdc
PAD_MAP        ?= flow/pad_map.tsv
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC PAD_MAP

FLOW_SETUP := flow/ternion/setup.tcl $(wildcard flow/lib/*.tcl)
PLACED     := $(LAYOUT_DIR)/place/place

# ---------------------------------------------------------------- landing checks
# Sign-off on the lock, the design, the testbench and its mutants, the
# page-swap proof, the flow through placement with its checks, equivalence
# of the placed netlist with the RTL, and the early sign-off on the placed
# layout.
SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= signoff/ternion.toml
CI_CHECKS      ?= lock,design,bench,coverage,mutants

ci: ci-bench proof ci-flow ci-equiv ci-early

ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

proof:
	$(MAKE) -C formal proof

ci-flow: place check-floorplan check-floorplan-bad

ci-equiv: place
	$(MAKE) equiv NETLIST=$(PLACED).v EQUIV_HOLD='scan_en: 0'

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED).def

# ---------------------------------------------------------------- content stamps
# A stage's stamp holds the checksums of its inputs and the tool command,
# and is rewritten only when they change. Stages follow the stamps, so a
# file that is only newer reruns nothing.
define write_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(PLACER_ROUTER)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------- layout stages
# Each stage starts from the database of the one before it and saves its
# own database and DEF in $(LAYOUT_DIR)/<stage>/. Arguments: stage, inputs,
# stage before.
define layout_stage
$(LAYOUT_DIR)/$(1)/inputs.sum: FORCE $(2) $(FLOW_SETUP) flow/ternion/$(1).tcl
	$$(write_stamp)

$(LAYOUT_DIR)/$(1)/$(1).odb: $(LAYOUT_DIR)/$(1)/inputs.sum | $(if $(3),$(LAYOUT_DIR)/$(3)/$(3).odb)
	$$(PLACER_ROUTER) -exit flow/ternion/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1)/$(1).log

$(1): $(LAYOUT_DIR)/$(1)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(LAYOUT_NETLIST) $(PAD_MAP),))
$(eval $(call layout_stage,scan,$(LAYOUT_DIR)/floorplan/inputs.sum,floorplan))
$(eval $(call layout_stage,pdn,$(LAYOUT_DIR)/scan/inputs.sum,scan))
$(eval $(call layout_stage,place,$(LAYOUT_DIR)/pdn/inputs.sum $(LAYOUT_SDCS),pdn))
# The clock and route stages repair the test modes' paths as well.
LAYOUT_TEST_SDCS ?= constraints/ternion_shift.sdc constraints/ternion_bist.sdc
export LAYOUT_TEST_SDCS

$(eval $(call layout_stage,clock,$(LAYOUT_DIR)/place/inputs.sum $(LAYOUT_SDCS) $(LAYOUT_TEST_SDCS),place))
$(eval $(call layout_stage,route,$(LAYOUT_DIR)/clock/inputs.sum,clock))
$(eval $(call layout_stage,final,$(LAYOUT_DIR)/route/inputs.sum,route))

.PHONY: clock route final

# ---------------------------------------------------------------- floorplan check
check-floorplan: $(LAYOUT_DIR)/floorplan/floorplan.odb $(PLACED).odb
	CHECK_DEF=$(LAYOUT_DIR)/floorplan/floorplan.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(LAYOUT_DIR)/check_floorplan.log
	CHECK_DEF=$(PLACED).def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | tee -a $(LAYOUT_DIR)/check_floorplan.log

# The bad case must fail, and on the turned macro.
check-floorplan-bad:
	@mkdir -p $(LAYOUT_DIR)
	@if CHECK_SETTINGS=tests/cases/floorplan_bad_orientation.tcl $(OPENROAD) -no_init -exit \
	    scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed the bad case tests/cases/floorplan_bad_orientation.tcl"; exit 1; \
	fi
	grep "^FAIL  orientation_coef_a " $(LAYOUT_DIR)/check_floorplan_bad.log

# ---------------------------------------------------------------- picture
# PICTURE_STAGE=final draws the routed chip.
PICTURE_STAGE ?= place
PICTURE_BASE  := $(LAYOUT_DIR)/$(PICTURE_STAGE)/$(PICTURE_STAGE)

picture: $(PICTURE_BASE).png

$(PICTURE_BASE).png: $(PICTURE_BASE).odb scripts/picture.py
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -python -exit scripts/picture.py $(PICTURE_BASE).def $@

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
BIST_BAD_MACRO     := u_wgt_b
BIST_BAD_CELL      := +stuck_address=300 +stuck_bit=17 +stuck_value=1
BIST_BAD_RESULT    := 0x3f20
SLACK_BAD_MACRO    := wgt_b

# The checks run one after another, so that a parallel make starts one
# simulation at a time.
.NOTPARALLEL: signoff-scripts

signoff-scripts: check-scan-shift check-scan-shift-bad check-bist-gate check-bist-gate-bad \
                 check-reset-x check-reset-x-bad check-macro-slack check-macro-slack-bad \
                 check-latency check-latency-bad

# ------------------------------------------------ scan shift
SCAN_SHIFT_DIR := $(GATESIM_DIR)/scan_shift
SCAN_SHIFT_TB  := tb/scan_shift_tb.sv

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
BIST_GATE_DIR := $(GATESIM_DIR)/bist_gate
BIST_GATE_TB  := tb/bist_gate_tb.sv

check-bist-gate: $(GATESIM_NETLIST) $(BIST_GATE_TB)
	@mkdir -p $(BIST_GATE_DIR)
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(GATESIM_NETLIST) $(BIST_GATE_TB) > $(BIST_GATE_DIR)/good.f
	$(call gate_sim,$(BIST_GATE_DIR)/good.f,bist_gate_tb,) 2>&1 | tee $(BIST_GATE_DIR)/good.log
	grep "^bist PASS" $(BIST_GATE_DIR)/good.log

# The SRAM model's copy has one stuck cell in one macro. bist_fail must rise
# on its pad and BIST_RESULT must name that macro alone.
check-bist-gate-bad: $(GATESIM_NETLIST) $(BIST_GATE_TB) scripts/netlist_fault.py
	@mkdir -p $(BIST_GATE_DIR)
	python3 scripts/netlist_fault.py stuck-bit $(SRAM_CORE_MODEL) $(BIST_GATE_DIR)/sram_stuck.sv
	printf '%s\n' $(KIT_VERILOG) $(BIST_GATE_DIR)/sram_stuck.sv $(GATESIM_NETLIST) $(BIST_GATE_TB) \
	    > $(BIST_GATE_DIR)/bad.f
	@if $(call gate_sim,$(BIST_GATE_DIR)/bad.f,bist_gate_tb,+stuck_macro=$(BIST_BAD_MACRO). $(BIST_BAD_CELL)) \
	    > $(BIST_GATE_DIR)/bad.log 2>&1; then \
	  echo "BIST passed a stuck cell in $(BIST_BAD_MACRO)"; exit 1; \
	fi
	grep "^stuck cell in .*\.$(BIST_BAD_MACRO)\." $(BIST_GATE_DIR)/bad.log
	grep "^bist_done 1  bist_fail 1" $(BIST_GATE_DIR)/bad.log
	grep "^BIST_RESULT $(BIST_BAD_RESULT)" $(BIST_GATE_DIR)/bad.log

# ------------------------------------------------ reset from X
RESET_X_DIR := $(GATESIM_DIR)/reset_x
RESET_X_TB  := tb/reset_x_tb.sv

check-reset-x: $(GATESIM_NETLIST) $(RESET_X_TB) $(RTL_FILES)
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(GATESIM_NETLIST) $(RESET_X_TB) > $(RESET_X_DIR)/good.f
	$(call gate_sim,$(RESET_X_DIR)/good.f,reset_x_tb,) 2>&1 | tee $(RESET_X_DIR)/good.log
	grep "^reset X PASS" $(RESET_X_DIR)/good.log
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(RTL_FILES) $(RESET_X_TB) > $(RESET_X_DIR)/rtl.f
	$(call gate_sim,$(RESET_X_DIR)/rtl.f,reset_x_tb,) 2>&1 | tee $(RESET_X_DIR)/rtl.log
	grep "^reset X PASS" $(RESET_X_DIR)/rtl.log

# The register behind bist_done loses its reset, so the pad must show X.
check-reset-x-bad: $(GATESIM_NETLIST) $(RESET_X_TB) scripts/netlist_fault.py
	@mkdir -p $(RESET_X_DIR)
	python3 scripts/netlist_fault.py drop-reset $(GATESIM_NETLIST) $(RESET_BAD_REGISTER) \
	    $(RESET_X_DIR)/dropped_reset.v
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(RESET_X_DIR)/dropped_reset.v $(RESET_X_TB) \
	    > $(RESET_X_DIR)/bad.f
	@if $(call gate_sim,$(RESET_X_DIR)/bad.f,reset_x_tb,) > $(RESET_X_DIR)/bad.log 2>&1; then \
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
BENCH_TOP      = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_CLOCK_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

latency = awk -v limit=$(LATENCY_LIMIT) ' \
    $$1 == "FIGURE" && $$2 == "latency_cycles" { cycles = $$3 } \
    END { if (cycles == "") { print "FAIL no latency_cycles figure in $(1)"; exit 1 } \
          print (cycles + 0 > limit ? "FAIL" : "ok  "), "latency", cycles, "cycles, limit", limit; \
          exit cycles + 0 > limit }' $(1)

check-latency: $(RTL_FILES) $(DESIGN_JSON)
	@mkdir -p $(LATENCY_DIR)
	printf '%s\n' $(KIT_VERILOG) $(SRAM_CORE_MODEL) $(RTL_FILES) $(BENCH_FILES) > $(LATENCY_DIR)/workload.f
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

# ------------------------------------------------ testbench from ones
# Every run of the testbench on the RTL, with each register and memory of the
# chip starting at 1, at the first clock's period. A run passes with exit
# status 0 and BENCH PASS as its last line.
BENCH_ONES_DIR := $(GATESIM_DIR)/bench_ones

.PHONY: check-bench-ones

check-bench-ones: $(RTL_FILES) $(DESIGN_JSON) scripts/bench_files.py
	@mkdir -p $(BENCH_ONES_DIR)
	python3 scripts/bench_files.py > $(BENCH_ONES_DIR)/bench.f
	python3 scripts/bench_files.py --runs > $(BENCH_ONES_DIR)/runs.txt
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

# ---------------------------------------------------------------- GDS
# The chip GDS: a stage's DEF streamed with the kit's layouts, the kit's
# seal ring, and fill for the density rules. Then the TM2.bR measurement,
# with its bad case. GDS_STAGE=place streams the placed layout, before the
# final stage exists.
.PHONY: gds check-tm2 check-tm2-bad

GDS_STAGE    ?= final
GDS_DIR      := $(LAYOUT_DIR)/final
GDS_DB       := $(LAYOUT_DIR)/$(GDS_STAGE)/$(GDS_STAGE).odb
GDS_DEF      := $(LAYOUT_DIR)/$(GDS_STAGE)/$(GDS_STAGE).def
CHIP_GDS     := $(GDS_DIR)/$(DESIGN_TOP).gds
SEAL_RING    := $(GDS_DIR)/sealring.gds
GDS_THREADS  ?= 8
GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
KLAYOUT      ?= klayout
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

gds: $(CHIP_GDS)

# Width, height and origin of the die, in um, from the DEF's DIEAREA.
DIE_BOX = $(shell awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
    /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit, $$3 / unit, $$4 / unit; exit }' $(GDS_DEF))

$(SEAL_RING): $(GDS_DB)
	@mkdir -p $(@D)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$(word 1,$(DIE_BOX)) -rd height=$(word 2,$(DIE_BOX)) \
	    -rd offset_x=$(word 3,$(DIE_BOX)) -rd offset_y=$(word 4,$(DIE_BOX)) -rd output=$@ \
	    > $(GDS_DIR)/sealring.log 2>&1 || { tail -5 $(GDS_DIR)/sealring.log; exit 1; }

$(CHIP_GDS): $(GDS_DB) $(SEAL_RING) scripts/gds_merge.py
	$(GDS_PYTHON) scripts/gds_merge.py --def $(GDS_DEF) --seal-ring $(SEAL_RING) --top $(DESIGN_TOP) \
	    --threads $(GDS_THREADS) --out $@ 2>&1 | grep -v "No mapping for purpose 'BLOCKAGE'" | tee $(GDS_DIR)/gds_merge.log

check-tm2: $(CHIP_GDS)
	$(GDS_PYTHON) scripts/check_tm2_spacing.py $(CHIP_GDS) --top $(DESIGN_TOP) 2>&1 | tee $(GDS_DIR)/check_tm2.log

# Two lines 4 um apart in the empty corner between the seal ring and the
# corner pad must fail the check (status 1), and a missing file must stop
# it (status 2).
TM2_BAD_AT := 80 160

check-tm2-bad: $(CHIP_GDS) tests/cases/tm2_bad_lines.py
	$(GDS_PYTHON) tests/cases/tm2_bad_lines.py $(CHIP_GDS) $(GDS_DIR)/tm2_bad.gds $(TM2_BAD_AT)
	$(GDS_PYTHON) scripts/check_tm2_spacing.py $(GDS_DIR)/tm2_bad.gds --top $(DESIGN_TOP) \
	    > $(GDS_DIR)/check_tm2_bad.log 2>&1; test $$? -eq 1 || { echo "TM2.bR check passed the bad lines"; exit 1; }
	grep "^TM2.bR  1 violations" $(GDS_DIR)/check_tm2_bad.log
	grep "4.000 um apart over 130.0 um" $(GDS_DIR)/check_tm2_bad.log
	$(GDS_PYTHON) scripts/check_tm2_spacing.py $(GDS_DIR)/missing.gds \
	    >> $(GDS_DIR)/check_tm2_bad.log 2>&1; test $$? -eq 2 || { echo "TM2.bR check ran without a GDS"; exit 1; }
	grep "^check_tm2_spacing: cannot run: no file" $(GDS_DIR)/check_tm2_bad.log

# ---------------------------------------------------------------- hand-off views
# LEF, Liberty and SPEF of each corner, the scan-inserted netlist, the
# constraints of every mode and the GDS of the routed chip, in one folder.
# Each corner's timing model is written in a session of its own.
.PHONY: views signoff

VIEW_CORNERS := slow typ fast
VIEWS_DIR    := $(LAYOUT_DIR)/views
VIEW_SDCS    := $(wildcard constraints/*.sdc)

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ternion_$(corner).lib) $(VIEWS_DIR)/ternion.v \
       $(VIEWS_DIR)/ternion.gds $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEW_SDCS)))

$(VIEWS_DIR)/ternion_%.lib: $(LAYOUT_DIR)/final/final.odb flow/ternion/views.tcl $(LAYOUT_SDCS)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(PLACER_ROUTER) -exit flow/ternion/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

$(VIEWS_DIR)/ternion.v: $(LAYOUT_DIR)/final/final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final/final.v $@

$(VIEWS_DIR)/ternion.gds: $(CHIP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- sign-off
# The whole flow to GDS and the hand-off views, the sign-off command, and
# the project's own checks on the routed chip. A failing part does not stop
# the others, and make fails at the end if any of them failed.
signoff: views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) signoff-scripts GATESIM_NETLIST=$(LAYOUT_DIR)/final/final.v \
	    MACRO_READS=$(LAYOUT_DIR)/route/macro_reads.rpt || status=1; \
	$(MAKE) check-floorplan check-floorplan-bad check-tm2 check-tm2-bad || status=1; \
	exit $$status
