# Sign-off configuration of release 1.6, the layout from synthesis of the RTL with the dead-lane lock rule and the FIFO loss mark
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

[[crossing]]
scheme = "reset"
from = ["u_fifo_a.wr_rst_q", "u_fifo_b.wr_rst_q"]
reason = "each quad's reset, delayed by one write edge, reaches its flag FIFO's read side only through a two-flop sync_bit, which holds the read side while the quad is in reset"

# Release 1.6 keeps release 1.5's figures (run r33: 85,457 placed cells,
# 12,372 um2 of cells, 90.020 mW at the workload) apart from what the two
# RTL fixes add. The allowance is the difference of two syntheses with the
# same flow settings: release 1.6's RTL gives 74,882 cells and 14,308.5
# um2 with the macros, release 1.5's (release 1.4's RTL with its flush
# edge patch) 72,988 cells and 14,134.5 um2, so 1,894 cells and 174.1 um2
# (run r36). The power goal takes no allowance: the fixes add 1.4% to the
# cell area, and run r34, with 5,606 cells more than release 1.5, read
# 89.86 mW.
[[goal]]
figure = "placed_cells"
max = 87351.0

[[goal]]
figure = "cell_area_um2"
max = 12546.0

[[goal]]
figure = "power_mw"
max = 90.02
