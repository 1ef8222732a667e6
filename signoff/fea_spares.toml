# Sign-off configuration of the spare cells on release 1.2
include = ["signoff/fea.limits.toml", "signoff/fea.design.toml"]
design = "design.json"

# Release 1.1's build folder, release 1.2's final folder and this step's:
# -D base=FOLDER -D start=FOLDER -D build=FOLDER
[vars]
base = "build/flow"
start = "build/eco/port_slew/final"
build = "build/eco/spares/final"

[files]
synth = "$base/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# The modes of release 1.2, each with its port edge limit
[[mode]]
name = "func"
sdc = ["constraints/fea_func.sdc", "eco/port_slew/port_slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fea_shift.sdc", "eco/port_slew/port_slew.sdc"]

[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["spare_*"]
reason = "release 1.2's layout is kept; the step adds only the spare cells, named spare_*, in free sites with every other cell in place, and routes their tie nets"
