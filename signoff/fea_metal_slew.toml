# Sign-off configuration of the metal-only slew ECO (release 1.3)
include = ["signoff/fea.limits.toml", "signoff/fea.design.toml"]
design = "design.json"

# Release 1.1's build folder, the spare step's final folder and this
# step's: -D base=FOLDER -D start=FOLDER -D build=FOLDER
[vars]
base = "build/flow"
start = "build/eco/spares/final"
build = "build/eco/metal_slew/final"

[files]
synth = "$base/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fea_func.sdc", "eco/port_slew/port_slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fea_shift.sdc", "eco/port_slew/port_slew.sdc"]

[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers", "logic"]
reason = "a metal-only change: spare buffers already placed take part of a slow net's loads, so only buffers differ in the logic and every cell, fill included, keeps its place"
