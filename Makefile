# ============================================================================
# Makefile : ternion shared settings and main targets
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

# The GDS, the views and make signoff take HANDOFF_DIR, the layout in
# LAYOUT_DIR, or ECO_DIR for a chip changed by an ECO.
HANDOFF_DIR ?= $(LAYOUT_DIR)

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

# ---------------------------------------------------------------- areas
# The order of the includes matters. Each file expands variables of the
# files before it as it is read, in := assignments and in rule lines
# (HANDOFF_CHAINS, BIST_MACROS and SCAN_SHIFT_TB, for example).
include make/layout.mk
include make/eco.mk
include make/gate_checks.mk
include make/timing_sim.mk
include make/liberty_power.mk
include make/gds_views.mk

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
