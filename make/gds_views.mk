# ============================================================================
# gds_views.mk : chip GDS, TM2.bR check and hand-off views
# ============================================================================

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
