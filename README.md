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

![routed layout](runs/r37_routed.png)

Release 1.6's database (run r37). The receive strip with the eight lane
capture regions is on the west edge, the feedthrough rank in its band
along the north edge, the histogram banks north and south, and the trace
and codeword SRAMs in the east column.

## Releases

**Release 1.6** is the current signed-off release: `SIGNOFF PASS
fea_dead_lane: 28 passed` in run r37's release run, `make signoff
SIGNOFF_FLAGS=--release RUN=r37` at `5845645`, with every own script
passing (`runs/r37_se_tree.rst`). It is a new layout from synthesis of
`rtl/` (run r36, `runs/r36_release16.rst`), whose scan-enable
distribution run r37 built again as a balanced tree. `rtl/` holds release
1.4's flush edge and two fixes:
- A lane held at zero no longer locks. The all-zero state is the lock-up
  state of both generators, and no word checked from it counts towards
  lock (*Interface of the FEA block*, "PRBS checking").
- A pair joined across words lost in a full flag FIFO is no longer
  tallied, also when the number of lost words is a multiple of 17. The
  first word written after a loss carries a mark, and the tally starts a
  new run there.

Both were errors of releases 1.1 to 1.5 (release notes, "Errata"). The
flow does in its own stages what the ECOs of releases 1.2 to 1.5 did on
routed databases: a last buffer at each far output pin
(`flow/3_ports.tcl`), the scan chains dealt out by clock leaf before hold
repair (`flow/scan_order.tcl`), the spare clusters before global routing
(`flow/4_spares.tcl`), and hold repair at 5 ps. Its closing rounds route
only the nets that they change, the slew stage looks again after each
split, a tie stage lets one tie cell serve up to four near loads, and a
last stage builds the scan-enable distribution again as a balanced tree
of buffers (`flow/6_se_tree.tcl`).
The die and core are the frozen outline, and the pins are placed on it
by the floorplan's rules (not compared with release 1.1's LEF). The sign-off
configuration is `signoff/fea_dead_lane.toml`, with goals that keep
release 1.5's cells, cell area and power apart from what the two fixes
add (1,894 cells and 174.1 um2, the difference of the two RTLs'
syntheses with the same settings).

**Release 1.5** (run r33, `signoff/fea_hold_recovery.toml`) and the
releases before it are ECOs on release 1.1's layout. That chain and its
scripts (`eco/*.mk` and the step scripts under `eco/`) run at commit
`7711c38`. They are kept in the tree, outside the build and CI.

The figures below are release 1.6's and come from run r37: its recorded
run at `2a7e07e` and its release run at `5845645`, on the same
database. Release 1.5's figures (run r33) stand beside them where release
1.6 is bound to keep them. The FIFO proof's figures come from run r34,
and the dropped-record check's from run r32. Power, IR drop and paths
through the SRAMs rest on typical-only SRAM views and are estimates.

| Target | Limit | Release 1.6 (run r37) | Release 1.5 (run r33) |
|---|---|---|---|
| Sign-off, `signoff/fea_dead_lane.toml` | SIGNOFF PASS | **SIGNOFF PASS fea_dead_lane: 28 passed** (release run at `5845645`; recorded run at `2a7e07e`: 27 passed; the lock is not applicable in either, since the checkout had no lock beside it, and `signoff lock` in the project gave LOCK PASS) | SIGNOFF PASS fea_hold_recovery: 30 passed |
| Codewords tallied at line rate | 100% | 100% | 100% |
| Trigger latency from a codeword's last bit at the pins | 24 ns | 14.5 ns | 14.5 ns |
| Setup and hold, func and shift, SS/TT/FF, extracted, 5% OCV | 0 | setup +13.0 ps (core_clk, SS), hold +1.6 ps (feedthrough inputs, FF) | +6.3 ps, +5.3 ps |
| core_clk skew and insertion over every sink, SS | 80 ps, 350 ps | 67.5 ps, 253.8 to 321.3 ps | 56.3 ps, 275.0 to 331.3 ps |
| rxclk_a and rxclk_b skew and insertion, SS | 80 ps, 350 ps | 31.9 ps and 193.6 ps (A), 34.0 ps and 202.8 ps (B) | 28.8 ps and 199.0 ps (A), 36.6 ps and 199.6 ps (B) |
| Per-lane capture skew, SS and FF | 50 ps | 27.1 to 43.7 ps at SS, 17.3 to 23.7 ps at FF (`doc/capture_table.rst`) | 24.7 to 32.2 ps, 16.2 to 21.4 ps |
| SLVT share | 32% | 19.5% | 20.5% |
| Static IR drop per rail | 2% (14 mV) | 0.60% (4.20 mV) at 89.55 mW (sign-off); own grid analysis 0.69% and 1.03% at 113.0 mW | 0.66% at 90.02 mW |
| Output port edges into 10 fF, SS/TT/FF | 100 ps | 0 ports over 100 ps | worst 76.1 ps |
| Placed cells | release 1.5's plus the fixes' 1,894 (goal 87,351) | 86,551 | 85,457 |
| Cell area | release 1.5's plus the fixes' 174.1 um2 (goal 12,546 um2) | 12,400.3 um2 | 12,372 um2 |
| Sign-off power at the workload | release 1.5's (goal 90.02 mW) | 89.55 mW | 90.020 mW |
| Hold cells on scan links | at most 3,369 | 41; 4,210 hold cells in all | 35; 5,155 in all |
| Cell pins over the slew stage's 280 ps, SS/TT/FF | 0 | 0 | 0 |
| Test inputs' settle time at SS (the flow's own 1 ns bound) | release 1.5's 1,021.6 ps | 422.1 ps; the 1 ns bound met at every endpoint | 1,021.6 ps; the bound missed at 675 endpoints |
| Flush edge of a quad reset with either synchronizer a cycle late (`make sync-jitter`) | exact, as the interface gives it | 792 of 792 runs pass on `rtl/` (run r34) | 752 of 752 |
| Formal proof of the flag FIFO (`make fifo-proof`) | all properties proved | both k-induction tasks pass on `rtl/`, the stopped-clock task in 8 min 2 s on 4 cores (run r34) | 8 of 8 in 102 s (run r31) |
| Records dropped at a close after a FIFO overflow (`make trace-drop`) | exact, as the interface gives it | `test=core_stop` 200 of 200 seeds, 5 drops counted (run r32; in CI since) | same |
| Hand-off views | built and checked | models within 0.12 ps of the flat block at SS, TT and FF; LEF size, pins and supplies equal to the database; scan DEF of the chains | models within 0.12 ps of the flat block |
| Cells | about 50,000 | 86,551 placed and routed (open, see below) | 85,457 |

## What is closed and open

Closed:
- Specification, interface, integration notes, review table and release
  notes, in `doc/`.
- Reference model, RTL and top-level testbench (twelve runs, the most
  that sign-off takes; the `lock` run goes on with `test=dead_lane` and
  the `core_stop` run with `test=core_stop_join`). The bench passed on
  `rtl/` and, through sign-off's gate-level simulation (24 of 24), on
  release 1.6's synthesis and final netlists (run r37). Coverage and
  mutants run in CI.
- RTL of release 1.6: `rtl/` holds release 1.4's flush edge and the two
  fixes. `test=dead_lane` and `test=core_stop_join` fail on release 1.5's
  RTL and pass on `rtl/` (run r34), and `make defect-tests-fails` shows
  them failing again with each defect put back. `make sync-jitter` passes
  792 of 792 runs on `rtl/` (run r34).
- Release 1.6, a new layout from synthesis (run r36) with its
  scan-enable distribution built again as a tree (run r37): SIGNOFF PASS
  in its recorded run and in its release run, with every own script
  passing in the release run, inside the frozen outline. It keeps
  release 1.5's placed cells, cell area, power, hold cells on scan links,
  slew and the test inputs' settle time within the bounds in the table
  above.
- Test inputs' settle time. The placement stages' design repair buffers
  `scan_en` as chains, each buffer driving flops and the next buffer.
  The stage `6_se_tree` takes those buffers off and builds a tree over
  the sinks, split by count along the longer side of their box (341
  buffers on five levels over 13,827 sinks in release 1.6), and stops if
  any test-input path misses the flow's 1 ns bound or a tree pin is over
  280 ps. Release 1.6's test inputs settle 422.1 ps after a change at SS,
  and no endpoint misses the bound (run r37).
- Scan with 24 chains, each in one domain and on one edge, dealt out by
  clock leaf, shifted clean on the final netlist (`make scan-shift`),
  with a scan DEF of the chains in the views (`make scan-def`).
- Sign-off of releases 1.1 to 1.5, each with SIGNOFF PASS in a release
  run (release 1.5: run r33, in run r29's build folder).
- Hold cells. The flow's hold repair keeps 5 ps above the specification's
  uncertainty and OCV, and its closing rounds repair hold on the
  extracted routed wires and route only the nets that they change.
  Release 1.6 has 41 hold cells on scan links and 4,210 in all (release
  1.4: 6,738 and 11,275; release 1.5: 35 and 5,155).
- Slew. Every cell pin is within the slew stage's 280 ps at SS, TT and FF
  since release 1.3, and every output port switches within 100 ps into
  10 fF since release 1.2. The slew stage now looks again after each
  split (one net split in run r36).
- The project's own layout scripts pass on release 1.6's database (run
  r37's release run) and on every database of releases 1.1 to 1.5 (run
  r33).
- Hand-off views (GDS, netlist, LEF, SPEF, Liberty models at SS, TT and FF,
  SDC for both modes, scan DEF), built and checked by `make views-check`.
  The die and core are the frozen outline; release 1.6's LEF was checked
  against its own database and not compared with release 1.1's.
- Spare cells for metal-only fixes (release 1.6: 52 clusters, 870 cells),
  described in the integration notes ("Spare cells").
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
- Hold at FF is +1.6 ps in release 1.6 (at the feedthrough rank's inputs,
  `tx_in_data[385]`), where the flow's own timing of `6_final` reads
  +5.4 ps on that path. It meets sign-off's bar, which already holds the
  10 ps uncertainty and 5% OCV. The gap comes from the flow reading the
  constraints before the extracted wires: the port budgets' reference
  register (`at_mean_arrival`) is then chosen on clock latencies without
  wires. Read again once the wires are in, the flow picks another
  register and times that path at +0.6 ps on its own extraction (`make
  port-reference`, run r37). Reading the constraints after the wires
  changes `flow/fea.tcl`, which every stage reads, so it waits for the
  next layout; until then the flow's hold repair at the ports works
  against the earlier reference.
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
- Hold cells on functional paths. Release 1.6 keeps 1,023 hold cells on
  functional paths through logic; 269 of them guard a path that would
  miss sign-off's bar without them (hold cell census, run r37).
- The own grid analysis (`make ir`) propagates activity without vectors
  and leaves `scan_en` free, so its power follows the scan paths (113.0
  mW on release 1.6 against sign-off's 89.55 mW at the workload). The
  script was left as it is.
- DRT-1231. A detailed route that keeps the wires can stop at a pin
  that the change never touched. The cause inside the
  router is not known. The closing rounds, the slew stage and the tie
  stage route in sessions of their own and retry with that pin's net
  unrouted too; run r36's first closing round needed three routes (three
  scan-enable nets), and run r37's tree stage three routes (at a flag
  FIFO flop's D and a feedthrough flop's D).
- The cell count (86,551 placed and routed in release 1.6) is 73% over
  the planned 50,000, with `NUM_ORDERINGS` at the lower end of its range
  (`runs/r05_orderings.rst`).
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
and `make ir` runs the grid analysis. On a routed build, `make
se-tree-check-fails` shows the scan-enable tree stage's check rejecting
the chains that the stage replaces (run r37), and `make port-reference`
reports hold at the feedthrough inputs with the port budgets' reference
register chosen before and after the extracted wires. `make signoff` builds the design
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
