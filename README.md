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

![routed layout](runs/r26_routed.png)

Release 1.3's database (run r26): receive strip with the eight lane
capture regions on the west edge, the feedthrough rank in its band along
the north edge with each bit running down on M5 and M7 to a repeater
between the bank rows and its last buffer beside its pin on the south
edge, the histogram banks north and south, and the trace and codeword
SRAMs in the east column. Release 1.3 also carries 52 clusters of spare
cells (`runs/r26_spares.png`).

**Release 1.3** is release 1.2 with two ECO steps of run r26 (scripts of
commit `9e533b2`): spare cells for later metal-only fixes
(`eco/spares/`, configuration `signoff/fea_spares.toml`), and a
metal-only ECO that hands 31 of `net3294`'s 45 loads to a spare buffer
(`eco/metal_slew/`, configuration `signoff/fea_metal_slew.toml`), which
mends the last net over the slew stage's 280 ps. Each step routes only
what it changes: 397 nets with new wires for the spare cells and 4 for
the metal-only fix, against 50,275 in release 1.2's ECO. **Release 1.3 is
signed off:** `make signoff-metal-slew SIGNOFF_FLAGS=--release` at
`acbed75` ended `SIGNOFF PASS fea_metal_slew: 29 passed`, with its views
built and checked and its LEF equal to release 1.1's, and the spare
step's configuration passed its recorded run (`SIGNOFF PASS fea_spares:
28 passed`).
The record is `runs/r26_spares_metal_eco.rst`.

**Release 1.2** is the database of the port slew ECO
(`eco/port_slew/`, scripts of commit `3233b22`) on release 1.1's, run
r25. It gives every output port an edge within 100 ps at SS, TT and FF
into 10 fF. The ECO's configuration, `signoff/fea_port_slew.toml`, adds
that limit to each mode and freezes release 1.1's ports, pins, outline,
clock tree, logic and placement. **Release 1.2 is signed off:** `make
signoff-port-slew SIGNOFF_FLAGS=--release` at `edd8eec` ended `SIGNOFF
PASS fea_port_slew: 29 passed`, with its views built and checked and its
LEF equal to release 1.1's. One net was 0.8 ps over the flow's own 280 ps
slew threshold, under Liberty's limit, which release 1.3 mends. Run r26
rebuilt release 1.2 with `make eco-port-slew` from an empty ECO folder,
and its final DEF and netlist came out byte-equal to r25's. The record
is `runs/r25_port_slew_eco.rst`.

**Release 1.1** is run r24's database, made by the flow of commit
`bd66e74`. It stays as it is and buildable: the ECO changed no RTL,
constraint or stage script, and `make final` rebuilds it with the same
stamps. `make signoff SIGNOFF_FLAGS=--release` on it ended `SIGNOFF PASS
fea: 28 passed`, with every own layout script and the views check
passing beside it (`runs/r24_slew_stage.rst`); `signoff run
signoff/fea.toml --release` passed again at `842664f` (28 passed, run
r25), after the configuration's common entries moved to
`signoff/fea.design.toml`. Its output ports switch slowly (up to
439.1 ps at SS into 10 fF at `tx_out_data[407]`), which release 1.2
mends. Release 1.0 (run r23's database, flow of commit `367d2b7`,
declared at `ec3eb6a`) was not signed off: one scan-enable net had slew
over 0.32 ns. Release 1.1 replaced it.

## Targets and results

This table is release 1.1's. Releases 1.3 and 1.2 keep its design and
add ECOs, and their own tables follow it. The RTL is frozen at the content of commit `f580f48` (NUM_ORDERINGS = 4),
unchanged since. The outline is frozen at 200.394 x 154.980 um
(31,057 um2). The figures come from run r24. Stages up to the second ECO
round are those of run r23: a clean checkout with an empty build folder,
`make route` at `75870bd` and `make final` at `367d2b7`, whose stages have
the same inputs by content as `bd66e74`'s (`runs/r23_clean_signoff.rst`).
Run r24 then ran `make final` at `bd66e74` (the slew stage, `6_final`
and GDS), `make signoff SIGNOFF_FLAGS=--record` at `19e4dbf`, and `make
signoff SIGNOFF_FLAGS=--release` at `f7f7755` (`runs/r24_slew_stage.rst`).
Every figure rests on typical-only SRAM views, so paths through the
SRAMs, power and IR drop are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS fea: 28 passed** (release run; recorded run 27 passed) | r24 |
| Codewords tallied at line rate | 100% | 100% | r24 (bench) |
| Trigger latency from the last bit at the pins | 24 ns | 14.5 ns | r24 (bench) |
| Setup, func and shift, SS/TT/FF, extracted, 5% OCV | 0 | +9.0 ps (core_clk, SS) | r24 |
| Hold, func and shift, SS/TT/FF | 0 | +11.9 ps (rxclk_a, FF); core_clk +13.3 ps | r24 |
| Slew, capacitance | 0.32 ns | pass, 13 of 13 items; every cell pin within 0.28 ns at SS, TT and FF (slew stage) | r24 |
| Clocks (sign-off: tree, clock-pin slew at TT, port registers) | pass | pass, 28 of 28 items | r24 |
| Skew and insertion over every sink, SRAM pins included, SS and FF | 80 ps, 350 ps | core_clk 55.2 ps and 329.7 ps at SS (SRAM pins 280.0 to 328.7 ps); receive and ring clocks pass | r24, `make clock-report` |
| Clock-pin slew at TT | 60 ps | 51.2 ps | r24, `make clock-report` |
| Receive capture insertion, SS | 257 ps (derived from the DDR window) | 196.9 ps (A), 197.4 ps (B) | r24, `make clock-report` |
| Per-lane capture skew, SS and FF | 50 ps | 25.9 to 35.3 ps at SS, 16.6 to 20.1 ps at FF (`doc/capture_table.rst`) | r24, `make capture-skew` |
| Routing, DRC, LVS | clean | router 0 markers; DRC clean beyond stock blocks' rules (68 of 336 windows); LVS clean | r24 |
| Gate-level simulation | every run passes | 22 of 22 items: 11 tests on both netlists from three random starts and all ones | r24 |
| Static IR drop per rail | 2% (14 mV) | VDD 0.71% (4.99 mV), VSS 0.61% (4.24 mV) at 88.2 mW (TT, workload activity) | r24 |
| Hand-off models against the flat block | 1 ps inputs, 2 ps outputs | inputs 0.00 ps, outputs 0.69 / 0.50 / 0.20 ps at SS / TT / FF | r24, `make views-check` |
| Cells | about 50,000 (size check 1.5 x 100,000) | 88,601 placed and routed | r24, `make layout-report` |
| SLVT share | 32% | 19.8% | r24, `make layout-report` |
| Utilization | 48% at floorplan | 57.9% routed with macros and taps | r24, `make layout-report` |
| Mutants caught | 85%, 70% | pass (mutants 2 of 2 items); 96.7% (29 of 30), 95.0% (19 of 20) in r16 | r24, r16 |
| RTL coverage, lines and branches | 90% | pass (coverage 3 of 3 items) | r24; 99.7%, 99.7% in r19 |

## Release 1.3: spare cells and metal-only slew ECO

Release 1.3 is run r26's database (`build/eco/metal_slew/final`), made
by `make eco-metal-slew` from release 1.2's final database through the
spare step's (`build/eco/spares/final`). Its targets are release 1.2's
and the steps' own. The figures come from run r26 and the commit that
lands this README (`runs/r26_spares_metal_eco.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off of release 1.3, `signoff/fea_metal_slew.toml` | SIGNOFF PASS | **SIGNOFF PASS fea_metal_slew: 29 passed** (release run at `acbed75`, record 17 of 17); recorded run 28 passed at `9e533b2` | r26 |
| Sign-off of the spare step, `signoff/fea_spares.toml` | SIGNOFF PASS | **SIGNOFF PASS fea_spares: 28 passed** (recorded run, `make signoff-spares SIGNOFF_FLAGS=--record` at `9e533b2`) | r26 |
| Nets with new wires, each step (ECO target) | under 1% (about 500) | spare step 397 (52 tie nets, 1 unrouted after DRT-1231, 321 whose wire lay over a new cell, 23 moved by repair); metal-only step 4 (`net3294`, its new branch, the spare's tie net, 1 moved by repair) | r26, frozen check and `make eco-rerouted` |
| Frozen, spare step against release 1.2: ports, pins, pin order, outline, clock tree, logic, placement | pass | pass, 8 of 8 items: cells_added 856, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 397; the 148 spare flops are the changes that `except = ["spare_*"]` allows in the clock tree and the logic | r26 |
| Frozen, metal-only step against the spare step: the same and base layers | pass | pass, 8 of 8 items: cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 4 | r26 |
| Spare cells | about 1% of cells, every register within about 25 µm of a cluster | 804 spares and 52 tie cells (0.94% of 90,695 logic cells) in 52 clusters; every one of 13,804 registers within 22.8 µm | r26, spare step |
| Every cell pin within the slew stage's 280 ps, SS/TT/FF | 280 ps | 0 nets over (`net3294` 281.2 ps at FF on the spare database before the fix) | r26, metal-only step |
| Output port edges into 10 fF, SS / TT / FF | 100 ps | worst of the three corners 76.0 ps (`rec_data[105]`), `tx_out_data` 45.7 ps | r26, sign-off's electrical check and the step's report |
| Setup and hold, func and shift, SS/TT/FF, extracted, 5% OCV | 0 | setup +9.3 ps (core_clk, SS), hold +10.6 ps (core_clk, FF) | r26 |
| Static IR drop per rail | 2% | 0.62% (4.37 mV) at 90.26 mW | r26 |
| Cells | about 50,000 | 91,551 placed and routed (90,695 + 856 spare and tie cells) | r26 |
| Own layout scripts on release 1.3: floorplan check, scan shift, clock report, capture skew, layout report, IR | pass | all pass: floorplan rules; scan shift through 24 chains (148 tied spare flops on none); clock report core_clk skew 52.2 ps and insertion 327.4 ps at SS, capture insertion 197.9 ps, clock-pin slew 53.4 ps at TT; capture skew 24.9 to 32.3 ps at SS, 16.2 to 21.8 ps at FF; layout report 91,551 cells, SLVT 19.1%, utilization 59.2%; own IR VDD 0.69%, VSS 1.03% at 115.0 mW (release 1.2: all pass, the clock figures within 0.3 ps of these) | r26, `make eco-own-checks` |
| Test inputs settle after a change, SS | one shift period (10 ns) | 1,022.9 ps (release 1.2: 1,022.8 ps) | r26, `make eco-settle` |
| Hand-off LEF | unchanged | equal to release 1.1's (`cmp`) | r26, `make metal-slew-views` |
| Hand-off models against the flat block | 1 ps inputs, 2 ps outputs | inputs 0.00 ps, outputs 0.13 / 0.10 / 0.08 ps at SS / TT / FF | r26, `make metal-slew-views` |

## Release 1.2: port slew ECO

The first table is release 1.1's (run r24). Release 1.2 is run r25's
ECO database (`build/eco/port_slew/final`, made by `make eco-port-slew`
from release 1.1's final database). Its targets are release 1.1's and
the ECO's own; the figures come from run r25 and the commit that lands
this README (`runs/r25_port_slew_eco.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off, `signoff/fea_port_slew.toml` | SIGNOFF PASS | **SIGNOFF PASS fea_port_slew: 29 passed** (release run, record 17 of 17); recorded run 28 passed | r25 |
| Output port edges into 10 fF, SS / TT / FF, every port (ECO target) | 100 ps | 76.0 / 50.2 / 37.0 ps (`rec_data[105]`); `tx_out_data` 45.7 / 36.1 / 31.5 ps (release 1.1: 439.0 / 387.7 / 360.8 ps) | r25, sign-off's electrical check and `make port-slew-edges` |
| Frozen against release 1.1: ports, pins, pin order, outline, clock tree, logic, placement | pass | pass, 7 of 7 items: cells_added 2,094, cells_moved 0, cells_removed 0, cells_resized 2 (the SLVT swaps), nets_rerouted 50,275 | r25 |
| Setup and hold, func and shift, SS/TT/FF, extracted, 5% OCV | 0 | setup +9.3 ps, hold +10.5 ps (release 1.1: +9.0, +11.9) | r25 |
| Static IR drop per rail | 2% | 0.62% (4.37 mV) at 90.3 mW | r25 |
| Every cell pin within the slew stage's 280 ps, SS/TT/FF | 280 ps | **missed by 0.8 ps at one net**: `net3294` (BUFx24, 45 loads) 280.8 ps at FF after the ECO's full reroute; two others mended by SLVT swaps; Liberty's 0.32 ns met everywhere | r25, step 3 and `make port-slew-edges` |
| Hand-off LEF | unchanged | equal to release 1.1's (`cmp`) | r25, `make port-slew-views` |
| Hand-off models against the flat block | 1 ps inputs, 2 ps outputs | inputs 0.00 ps, outputs 0.13 / 0.10 / 0.08 ps at SS / TT / FF | r25, `make port-slew-views` |
| Cells | about 50,000 | 90,695 placed and routed (88,601 + 2,094 new buffers) | r25 |

## What is closed and open

Closed:
- Specification, interface, integration notes (a user guide with the
  hand-off views) and the review table, in `doc/`.
- Reference model and the full RTL. The top-level testbench passes all
  eleven runs on the RTL, and on both netlists through signoff's
  gatesim. Every block input is driven from static bench processes
  (run r15). Coverage and mutants run in CI.
- RTL freeze. An RTL change needs a reason from a report, a review
  finding or a failing test.
- Scan: 24 chains, each in one domain and on one edge. The project's own
  simulation shifts them clean on the final netlist (`make scan-shift`).
- Sign-off (run r24): `make signoff` gives SIGNOFF PASS for `fea`, in
  the recorded run and in the release run, and `signoff/pending` lists
  no open item. That covers slack in both modes at SS, TT and FF,
  electrical, the clock trees, gate-level simulation, power and IR, and
  DRC and LVS.
- Slew: the ECO's repair sees no routed wire, so run r23 left one
  scan-enable net at 0.3416 ns. A stage on the routed and extracted
  wires, `6_slew`, now gives every net over 280 ps at SS, TT or FF a
  buffer for its far loads and routes the block again
  (`runs/r24_slew_stage.rst`).
- SRAM write-data hold: r13, r19 and r21 missed it. It closes because
  the ECO's hold repair keeps a 35 ps margin at the SRAM clock pins
  through its full reroute (`runs/r23_clean_signoff.rst`).
- The clock report, the per-lane capture skew, the layout report, the
  floorplan check and the scan shift pass on the final database.
- Hand-off views (`make views`, checked by `make views-check`): GDS,
  netlist, LEF, SPEF and Liberty models at SS, TT and FF, and
  self-contained SDC for both modes, built from the final database. The
  models' clocked output arcs are timed on the flat block with the wire
  to the pin. The views check passes at every corner (run r24).
- Mutant 31 is caught by a new test, after the interface settled FIFO A's
  flush at a quad reset (run r16).

- Release 1.2 (run r25): the port slew ECO gives every output port an
  edge within 100 ps at SS, TT and FF into 10 fF, on the flat block with
  its extracted wires and in the Liberty models, and sign-off's
  electrical check holds the ports to it in the ECO's configuration. On
  release 1.1's database that check fails at 1,054 ports
  (`runs/r25_port_slew_eco.rst`). The views of release 1.2 are built
  and checked by `make port-slew-views`, and its LEF equals release
  1.1's. This closes release 1.1's open item on the `tx_out_data` pins'
  slew (up to 439.0 ps at SS).

- Release 1.3 (run r26): 804 spare cells and 52 tie cells in 52
  clusters, every register within 22.8 µm of one, each flag FIFO's read
  side and each tally's input with a cluster beside it, described in the
  integration notes ("Spare cells"). A metal-only ECO on them mends
  `net3294`, the last net over the slew stage's 280 ps (281.2 ps at FF
  before, every net within 280 ps after). Both steps route only what
  they change, with every other wire in place (397 and 4 nets with new
  wires). The main flow's own layout scripts run on each ECO database,
  release 1.2's included, and the settle time of the test inputs is
  measured on releases 1.2 and 1.3. Release 1.3 gives SIGNOFF PASS in
  its release run, with its views built and checked.

Open (none of these is a sign-off item):
- DRT-1231: a detailed route that keeps the wires can stop at a
  scan flop's SE pin that the ECO never touched (once in run r26's
  spare step). The cause inside the router was not established (the
  record gives what was read). The ECO steps retry in a new session
  with that pin's net unrouted too, and name the nets they unroute.
- The flow's own 1 ns bound on the test inputs, which no sign-off mode
  times, reads -92.0 and -92.1 ps on releases 1.2 and 1.3 (806 and
  728 endpoints; release 1.1: -77.7 ps at 679). The test inputs settle
  1,009.6 ps after a change at SS in release 1.1, 1,022.8 ps in release
  1.2 and 1,022.9 ps in release 1.3. The integration notes ask for one
  shift period between a change and the next clock edge.
- `make signoff` was not run in one piece from an empty build folder
  with the new steps. Run r26 rebuilt the ECO chain from an empty ECO
  folder on release 1.1's stages, with two steps done by hand that the
  record states.
- The cell count (88,601 routed in release 1.1, 91,551 with the spare
  cells of release 1.3, 72,031 synthesized) is 77% over the planned
  50,000, with `NUM_ORDERINGS` at the lower end of its range
  (`runs/r05_orderings.rst`).
- Mutants 17 and 104 survive. The argument why no pin tells them apart
  is in `runs/r16_mutants.rst`. That run also notes a risk in silicon:
  the word pointer and the quad reset cross by separate synchronizers,
  which can resolve a cycle apart, and no check covers it.
- The ECO's `repair_design` runs on wire load models (EST-0027), not on
  the routed wires, and the slew stage mends what it misses. The stage's
  first trial routed only the changed nets and stopped with DRT-1231 at
  an untouched flop. It therefore routes the whole block again, about 45
  minutes.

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
four-state simulation (and its failing case), and it reads the ECOs'
sign-off configurations and shows the port slew ECO's Liberty edge
reader failing on a model without transition tables. `make place` builds
through detailed placement, `make final` through GDS, and `make ir` runs
the grid analysis. `make signoff` rebuilds the design from a clean
checkout to GDS (about four hours on 8 threads in run r23, plus an hour for the slew stage in r24), runs the
whole sign-off and, beside it, the project's own layout scripts
(floorplan, scan shift, clock report, capture skew, layout report, IR)
and builds and checks the hand-off views, each into its own log under
`build/flow/logs/signoff` (about 45 minutes in all); `make signoff
SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` makes the release run. Name the run with
`RUN=`, which the capture table records. `make signoff` then signs off
release 1.2 the same way (`make signoff-port-slew`): `make
eco-port-slew` runs the port slew ECO's three steps on release 1.1's
final database into `build/eco/port_slew` (about 70 minutes on 8
threads, most of it the whole-block route), `signoff run
signoff/fea_port_slew.toml` judges its final database, and beside it
`make port-slew-views` builds and checks its views and compares its LEF
with release 1.1's. `make port-slew-edges` measures the output edges of
both releases at SS, TT and FF, flat and in the models. After that,
`make signoff` runs `make signoff-ecos`: the main flow's own layout
scripts on release 1.2 (`make eco-own-checks`), then `make eco-spares`
and `make eco-metal-slew` (about 55 and 35 minutes on 8 threads in run
r26, each route session 20 to 25 minutes), sign-off of the spare step and of
release 1.3 with its views (`make signoff-spares`, `make
signoff-metal-slew`, about 45 minutes each), the own layout scripts on
both, and the settle time of the test inputs on releases 1.2 and 1.3
(`make eco-settle`). `make eco-rerouted` lists the nets with new wires
in each step and why. `build/` may be a link to a cache folder; every stage is
rebuilt when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fea` |
| `sram/`, `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages |
| `eco/` | ECOs on a released database: `port_slew/` (release 1.2), `spares/` and `metal_slew/` (release 1.3) over the shared procedures of `eco.tcl` and `eco.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (`fea.toml` for release 1.1, `fea_port_slew.toml` for release 1.2, `fea_spares.toml` for the spare step and `fea_metal_slew.toml` for release 1.3, all including `fea.design.toml`) and the specification's locked limits |
| `doc/` | specification, interface, integration notes, review table, capture table |
| `runs/` | table of runs and a record of each deciding run |
| `tests/` | test inputs and the four-state check |
