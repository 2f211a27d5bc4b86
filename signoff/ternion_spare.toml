# ============================================================================
# ternion_spare.toml : sign-off configuration of the metal-only change
# ============================================================================

# The chip changed by the metal-only ECO stage (make spare-eco, with the
# change of ECO_PATCHES), judged in whole with the chip's own settings and
# against the chip's final layout, which the change must leave in place but
# for the metal and via masks below TopMetal1.
include = ["signoff/ternion.limits.toml", "signoff/ternion_chip.toml"]

name    = "ternion-spare"
design  = "build/eco/src/design.json"

[files]
synth = "build/ternion_eco/synth/synth.v"
def   = "build/ternion_eco/final/final.def"
gds   = "build/ternion_eco/final/ternion.gds"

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
