# Sign-off configuration of the flat block fea, release 1.1
include = ["signoff/fea.limits.toml", "signoff/fea.design.toml"]
design = "design.json"

# Another build folder of the same flow: -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fea_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fea_shift.sdc"]
