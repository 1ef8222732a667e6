# Sign-off configuration of the port slew ECO on release 1.1 (release 1.2)
include = ["signoff/fea.limits.toml", "signoff/fea.design.toml"]
design = "design.json"

# Release 1.1's build folder and the ECO's: -D base=FOLDER -D build=FOLDER
[vars]
base = "build/flow"
build = "build/eco/port_slew/final"

[files]
synth = "$base/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# The modes of release 1.1, each with the ECO's port edge limit
[[mode]]
name = "func"
sdc = ["constraints/fea_func.sdc", "eco/port_slew/port_slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fea_shift.sdc", "eco/port_slew/port_slew.sdc"]

# The ECO adds a buffer at each far output pin and moves nothing.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "release 1.1's layout is kept: the ECO adds the output pins' last buffers, places them with every other cell locked, and routes their nets"
