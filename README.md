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

![routed layout](runs/r23_routed.png)

The closing database (run r23, a clean `make signoff` with two ECO
rounds): receive strip with the eight lane capture regions on the west
edge, the feedthrough rank in its band along the north edge with each
bit running straight down on M5 and M7, the histogram banks north and
south, and the trace and codeword SRAMs in the east column.

**Release 1.0** is this database, made by the flow of commit `367d2b7`
(later commits change `make signoff`'s own-check step, the capture-table
rule, documents and records, none of a stage's inputs). **The block is
not signed off:** sign-off's electrical check finds slew over 0.32 ns on
one scan-enable net (24 pins at FF, worst 0.3416 ns). Every other
sign-off check passes, slack included, and so does every own layout
script and the views check.

## Targets and results

The RTL is frozen at the content of commit `f580f48` (NUM_ORDERINGS = 4),
unchanged since. The outline is frozen at 200.394 x 154.980 um
(31,057 um2). The figures come from run r23 (`runs/r23_clean_signoff.rst`):
a clean checkout with an empty build folder, `make route` at `75870bd`,
then `make final` and `make signoff SIGNOFF_FLAGS=--record` at `367d2b7`
and `f6d6e66` (every stage up to detailed routing has the same inputs by
content in those commits), then `signoff run --only slack,electrical`
with this `signoff/pending`, and `make signoff SIGNOFF_FLAGS=--release`
at `eb66418`. Every figure rests on typical-only SRAM views, so paths
through the SRAMs, power and IR drop are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Codewords tallied at line rate | 100% | 100% | r23 (bench) |
| Trigger latency from the last bit at the pins | 24 ns | 14.5 ns | r23 (bench) |
| Setup, func and shift, SS/TT/FF, extracted, 5% OCV | 0 | +9.8 ps (core_clk, SS) | r23 |
| Hold, func and shift, SS/TT/FF | 0 | +13.5 ps (core_clk, FF) | r23 |
| Slew, capacitance | 0.32 ns | **slew 0.3416 ns at FF** (24 pins) and 0.3219 ns at TT (8 pins), one scan-enable net; capacitance met | r23 |
| Clocks (sign-off: tree, clock-pin slew at TT, port registers) | pass | pass, 28 of 28 items | r23 |
| Skew and insertion over every sink, SRAM pins included, SS and FF | 80 ps, 350 ps | core_clk 54.7 ps and 329.2 ps at SS (SRAM pins 279.5 to 328.3 ps); receive and ring clocks pass | r23, `make clock-report` |
| Clock-pin slew at TT | 60 ps | 51.7 ps | r23, `make clock-report` |
| Receive capture insertion, SS | 257 ps (derived from the DDR window) | 197.8 ps (A), 196.1 ps (B) | r23, `make clock-report` |
| Per-lane capture skew, SS and FF | 50 ps | 24.3 to 31.1 ps at SS, 16.3 to 20.4 ps at FF (`doc/capture_table.rst`) | r23, `make capture-skew` |
| Routing, DRC, LVS | clean | router 0 markers; DRC clean beyond stock blocks' rules (68 of 336 windows); LVS clean | r23 |
| Gate-level simulation | every run passes | 22 of 22 items: 11 tests on both netlists from three random starts and all ones | r23 |
| Static IR drop per rail | 2% (14 mV) | VDD 0.71% (5.00 mV), VSS 0.61% (4.24 mV) at 88.2 mW (TT, workload activity) | r23 |
| Hand-off models against the flat block | 1 ps inputs, 2 ps outputs | inputs 0.01 ps, outputs 0.71 / 0.49 / 0.20 ps at SS / TT / FF | r23, `make views-check` |
| Cells | about 50,000 (size check 1.5 x 100,000) | 88,599 placed and routed | r23, `make layout-report` |
| SLVT share | 32% | 19.8% | r23, `make layout-report` |
| Utilization | 48% at floorplan | 57.9% routed with macros and taps | r23, `make layout-report` |
| Mutants caught | 85%, 70% | pass (mutants 2 of 2 items); 96.7% (29 of 30), 95.0% (19 of 20) in r16 | r23, r16 |
| RTL coverage, lines and branches | 90% | pass (coverage 3 of 3 items) | r23; 99.7%, 99.7% in r19 |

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
- Slack (run r23): setup and hold in both modes at SS, TT and FF. The
  SRAM write-data hold that r13, r19 and r21 missed closes since the
  ECO's hold repair keeps a 35 ps margin at the SRAM clock pins through
  its full reroute (`runs/r23_clean_signoff.rst`).
- One `make signoff` of the current flow from an empty build folder
  (run r23, in steps as above; about four hours to GDS on 8 threads).
- Every sign-off check but electrical (run r23): slack, the clock trees,
  gate-level simulation, power and IR, DRC and LVS among them.
- The clock report, the per-lane capture skew, the layout report, the
  floorplan check and the scan shift pass on the final database.
- Hand-off views (`make views`, checked by `make views-check`): GDS,
  netlist, LEF, SPEF and Liberty models at SS, TT and FF, and
  self-contained SDC for both modes, built from the final database. The
  models' clocked output arcs are timed on the flat block with the wire
  to the pin, and the views check passes at every corner (run r23).
- Mutant 31 is caught by a new test, after the interface settled FIFO A's
  flush at a quad reset (run r16).

Open (each sign-off miss is also in `signoff/pending` with its figure):
- The design is not signed off. Run r23's recorded `make signoff` ends
  `SIGNOFF FAIL fea (not signed off): 25 passed; failed: slack,
  electrical` (slack failed there only because `signoff/pending` still
  listed it; with the row removed, `--only slack,electrical` gives PASS
  slack and OPEN electrical) and wrote `runs/signoff.csv`. The release
  run, `make signoff SIGNOFF_FLAGS=--release` on the same database, ends
  `SIGNOFF FAIL fea (not signed off): 27 passed; failed: electrical`
  (record passed against the recorded figures), with every own check and
  the views check passing beside it. The electrical miss below is the
  one item that stops release 1.0 from being signed off.
- Slew over 0.32 ns on one scan-enable net of quad A's lane 0 (a BUFx24
  with 59 loads): 24 pins at FF up to 0.3416 ns and 8 at TT up to
  0.3219 ns, in both modes; 0.314 ns at SS. It appeared with the second
  ECO round's reroute. A fix in the ECO (split that net before the
  reroute, or repair slew at TT as well) has not been run.
- The `tx_out_data` pins' slew: the rank's BUFx2 output buffers sit in
  the north band up to 153 um from their pins, and the models give up to
  447.6 ps at SS into 10 fF. Sign-off limits slew at cell pins only;
  no check judges the ports. The integration notes state it.
- The test inputs settle 1,034.4 ps after a change at SS (run r23); the
  flow's own 1 ns bound, which no sign-off mode times, is missed there.
  The integration notes ask for one shift period between a change and
  the next clock edge.
- The cell count (88,599 routed, 72,031 synthesized) is 77% over the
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
checkout to GDS (about four hours on 8 threads in run r23), runs the
whole sign-off and, beside it, the project's own layout scripts
(floorplan, scan shift, clock report, capture skew, layout report, IR)
and builds and checks the hand-off views, each into its own log under
`build/flow/logs/signoff` (about 45 minutes in all); `make signoff
SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` makes the release run. Name the run with
`RUN=`, which the capture table records. `build/` may be a link to a cache folder; every stage is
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
