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

![placed layout](runs/r07_placement.png)

The placed design (run r07): receive strip with the eight lane capture
regions on the west edge, the feedthrough rank along the north edge,
the histogram banks north and south, and the trace and codeword SRAMs in
the east column.

## Targets and results

Figures come from the runs named, in `runs/`, on the RTL of commit `f580f48` (the RTL is unchanged since)
with NUM_ORDERINGS = 4, and the flow scripts of commit `1b7d9c0`.
Timing after global route uses estimated wire parasitics, not extracted
ones, and every figure rests on typical-only SRAM views, so all are
estimates until a whole sign-off run on the routed layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Codewords tallied at line rate | 100% | 100% | bench `test=workload` |
| Trigger latency from the last bit at the pins | 24 ns (RTL 20 ns) | 14.5 ns | bench `test=workload` |
| Setup at SS, placed, 5% OCV, scan in | within 5% of the period | core_clk +201 ps, rxclk_a +108 ps, rxclk_b +109 ps, ring_clk +4,325 ps | r07 |
| Setup at SS after global route | 0 | core_clk +2 ps, rxclk_a +210 ps, rxclk_b +220 ps; the flow's own 1 ns bound on `scan_en` misses by 17 ps at 40 SE pins | r10 |
| Hold at FF after global route | 0 | +6 ps | r10 |
| core_clk skew and insertion, SS | 80 ps, 350 ps | 65 ps, 262 to 327 ps | r08 |
| rxclk_a / rxclk_b skew and insertion, SS | 80 ps, 350 ps | 28 / 29 ps, up to 198 / 217 ps | r08 |
| Receive capture insertion, SS | near 190 ps | 187 ps mean, 198 ps max (A); 204 ps mean, 217 ps max (B) | r08 |
| Per-lane capture skew, SS and FF | 50 ps | missed: A0 to A3 86 to 101 ps and B1 51 ps at SS, A0 51 ps at FF | r08 |
| Global route overflow | 0 | 0 | r10 |
| Cells | about 50,000 (ceiling 150,000) | 71,113 synthesized, 87,391 after global route | r05, r10 |
| SLVT share | 32% | 19.9% | r10 |
| Static IR drop per rail | 2% (14 mV) | after the clock tree: VDD 0.70%, VSS 0.95% (flow's analysis, stated activity); placed before the tree: 2.24% and 2.76% at the clock port buffers | r06 |
| Utilization at floorplan | 48% | 48.1%, die 200.4 x 155.0 um | r07 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r09 |
| RTL coverage, lines and branches | 90% | 99.7%, 99.7% | signoff coverage |

## What is closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`),
  integration notes and the review table (`doc/design_review.rst`).
- Reference model and the full RTL; the top-level testbench passes all
  ten runs, and coverage and mutants run in CI.
- Constraints for `func` and `shift`; synthesis and the project's own
  stages through detailed placement, with the floorplan check, in CI.
- Scan: 24 chains, each in one domain and on one edge, shifted clean by
  the project's own simulation (`make scan-shift`).
- Clock trees within 80 ps of skew and 350 ps of insertion on every
  clock at both corners; global route with no overflow.

Open (the measured misses are also in `signoff/pending`):
- Per-lane capture skew misses 50 ps on five lanes, from unequal hold
  buffers on the pin paths of late capture flops.
- Static IR drop: within 2% after the clock tree by the flow's own
  analysis, but not yet measured by `signoff` on the routed layout.
- Detailed routing, the ECO stage, GDS and a whole sign-off run in both
  modes; gate-level simulation; RTL freeze.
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
`make place` builds through detailed placement, and `make ir` runs the
grid analysis. `build/` may be a link to a cache folder; every stage is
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
