# ============================================================================
# layout.mk : layout stages, floorplan check and picture
# ============================================================================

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

# The clk tree over the floorplan, drawn from the final DEF: buffers, clock
# gates, the tree's own nets and its leaf nets.
.PHONY: clock-picture
clock-picture: $(HANDOFF_DIR)/final/clock_tree.png

$(HANDOFF_DIR)/final/clock_tree.png: $(HANDOFF_DIR)/final/final.odb scripts/clock_picture.py scripts/spare_picture.py
	python3 scripts/clock_picture.py $(HANDOFF_DIR)/final/final.def $@ --sram-lef $(KIT_REF)/sg13g2_sram/lef
