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

![routed layout](runs/r28_routed.png)

Release 1.4's database (run r28). The receive strip with the eight lane
capture regions is on the west edge, the feedthrough rank in its band
along the north edge, the histogram banks north and south, and the trace
and codeword SRAMs in the east column.

## Releases

**Release 1.4** is the current release, signed off in a release run:
`SIGNOFF PASS fea_flush_edge: 29 passed` in run r29, a `make signoff
SIGNOFF_FLAGS=--release` of an empty build folder at `73ccf2d`. That run
rebuilt release 1.1 from synthesis and every ECO step after it, with no
step by hand, and gave SIGNOFF PASS for releases 1.1 to 1.3 and the spare
step as well, with every own script passing (`runs/r29_clean_rebuild.rst`).

Release 1.4 is a functional ECO on release 1.3 that makes the flush edge
of a quad reset exact for every resolution of the flag FIFOs'
synchronizers (*Interface of the FEA block*, "Resets"). In releases 1.1
to 1.3 the last word's write pointer and the write reset cross to the
core through separate synchronizers, which can resolve a cycle apart in
silicon. The fix (`eco/flush_edge/rtl.patch`, applied by make to a copy
of `rtl/`) takes no word at the edge where the write reset starts and
lets the reset cross one edge later, so the core reads every word
written. The ECO makes the same change on release 1.3's database in
metal only, from eight spare cells (`eco/flush_edge/`, record
`runs/r28_flush_edge_eco.rst`). Releases 1.1 to 1.3, their tables and
the erratum are in the *Release notes* (`doc/releases.rst`).

The figures below come from the release run r29 at `73ccf2d`, and equal
those of the recorded run r28, except the FIFO proof's, which come from
run r31 at `d2ee299`. Power, IR drop and paths through the SRAMs
rest on typical-only SRAM views and are estimates. The ECO's own figures
(frozen items, rerouted nets, equivalence) are in the release notes.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off of release 1.4, `signoff/fea_flush_edge.toml` | SIGNOFF PASS | **SIGNOFF PASS fea_flush_edge: 29 passed** (release run from an empty build folder) | r29 |
| Codewords tallied at line rate | 100% | 100% | r29 (bench) |
| Trigger latency from a codeword's last bit at the pins | 24 ns | 14.5 ns | r29 (bench) |
| Setup and hold, func and shift, SS/TT/FF, extracted, 5% OCV | 0 | setup +9.3 ps (core_clk, SS), hold +10.6 ps (core_clk, FF) | r29 |
| core_clk skew and insertion over every sink, SS | 80 ps, 350 ps | 52.2 ps, 275.2 to 327.4 ps | r29, clock report |
| rxclk_a and rxclk_b skew and insertion, SS | 80 ps, 350 ps | 29.3 ps and 197.7 ps (A), 37.1 ps and 197.9 ps (B) | r29, clock report |
| Per-lane capture skew, SS and FF | 50 ps | 24.9 to 32.3 ps at SS, 16.2 to 21.8 ps at FF (`doc/capture_table_flush_edge.rst`) | r29, capture skew |
| SLVT share | 32% | 19.1% | r29, layout report |
| Static IR drop per rail | 2% (14 mV) | VDD 0.62% (4.37 mV), VSS 0.60% (4.20 mV) at 90.26 mW (sign-off); own grid analysis 0.69% and 1.03% at 115.0 mW | r29 |
| Output port edges into 10 fF, SS/TT/FF | 100 ps | worst 76.0 ps (`rec_data[105]`) | r29 |
| Flush edge of a quad reset with either synchronizer a cycle late (`make sync-jitter`) | exact, as the interface gives it | 752 of 752 runs pass; release 1.3's RTL fails 27 of 256 (`make sync-jitter-fails`, r28) | r29 |
| Formal proof of the flag FIFO, every synchronizer free to resolve one edge late (`make fifo-proof`) | all eight properties proved | 8 of 8 by k-induction over 32 steps in 102 s, and all five covered cases reached, at `d2ee299` | r31 |
| Hand-off views | built and checked | models within 0.13 ps of the flat block; LEF equal to release 1.1's | r29, views check |
| Cells | about 50,000 | 91,551 placed and routed (open, see below) | r29, layout report |

## What is closed and open

Closed:
- Specification, interface, integration notes, review table and release
  notes, in `doc/`.
- Reference model, RTL and top-level testbench (twelve runs). The bench
  passes on the RTL and, through sign-off's gate-level simulation, on both
  netlists. Coverage and mutants run in CI.
- RTL freeze at the content of `f580f48`. Release 1.4's change is a patch
  to a copy (`eco/flush_edge/rtl.patch`), and `rtl/` stays release 1.1's.
- Scan with 24 chains, each in one domain and on one edge, shifted clean on
  the final netlist (`make scan-shift`).
- Sign-off of releases 1.1 to 1.4, each with SIGNOFF PASS in a release
  run. Release 1.4's release run (r29) is one `make signoff` of an empty
  build folder, which passed every release on the way.
- Slew. Every cell pin is within the slew stage's 280 ps at SS, TT and FF
  since release 1.3, and every output port switches within 100 ps into
  10 fF since release 1.2.
- The project's own layout scripts pass on the main flow's database and
  on every ECO database.
- Hand-off views (GDS, netlist, LEF, SPEF, Liberty models at SS, TT and FF,
  SDC for both modes), built and checked by `make views-check`. The LEF is
  unchanged since release 1.1.
- 52 clusters of spare cells for metal-only fixes, described in the
  integration notes ("Spare cells").
- Synchronizer resolution: `make sync-jitter` runs every test of the bench
  with synchronizers that resolve a cycle late at random, and sweeps the
  flush edge over offsets, phases and seeds. It fails on release 1.3's RTL
  and passes on release 1.4's (run r28). `make fifo-resets` drives the
  FIFO alone through random quad and core resets.
- Formal proof of the flag FIFO (`make fifo-proof`, run r31): k-induction
  over 32 steps proves all eight of its properties on release 1.4's FIFO
  in 102 s, with every synchronizer free to resolve a change one edge
  late, and cover statements show that its environment reaches the cases
  the properties speak of. It rejects release 1.3's FIFO and the fix's
  first form (`make fifo-proof-fails`). It also holds with the resets'
  minimum low time cut from 16 edges to 14, and fails at 12 (`make
  fifo-proof-margin`, review row F5).
- Records dropped at a close after a flag FIFO overflow: the interface
  now gives which records are dropped and that each is counted, and the
  bench checks the stream and DROPPED exactly. `make trace-drop` passes
  `test=core_stop` at seeds 1 to 200 on `rtl/` and on release 1.4's copy,
  and `make trace-drop-fails` shows the bench rejecting a trace that drops
  a record without counting it (run r32). The interface's omission is an
  erratum of releases 1.1 to 1.4 in the release notes.

Open:
- Release 1.5, the hold cell recovery ECO on release 1.4
  (`eco/hold_recovery/`, `signoff/fea_hold_recovery.toml`, record
  `runs/r33_hold_recovery.rst`), passed its recorded sign-off run
  (`SIGNOFF PASS fea_hold_recovery: 29 passed`, run r33 at `78e9b87`),
  with 6,156 hold cells removed and 62 cells added. Its release run, a
  `make signoff SIGNOFF_FLAGS=--release` that passes every release, has
  not been made yet, so release 1.4 stays the current release.
- DRT-1231. A detailed route that keeps the wires can stop at a scan flop's
  SE pin that the ECO never touched. The cause inside the router is not
  known, so the ECO steps route in sessions of their own and retry with
  that pin's net unrouted too. Release 1.4's step did not meet it.
- The flow's own 1 ns bound on the test inputs, which no sign-off mode
  times, is missed by about 92 ps (release 1.4: -92.4 ps at 691
  endpoints, run r29). The test inputs settle 1,023.2 ps after a change at SS
  in release 1.4, and the integration notes ask for one shift period
  between a change and the next clock edge.
- The cell count (88,601 routed in release 1.1, 91,551 with the spare
  cells) is 77% over the planned 50,000, with `NUM_ORDERINGS` at the lower
  end of its range (`runs/r05_orderings.rst`).
- Mutants 17 and 104 survive. The reason no pin tells them apart is given
  in `runs/r16_mutants.rst`.

## Test command

    make ci

CI (`.ci/run`) runs this command. It runs the bench, coverage and mutants
(`signoff run signoff/fea.toml --only lock,design,bench,coverage,mutants`),
synthesis and the flow through detailed placement with its checks, and
`signoff run --early` on the placed database. It also runs the floorplan
check and the four-state simulation, each with its failing cases, reads
the ECOs' sign-off configurations, and shows the port slew ECO's Liberty
edge reader failing on a model without transition tables. For release
1.4 it runs the bench on the patched copy through sign-off, a short
`make sync-jitter` on it, `make sync-jitter-fails` (the script rejecting
release 1.3's FIFO), and the FIFO reset bench with its failing case
(`make flush-edge-ci`). For release 1.5 it reads the hold recovery
configuration and shows the census table's reader rejecting a line that
it cannot parse (`make hold-recovery-ci`). It then stops the core clock at 200 seeds on
both RTLs and checks every record dropped at a close (`make trace-drop`),
and shows the bench rejecting a drop that is not counted (`make
trace-drop-fails`). It ends with the formal proof of the flag FIFO
(`make fifo-proof`) and the proof rejecting release 1.3's FIFO and the
fix's first form (`make fifo-proof-fails`).

`make place` builds through detailed placement, `make final` through GDS,
and `make ir` runs the grid analysis. `make signoff` rebuilds the design
from a clean checkout to GDS and then builds the ECO databases one after
another: release 1.2 (`make eco-port-slew`), the spare step and release
1.3 (`make eco-spares`, `make eco-metal-slew`), release 1.4 (`make
eco-flush-edge`) and release 1.5 (`make eco-hold-recovery`). Each
release's sign-off run starts as soon as its database is written, beside
the next step, with the project's own layout scripts and the hand-off
views, for release 1.4 the settle time and `make sync-jitter`, and for
release 1.5 the settle time, the scan DEF and the hold cell census of
releases 1.4 and 1.5. `SIGNOFF_PARTS_AT_ONCE` holds how many releases'
parts run at once (2 keeps a run of `SIGNOFF_CORES=6` within 48 GB). Each part writes its own log under
`build/flow/logs/signoff`, and the logs are printed in order at the end.
Add `SIGNOFF_FLAGS=--record` to write `runs/signoff.csv`, or
`SIGNOFF_FLAGS=--release` for a release run, and name the run with
`RUN=`. `build/` may be a link to a cache folder, and every stage is
rebuilt when the content of its inputs changes.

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
| `eco/` | ECOs on a released database: `port_slew/` (release 1.2), `spares/` and `metal_slew/` (release 1.3), `flush_edge/` (release 1.4, with its RTL patch) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, one for each release and ECO step, all including `fea.design.toml`, and the specification's locked limits |
| `doc/` | specification, interface, integration notes, review table, capture tables, release notes |
| `runs/` | table of runs and a record of each deciding run |
| `tests/` | test inputs, the four-state check, `sync_jitter/` (synchronizer resolution model), `fifo_resets/` (reset bench of the flag FIFO) and `fifo_proof/` (formal proof of the flag FIFO) |
