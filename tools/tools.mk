# ============================================================================
# tools.mk : tool names and the recipes that call them
# ============================================================================
# Included by the top Makefile from the project root.

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTHESIZER   ?= gatesyn
PLACER_ROUTER ?= laypnr
SIMULATOR     ?= poppy
EQUIV_CHECKER ?= eqcheck

TOOL_THREADS  ?= 4

include tools/sim.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
DESIGN_TOP    ?= ternion
DESIGN_JSON   ?= design.json
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

KIT_REF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS   := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SLOW_LIBS     := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR     := build/$(DESIGN_TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
SYNTH_SDC     := constraints/ternion_func.sdc constraints/ternion_common.sdc

SYNTH_STAMP   := build/$(DESIGN_TOP)/synth.inputs.sum

.PHONY: synth FORCE
synth: $(SYNTH_NETLIST)

# Synthesis follows the checksums of its inputs, as the layout stages do.
$(SYNTH_STAMP): STAMP_TOOL = $(SYNTHESIZER)
$(SYNTH_STAMP): FORCE tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(DESIGN_JSON)
	$(write_stamp)

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@rm -rf $(SYNTH_DIR)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZER) tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Patch cone onto the spare types
# ----------------------------------------------------------------------------
# The cone of a metal-only change is synthesized again with every cell but
# the spare types barred. The mapper proves its netlist against the cone.
# The caller appends the cone, the netlist to write, a Liberty file and
# the spare masters.
SPARE_MAPPER  = $(SYNTHESIZER) tools/spare_map.tcl

# A patch that rests on random words is proved before it is mapped: the
# miter of the patched and the new cones is built with proof, and is equal
# where its output comes out as a constant 0.
SPARE_PROVER  = SYNTHESIZER=$(SYNTHESIZER) tools/spare_prove.sh

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
EQUIV_NAME    ?= $(basename $(notdir $(NETLIST)))
EQUIV_DIR      = $(realpath build)/$(DESIGN_TOP)/equiv/$(EQUIV_NAME)
EQUIV_CLOCKS  ?= clk adc_clk spi_sck
EQUIV_HOLD    ?=
EQUIV_WALL_S  ?= 3600
comma         := ,
empty         :=
space         := $(empty) $(empty)

# A held port reaches the core through its input pad, which the checker
# keeps as a box with a free output, so the constant would stop at the pad.
# The pad of each held port is therefore replaced by its library function
# (p2c = pad) in both designs and in the hints, and the candidate's pad must
# sit on that port.
EQUIV_PAD_IN  ?= sg13g2_IOPadIn
EQUIV_HELD    = $(patsubst %:,%,$(filter %:,$(subst :,: ,$(subst $(comma),$(space),$(EQUIV_HOLD)))))
EQUIV_OPEN_PAD = perl -0777 -pi -e 'BEGIN { ($$port, $$role) = splice @ARGV, 0, 2 } \
    $$count = s{$(EQUIV_PAD_IN)\s+\\\S*\bu_pad_\Q$$port\E\.u_cell\s*\((.*?)\);}{ \
        %pin = $$1 =~ /\.(\w+)\(\s*(.*?)\s*\)/g; \
        die "$$ARGV: the pad of $$port is not on port $$port\n" if $$role eq "candidate" && $$pin{pad} ne $$port; \
        "assign $$pin{p2c} = $$pin{pad};" }gse; \
    die "$$ARGV: $$count pads of $$port\n" if $$role ne "hint" && $$count != 1;'

.PHONY: equiv
equiv:
	@test -n "$(NETLIST)" || { echo "usage: make equiv NETLIST=path/to/netlist.v [EQUIV_HOLD='scan_en: 0']"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "equiv: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	cp $(NETLIST) $(EQUIV_DIR)/in/net.v
	if [ -d $(SYNTH_DIR)/hints ]; then cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints; else mkdir $(EQUIV_DIR)/in/hints; fi
	$(SYNTHESIZER) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(TOOL_THREADS) \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	for port in $(EQUIV_HELD); do \
	    $(EQUIV_OPEN_PAD) $$port golden $(EQUIV_DIR)/in/ref.v && \
	    $(EQUIV_OPEN_PAD) $$port candidate $(EQUIV_DIR)/in/net.v && \
	    find $(EQUIV_DIR)/in/hints -name '*.v' -exec $(EQUIV_OPEN_PAD) $$port hint {} + || exit 1; \
	done
	sed -e 's|@TOP@|$(DESIGN_TOP)|' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))|" \
	    -e 's|@HOLD@|$(EQUIV_HOLD)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    tools/eqcheck/ternion.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_CHECKER) --config job.yaml
