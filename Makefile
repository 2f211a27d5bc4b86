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
CI_CHECKS      ?= lock,design,bench,mutants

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
picture: $(PLACED).png

$(PLACED).png: $(PLACED).odb scripts/picture.py
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -python -exit scripts/picture.py $(PLACED).def $@
