# ============================================================================
# its_tall.toml : sign-off configuration of the tall outline, 900 MHz grade
# ============================================================================

include = ["signoff/its_tall.limits.toml", "signoff/its_common.toml"]
design  = "design_900.json"

# The tall outline lays out the netlist that the main outline synthesizes.
# A run on a copied database names its folder with -D its_build=...
[vars]
its_build = "build/its_tall"

[files]
synth = "build/its/synth/its.v"
def   = "$its_build/final/its.def"
gds   = "$its_build/final/its.gds"

# ---- modes -------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_900.sdc"]
