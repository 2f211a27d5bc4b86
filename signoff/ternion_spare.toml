# ============================================================================
# ternion_spare.toml : the stand-in metal-only change on the chip's layout
# ============================================================================

# The ECO target's changed chip (make spare-eco, ECO_PATCHES), judged with
# --only frozen,equiv against the chip's final layout. The chip itself is
# judged by signoff/ternion.toml.
include = "signoff/ternion.limits.toml"

name    = "ternion-spare"
design  = "build/eco/src/design.json"

[files]
synth = "build/ternion_eco/synth/synth.v"
def   = "build/ternion_eco/final/final.def"

[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Chip layout, held
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ternion/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = """The change rewires spare cells of the chip and routes only the nets that it \
touches, with every other wire held, so the grid's TopMetal layers and their vias are the \
metal masks held, with every cell and the fill in place."""
