# ============================================================================
# ternion.toml : sign-off configuration of the chip
# ============================================================================

include = ["signoff/ternion.limits.toml", "signoff/ternion_chip.toml"]

name    = "ternion"
design  = "design.json"

[files]
synth = "build/ternion/synth/synth.v"
def   = "build/ternion/final/final.def"
gds   = "build/ternion/final/ternion.gds"

