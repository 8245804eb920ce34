# ============================================================================
# its_900.toml : sign-off configuration of the level its, 900 MHz grade
# ============================================================================

include = ["signoff/its_900.limits.toml", "signoff/its_common.toml"]
design  = "design_900.json"

# The 900 MHz grade signs off the layout of the 1.1 GHz build. A run on a
# copied database names its folder with -D its_build=...
[vars]
its_build = "build/its"

[files]
synth = "$its_build/synth/its.v"
def   = "$its_build/final/its.def"
gds   = "$its_build/final/its.gds"

# ---- modes -------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_900.sdc"]

