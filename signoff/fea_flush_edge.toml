# Sign-off configuration of the flush edge ECO on release 1.3 (release 1.4)
include = ["signoff/fea.limits.toml", "signoff/fea.design.toml"]

# The patched copy of the RTL, which the bench, mutants, equivalence and
# the RTL check read
design = "$patched/design.json"

# The patched copy's folder, release 1.3's final folder and this step's:
# -D patched=FOLDER -D start=FOLDER -D build=FOLDER
[vars]
patched = "build/eco/flush_edge"
start = "build/eco/metal_slew/final"
build = "build/eco/flush_edge/final"

[files]
synth = "$patched/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fea_func.sdc", "eco/port_slew/port_slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fea_shift.sdc", "eco/port_slew/port_slew.sdc"]

[[crossing]]
scheme = "reset"
from = ["u_fifo_a.wr_rst_q", "u_fifo_b.wr_rst_q"]
reason = "each quad's reset, delayed by one write edge, reaches its flag FIFO's read side only through a two-flop sync_bit, which holds the read side while the quad is in reset"

[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_*", "u_fifo_a/wr_rst_q*", "u_fifo_b/wr_rst_q*"]
reason = "a metal-only functional change: ports, pins and outline are the hand-off's; every cell keeps its place and its base layers, since spare cells already placed take the change; the clock tree keeps its buffers and nets, and only the two spare flops that become each FIFO's delayed write reset (renamed u_fifo_a/wr_rst_q and u_fifo_b/wr_rst_q) join a leaf of their quad clock. The logic changes, and equivalence with the patched copy's netlist judges it"
