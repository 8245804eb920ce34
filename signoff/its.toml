# ============================================================================
# its.toml : sign-off configuration of the level its, 1.1 GHz grade
# ============================================================================

include = ["signoff/its.limits.toml", "signoff/its_common.toml"]
design  = "design.json"

# A run on a copied database names its folder with -D its_build=...
[vars]
its_build = "build/its"

[files]
synth = "$its_build/synth/its.v"
def   = "$its_build/final/its.def"
gds   = "$its_build/final/its.gds"

# ---- modes -------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

