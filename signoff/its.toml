# ============================================================================
# its.toml : sign-off configuration of the level its
# ============================================================================

include = "signoff/its.limits.toml"
design  = "design.json"

[files]
synth = "build/its/synth/its.v"
def   = "build/its/final/its.def"
gds   = "build/its/final/its.gds"

# ---- modes -------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- macros ------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]
