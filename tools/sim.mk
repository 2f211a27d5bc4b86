# ============================================================================
# sim.mk : simulator commands of the gate-level and testbench checks
# ============================================================================

SIM_THREADS ?= 3

# ----------------------------------------------------------------------------
# Four-state run of a netlist or the RTL
# ----------------------------------------------------------------------------
# The kit's cell models run without their specify blocks, so every register
# and memory starts at X and no timing check fires. FUNCTIONAL selects the
# untimed branch of the SRAM models. Any $error of the testbench gives exit
# status 1.
# Arguments: file list, top module, plusargs.
gate_sim = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify +define+FUNCTIONAL \
               --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3)

# Timing of gate_sim in words, for the checks' reports. It is read off the
# recipe's own options, so that it follows any change to them.
GATE_SIM_CELLS  = $(if $(findstring -nospecify,$(value gate_sim)),cell models without specify blocks,cell models with specify blocks)
GATE_SIM_SRAMS  = $(if $(findstring +define+FUNCTIONAL,$(value gate_sim)),untimed SRAM models,timed SRAM models)
GATE_SIM_DELAYS = $(if $(and $(findstring without,$(GATE_SIM_CELLS)),$(findstring untimed,$(GATE_SIM_SRAMS))),zero delay,with delays) \
                  ($(GATE_SIM_CELLS), $(GATE_SIM_SRAMS))

# ----------------------------------------------------------------------------
# Testbench time scale
# ----------------------------------------------------------------------------
# The kit's cell models set 1 ns / 10 ps, and the RTL and testbench after
# them in the file list would inherit it, which rounds the half period of
# clk from 4.2553 ns to 4.26 ns at 117.5 MHz. The override sets 100 fs
# everywhere, so clk runs at exactly the period asked for (7.6923 ns in the
# 130 MHz grade). The testbench prints the period it measures.
BENCH_TIMESCALE = --timescale-override 1ns/100fs

# ----------------------------------------------------------------------------
# Testbench run
# ----------------------------------------------------------------------------
# Registers start at 0, as in the sign-off run of the testbench. The RTL's
# assertions judge nothing until their reset has been low at a clock edge,
# so the power-up, which holds rst_n high for a few cycles, may start from
# any value (bench_sim_ones below).
# Arguments: file list, top module, plusargs.
bench_sim = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify +define+FUNCTIONAL --x-initial 0 \
                $(BENCH_TIMESCALE) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3)

# ----------------------------------------------------------------------------
# Testbench run from ones
# ----------------------------------------------------------------------------
# Every register and memory of the chip starts at 1, as in the all-ones
# start of the sign-off's gate-level runs. The testbench's own variables
# keep their four-state start.
# Arguments: file list, top module, plusargs.
bench_sim_ones = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify +define+FUNCTIONAL \
                     --two-state=1 --two-state-module $(DESIGN_TOP) $(BENCH_TIMESCALE) \
                     --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3)

# ----------------------------------------------------------------------------
# Timing run of a routed netlist
# ----------------------------------------------------------------------------
# A step of 1 fs keeps the six decimals of the SDF. At 0.1 ps the setup
# limits of D and SCD of one flop often round to one value, and a
# violation's limit then names no single pin.
TIMING_TIMESCALE = --timescale-override 1ns/1fs

# The cell models keep their specify blocks and the SRAM models take their
# timed branch. One corner's SDF is annotated on the testbench's dut, at its
# max values for the slow corner and its min values for the fast one, with
# the wires into the output ports. Negative setup and hold limits act
# through the models' delayed nets. Every violated check toggles its
# notifier, so the register goes to X as it would in silicon go to an
# unknown value. The first top module is the testbench, and the others are
# probes beside it.
# Arguments: file list, top modules, SDF file, min or max, violation report,
# plusargs.
timing_sim = $(SIMULATOR) sim -f $(1) $(addprefix --top ,$(2)) +define+TIMING_BENCH=$(firstword $(2)) \
                 $(TIMING_TIMESCALE) -sdf $(4):$(firstword $(2)).dut=$(3) -sdf_mtm $(4) -sdf_port_wires -neg_tchk \
                 -tchk_xgen -tchk_report $(5) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(6)

# The annotation counts, the check mode and the violations of a run in the
# project's terms. Arguments: log, violation report, JSON file to write.
timing_sim_log = python3 tools/timing_log.py $(1) $(2) $(3)

# A run's log without its annotation line, for the bad case of the log
# script. Arguments: log, copy to write.
timing_sim_cut_annotation = grep -v '^\[sdf\]' $(1) > $(2)
