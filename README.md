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

![routed layout](runs/r20_routed.png)

The routed design of the current flow (run r20, before its ECO rounds):
receive strip with the eight lane capture regions on the west edge, the
feedthrough rank in its band along the north edge with each bit running
straight down on M5 and M7, the histogram banks north and south, and the
trace and codeword SRAMs in the east column. The sign-off figures below
are from the earlier r14 database (run r19), the last to have had a
whole sign-off run.

## Targets and results

The RTL is frozen at the content of commit `f580f48` (NUM_ORDERINGS = 4),
unchanged since. The outline is frozen at 200.394 x 154.980 um
(31,057 um2). The sign-off figures below come from run r19, a whole
`signoff run signoff/fea.toml --record` in both modes on the r14
database (`build/flow_cap`, made by the scripts of commit `a697a82` with
one ECO round) and the testbench of commit `342e710`, and from the
project's own scripts on the same database. Every figure rests on
typical-only SRAM views, so paths through the SRAMs, power and IR drop
are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Codewords tallied at line rate | 100% | 100% | r19 (bench) |
| Trigger latency from the last bit at the pins | 24 ns | 14.5 ns | r19 (bench) |
| Setup, func, SS, extracted, 5% OCV | 0 | -18.7 ps at 2 endpoints (`tx_in_data` into the rank) | r19 |
| Hold, func and shift, FF | 0 | -14.6 ps at bank 5's SRAM write data (2 endpoints in func, 31 in shift) | r19 |
| Slew | 0.32 ns | 0.357 ns at 5 pins (SS), 0.335 ns at 13 pins (FF) | r19 |
| Clocks (sign-off: tree, clock-pin slew at TT, port registers) | pass | pass, 28 of 28 items | r19 |
| core_clk / rx skew and insertion over every sink, SS and FF | 80 ps, 350 ps | core_clk 118.3 ps and 370.6 ps at SS at the SRAM clock pins (registers alone 252 to 305 ps); receive clocks pass | r14 database, `make clock-report` |
| Receive capture insertion, SS | 257 ps (derived from the DDR window) | 193.5 ps (A), 220.4 ps (B) | r14 database, `make clock-report` |
| Per-lane capture skew, SS and FF | 50 ps | 40.0 to 45.4 ps at SS, 17.2 to 25.0 ps at FF | r14 database, `make capture-skew` |
| Routing, DRC, LVS | clean | router 0 markers; DRC clean beyond stock blocks' rules (68 of 336 windows); LVS clean | r19 |
| Gate-level simulation | every run passes | 22 of 22 items: 11 tests on both netlists from three random starts and all ones | r19 |
| Static IR drop per rail | 2% (14 mV) | VDD 0.50%, VSS 0.64% at 86.8 mW (TT, workload activity) | r19 |
| Cells | about 50,000 (size check 1.5 x 100,000) | 72,031 synthesized, 88,967 placed | r19, `make layout-report` |
| SLVT share | 32% | 19.6% | `make layout-report` |
| Utilization | 48% at floorplan | 57.7% routed with macros and taps | `make layout-report` |
| Mutants caught | 85%, 70% | 96.7% (29 of 30), 95.0% (19 of 20) | r16 |
| RTL coverage, lines and branches | 90% | 99.7%, 99.7% | r19 |

## What is closed and open

Closed:
- Specification, interface, integration notes (a user guide with the
  hand-off views) and the review table, in `doc/`.
- Reference model and the full RTL; the top-level testbench passes all
  eleven runs on the RTL and, through signoff's gatesim, on both
  netlists (run r19). Every block input is driven from static bench
  processes (run r15). Coverage and mutants run in CI.
- RTL freeze. An RTL change needs a reason from a report, a review
  finding or a failing test.
- Scan: 24 chains, each in one domain and on one edge, shifted clean by
  the project's own simulation (`make scan-shift`).
- Power and IR through sign-off with the workload's activity (r19).
- Hand-off views (`make views`, checked by `make views-check`): GDS,
  netlist, LEF, SPEF and Liberty models at SS, TT and FF, and
  self-contained SDC for both modes, built and checked on the r14
  database.
- Mutant 31 is caught by a new test, after the interface settled FIFO A's
  flush at a quad reset (run r16).

Open (each sign-off miss is also in `signoff/pending` with its figure):
- The design is not signed off. Run r19 ends `SIGNOFF FAIL fea (not
  signed off): 26 passed; failed: record; open: slack, electrical`; the
  record check failed only on a stale pending row, which is now removed.
- The remaining misses of r19 trace to two causes, found in runs r17 and
  r18 and fixed in the flow of commit `c3f40db`. Its first `make
  signoff` from a clean checkout (run r20) routed with no overflow and
  no markers. Sign-off's slack on that routed database, before the ECO
  rounds, meets every func setup and hold check at SS, TT and FF, and
  shift-mode hold at every capture flop; what is left there is
  shift-mode hold at the first flops of scan chains (-30.4 ps) and slew
  at tie-cell loads, both of which the ECO repairs. The session ended
  during the run's first ECO round, so no whole sign-off of the current
  flow exists yet:
  - No placer honoured the fences, which had no groups: the rank was
    placed 144 um from its pins, and its hold cell drove that wire, which
    gives the setup miss and the slew at its pins. The fences now have
    groups, the floorplan check fails a member outside its fence, the
    capture fences and the band are sized for their final contents, and
    the rank's hold cells join the band.
  - SRAM clock buffers added after routing put the SRAM pins 63 ps after
    the latest flop (hold at the SRAM write data, and the clock report's
    insertion and skew). The tree stage now gives each SRAM a clock
    buffer fed from its gated tree, and the ECO adds none. Estimated at
    the tree stage the pins land 7 to 43 ps after the core mean (r18), so
    the 350 ps insertion is close.
- The flow's extraction had no via resistance, so the ECO timed routed
  paths about 20 ps better than sign-off; it now uses sign-off's values.
- Shift-mode hold at the capture flops is now sized per lane at the tree
  stage and, on routed wires, in the ECO. On r20's routed database every
  capture flop meets it before the ECO; the per-lane capture skew of
  those fences has not been measured yet.
- Release 1.0 is not declared: no closing run of the current flow exists
  yet.
- The cell count is 42% over the planned 50,000 with `NUM_ORDERINGS` at
  the lower end of its range (`runs/r05_orderings.rst`).
- Mutants 17 and 104 survive; the argument why no pin tells them apart is
  in `runs/r16_mutants.rst`. That run also notes a risk in silicon: the
  word pointer and the quad reset cross by separate synchronizers, which
  can resolve a cycle apart, and no check covers it.
- The LEF abstract obstructs the whole die on M1 to M7 since commit
  `0f583e6`; the views of the r14 database were checked before that with
  the core-only obstruction, and the LEF alone again after it.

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
checkout to GDS (about four hours on 8 threads), runs the whole
sign-off, the project's own layout scripts (floorplan, scan shift, clock
report, capture skew, layout report, IR) and builds and checks the
hand-off views. `build/` may be a link to a cache folder; every stage is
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
