# Sign-off configuration of the hold recovery ECO on release 1.4 (release 1.5)
include = ["signoff/fea.limits.toml", "signoff/fea.design.toml"]

# Release 1.4's patched copy of the RTL, whose function the step keeps
design = "$patched/design.json"

# The patched copy's folder, release 1.4's final folder and this step's:
# -D patched=FOLDER -D start=FOLDER -D build=FOLDER
[vars]
patched = "build/eco/flush_edge"
start = "build/eco/flush_edge/final"
build = "build/eco/hold_recovery/final"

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
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Hold repair names its cells hold<N>, and * is the only wildcard, so the
# exception lists hold followed by each digit, at the top and below it.
except = ["hold0*", "hold1*", "hold2*", "hold3*", "hold4*", "hold5*", "hold6*", "hold7*", "hold8*", "hold9*",
          "*/hold0*", "*/hold1*", "*/hold2*", "*/hold3*", "*/hold4*", "*/hold5*", "*/hold6*", "*/hold7*", "*/hold8*", "*/hold9*"]
reason = "the scan chains are ordered again by clock leaf: ports, pins and outline are the hand-off's, the clock tree keeps its buffers, nets and sinks, and every other cell keeps its place. The hold repair's cells (hold followed by digits) are the exceptions: those that padded the old scan links are removed, and the hold repair on the new links adds its own. The scan inputs' connections change, so logic is not kept; equivalence with the patched copy's netlist judges the function, in which the scan path is inactive"

# The step's own targets, set from release 1.4's hold cell census (run
# r33): 6,156 hold cells on scan links left without a job, 0.1021 um2
# each, which drew 0.19 mW at the workload. At most 1,000 cells may come
# back from the repair.
[[goal]]
figure = "placed_cells"
max = 86400.0

[[goal]]
figure = "cell_area_um2"
max = 12480.0

# Release 1.4 drew 90.264 mW at the same workload.
[[goal]]
figure = "power_mw"
max = 90.2
