# Macoma-RAST sign-off configuration, following the implementation
include = "signoff/macoma_rast.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/macoma_rast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/macoma_rast.shift.sdc"]

# odb and gds follow from the routed stages
[files]
synth = "build/flow/synth.v"
