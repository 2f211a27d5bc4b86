# ============================================================================
# liberty_power.mk : Liberty revision checks and the power breakdown
# ============================================================================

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
