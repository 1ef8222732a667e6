# Sign-off configuration of the flat block fea
include = "signoff/fea.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fea_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fea_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"

# The outline frozen at RTL freeze: the synthesized cells and macros at 48%
# utilization and 1.3:1, with 2.16 um between core and die on each side
# (the specification, "Die size"). 200.394 x 154.980 um.
[[goal]]
figure = "die_area_um2"
max = 31058
