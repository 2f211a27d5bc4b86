# ============================================================================
# ternion_chip.toml : sign-off settings of the chip and its changes
# ============================================================================

# Views, corners, macros, modes, port budgets, crossings, power and goals,
# included by the chip's configuration and by that of its metal-only change.

# ----------------------------------------------------------------------------
# Views: the kit's core cells, with its pads and bond pads
# ----------------------------------------------------------------------------
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# ----------------------------------------------------------------------------
# Corners: the pad library beside each core corner
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# SRAM macros of the kit
# ----------------------------------------------------------------------------
# Each model is the kit's behavioural core with a check that every BIST
# access is one March operation. The template macro's model can also hold
# one read bit, so that a run can show BIST failing; without its plusargs it
# is the kit's model.
[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = [
    "tb/sram_64x64_model.sv",
    "tb/sram_bist_check.sv",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

[[macro]]
name  = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = [
    "tb/sram_512x16_fault.sv",
    "tb/sram_bist_check.sv",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = [
    "tb/sram_512x32_model.sv",
    "tb/sram_bist_check.sv",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ternion_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ternion_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ternion_bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets that the specification leaves to the project
# ----------------------------------------------------------------------------
# The host reads the status outputs at its own pace, so they get a loose
# budget against clk.
[[timing.port]]
name      = ["irq", "bist_done", "bist_fail"]
modes     = ["func", "bist"]
output_ns = [0.0, 1.0]
load_ff   = 10000

[[timing.port]]
name    = ["spi_miso"]
modes   = ["func", "bist"]
load_ff = 10000

# The tester drives and strobes every pin against clk in scan shift.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000

# Board loads of 10 pF lie above the output pads' own capacitance limit of
# about 2.1 pF, but inside the range of their delay tables (up to 15 pF).
[[timing.macro_pin]]
name   = [
    "u_pads.u_pad_out_*.u_cell/pad",
    "u_pads.u_pad_spi_miso.u_cell/pad",
    "u_pads.u_pad_irq.u_cell/pad",
    "u_pads.u_pad_bist_*.u_cell/pad",
]
reason = "board load of 10 pF on every output pad, inside the range of the pad's delay tables"

# The status outputs must be valid 1.0 ns before clk at its pin, through
# pads into 10 pF, so their three registers are clocked together ahead of
# the tree (specification, section 6.5).
[[timing.offset]]
name   = [
    "u_core.u_reg_file.irq$_DFF_PN0_",
    "u_core.u_bist_ctrl.done$_DFFE_PN0P_",
    "u_core.u_bist_ctrl.fail$_DFFE_PN0P_",
]
reason = "status registers scheduled 1.1 ns ahead of the clk tree so that irq, bist_done and bist_fail meet their 1.0 ns output budget into 10 pF at 130 MHz"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_target.*"]
modes  = ["func", "bist"]
reason = "the SPI side runs only inside a transfer and has no synchronizer. A frame that a reset cuts sends no request, because only a frame that starts after the reset is marked valid"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "pad reset, asserted at once and released through the clk and adc_clk reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds rst_n steady while it clocks"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
to     = ["u_core.u_spi_target.*"]
modes  = ["shift"]
reason = "in test mode the SPI target runs on clk, and the tester holds spi_cs_n steady while it clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_target.write_toggle", "u_core.u_spi_target.read_toggle"]
reason = "SPI request toggles, one transition per word"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.held_addr", "u_core.u_spi_target.held_data"]
reason = "SPI address and data, held from before their request toggle until the next word, copied when the synchronized toggle changes"

[[crossing]]
scheme = "other"
from   = ["u_core.u_reg_file.bus_rdata"]
reason = "read data held for the SPI side, complete about ten clk cycles after its request and loaded into the shift register at least eight spi_sck periods after that request, which holds with clk in the 117.5 to 130 MHz range of the interface specification, section 1"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_input_fifo.wr_gray", "u_core.u_input_fifo.rd_gray", "u_core.u_input_fifo.lost_toggle",
          "u_core.u_input_fifo.lost_ack"]
reason = "input FIFO Gray pointers, and the lost-sample toggle and its acknowledge, one bit changing per step"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_input_fifo.g_row*.row_data"]
reason = "FIFO entries from the ADC capture, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_reg_file.soft_reset"]
reason = "soft reset level, held for at least 1 us, joined to the asynchronous clear of the adc_clk reset synchronizer"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Core power on the workload
# ----------------------------------------------------------------------------
# Release 1.2 draws at most 85% of release 1.1's 12.26 mW in the core, that
# is the chip less its pads, at the typical corner in mode func.
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 10.4

[[goal]]
figure = "workload_energy_nj"
