# Dorado-FEA

Dorado-FEA (`fea`) is the 800G KP4 FEC error analyzer of an optical module
tester ASIC, one flat ASAP7 block per 800G test port. It captures eight
106.25 Gb/s PAM4 lanes from two source-synchronous SerDes quads (664 MHz
DDR), checks each lane against PRBS31 or PRBS13, maps every bit error
through the module's multiplexing to its FEC lane and symbol, and counts
symbol errors per FEC lane per codeword over an emulated RS(544,514)
frame at a 1.0 GHz core clock. Ten SRAMs hold the lane and codeword
histograms (two pages each) and the last 256 codeword records, which are
streamed east. A trigger output flags codewords over a threshold, the
pattern generator's 1,025-bit transmit bus passes through one rank of
flops, and a 100 MHz register ring carries configuration and readout.

![routed layout](runs/r12_routed.png)

The routed design (run r12): receive strip with the eight lane capture
regions on the west edge, the feedthrough rank along the north edge,
the histogram banks north and south, and the trace and codeword SRAMs in
the east column.

## Targets and results

The RTL is frozen at the content of commit `f580f48` (NUM_ORDERINGS = 4),
unchanged since. The outline is frozen at 200.394 x 154.980 um
(31,057 um2). The sign-off figures come from run r13, a whole
`signoff run signoff/fea.toml` in both modes on the r12 database after
two ECO rounds (scripts of commits `c1c6dc7` and `5449743`), and from run
r14, a partial run on the padded tree (scripts of commit `a697a82`). Every figure rests on typical-only SRAM
views, so paths through the SRAMs are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Codewords tallied at line rate | 100% | 100% | r13 (bench) |
| Trigger latency from the last bit at the pins | 24 ns | 14.5 ns | r13 (bench) |
| Setup, func, SS, extracted, 5% OCV | 0 | -12.4 ps at 2 endpoints (`tx_in_data` into the rank) | r13 |
| Hold, func, FF | 0 | -1.5 ps at 1 endpoint (bank 4 SRAM write data) | r13 |
| Hold, shift | 0 | -19.3 ps at 131 quad A capture flops (tester timing from the mean arrival); padded tree -2.5 ps at 29 quad B flops | r13, r14 |
| Clock-pin slew at TT | 60 ps | pass (130 ps in r12, before the SRAM clock buffers) | r13 |
| Port skew at port registers | 50 ps (core), 75 ps (rx) | 26.7 ps (core), 21.2 / 22.4 ps (rx), SS | r12 |
| core_clk / rx skew and insertion, SS | 80 ps, 350 ps | registers: 53.7 / 32.0 / 33.5 ps, up to 307 ps; bank 0's SRAM read clock 369.8 ps | r13 |
| Receive capture insertion, SS | near 190 ps | 196.7 ps (A), 218.1 ps (B) max | r13 |
| Per-lane capture skew, SS and FF | 50 ps | r08 tree: missed, 82.5 to 98.8 ps on A0 to A3 at SS; padded tree: 40.0 to 45.4 ps at SS, 17.2 to 25.0 ps at FF | r13, r14 |
| Routing, DRC, LVS | clean | router 0 markers; DRC clean beyond stock blocks' rules (68 of 336 windows); LVS clean | r13 |
| Cells | about 50,000 (size check 1.5 x 100,000) | 72,031 synthesized, 88,931 placed | r13 |
| SLVT share | 32% | 19.6% | r13 (flow report) |
| Utilization | 48% at floorplan | 48.1% at floorplan, 57.7% routed with macros and taps | r13 |
| Static IR drop per rail | 2% (14 mV) | not measured by signoff (no activity); flow analysis of the final layout with stated activity: VDD 0.70%, VSS 0.95% at 133 mW | r13 |
| Gate-level simulation | every run passes | fails on both netlists from a fault of the command's simulator build | r13 |
| Mutants caught | 85%, 70% | 93.3%, 95.0% | r13 |
| RTL coverage, lines and branches | 90% | 99.7%, 99.7% | r13 |

## What is closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`),
  integration notes and the review table (`doc/design_review.rst`).
- Reference model and the full RTL; the top-level testbench passes all
  ten runs, and coverage and mutants run in CI.
- RTL freeze. From now on an RTL change needs a reason from a report, a
  review finding or a failing test.
- Scan: 24 chains, each in one domain and on one edge, shifted clean by
  the project's own simulation (`make scan-shift`).
- Clock trees, detailed routing, two scripted ECO rounds on the routed
  database, fill and GDS (`make final`).
- A whole sign-off run in both modes at every corner (r13). Crossings,
  equivalence, RTL match, structure, placement, grid, macros, routing,
  DRC, LVS, parasitics, corners, constraints and exceptions pass.

Open (each miss is also in `signoff/pending` with its figure):
- Gate-level simulation, power and the signoff IR check fail from a fault
  of the command's Verilator build, which evaluates the ring inputs'
  logic only at time 0 (run r13). No own gate-level simulation stands in
  yet.
- Shift-mode hold at the quad A capture flops, func setup into the rank
  (-12.4 ps), func hold at one SRAM write data pin (-1.5 ps), and slew at
  up to 32 pins (r13).
- Per-lane capture skew on the r08 tree. The padded tree meets it after
  routing and nearly closes shift-mode hold (run r14, the best routed
  database), but has had only the timing, LVS and extraction checks of
  sign-off, and a single ECO round.
- core_clk insertion at bank 0's SRAM read clock (369.8 ps) after the
  SRAM clock buffers.
- Receive capture insertion over the 190 ps aim.
- The cell count is 42% over the planned 50,000 with `NUM_ORDERINGS` at
  the lower end of its range (`runs/r05_orderings.rst`).
- Three surviving mutants are known weaknesses of the bench
  (`runs/r09_mutants.rst`).

The design is not signed off.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`)
for synthesis, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, with
the ASAP7 kit as installed.

## Test command

    make ci

This runs `signoff run signoff/fea.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through global placement with its checks,
`signoff run --early` on the placed database, the floorplan check (and
its failing case), and the four-state simulation (and its failing case).
`make place` builds through detailed placement, `make final` through
GDS, and `make ir` runs the grid analysis. `make signoff` rebuilds the
design from a clean checkout to GDS (several hours on 8 threads) and
runs the whole sign-off and the project's own layout scripts. `build/` may be a link to a cache folder; every stage is
rebuilt when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fea` |
| `sram/`, `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs and a record of each deciding run |
| `tests/` | test inputs and the four-state check |
