# ============================================================================
# Makefile : ternion layout stages and their checks
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE ci ci-bench proof ci-equiv ci-early ci-flow floorplan scan pdn place picture check-floorplan check-floorplan-bad \
        timing-mission

OPENROAD ?= openroad

LAYOUT_DIR     ?= build/ternion
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= constraints/ternion_func.sdc
LAYOUT_SDCS    ?= $(LAYOUT_SDC) constraints/ternion_common.sdc
PAD_MAP        ?= flow/pad_map.tsv
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC PAD_MAP

# The metal-only ECO's own procedures are left out, so that a change to
# them reruns no stage of the base.
FLOW_SETUP := flow/ternion/setup.tcl $(filter-out flow/lib/spare_eco.tcl,$(wildcard flow/lib/*.tcl))
PLACED     := $(LAYOUT_DIR)/place/place

# ---------------------------------------------------------------- landing checks
# Sign-off on the lock, the design, the testbench, coverage and mutants,
# the proofs, the flow through placement with its floorplan checks,
# equivalence of the placed netlist with the RTL, and the early sign-off on
# the placed layout.
SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= signoff/ternion.toml
CI_CHECKS      ?= lock,design,bench,coverage,mutants

ci: ci-bench proof ci-flow ci-equiv ci-early

ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

proof:
	$(MAKE) -C formal proof proof-lane proof-array proof-monitor proof-monitor-broken

ci-flow: place check-floorplan check-floorplan-bad

ci-equiv: place
	$(MAKE) equiv NETLIST=$(PLACED).v EQUIV_HOLD='scan_en: 0'

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED).def

# ---------------------------------------------------------------- content stamps
# A stage's stamp holds the checksums of its inputs and the tool command,
# and is rewritten only when they change. Stages follow the stamps, so a
# file that is only newer reruns nothing. Synthesis names its own tool.
STAMP_TOOL ?= $(PLACER_ROUTER)

define write_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(STAMP_TOOL)"; } > $@.new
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
$(eval $(call layout_stage,eco,$(LAYOUT_DIR)/route/inputs.sum,route))
$(eval $(call layout_stage,final,$(LAYOUT_DIR)/eco/inputs.sum,eco))

.PHONY: clock route eco final

# ---------------------------------------------------------------- functional ECO
# A functional change to a signed-off layout is made as an ECO. Its RTL and
# testbench changes stand as patches (ECO_PATCHES) and are applied to a copy
# of rtl/, model/, tb/ and design.json (make eco-source). The copy is
# synthesized as before, and the registers that differ are patched into the
# final database, repaired by the ECO stage and written out by the final
# stage, in ECO_DIR. With no patch the netlists are equal and the patch
# stage stops. The chip has no change pending, so the patch is the
# stand-in change of tests/cases, which keeps the stages in use. The GDS,
# the views and make signoff take HANDOFF_DIR, the layout in LAYOUT_DIR,
# or ECO_DIR for a chip changed by an ECO.
.PHONY: eco-source eco-synth patch eco-repair eco-final

ECO_DIR        := build/ternion_eco
ECO_SOURCE     := build/eco/src
ECO_PATCHES    ?= tests/cases/spare_standin.patch
ECO_DESIGN     := $(ECO_SOURCE)/design.json
ECO_COPIED     := $(wildcard rtl/*.sv model/*.sv tb/*.sv) design.json
ECO_NETLIST    := $(ECO_DIR)/synth/synth.v
ECO_PATCH_DATA := $(ECO_DIR)/netlist_patch.tcl
START_DB       := $(LAYOUT_DIR)/final/final.odb
START_CHAINS   := $(LAYOUT_DIR)/place/scan_chains.txt
HANDOFF_DIR    ?= $(LAYOUT_DIR)

# ECO_DIR holds one ECO at a time: the functional one of patch.tcl, or the
# metal-only one on spare cells. Each writes the chain list of the changed
# chip, since a new register joins a chain in both.
ECO_FLOW       ?= spare
ECO_CHAINS     := $(ECO_DIR)/$(if $(filter functional,$(ECO_FLOW)),patch,spare)/scan_chains.txt
HANDOFF_CHAINS ?= $(if $(filter $(ECO_DIR),$(HANDOFF_DIR)),$(ECO_CHAINS),$(START_CHAINS))

eco-source: $(ECO_DESIGN)

# The stamp names no tool of its own, because a target-specific tool name
# of the synthesis stamp, which reads the copy, would otherwise reach it.
$(ECO_SOURCE).sum: STAMP_TOOL = patch
$(ECO_SOURCE).sum: FORCE $(ECO_COPIED) $(ECO_PATCHES)
	$(write_stamp)

# The copy's design.json names the copy's files. The copy is made beside
# the old one and then takes its place, so that a reader never finds half
# a copy.
$(ECO_DESIGN): $(ECO_SOURCE).sum
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl model tb design.json $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE).new < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	    path = sys.argv[1]; prefix = sys.argv[2] + "/"; design = json.load(open(path)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["model"] = prefix + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(ECO_SOURCE).new/design.json $(ECO_SOURCE)
	rm -rf $(ECO_SOURCE).old
	if [ -d $(ECO_SOURCE) ]; then mv $(ECO_SOURCE) $(ECO_SOURCE).old; fi
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	rm -rf $(ECO_SOURCE).old

eco-synth: $(ECO_NETLIST)

# The synthesis recipe runs again in a make of its own on the copy. There
# the copy's netlist is SYNTH_NETLIST, with the recipe of tools.mk.
ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_NETLIST): $(ECO_DESIGN)
	$(MAKE) synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth SYNTH_STAMP=$(ECO_DIR)/synth.inputs.sum
endif

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_LEFS     := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
                $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

$(ECO_PATCH_DATA): $(ECO_NETLIST) $(SYNTH_NETLIST) $(LAYOUT_DIR)/final/inputs.sum scripts/functional_patch.py \
                   | $(START_DB)
	python3 scripts/functional_patch.py --start $(SYNTH_NETLIST) --new $(ECO_NETLIST) \
	    --routed $(LAYOUT_DIR)/final/final.v --lef $(KIT_LEFS) \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --tcl $@ --report $(ECO_DIR)/netlist_patch.rpt

$(ECO_DIR)/patch/inputs.sum: FORCE $(ECO_PATCH_DATA) $(LAYOUT_DIR)/final/inputs.sum $(START_CHAINS) \
                             $(FLOW_SETUP) flow/ternion/patch.tcl
	$(write_stamp)

$(ECO_DIR)/patch/patch.odb: $(ECO_DIR)/patch/inputs.sum | $(START_DB)
	LAYOUT_DIR=$(ECO_DIR) PATCH_START=$(START_DB) PATCH_DATA=$(ECO_PATCH_DATA) PATCH_CHAINS=$(START_CHAINS) \
	    $(PLACER_ROUTER) -exit flow/ternion/patch.tcl 2>&1 | tee $(ECO_DIR)/patch/patch.log

$(ECO_DIR)/eco/inputs.sum: FORCE $(ECO_DIR)/patch/inputs.sum $(FLOW_SETUP) flow/ternion/eco.tcl
	$(write_stamp)

$(ECO_DIR)/eco/eco.odb: $(ECO_DIR)/eco/inputs.sum | $(ECO_DIR)/patch/patch.odb
	LAYOUT_DIR=$(ECO_DIR) REPAIR_START=patch $(PLACER_ROUTER) -exit flow/ternion/eco.tcl 2>&1 \
	    | tee $(ECO_DIR)/eco/eco.log

ifeq ($(ECO_FLOW),functional)
$(ECO_DIR)/final/inputs.sum: FORCE $(ECO_DIR)/eco/inputs.sum $(FLOW_SETUP) flow/ternion/final.tcl
	$(write_stamp)

$(ECO_DIR)/final/final.odb: $(ECO_DIR)/final/inputs.sum | $(ECO_DIR)/eco/eco.odb
	LAYOUT_DIR=$(ECO_DIR) $(PLACER_ROUTER) -exit flow/ternion/final.tcl 2>&1 | tee $(ECO_DIR)/final/final.log
endif

patch: $(ECO_DIR)/patch/patch.odb
eco-repair: $(ECO_DIR)/eco/eco.odb
eco-final: $(ECO_DIR)/final/final.odb

# The netlist comparison must refuse two equal netlists and a netlist cut
# in the middle of a cell.
.PHONY: patch-bad
PATCH_BAD_DIR := $(ECO_DIR)/patch_bad

patch-bad: $(SYNTH_NETLIST) scripts/functional_patch.py | $(START_DB)
	@mkdir -p $(PATCH_BAD_DIR)
	@if python3 scripts/functional_patch.py --start $(SYNTH_NETLIST) --new $(SYNTH_NETLIST) \
	    --routed $(LAYOUT_DIR)/final/final.v --lef $(KIT_LEFS) \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --tcl $(PATCH_BAD_DIR)/same.tcl --report $(PATCH_BAD_DIR)/same.rpt > $(PATCH_BAD_DIR)/same.log 2>&1; then \
	  echo "netlist patch passed two equal netlists"; exit 1; \
	fi
	grep "^functional_patch: the two netlists have the same registers and cones" $(PATCH_BAD_DIR)/same.log
	head -c 3000000 $(SYNTH_NETLIST) > $(PATCH_BAD_DIR)/cut.v
	@if python3 scripts/functional_patch.py --start $(SYNTH_NETLIST) --new $(PATCH_BAD_DIR)/cut.v \
	    --routed $(LAYOUT_DIR)/final/final.v --lef $(KIT_LEFS) \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --tcl $(PATCH_BAD_DIR)/cut.tcl --report $(PATCH_BAD_DIR)/cut.rpt > $(PATCH_BAD_DIR)/cut.log 2>&1; then \
	  echo "netlist patch passed a cut netlist"; exit 1; \
	fi
	grep "^functional_patch: .*cut.v: " $(PATCH_BAD_DIR)/cut.log

# ---------------------------------------------------------------- metal-only ECO
# A change to a layout with spare cells that touches metal and via masks
# alone. The comparison of the base's routed netlist with the netlist of
# the changed RTL finds the nets to drive anew, synthesis maps their cone
# onto the spare types, and each mapped gate takes the nearest free spare
# of its type within SPARE_REACH_UM. Logic that the change leaves dead
# stays in place with its inputs on spare ties. The router then wires the
# touched nets alone, with every other wire held, and the final views are
# written in ECO_DIR. No cell is added, removed, moved or resized, and
# the stage fails where any is. The GDS and views come from
# make gds views HANDOFF_DIR=$(ECO_DIR).
.PHONY: spare-eco spare-signoff spare-eco-bad spare-register-bad check-spare-fill check-spare-fill-bad

SPARE_BASE     ?= $(LAYOUT_DIR)/final
SPARE_DIR      := $(ECO_DIR)/spare
SPARE_CONE     := $(SPARE_DIR)/cone.v
SPARE_MAPPED   := $(SPARE_DIR)/plan_mapped.v
SPARE_PLAN     := $(SPARE_DIR)/plan.tcl
SPARE_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_REACH_UM ?= 230
LAYOUT_THREADS ?= 4
SPARE_BUFFER_UM ?= 460

# The base's final stage writes these beside its database, and its place
# stage the chain list.
SPARE_BASE_LAYOUT := $(patsubst %/final,%,$(SPARE_BASE))
SPARE_BASE_CHAINS := $(SPARE_BASE_LAYOUT)/place/scan_chains.txt
SPARE_CHAINS      := $(SPARE_DIR)/scan_chains.txt
SPARE_BASE_FILES  := $(addprefix $(SPARE_BASE)/,final.v final.def final.slow.spef final.fast.spef spares.tsv) \
                     $(SPARE_BASE_CHAINS)
$(SPARE_BASE_FILES): | $(SPARE_BASE)/final.odb ;

spare_assign = python3 scripts/spare_patch.py assign --cone $(SPARE_CONE) --cone-data $(SPARE_DIR)/cone.json \
    --mapper "$(SPARE_MAPPER)" --liberty $(SPARE_LIBERTY) --work $(dir $(2))mapping --mapped $(2)_mapped.v \
    --routed $(SPARE_BASE)/final.v --start-def $(SPARE_BASE)/final.def --spares $(1) --lef $(KIT_LEFS) \
    --reach $(SPARE_REACH_UM) --buffer-length $(SPARE_BUFFER_UM) --chains $(SPARE_BASE_CHAINS) \
    --chains-out $(2)_chains.txt --plan $(2).tcl --report $(2).rpt

# The stamps of the comparison and the plan name tools of their own, kept
# private so that the base's stage stamps, which they can reach through
# the base's files, keep the place and route tool.
$(SPARE_DIR)/cone.sum: private STAMP_TOOL = spare_patch $(SPARE_PROVER)
$(SPARE_DIR)/cone.sum: FORCE $(ECO_NETLIST) $(SPARE_BASE)/final.v scripts/spare_patch.py scripts/functional_patch.py \
                       tools/spare_prove.sh tools/spare_prove.tcl
	$(write_stamp)

$(SPARE_CONE): $(SPARE_DIR)/cone.sum
	python3 scripts/spare_patch.py cone --new $(ECO_NETLIST) --routed $(SPARE_BASE)/final.v --lef $(KIT_LEFS) \
	    --liberty $(SPARE_LIBERTY) --cone $@ --data $(SPARE_DIR)/cone.json --prover "$(SPARE_PROVER)" \
	    --work $(SPARE_DIR)/proofs

$(SPARE_DIR)/plan.sum: private STAMP_TOOL = spare_patch reach $(SPARE_REACH_UM) buffer $(SPARE_BUFFER_UM) $(SPARE_MAPPER)
$(SPARE_DIR)/plan.sum: FORCE $(SPARE_CONE) $(SPARE_BASE)/final.v $(SPARE_BASE)/final.def $(SPARE_BASE)/spares.tsv \
                       $(SPARE_BASE_CHAINS) scripts/spare_patch.py tools/spare_map.tcl
	$(write_stamp)

# The plan also writes the scan chain list of the change, with every new
# register's flop in its chain.
$(SPARE_PLAN) $(SPARE_CHAINS) &: $(SPARE_DIR)/plan.sum
	$(call spare_assign,$(SPARE_BASE)/spares.tsv,$(basename $(SPARE_PLAN)))
	mv $(basename $(SPARE_PLAN))_chains.txt $(SPARE_CHAINS)

$(SPARE_DIR)/inputs.sum: FORCE $(SPARE_PLAN) $(SPARE_BASE)/final.def $(SPARE_BASE)/final.slow.spef \
                         $(SPARE_BASE)/final.fast.spef $(FLOW_SETUP) flow/lib/spare_eco.tcl flow/ternion/spare.tcl
	$(write_stamp)

$(SPARE_DIR)/routed.def: $(SPARE_DIR)/inputs.sum
	LAYOUT_DIR=$(ECO_DIR) SPARE_BASE=$(SPARE_BASE) SPARE_PLAN=$(SPARE_PLAN) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	    $(PLACER_ROUTER) -exit flow/ternion/spare.tcl 2>&1 | tee $(SPARE_DIR)/spare.log

$(SPARE_DIR)/spare.def: $(SPARE_DIR)/routed.def scripts/def_splice.py
	python3 scripts/def_splice.py --into $(SPARE_DIR)/patched.def --routed $< --nets $(SPARE_DIR)/touched_nets.txt \
	    --out $@

ifneq ($(ECO_FLOW),functional)
$(ECO_DIR)/final/inputs.sum: FORCE $(SPARE_DIR)/spare.def $(SPARE_PLAN) $(FLOW_SETUP) flow/lib/spare_eco.tcl \
                             flow/ternion/spare_final.tcl \
                             scripts/layout_compare.py
	$(write_stamp)

$(ECO_DIR)/final/final.odb: $(ECO_DIR)/final/inputs.sum
	LAYOUT_DIR=$(ECO_DIR) SPARE_DEF=$(SPARE_DIR)/spare.def SPARE_PLAN=$(SPARE_PLAN) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	    $(PLACER_ROUTER) -exit flow/ternion/spare_final.tcl 2>&1 \
	    | tee $(ECO_DIR)/final/final.log
	python3 scripts/layout_compare.py --base $(SPARE_BASE)/final.def --new $(ECO_DIR)/final/final.def \
	    --lef $(PLATFORM_LEF)/sg13g2_tech.lef --report $(ECO_DIR)/final/changes.rpt \
	    --layers $(ECO_DIR)/final/changed_layers.txt
endif

# Setup and hold through the spares, the new flops' clock arrival and the
# worst paths, at each corner timed alone.
SPARE_TIMING := $(foreach corner,slow fast,$(ECO_DIR)/timing_$(corner)/timing.rpt)

$(ECO_DIR)/timing_%/timing.rpt: $(ECO_DIR)/final/final.odb flow/ternion/spare_timing.tcl flow/lib/spare_eco.tcl
	LAYOUT_DIR=$(ECO_DIR) SPARE_CORNER=$* SPARE_PLAN=$(SPARE_PLAN) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	    $(PLACER_ROUTER) -exit flow/ternion/spare_timing.tcl > $(ECO_DIR)/timing_$*.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/timing_$*.log; exit 1; }
	cp $(ECO_DIR)/timing_$*/slack.rpt $@
	head -6 $@

spare-eco: $(ECO_DIR)/final/final.odb $(SPARE_TIMING)

# The changed chip against the chip's own layout: the sign-off's frozen
# check (base layers and TopMetal layers held, no cell added, moved or
# resized) and its equivalence with the changed RTL.
SPARE_SIGNOFF_CONFIG := signoff/ternion_spare.toml

spare-signoff: spare-eco
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) --only frozen,equiv --out build/signoff/ternion-spare

# The mapping must fail, and name the type, when no spare of a type that
# the change needs lies in reach: the change's cone again, with every spare
# inverter taken out of the base's list, since the mapper cannot do
# without one. The layout comparison must fail on the base's final DEF
# with one cell moved by a site. The cases of a new register run on a
# change that adds one (SPARE_REGISTER_PATCH), compared in a folder of its
# own: the mapping must fail, and name the register, with every spare
# flop taken out, on a new net with no buffer on its way within a buffer
# length of 40 um, and on a chain list with a flop missing. No case needs
# the change to fit.
SPARE_BAD_DIR    := $(ECO_DIR)/spare_bad
SPARE_BAD_MASTER := sg13g2_inv_1
SPARE_BAD_FLOP   := sg13g2_sdfrbpq_1
SPARE_BAD_BUFFER_UM := 40
SPARE_REGISTER_PATCH := tests/cases/spare_register.patch

spare-eco-bad: $(SPARE_CONE) $(SPARE_BASE_FILES) scripts/spare_patch.py scripts/layout_compare.py
	@mkdir -p $(SPARE_BAD_DIR)
	awk -F '\t' '$$2 != "$(SPARE_BAD_MASTER)"' $(SPARE_BASE)/spares.tsv > $(SPARE_BAD_DIR)/spares.tsv
	@if $(call spare_assign,$(SPARE_BAD_DIR)/spares.tsv,$(SPARE_BAD_DIR)/plan) > $(SPARE_BAD_DIR)/type.log 2>&1; then \
	  echo "spare mapping passed without a spare $(SPARE_BAD_MASTER)"; exit 1; \
	fi
	grep "^spare_patch: no free spare of type [a-z0-9]* ($(SPARE_BAD_MASTER)) within $(SPARE_REACH_UM) um of" \
	    $(SPARE_BAD_DIR)/type.log
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && / \+ PLACED \( [0-9]+ [0-9]+ \)/ && $$3 !~ /fill/ { \
	       match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	       sub(/\( [0-9]+ /, "( " (x + 480) " "); name = $$2; done = 1 } { print } \
	     END { print name > "$(SPARE_BAD_DIR)/moved.txt" }' $(SPARE_BASE)/final.def > $(SPARE_BAD_DIR)/moved.def
	@if python3 scripts/layout_compare.py --base $(SPARE_BASE)/final.def --new $(SPARE_BAD_DIR)/moved.def \
	    --lef $(PLATFORM_LEF)/sg13g2_tech.lef --report $(SPARE_BAD_DIR)/moved.rpt > $(SPARE_BAD_DIR)/moved.log 2>&1; then \
	  echo "layout comparison passed a moved cell"; exit 1; \
	fi
	grep "^cells moved          1$$" $(SPARE_BAD_DIR)/moved.log
	grep "^moved     $$(cat $(SPARE_BAD_DIR)/moved.txt)$$" $(SPARE_BAD_DIR)/moved.rpt
	$(MAKE) spare-register-bad ECO_DIR=$(ECO_DIR)/register ECO_SOURCE=$(ECO_SOURCE)_register \
	    ECO_PATCHES=$(SPARE_REGISTER_PATCH)

spare-register-bad: $(SPARE_CONE) $(SPARE_BASE_FILES) scripts/spare_patch.py
	@mkdir -p $(SPARE_BAD_DIR)
	@registers=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("registers", {})))' \
	    $(SPARE_DIR)/cone.json); \
	if [ -z "$$registers" ]; then echo "the change adds no register, so the flop case cannot run"; exit 1; fi
	awk -F '\t' '$$2 != "$(SPARE_BAD_FLOP)"' $(SPARE_BASE)/spares.tsv > $(SPARE_BAD_DIR)/no_flops.tsv
	@if $(call spare_assign,$(SPARE_BAD_DIR)/no_flops.tsv,$(SPARE_BAD_DIR)/flop) > $(SPARE_BAD_DIR)/flop.log 2>&1; then \
	  echo "spare mapping passed without a spare flop for a new register"; exit 1; \
	fi
	grep "^spare_patch: no free spare flop within $(SPARE_REACH_UM) um of .* for new register u_" $(SPARE_BAD_DIR)/flop.log
	@if $(call spare_assign,$(SPARE_BASE)/spares.tsv,$(SPARE_BAD_DIR)/short) \
	    --buffer-length $(SPARE_BAD_BUFFER_UM) > $(SPARE_BAD_DIR)/short.log 2>&1; then \
	  echo "spare mapping passed with no buffer on the way of a new net longer than $(SPARE_BAD_BUFFER_UM) um"; exit 1; \
	fi
	grep "^spare_patch: new net .* runs [0-9]* um, and no free spare buffer lies on its way" $(SPARE_BAD_DIR)/short.log
	awk '/^chain 3 / { cut = 1 } cut && /^  / { cut = 0; next } { print }' $(SPARE_BASE_CHAINS) > $(SPARE_BAD_DIR)/cut_chains.txt
	@if $(call spare_assign,$(SPARE_BASE)/spares.tsv,$(SPARE_BAD_DIR)/cut) --chains $(SPARE_BAD_DIR)/cut_chains.txt \
	    > $(SPARE_BAD_DIR)/cut.log 2>&1; then \
	  echo "spare mapping passed a chain list with a flop missing"; exit 1; \
	fi
	grep "^spare_patch: .*cut_chains.txt: chain 3 lists [0-9]* flops, not [0-9]*" $(SPARE_BAD_DIR)/cut.log

# The GDS of the base and of the change, each with its own seal ring and
# fill, compared layer by layer. Only the layers that the layout comparison
# lists as changed may differ, drawn or filled, so the fill of every held
# layer must come out as the base's. The bad cases must fail on a copy with
# one fill box added on TopMetal2 (status 1), and without a file (status 2).
SPARE_FILL_BAD_AT := 80 160

check-spare-fill: $(ECO_DIR)/final/final.odb scripts/gds_compare.py
	$(MAKE) gds HANDOFF_DIR=$(SPARE_BASE_LAYOUT)
	$(MAKE) gds HANDOFF_DIR=$(ECO_DIR)
	$(GDS_PYTHON) scripts/gds_compare.py --base $(SPARE_BASE)/$(DESIGN_TOP).gds --new $(ECO_DIR)/final/$(DESIGN_TOP).gds \
	    --top $(DESIGN_TOP) --changed $(ECO_DIR)/final/changed_layers.txt --report $(ECO_DIR)/final/gds_compare.rpt

check-spare-fill-bad: check-spare-fill tests/cases/gds_extra_fill.py
	$(GDS_PYTHON) tests/cases/gds_extra_fill.py $(ECO_DIR)/final/$(DESIGN_TOP).gds $(SPARE_BAD_DIR)/extra_fill.gds \
	    134 22 $(SPARE_FILL_BAD_AT)
	$(GDS_PYTHON) scripts/gds_compare.py --base $(SPARE_BASE)/$(DESIGN_TOP).gds --new $(SPARE_BAD_DIR)/extra_fill.gds \
	    --top $(DESIGN_TOP) --changed $(ECO_DIR)/final/changed_layers.txt --report $(SPARE_BAD_DIR)/gds_compare.rpt \
	    > $(SPARE_BAD_DIR)/extra_fill.log 2>&1; test $$? -eq 1 || { echo "GDS comparison passed an extra fill box"; exit 1; }
	grep "^FAIL  TopMetal2 fill " $(SPARE_BAD_DIR)/extra_fill.log
	$(GDS_PYTHON) scripts/gds_compare.py --base $(SPARE_BASE)/$(DESIGN_TOP).gds --new $(SPARE_BAD_DIR)/missing.gds \
	    --top $(DESIGN_TOP) --changed $(ECO_DIR)/final/changed_layers.txt --report $(SPARE_BAD_DIR)/missing.rpt \
	    > $(SPARE_BAD_DIR)/missing.log 2>&1; test $$? -eq 2 || { echo "GDS comparison ran without a file"; exit 1; }
	grep "^gds_compare: cannot run: no file" $(SPARE_BAD_DIR)/missing.log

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
PICTURE_BASE  := $(if $(filter final,$(PICTURE_STAGE)),$(HANDOFF_DIR),$(LAYOUT_DIR))/$(PICTURE_STAGE)/$(PICTURE_STAGE)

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
# The longest run is fast_swaps, whose SPI burst above its rating fills the
# chip with X and slows the simulator to about 50 minutes.
TSIM_WALL_S    ?= 3600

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
# Every chip testbench run of design.json, BIST with a stuck cell in each
# macro and scan shift through every chain, at both corners and the grade's
# period, the workload and resets_data runs at the 117.5 MHz part's period
# (names ending in _part), and the test_mode run at 40 ns (_40ns), the
# period at which the test mode is timed.
TSIM_TESTS      := workload resets_spi resets_data bist test_mode monitor spi strobes sets64 swaps saturation
TSIM_PART_TESTS := workload resets_data
TSIM_PART_NS     = $(MISSION_PERIOD_NS)
TSIM_RUNS       := $(foreach corner,$(TSIM_CORNERS),$(addprefix $(corner)_,$(TSIM_TESTS) scan_shift \
                       $(addprefix bist_fault_,$(BIST_MACROS)) $(addsuffix _part,$(TSIM_PART_TESTS)) test_mode_40ns))
TSIM_BENCH_F    := $(TSIM_DIR)/bench.f
TSIM_STUCK_F    := $(TSIM_DIR)/stuck.f
TSIM_SCAN_F     := $(TSIM_DIR)/scan_shift.f
TSIM_KNOWN      := $(TSIM_DIR)/known.sv
TSIM_OFF        := constraints/timing_sim_off.tsv
# Registers that a reset clears must be known this long after rst_n rises.
TSIM_KNOWN_NS   := 100
# The scan shift testbench fixes its own period.
SCAN_SHIFT_NS   := 40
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
tsim_test    = $(patsubst %_40ns,%,$(patsubst %_part,%,$(patsubst $(call tsim_corner,$(1))_%,%,$(1))))
tsim_files   = $(if $(findstring bist_fault,$(1)),$(TSIM_STUCK_F),$(if $(findstring scan_shift,$(1)),$(TSIM_SCAN_F),$(TSIM_BENCH_F)))
tsim_tops    = $(if $(findstring scan_shift,$(1)),scan_shift_tb timing_sim_probe,$(BENCH_TOP) timing_sim_probe \
                 timing_sim_known $(TSIM_EXTRA_TOP))
tsim_scan    = $(if $(findstring scan_shift,$(1)),1,0)
tsim_sdf     = $(TSIM_DIR)/sdf/ternion_$(call tsim_corner,$(1))_scan$(call tsim_scan,$(1)).sdf
tsim_period  = $(if $(or $(findstring scan_shift,$(1)),$(filter %_40ns,$(1))),$(SCAN_SHIFT_NS),$(if \
                 $(filter %_part,$(1)),$(TSIM_PART_NS),$(TSIM_PERIOD_NS)))
tsim_known   = $(if $(findstring scan_shift,$(1)),,--known-after-ns $(TSIM_KNOWN_NS) --bus-counts)
tsim_pass    = $(if $(findstring scan_shift,$(1)),scan shift PASS,BENCH PASS)
tsim_macro   = $(patsubst bist_fault_%,%,$(call tsim_test,$(1)))
# +delays holds the chip testbench's output bus to the host window at the
# pins, in place of the zero-delay runs' 1.5-period lag.
TSIM_DELAYS ?= +delays
tsim_args    = $(if $(findstring scan_shift,$(1)),+chains=$(TSIM_CHAINS), \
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
	    --scan-en $(call tsim_scan,$(1)) $(call tsim_known,$(1)) \
	    $(if $(filter test_mode,$(call tsim_test,$(1))),--test-mode-changes) \
	    --negative $(TSIM_SDF_DIR)/negative_$(call tsim_corner,$(1)).tsv \
	    --out $(3)/$(1).report --table $(3)/$(1).tsv > /dev/null; test $$? -le 1
	@tail -n 1 $(3)/$(1).report
endef

tsim-run-%: $(TSIM_DIR)/files $(TSIM_RUN_SDFS) $(TSIM_NEGATIVE)
	$(call timing_run,$*,$(call tsim_sdf,$*),$(TSIM_DIR))

# A run that cannot be judged stops only itself, and the summary lists it.
timing-sim: check-sdf check-sync-off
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

.PHONY: tsim-bad-run tsim-hold-bad tsim-hold-run tsim-known-bad tsim-verdict-bad check-sync-off check-sync-off-bad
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
# output bus taken out, with one timed instance counted as left without
# delays, and with one negative-limit window more than the SRAMs explain. Its log without the annotation line must
# stop the log script (status 2). The run itself, stopped after 2 s of wall
# time, must fail as a time-out.
TSIM_JUDGED    := slow_resets_spi
TSIM_RESET_ROW := rst_n_low

tsim_verdict = python3 $(TSIM_REPORT) run --name $(TSIM_JUDGED) --corner slow --period-ns $(TSIM_PERIOD_NS) \
                   --log $(or $(4),$(TSIM_DIR)/$(TSIM_JUDGED).log) --checks $(1) --sdf $(call tsim_sdf,$(TSIM_JUDGED)) \
                   --netlist $(TSIM_NETLIST) --files $(TSIM_BENCH_F) --allow $(2) --pass-line "BENCH PASS" \
                   --scan-en 0 $(call tsim_known,$(TSIM_JUDGED)) --negative $(TSIM_SDF_DIR)/negative_slow.tsv \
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

# ---------------------------------------------------------------- Liberty revisions
# The core-cell Liberty of the flow platform, which the layout and sign-off
# read, against the kit's later revision, at the three corners, over every
# core cell of the routed netlist. A pin, arc or table on one side only, a
# changed function, area or limit, or a delay, transition, pin capacitance
# or constraint that moves by more than 1% fails. Capacitance ranges are
# reported without a bound, because the platform's revision gives each pin
# a range of zero width. Their effect on slack is what
# time-liberty-revisions measures.
.PHONY: check-liberty-revisions check-liberty-revisions-bad

LIBERTY_DIR      := build/liberty
LIBERTY_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBERTY_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LIBERTY_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
LIBERTY_NETLISTS ?= $(HANDOFF_DIR)/final/final.v $(HANDOFF_DIR)/final/final_physical.v
LIBERTY_CELLS    := $(LIBERTY_DIR)/cells.txt
LIBERTY_BOUNDS   := --max-delay-pct 1 --max-transition-pct 1 --max-cap-pct 1 --max-constraint-pct 1

compare_liberty = python3 scripts/compare_liberty.py $(LIBERTY_BOUNDS) --list-other $(1) $(2) $(3)

# Masters of the netlists that are macros of the core-cell LEF, so pads,
# bond pads and SRAMs drop out.
$(LIBERTY_CELLS): $(LIBERTY_NETLISTS) $(LIBERTY_PLATFORM)/lef/sg13g2_stdcell.lef
	@mkdir -p $(@D)
	awk -v lef=$(LIBERTY_PLATFORM)/lef/sg13g2_stdcell.lef \
	    'FILENAME == lef { if ($$1 == "MACRO") core[$$2] = 1; next } $$1 in core { used[$$1] = 1 } \
	     END { for (name in used) print name }' \
	    $(LIBERTY_PLATFORM)/lef/sg13g2_stdcell.lef $(LIBERTY_NETLISTS) | sort > $@
	test -s $@

check-liberty-revisions: $(LIBERTY_CELLS) scripts/compare_liberty.py
	@status=0; \
	for corner in $(LIBERTY_CORNERS); do \
	  $(call compare_liberty,$(LIBERTY_PLATFORM)/lib/sg13g2_stdcell_$$corner.lib,$(LIBERTY_KIT)/sg13g2_stdcell_$$corner.lib,$(LIBERTY_CELLS)) \
	      > $(LIBERTY_DIR)/$$corner.rpt 2>&1 || status=1; \
	  echo "$$corner  $$(tail -n 1 $(LIBERTY_DIR)/$$corner.rpt)"; \
	done; \
	exit $$status

# The platform's slow corner against copies with one delay value 5% up and
# with one arc removed must fail (status 1) on that table or arc. A cut
# file, a missing file and a cell that neither library holds must stop the
# comparison (status 2).
LIBERTY_BAD_DIR := $(LIBERTY_DIR)/bad
LIBERTY_BAD_LIB := $(LIBERTY_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

check-liberty-revisions-bad: $(LIBERTY_CELLS) scripts/compare_liberty.py tests/cases/liberty_bad_table.py
	@mkdir -p $(LIBERTY_BAD_DIR)
	python3 tests/cases/liberty_bad_table.py $(LIBERTY_BAD_LIB) $(LIBERTY_BAD_DIR)/value.lib \
	    --cell sg13g2_nand2_1 --pin Y --related A --table cell_rise --scale 1.05
	python3 tests/cases/liberty_bad_table.py $(LIBERTY_BAD_LIB) $(LIBERTY_BAD_DIR)/arc.lib \
	    --cell sg13g2_nor2_1 --pin Y --related B --remove
	$(call compare_liberty,$(LIBERTY_BAD_LIB),$(LIBERTY_BAD_DIR)/value.lib,$(LIBERTY_CELLS)) \
	    > $(LIBERTY_BAD_DIR)/value.log 2>&1; test $$? -eq 1 || { echo "comparison passed a delay 5% up"; exit 1; }
	grep "^FAIL  delay 5.00% > 1% sg13g2_nand2_1 / pin(Y) / timing(A, combinational) / cell_rise at " \
	    $(LIBERTY_BAD_DIR)/value.log
	$(call compare_liberty,$(LIBERTY_BAD_LIB),$(LIBERTY_BAD_DIR)/arc.lib,$(LIBERTY_CELLS)) \
	    > $(LIBERTY_BAD_DIR)/arc.log 2>&1; test $$? -eq 1 || { echo "comparison passed a removed arc"; exit 1; }
	grep "^FAIL  only in old sg13g2_nor2_1 / pin(Y) / timing(B, combinational)$$" $(LIBERTY_BAD_DIR)/arc.log
	head -n 20000 $(LIBERTY_BAD_LIB) > $(LIBERTY_BAD_DIR)/cut.lib
	$(call compare_liberty,$(LIBERTY_BAD_LIB),$(LIBERTY_BAD_DIR)/cut.lib,$(LIBERTY_CELLS)) \
	    > $(LIBERTY_BAD_DIR)/cut.log 2>&1; test $$? -eq 2 || { echo "comparison ran on a cut file"; exit 1; }
	grep "^compare_liberty: cannot run: .*cut.lib:20000: file ends inside" $(LIBERTY_BAD_DIR)/cut.log
	$(call compare_liberty,$(LIBERTY_BAD_LIB),$(LIBERTY_BAD_DIR)/missing.lib,$(LIBERTY_CELLS)) \
	    > $(LIBERTY_BAD_DIR)/missing.log 2>&1; test $$? -eq 2 || { echo "comparison ran without a file"; exit 1; }
	grep "^compare_liberty: cannot run: no file" $(LIBERTY_BAD_DIR)/missing.log
	{ cat $(LIBERTY_CELLS); echo sg13g2_nand5_1; } > $(LIBERTY_BAD_DIR)/cells.txt
	$(call compare_liberty,$(LIBERTY_BAD_LIB),$(LIBERTY_BAD_LIB),$(LIBERTY_BAD_DIR)/cells.txt) \
	    > $(LIBERTY_BAD_DIR)/cell.log 2>&1; test $$? -eq 2 || { echo "comparison ran without a listed cell"; exit 1; }
	grep "^compare_liberty: cannot run: cells of the list not in both libraries: sg13g2_nand5_1" \
	    $(LIBERTY_BAD_DIR)/cell.log

# Worst setup (slow corner) and hold (fast corner) slack of the routed chip
# in mode func with each revision, one corner a session, on the whole layout
# and on the netlist alone.
.PHONY: time-liberty-revisions

LIBERTY_TIMING_DIR := $(LIBERTY_DIR)/timing
LIBERTY_FINAL_DIR  ?= $(HANDOFF_DIR)/final
LIBERTY_FILE_slow  := sg13g2_stdcell_slow_1p08V_125C.lib
LIBERTY_FILE_fast  := sg13g2_stdcell_fast_1p32V_m40C.lib

time-liberty-revisions: scripts/time_liberty_revision.tcl
	@mkdir -p $(LIBERTY_TIMING_DIR)
	@status=0; \
	for view in def netlist; do for corner in slow fast; do for folder in $(LIBERTY_PLATFORM)/lib $(LIBERTY_KIT); do \
	  lib=$$folder/$$([ $$corner = slow ] && echo $(LIBERTY_FILE_slow) || echo $(LIBERTY_FILE_fast)); \
	  revision=$$(grep -o -m 1 'Revision: [0-9.]*' $$lib | cut -d ' ' -f 2); \
	  log=$(LIBERTY_TIMING_DIR)/$${view}_$${corner}_$$revision.log; \
	  TIMING_VIEW=$$view TIMING_CORNER=$$corner CELL_LIBERTY=$$lib TIMING_DIR=$(LIBERTY_FINAL_DIR) \
	      $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/time_liberty_revision.tcl > $$log 2>&1 || status=1; \
	  echo "$$view $$corner $$revision  $$(grep -E '^worst (setup|hold) slack' $$log || echo no slack, see $$log)"; \
	done; done; done; \
	exit $$status

# ---------------------------------------------------------------- power breakdown
# The sign-off's power of the workload run by unit, by kind and by how often
# each register is clocked. The register clock-pin power comes from the
# sign-off's power step run again with the data pins and Q of every register
# at zero toggles. The bad cases must fail on a power table with one
# register's row removed and on one cut in the middle of a line.
.PHONY: power-breakdown power-breakdown-bad

SIGNOFF_DIR   ?= build/signoff/ternion
POWER_DIR     ?= build/power
POWER_PINS    := $(POWER_DIR)/clock_pins
POWER_BAD_DIR := $(POWER_DIR)/bad

$(POWER_PINS)/clock_pins.tsv: scripts/power_clock_pins.tcl $(SIGNOFF_DIR)/power/instances.tsv \
                              $(SIGNOFF_DIR)/activity/activity.tcl $(SIGNOFF_DIR)/layout/final.odb
	@mkdir -p $(POWER_PINS)
	POWER_SIGNOFF=$(SIGNOFF_DIR) POWER_OUT=$(POWER_PINS) $(OPENROAD) -no_init -no_splash -threads 4 \
	    -exit scripts/power_clock_pins.tcl > $(POWER_PINS)/clock_pins.log 2>&1 || { tail $(POWER_PINS)/clock_pins.log; exit 1; }

power-breakdown: scripts/power_breakdown.py $(POWER_PINS)/clock_pins.tsv
	python3 scripts/power_breakdown.py $(SIGNOFF_DIR) $(POWER_PINS) --tsv $(POWER_DIR)/breakdown.tsv \
	    > $(POWER_DIR)/breakdown.rst
	@cat $(POWER_DIR)/breakdown.rst

power-breakdown-bad: scripts/power_breakdown.py $(POWER_PINS)/clock_pins.tsv
	@rm -rf $(POWER_BAD_DIR)
	@for case in row line; do \
	  mkdir -p $(POWER_BAD_DIR)/$$case/power; \
	  for item in activity layout parasitics report.json; do ln -s $(abspath $(SIGNOFF_DIR))/$$item $(POWER_BAD_DIR)/$$case/; done; \
	  for file in $(SIGNOFF_DIR)/power/*; do ln -s $(abspath $(SIGNOFF_DIR))/power/$${file##*/} $(POWER_BAD_DIR)/$$case/power/; done; \
	  rm $(POWER_BAD_DIR)/$$case/power/instances.tsv; \
	done
	@register=$$(awk -F '\t' '$$2 ~ /^sg13g2_sdf/ {print $$1; exit}' $(SIGNOFF_DIR)/power/instances.tsv); \
	awk -F '\t' -v name="$$register" '$$1 != name' $(SIGNOFF_DIR)/power/instances.tsv > $(POWER_BAD_DIR)/row/power/instances.tsv; \
	if python3 scripts/power_breakdown.py $(POWER_BAD_DIR)/row $(POWER_PINS) > $(POWER_BAD_DIR)/row.log 2>&1; then \
	  echo "power breakdown passed a table without the row of $$register"; exit 1; \
	fi; \
	grep -F "power_breakdown: instance $$register has no power row" $(POWER_BAD_DIR)/row.log
	@awk 'NR <= 40000 {print} NR == 40001 {printf "%s", substr($$0, 1, length($$0) / 2); exit}' \
	    $(SIGNOFF_DIR)/power/instances.tsv > $(POWER_BAD_DIR)/line/power/instances.tsv
	@if python3 scripts/power_breakdown.py $(POWER_BAD_DIR)/line $(POWER_PINS) > $(POWER_BAD_DIR)/line.log 2>&1; then \
	  echo "power breakdown passed a table cut in the middle of a line"; exit 1; \
	fi
	grep "^power_breakdown: .*instances.tsv:[0-9]*: unparsed line" $(POWER_BAD_DIR)/line.log

# ---------------------------------------------------------------- GDS
# The chip GDS: a stage's DEF streamed with the kit's layouts, the kit's
# seal ring, and fill for the density rules. Then the TM2.bR measurement,
# with its bad case. GDS_STAGE=place streams the placed layout, before the
# final stage exists.
.PHONY: gds check-tm2 check-tm2-bad

GDS_STAGE    ?= final
GDS_LAYOUT   ?= $(if $(filter final,$(GDS_STAGE)),$(HANDOFF_DIR),$(LAYOUT_DIR))
GDS_DIR      := $(GDS_LAYOUT)/final
GDS_DB       := $(GDS_LAYOUT)/$(GDS_STAGE)/$(GDS_STAGE).odb
GDS_DEF      := $(GDS_LAYOUT)/$(GDS_STAGE)/$(GDS_STAGE).def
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
# The GDS, the scan-inserted netlist with and without physical cells, LEF,
# Liberty and SPEF of each corner, the constraints of every mode, the bond
# pad centres and the scan chain list, in one folder. Each corner's timing
# model is written in a session of its own.
.PHONY: views views-bad signoff

VIEW_CORNERS := slow typ fast
VIEWS_DIR    := $(HANDOFF_DIR)/views
VIEW_SDCS    := $(wildcard constraints/*.sdc)
VIEW_DB      := $(HANDOFF_DIR)/final/final.odb
VIEW_THREADS ?= $(TOOL_THREADS)
PLACE_CHAINS := $(HANDOFF_CHAINS)
export VIEW_THREADS

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ternion_$(corner).lib $(VIEWS_DIR)/ternion_$(corner).spef) \
              $(VIEWS_DIR)/ternion.lef $(VIEWS_DIR)/ternion_bond_pads.tsv $(VIEWS_DIR)/ternion.v \
              $(VIEWS_DIR)/ternion_physical.v $(VIEWS_DIR)/ternion.gds $(VIEWS_DIR)/ternion_scan_chains.txt \
              $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEW_SDCS)))

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS_DIR)/ternion_%.lib $(VIEWS_DIR)/ternion_%.spef: $(VIEW_DB) flow/ternion/views.tcl $(LAYOUT_SDCS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(HANDOFF_DIR) VIEW=$* $(PLACER_ROUTER) -exit flow/ternion/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

$(VIEWS_DIR)/ternion.lef $(VIEWS_DIR)/ternion_bond_pads.tsv &: $(VIEW_DB) flow/ternion/views.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(HANDOFF_DIR) VIEW=abstract $(PLACER_ROUTER) -exit flow/ternion/views.tcl > $(VIEWS_DIR)/views_abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_abstract.log; exit 1; }

$(VIEWS_DIR)/ternion.v: $(VIEW_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_DIR)/final/final.v $@

$(VIEWS_DIR)/ternion_physical.v: $(VIEW_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_DIR)/final/final_physical.v $@

$(VIEWS_DIR)/ternion.gds: $(CHIP_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The copies source each other, so they stay together in one folder.
$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------ scan chain list
# Each chain is traced in the final database from its scan-in pad through
# the scan inputs to its scan-out pad, and must match the placement's list
# flop for flop.
trace_chains = CHAIN_DB=$(1) CHAIN_REFERENCE=$(2) CHAIN_LIST=$(3) CHAIN_FAULT=$(4) \
    $(PLACER_ROUTER) -exit scripts/scan_chain_list.tcl

$(VIEWS_DIR)/ternion_scan_chains.txt: $(VIEW_DB) $(PLACE_CHAINS) scripts/scan_chain_list.tcl
	@mkdir -p $(@D)
	$(call trace_chains,$(VIEW_DB),$(PLACE_CHAINS),$@,) > $(VIEWS_DIR)/scan_chains.log 2>&1 \
	    || { grep "^FAIL\|cannot run" $(VIEWS_DIR)/scan_chains.log; exit 1; }
	grep "^chain \|^scan chains:" $(VIEWS_DIR)/scan_chains.log

# ------------------------------------------------ bad cases
# The slow session must refuse to write its model with the fast core cells
# loaded beside its own. The chain trace must fail on a database with the
# link into the 41st flop of chain 3 cut, on a database with a spare flop
# driven and clocked but on no chain, on a placement list with flops 100
# and 101 of chain 5 swapped, and without a database (status 2).
VIEWS_BAD_DIR := $(HANDOFF_DIR)/views_bad
TWO_CORNERS   := tests/cases/views_two_corners.tcl
CHAIN_CUT     := tests/cases/scan_chain_broken_link.tcl
CHAIN_SPARE   := tests/cases/scan_chain_spare_unstitched.tcl

views-bad: $(VIEW_DB) $(PLACE_CHAINS) flow/ternion/views.tcl scripts/scan_chain_list.tcl $(TWO_CORNERS) $(CHAIN_CUT) \
           $(CHAIN_SPARE)
	@mkdir -p $(VIEWS_BAD_DIR)
	@if LAYOUT_DIR=$(HANDOFF_DIR) VIEW=slow VIEW_SETTINGS=$(TWO_CORNERS) $(PLACER_ROUTER) -exit flow/ternion/views.tcl \
	    > $(VIEWS_BAD_DIR)/two_corners.log 2>&1; then \
	  echo "views wrote a timing model with two corners loaded"; exit 1; \
	fi
	grep "libraries loaded: .*sg13g2_stdcell_fast_1p32V_m40C" $(VIEWS_BAD_DIR)/two_corners.log
	@if $(call trace_chains,$(VIEW_DB),$(PLACE_CHAINS),$(VIEWS_BAD_DIR)/cut.txt,$(CHAIN_CUT)) \
	    > $(VIEWS_BAD_DIR)/cut.log 2>&1; then \
	  echo "chain trace passed a cut link in chain 3"; exit 1; \
	fi
	grep "^FAIL  chain 3 stops after 40 flops" $(VIEWS_BAD_DIR)/cut.log
	@if $(call trace_chains,$(VIEW_DB),$(PLACE_CHAINS),$(VIEWS_BAD_DIR)/spare.txt,$(CHAIN_SPARE)) \
	    > $(VIEWS_BAD_DIR)/spare.log 2>&1; then \
	  echo "chain trace passed a used spare flop on no chain"; exit 1; \
	fi
	grep "^FAIL  1 scan flops are on no chain, the first spare_c0_r0_flop0" $(VIEWS_BAD_DIR)/spare.log
	awk '/^chain / { chain = $$2; count = 0; print; next } \
	     chain == 5 { count++; if (count == 100) { held = $$0; next } if (count == 101) { print; print held; next } } \
	     { print }' $(PLACE_CHAINS) > $(VIEWS_BAD_DIR)/swapped.txt
	@if $(call trace_chains,$(VIEW_DB),$(VIEWS_BAD_DIR)/swapped.txt,$(VIEWS_BAD_DIR)/swapped_list.txt,) \
	    > $(VIEWS_BAD_DIR)/swapped.log 2>&1; then \
	  echo "chain trace passed a placement list with two flops swapped"; exit 1; \
	fi
	grep "^FAIL  chain 5 differs from the placement list at flop 100:" $(VIEWS_BAD_DIR)/swapped.log
	$(call trace_chains,$(VIEWS_BAD_DIR)/missing.odb,$(PLACE_CHAINS),$(VIEWS_BAD_DIR)/missing.txt,) \
	    > $(VIEWS_BAD_DIR)/missing.log 2>&1; test $$? -eq 2 || { echo "chain trace ran without a database"; exit 1; }
	grep "^scan chain list: cannot run: no file" $(VIEWS_BAD_DIR)/missing.log

# ---------------------------------------------------------------- 117.5 MHz timing
# The layout of the 130 MHz grade timed at the 8.5106 ns of the 117.5 MHz
# part, in every mode and corner. The constraints read the core period from
# CORE_PERIOD_NS.
MISSION_PERIOD_NS ?= 8.5106

timing-mission: $(HANDOFF_DIR)/final/final.odb
	CORE_PERIOD_NS=$(MISSION_PERIOD_NS) $(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack \
	    --out build/signoff/ternion-mission

# ---------------------------------------------------------------- sign-off
# The whole flow to GDS and the hand-off views, the sign-off command and
# the project's own checks on them, with the bad cases of the ECO stages
# and the proofs.
# A failing part does not stop the others, and make fails at the end if
# any of them failed.
signoff: views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) signoff-scripts GATESIM_NETLIST=$(HANDOFF_DIR)/final/final.v GATESIM_CHAINS=$(PLACE_CHAINS) \
	    MACRO_READS=$(HANDOFF_DIR)/eco/macro_reads.rpt || status=1; \
	$(MAKE) check-floorplan check-floorplan-bad check-tm2 check-tm2-bad views-bad \
	    check-liberty-revisions check-liberty-revisions-bad patch-bad spare-eco-bad proof || status=1; \
	$(MAKE) -k timing-sim timing-sim-bad timing-sim-bad-bus check-sdf-bad || status=1; \
	exit $$status
