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
