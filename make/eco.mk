# ============================================================================
# eco.mk : functional and metal-only ECO of the final layout
# ============================================================================

# ---------------------------------------------------------------- functional ECO
# A functional change to a signed-off layout is made as an ECO. Its RTL and
# testbench changes stand as patches (ECO_PATCHES) and are applied to a copy
# of rtl/, model/, tb/ and design.json (make eco-source). The copy is
# synthesized as before, and the registers that differ are patched into the
# final database, repaired by the ECO stage and written out by the final
# stage, in ECO_DIR. With no patch the netlists are equal and the patch
# stage stops. The chip has no change pending, so the patch is the
# stand-in change of tests/cases, which keeps the stages in use. The
# registered change eco/spare_registered.patch and its whole sign-off
# (make spare-signoff ECO_PATCHES=eco/spare_registered.patch) belong to
# release 1.8 and run at commit 1e4ca8e only.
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

# The changed chip in whole: the sign-off with the chip's settings and its
# frozen check against the chip's layout (base layers and TopMetal layers
# held, no cell added, moved or resized), on the change's own GDS, and the
# scan shift through the changed chains.
SPARE_SIGNOFF_CONFIG := signoff/ternion_spare.toml

spare-signoff: spare-eco
	$(MAKE) gds HANDOFF_DIR=$(ECO_DIR)
	status=0; \
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) --out build/signoff/ternion-spare || status=1; \
	$(MAKE) check-scan-shift GATESIM_NETLIST=$(ECO_DIR)/final/final.v GATESIM_CHAINS=$(SPARE_CHAINS) \
	    GATESIM_DIR=build/gatesim_spare || status=1; \
	exit $$status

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
	$(MAKE) spare-gated-register ECO_DIR=$(ECO_DIR)/gated ECO_SOURCE=$(ECO_SOURCE)_gated \
	    ECO_PATCHES=$(SPARE_GATED_PATCH)

# A new register behind one of the design's clock gates on clk must map,
# with its cluster's gate enabled by that clock gate's own enable.
SPARE_GATED_PATCH := tests/cases/spare_gated_register.patch

.PHONY: spare-gated-register
spare-gated-register: $(SPARE_PLAN)
	grep "enabled by the enable of the register's own clock gate" $(basename $(SPARE_PLAN)).rpt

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
