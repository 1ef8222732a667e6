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

![routed layout](runs/r33_routed.png)

Release 1.5's database (run r33). The receive strip with the eight lane
capture regions is on the west edge, the feedthrough rank in its band
along the north edge, the histogram banks north and south, and the trace
and codeword SRAMs in the east column.

## Releases

**Release 1.5** is the current signed-off release: `SIGNOFF PASS
fea_hold_recovery: 30 passed` in run r33, a `make signoff
SIGNOFF_FLAGS=--release` at `d10de41`, which built every release's
database from release 1.1 through the ECO chain (ports, spares, metal
slew, flush edge, hold recovery) and gave SIGNOFF PASS for each, with
every own script passing (`runs/r33_hold_recovery.rst`). That chain and
its scripts (`eco/*.mk` and the step scripts under `eco/`) run at commit
`7711c38`. They are kept in the tree, outside the build and CI.

**Release 1.6** is being laid out (run r35). It has two fixes in the RTL,
so it is a new layout from synthesis rather than an ECO:
- A lane held at zero no longer locks. The all-zero state is the lock-up
  state of both generators, and no word checked from it counts towards
  lock (*Interface of the FEA block*, "PRBS checking").
- A pair joined across words lost in a full flag FIFO is no longer
  tallied, also when the number of lost words is a multiple of 17. The
  first word written after a loss carries a mark, and the tally starts a
  new run there.

Both were errors of releases 1.1 to 1.5 (release notes, "Errata").
`rtl/` now holds release 1.4's flush edge and both fixes, and the flow
does in its own stages what the ECOs did on routed databases: a last
buffer at each far output pin (`flow/3_ports.tcl`), the scan chains
dealt out by clock leaf before hold repair (`flow/scan_order.tcl`), and
the spare clusters before global routing (`flow/4_spares.tcl`). Its
sign-off configuration is `signoff/fea_dead_lane.toml`. Release 1.6 is
not signed off: see "Open" below for where runs r34 and r35 stand.

The figures below are release 1.5's and come from run r33: its recorded run at
`78e9b87` and its release run at `d10de41`, which agree. The FIFO
proof's figures come from run r31 at `d2ee299`, and the dropped-record
check's from run r32. Power, IR drop and paths through the SRAMs rest on
typical-only SRAM views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off of release 1.5, `signoff/fea_hold_recovery.toml` | SIGNOFF PASS | **SIGNOFF PASS fea_hold_recovery: 30 passed** (release run, lock judged, every earlier release passing in it) | r33 |
| Codewords tallied at line rate | 100% | 100% | r33 (bench) |
| Trigger latency from a codeword's last bit at the pins | 24 ns | 14.5 ns | r33 (bench) |
| Setup and hold, func and shift, SS/TT/FF, extracted, 5% OCV | 0 | setup +6.3 ps (core_clk, SS), hold +5.3 ps (rxclk_b, FF) | r33 |
| core_clk skew and insertion over every sink, SS | 80 ps, 350 ps | 56.3 ps, 275.0 to 331.3 ps | r33, clock report |
| rxclk_a and rxclk_b skew and insertion, SS | 80 ps, 350 ps | 28.8 ps and 199.0 ps (A), 36.6 ps and 199.6 ps (B) | r33, clock report |
| Per-lane capture skew, SS and FF | 50 ps | 24.7 to 32.2 ps at SS, 16.2 to 21.4 ps at FF (`doc/capture_table_hold_recovery.rst`) | r33, capture skew |
| SLVT share | 32% | 20.5% | r33, layout report |
| Static IR drop per rail | 2% (14 mV) | VDD 0.66% (4.61 mV) at 90.02 mW (sign-off); own grid analysis 1.25% and 1.43% at 151.0 mW | r33 |
| Output port edges into 10 fF, SS/TT/FF | 100 ps | worst 76.1 ps (`rec_data[105]`) | r33 |
| Hold cells on scan links (release 1.5) | at most half of release 1.4's 6,738 | 35; 5,155 hold cells in all, from 11,275 | r33, `make hold-recovery-census` |
| Sign-off power at the workload (release 1.5) | under release 1.4's 90.264 mW | 90.020 mW | r33 |
| Flush edge of a quad reset with either synchronizer a cycle late (`make sync-jitter`) | exact, as the interface gives it | 752 of 752 runs pass on release 1.4's RTL, which release 1.5 keeps | r29 |
| Formal proof of the flag FIFO, every synchronizer free to resolve one edge late (`make fifo-proof`) | all eight properties proved | 8 of 8 by k-induction over 32 steps in 102 s, and all five covered cases reached, at `d2ee299` | r31 |
| Records dropped at a close after a FIFO overflow (`make trace-drop`) | exact, as the interface gives it | `test=core_stop` 200 of 200 seeds on both RTLs, 5 drops counted; an uncounted drop rejected | r32 |
| Hand-off views | built and checked | models within 0.12 ps of the flat block; LEF equal to release 1.1's; scan DEF of the chains | r33, views check |
| Cells | about 50,000 | 85,457 placed and routed (open, see below) | r33, layout report |

## What is closed and open

Closed:
- Specification, interface, integration notes, review table and release
  notes, in `doc/`.
- Reference model, RTL and top-level testbench (twelve runs, the most
  that sign-off takes; the `lock` run goes on with `test=dead_lane` and
  the `core_stop` run with `test=core_stop_join`). The bench
  passed on release 1.5's RTL and, through sign-off's gate-level
  simulation, on both of its netlists. Coverage and mutants run in CI.
- RTL of release 1.6: `rtl/` holds release 1.4's flush edge and the two
  fixes. `test=dead_lane` and `test=core_stop_join` fail on release 1.5's
  RTL and pass on `rtl/` (run r34), and `make defect-tests-fails` shows
  them failing again with each defect put back. `make sync-jitter` passes
  792 of 792 runs on `rtl/` (run r34).
- Scan with 24 chains, each in one domain and on one edge, shifted clean on
  the final netlist (`make scan-shift`).
- Sign-off of releases 1.1 to 1.5, each with SIGNOFF PASS in a release
  run. Release 1.5's release run (r33) is one `make signoff` in run r29's
  build folder, which passed every release on the way.
- Hold cell recovery (release 1.5, run r33). The census of release 1.4's
  11,275 hold cells by the path each pads, with the parts of each hold
  requirement, is in the run record; the scan chains are ordered by clock
  leaf, 6,156 hold cells are removed, and the repair on the step's own
  extraction keeps 5 ps where the flow kept 15 ps, since the two
  extractions agree at every register endpoint.
- Slew. Every cell pin is within the slew stage's 280 ps at SS, TT and FF
  since release 1.3, and every output port switches within 100 ps into
  10 fF since release 1.2.
- The project's own layout scripts pass on every database of releases
  1.1 to 1.5 (run r33).
- Hand-off views (GDS, netlist, LEF, SPEF, Liberty models at SS, TT and FF,
  SDC for both modes), built and checked by `make views-check`. The LEF is
  unchanged since release 1.1. Release 1.5's views add a scan DEF of its
  chains (`make hold-recovery-chains`).
- Spare cells for metal-only fixes (release 1.5: 52 clusters), described
  in the integration notes ("Spare cells").
- Synchronizer resolution: `make sync-jitter` runs every test of the bench
  with synchronizers that resolve a cycle late at random, and sweeps the
  flush edge over offsets, phases and seeds. It fails on release 1.3's RTL
  and passes on release 1.4's (run r28) and on `rtl/` (run r34). `make fifo-resets` drives the
  FIFO alone through random quad and core resets.
- Formal proof of the flag FIFO (`make fifo-proof`): k-induction over 32
  steps proves all its properties on `rtl/`'s FIFO, with every
  synchronizer free to resolve a change one edge late, and cover
  statements show that its environment reaches the cases the properties
  speak of. A second proof lets the core clock stop and proves that the
  word after a loss, and only that word, carries the loss mark (run r34,
  8 min 2 s on 4 cores; release 1.4's FIFO in 102 s in run r31). That
  proof leaves out a stop while a reset pin is low or close to a reset
  (the run record lists what). It
  rejects release 1.3's FIFO, the fix's first form and a FIFO that never
  marks a loss (`make fifo-proof-fails`). It also holds with the resets'
  minimum low time cut from 16 edges to 14, and fails at 12 (`make
  fifo-proof-margin`, review row F5).
- Records dropped at a close after a flag FIFO overflow: the interface
  now gives which records are dropped and that each is counted, and the
  bench checks the stream and DROPPED exactly. `make trace-drop` passes
  `test=core_stop` at seeds 1 to 200 on `rtl/`,
  and `make trace-drop-fails` shows the bench rejecting a trace that drops
  a record without counting it (run r32). The interface's omission is an
  erratum of releases 1.1 to 1.4 in the release notes.

Open:
- Release 1.6 is not signed off. Run r34 laid it out to GDS, and its
  recorded sign-off (at `f1c7591`) ended `SIGNOFF FAIL fea_dead_lane:
  27 passed; failed: goals`: the die was 201.744 x 156.060 um (31,484
  um2) against the frozen 31,058 um2, because the floorplan stage sized
  the core from release 1.6's larger synthesis (review row Z5). Every
  other check passed, gate-level simulation among them, so `dead_lane`
  and `core_stop_join` pass on release 1.6's synthesis netlist and on run
  r34's final netlist. The floorplan stage now takes the frozen core and
  receive strip, and the floorplan check requires them (`make
  outline-check-fails`), with a fill of 47% to 50% at the floorplan
  (49.4% for release 1.6). Run r35 lays the block out again from the
  floorplan at `544b5a7` with `THREADS=14`, from the clock tree stage at
  `556fddf` after a fix to the scan order's buffer removal. It reached
  detailed routing with 0 markers inside the frozen outline (global
  route: overflow 0, core_clk setup -8.5 ps at one endpoint, left to the
  closing rounds) and had started the first closing round when work
  stopped (`runs/r35_relayout.rst`). Until release 1.6 is signed off,
  the targets table above is release 1.5's.
- Run r34's slew stage left one scan-enable net (`net9950`) at 285.5 ps
  at FF, under the libraries' 320 ps but over the slew stage's own 280 ps
  threshold, which releases 1.3 to 1.5 met everywhere. The stage splits
  each slow net once and does not check again.
- In release 1.6 the flow's 15 ps hold margin follows the leaf order
  directly, so the clock tree stage padded about 2,487 scan links where
  release 1.5's repair at 5 ps on routed wires left 35 (review row Z2).
  On run r34's final database `make hold-census` counted 3,388 hold cells
  on scan links among 7,910 in all.
- Release 1.5's frozen check with the exception narrowed to the hold
  repair's cells (hold followed by a digit) has not been run. Release
  1.5's database comes only from the ECO chain of `7711c38`, about seven
  hours from an empty build folder (run r29), and it was not rebuilt.
  The exception was `*hold*`, which also matched the flag FIFOs'
  `wr_hold_q` and `rd_hold_q` flops and their hold synchronizers, so
  release 1.5's `cells_moved 0` does not show that those cells stayed.
- A ring reset can lose a domain's reload: a domain that took a request
  and stopped its clock answers it after the ring reset, and that answer
  is taken for the reload, so the domain keeps its earlier configuration
  while RING_STATUS shows it loaded. This was found by working the ring
  reset through the RTL and shown in a simulation outside the bench. The
  interface and the release notes state it; the design is unchanged.
- Hold cells on functional paths. Release 1.5 keeps 1,440 hold cells on
  functional paths through logic, 578 more than release 1.4 because the
  cells that a scan link shared with functional loads stayed. Only 317 of
  them guard a path that would miss sign-off's bar; the rest were put in
  by the flow's 15 ps margin and could go in a later recovery step.
- The own grid analysis (`make ir`) propagates activity without vectors
  and leaves `scan_en` free, so its power follows the scan paths: it read
  151.0 mW on release 1.5 against 115.0 mW on release 1.4 (1.43% drop on
  VSS, within 2%), while sign-off's power at the workload fell from
  90.264 to 90.020 mW. The script was left as it is.
- DRT-1231. A detailed route that keeps the wires can stop at a scan flop's
  SE pin that the ECO never touched. The cause inside the router is not
  known, so the ECO steps route in sessions of their own and retry with
  that pin's net unrouted too. Neither release 1.4's step nor release
  1.5's two routes met it.
- The flow's own 1 ns bound on the test inputs, which no sign-off mode
  times, is missed by about 91 ps (release 1.5: -90.9 ps at 675
  endpoints, run r33). The test inputs settle 1,021.6 ps after a change at
  SS in release 1.5, and the integration notes ask for one shift period
  between a change and the next clock edge.
- The cell count (88,601 routed in release 1.1, 91,551 with the spare
  cells in release 1.4, 85,457 in release 1.5) is 71% over the planned
  50,000, with `NUM_ORDERINGS` at the lower
  end of its range (`runs/r05_orderings.rst`).
- Mutants 17 and 104 survive. The reason no pin tells them apart is given
  in `runs/r16_mutants.rst`.

## Test command

    make ci

CI (`.ci/run`) runs this command. It runs the bench, coverage and mutants
(`signoff run signoff/fea_dead_lane.toml --only
lock,design,bench,coverage,mutants`), synthesis and the flow through
detailed placement with its checks, and `signoff run --early` on the
placed database. It runs the floorplan check with its failing cases (a
rotated bank, a flop outside its fence, a moved tap cell, a die grown past the frozen outline, a floorplan
filled past 50%), the
four-state simulation with its failing case, and shows the Liberty edge
reader and the hold census reader rejecting bad inputs. It runs the FIFO
reset bench and a short `make sync-jitter` of every bench test with
their failing cases, shows `test=dead_lane` and `test=core_stop_join`
failing on the two defects put back into a copy of `rtl/` (`make
defect-tests-fails`), stops the core clock at 200 seeds and checks every
record dropped at a close (`make trace-drop`, `make trace-drop-fails`),
and ends with the formal proof of the flag FIFO and its failing cases
(`make fifo-proof`, `make fifo-proof-fails`).

`make place` builds through detailed placement, `make final` through GDS,
and `make ir` runs the grid analysis. `make signoff` builds the design
from a clean checkout to GDS and runs `signoff run
signoff/fea_dead_lane.toml` with the project's own scripts beside it:
the floorplan check on the placed and final databases, scan shift, clock
report, capture skew, layout report, hand-off views with their check and
the output edges in the models, IR drop, output edges on the extracted
wires, the test inputs' settle time and the scan DEF, each into a log
under `build/flow/logs/signoff`, and then the hold cell census on the
sign-off run's parasitics. Add `SIGNOFF_FLAGS=--record` to write
`runs/signoff.csv`, or `SIGNOFF_FLAGS=--release` for a release run, and
name the run with `RUN=`. `build/` may be a link to a cache folder, and
every stage is rebuilt when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`)
for synthesis, OpenROAD, Yosys, SymbiYosys with ABC and Yices, Verilator, Icarus
Verilog and KLayout, with the ASAP7 kit as installed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fea` |
| `sram/`, `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages |
| `eco/` | the ECO chain of releases 1.2 to 1.5, run at `7711c38`: `port_slew/` (1.2), `spares/` and `metal_slew/` (1.3), `flush_edge/` (1.4, with its RTL patch), `hold_recovery/` (1.5). The build still uses `eco/eco.tcl`, `eco/settle.tcl`, `eco/port_slew/measure.tcl`, `edges.tcl` and `lib_edges.py`, and `eco/hold_recovery/chains.tcl`, `census.tcl` and `census_table.py` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, one for each release and ECO step, all including `fea.design.toml`, and the specification's locked limits |
| `doc/` | specification, interface, integration notes, review table, capture tables, release notes |
| `runs/` | table of runs and a record of each deciding run |
| `tests/` | test inputs, the four-state check, `sync_jitter/` (synchronizer resolution model), `fifo_resets/` (reset bench of the flag FIFO) and `fifo_proof/` (formal proof of the flag FIFO) |
