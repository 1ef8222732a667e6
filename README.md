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

![routed layout](runs/r21_routed.png)

The closing database (run r21, after two ECO rounds): receive strip with
the eight lane capture regions on the west edge, the feedthrough rank in
its band along the north edge with each bit running straight down on M5
and M7, the histogram banks north and south, and the trace and codeword
SRAMs in the east column.

**Release 1.0** is this database, made by the flow of commit `ea8eb05`
(the documents and records of the commits after it). **The block is not
signed off:** sign-off's slack check misses hold at FF by 7.3 ps at three
endpoints. Every other sign-off check passes, and so does every own
layout script but the views check, which finds the Liberty models'
`tx_out_data` clock-to-output up to 35.7 ps early (see Open).

## Targets and results

The RTL is frozen at the content of commit `f580f48` (NUM_ORDERINGS = 4),
unchanged since. The outline is frozen at 200.394 x 154.980 um
(31,057 um2). The figures come from run r21 (`runs/r21_closing_eco.rst`):
the stages up to detailed routing of run r20, a `make signoff` from a
clean checkout of `c3f40db` whose inputs to those stages equal the
current ones by content, then the ECO rounds, fill, GDS, the whole
`signoff run signoff/fea.toml --record` and the project's own scripts
from a checkout of `ea8eb05`, with the testbench of commit `342e710`.
Every figure rests on typical-only SRAM views, so paths through the
SRAMs, power and IR drop are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Codewords tallied at line rate | 100% | 100% | r21 (bench) |
| Trigger latency from the last bit at the pins | 24 ns | 14.5 ns | r21 (bench) |
| Setup, func, SS, extracted, 5% OCV | 0 | +45.2 ps (bank read-modify-write into the SRAM) | r21 |
| Hold, func and shift, FF | 0 | **-7.3 ps** at 3 endpoints, bank 7's SRAM write data | r21 |
| Slew, capacitance | 0.32 ns | met at every pin, both modes, SS/TT/FF | r21 |
| Clocks (sign-off: tree, clock-pin slew at TT, port registers) | pass | pass, 28 of 28 items | r21 |
| Skew and insertion over every sink, SRAM pins included, SS and FF | 80 ps, 350 ps | core_clk 54.0 ps and 328.4 ps at SS (SRAM pins 278.5 to 327.2 ps); receive and ring clocks pass | r21, `make clock-report` |
| Clock-pin slew at TT | 60 ps | 52.8 ps | r21, `make clock-report` |
| Receive capture insertion, SS | 257 ps (derived from the DDR window) | 198.5 ps (A), 196.9 ps (B) | r21, `make clock-report` |
| Per-lane capture skew, SS and FF | 50 ps | 24.6 to 33.0 ps at SS, 16.4 to 21.0 ps at FF (`doc/capture_table.rst`) | r21, `make capture-skew` |
| Routing, DRC, LVS | clean | router 0 markers; DRC clean beyond stock blocks' rules (68 of 336 windows); LVS clean | r21 |
| Gate-level simulation | every run passes | 22 of 22 items: 11 tests on both netlists from three random starts and all ones | r21 |
| Static IR drop per rail | 2% (14 mV) | VDD 0.81% (5.64 mV), VSS 0.60% (4.23 mV) at 88.2 mW (TT, workload activity) | r21 |
| Cells | about 50,000 (size check 1.5 x 100,000) | 87,934 placed and routed | r21, `make layout-report` |
| SLVT share | 32% | 19.9% | r21, `make layout-report` |
| Utilization | 48% at floorplan | 57.7% routed with macros and taps | r21, `make layout-report` |
| Mutants caught | 85%, 70% | pass (mutants 2 of 2 items); 96.7% (29 of 30), 95.0% (19 of 20) in r16 | r21, r16 |
| RTL coverage, lines and branches | 90% | pass (coverage 3 of 3 items) | r21; 99.7%, 99.7% in r19 |

## What is closed and open

Closed:
- Specification, interface, integration notes (a user guide with the
  hand-off views) and the review table, in `doc/`.
- Reference model and the full RTL; the top-level testbench passes all
  eleven runs on the RTL and, through signoff's gatesim, on both
  netlists. Every block input is driven from static bench processes
  (run r15). Coverage and mutants run in CI.
- RTL freeze. An RTL change needs a reason from a report, a review
  finding or a failing test.
- Scan: 24 chains, each in one domain and on one edge, shifted clean by
  the project's own simulation on the final netlist (`make scan-shift`).
- Every sign-off check but slack (26 passed in run r21): setup at every
  corner (the rank's -18.7 ps of r19 is gone since the fences hold their cells), slew and
  capacitance, the clock trees, gate-level simulation, power and IR,
  DRC and LVS (run r21).
- The clock report (SRAM clock pins built into the tree at the tree
  stage, 54.0 ps of skew and 328.4 ps of insertion), the per-lane capture
  skew and the layout report pass on the final database.
- Hand-off views (`make views`, checked by `make views-check`): GDS,
  netlist, LEF, SPEF and Liberty models at SS, TT and FF, and
  self-contained SDC for both modes, built from the final database
  (run r21). The views check passes the LEF and the models' input arcs
  but fails their outputs (see Open).
- Mutant 31 is caught by a new test, after the interface settled FIFO A's
  flush at a quad reset (run r16).

Open (each sign-off miss is also in `signoff/pending` with its figure):
- The design is not signed off. Run r21's whole `signoff run --record`
  ends `SIGNOFF OPEN fea (not signed off): 26 passed; open: slack`, and
  wrote `runs/signoff.csv`.
- Hold at FF into bank 7's SRAM write data, -7.3 ps at 3 endpoints in
  both modes. Three runs show the SRAM write-data hold missing under two
  SRAM clock schemes (r13 and r19: clock buffers added in the ECO; r21:
  SRAM clock pins built into the tree at the tree stage). In r21 the ECO
  repairs hold to a 15 ps margin and then routes the whole block again,
  which moved these paths by more than the margin. A third ECO round, or
  a larger margin on the SRAM data pins, has not been run.
- No single `make signoff` from an empty build folder has run the
  current flow to the end: r21 went on from r20's routed database, and a
  clean run (r22) was stopped during its detailed route to give r21 the
  cores. Up to there r22's databases matched r20's byte for byte through
  the clock tree stage.
- The release run on the r21 database, `signoff run signoff/fea.toml
  --release`, ends `SIGNOFF FAIL fea (not signed off): 27 passed; failed:
  slack` (record passed against the recorded figures). The slack miss above
  is the one item that stops release 1.0 from being signed off.
- The hand-off models read the clock-to-output of `tx_out_data` up to
  35.7 ps early (FF; 31.4 ps at SS, 34.0 ps at TT) against the flat block,
  over the 20 ps that `make views-check` allows, so that check fails. The
  models leave out the wire from each output buffer to its pin, and the
  rank's output buffers sit in the north band, up to 153 um from their
  pins. The integration notes give the correction; the views are
  released with this item open.
- The ECO's detailed routing of only the changed nets stopped with
  DRT-1231 at an untouched flop's scan-enable pin in r20 and r21, so each
  ECO round now routes the whole block (about 45 minutes a round on 8
  threads).
- The test inputs settle 1,026.7 ps after a change at SS (run r21); the
  flow's own 1 ns bound, which no sign-off mode times, is missed there.
  The integration notes ask for one shift period between a change and
  the next clock edge.
- The cell count (87,934 routed, 72,031 synthesized) is 76% over the
  planned 50,000 with `NUM_ORDERINGS` at the lower end of its range (`runs/r05_orderings.rst`).
- Mutants 17 and 104 survive; the argument why no pin tells them apart is
  in `runs/r16_mutants.rst`. That run also notes a risk in silicon: the
  word pointer and the quad reset cross by separate synchronizers, which
  can resolve a cycle apart, and no check covers it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`)
for synthesis, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, with
the ASAP7 kit as installed.

## Test command

    make ci

This runs `signoff run signoff/fea.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through detailed placement with its checks,
`signoff run --early` on the placed database, the floorplan check (and
its failing cases, a rotated bank and a flop outside its fence), and the
four-state simulation (and its failing case). `make place` builds
through detailed placement, `make final` through GDS, and `make ir` runs
the grid analysis. `make signoff` rebuilds the design from a clean
checkout to GDS (about five hours on 8 threads), runs the whole
sign-off, the project's own layout scripts (floorplan, scan shift, clock
report, capture skew, layout report, IR) and builds and checks the
hand-off views; `make signoff SIGNOFF_FLAGS=--record` also writes
`runs/signoff.csv`. `build/` may be a link to a cache folder; every stage is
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
| `doc/` | specification, interface, integration notes, review table, capture table |
| `runs/` | table of runs and a record of each deciding run |
| `tests/` | test inputs and the four-state check |
