r21: two full-reroute ECO rounds, the closing database
======================================================

The build folder of run r20 (a ``make signoff`` from a clean checkout of
``c3f40db`` with an empty build folder, 8 threads) was copied after its
detailed route, and ``make signoff`` went on from there in a clean
checkout of ``ea8eb05`` (8 threads). The stamps of every stage up to
``5_drt`` matched the checkout by content, so make rebuilt only
``6_eco``, ``6_eco2`` and ``6_final``. This is not a single ``make
signoff`` from an empty build folder: one such run (r22, a clean
checkout of ``ef21dfe`` fast-forwarded to ``ea8eb05`` before its ECO, the
only stages those commits change) was started beside it and stopped
during its detailed route at 19:59 to give r21 the cores; up to there
its floorplan, placement and tree databases were byte for byte those
of r20, its global route log equal but for run time, and its detailed
route's first iteration left the same 27,113 violations.

Once ``6_final.gds`` was written, the sign-off step of ``make signoff``
was stopped and its parts were run side by side by hand in the same
checkout: ``signoff run --only slack,electrical`` first (to bring
``signoff/pending`` up to date), then the whole ``signoff run
signoff/fea.toml -j 8 --record --release``, and beside it ``make
floorplan-check scan-shift clock-report capture-skew layout-report``,
``make views views-check`` and ``make ir`` with ``LAYOUT_STAGE=6_final``.

.. image:: r21_routed.png

Changes since r20 (flow/6_eco.tcl, flow/clock_slew.tcl)
-------------------------------------------------------

- **Routing after the repair.** r20's ECO routed only the nets of changed
  cells and stopped twice with DRT-1231 (``Pin ... does not have access
  point``) at scan-enable pins of untouched flops. With the changed cells'
  row neighbours unrouted as well, r21's first try stopped at the same
  pin (``u_quad_a/g_lane[2].u_rev/previous[43]$_DFF_P_/SE``) after 10
  minutes. The ECO now takes off every signal wire and routes the whole
  block on the global route's guides, as the routing stage does: 47 and
  43 minutes, 0 markers in each round.
- **Test inputs.** The first round of r20 counted 326 setup misses on
  the flow's own 1 ns bound on ``scan_en`` and ``test_mode``, which no
  sign-off mode times. The ECO now bounds them by the shift period (10
  ns) and reports when the last pin settles at SS: 982.1 ps before the
  ECO, 977.7 ps after round 1, 1,026.7 ps after round 2 (at
  ``u_quad_a/g_lane[0].u_cap/rise_q[1]$_DFF_P_/SE``). The final report of
  ``6_final``, which reads the 1 ns bound, shows it missed by up to 75 ps
  at 781 pins.
- **Clock-pin slew at TT.** Sign-off's clocks check failed r20's routed
  database on 62.0 ps at 8 flops of one BUFx8 leaf (limit 60 ps at TT). A
  TT session on the routed wires (``flow/clock_slew.tcl``) lists each
  clock buffer whose sinks see more than 55 ps; it takes the next size.
  Round 1: that leaf to BUFx12 (62.0 to 55.4 ps); round 2: to BUFx16f
  (52.8 ps worst over all 13,832 clock pins).

Stages
------

.. code-block:: text

   6_eco   [stage] before the ECO: 0 setup and 6 hold endpoints miss
           [stage] 786 loads share a tie cell
           [stage] 343 pins over their slew or capacitance limit
           [stage] lanes short of 8.0 ps of shift hold: none   (lowest lane A2, 21.5 ps at FF)
           [stage] 1569 cells new, resized or moved
           [stage] 87711 nets unrouted, routing the whole block on its guides
           [stage] detailed routing left 0 markers
           [stage] after the ECO: 0 setup and 7 hold endpoints miss          (73 minutes)
   6_eco2  [stage] 0 loads share a tie cell
           [stage] 1 pins over their slew or capacitance limit
           [stage] 1020 cells new, resized or moved
           [stage] detailed routing left 0 markers
           [stage] after the ECO: 0 setup and 3 hold endpoints miss          (67 minutes)
           [stage] shift hold at FF, lanes A0 to B3: 21.2 to 35.4 ps
   6_final [stage] core_clk  setup WNS 45.2 ps ... hold WNS fast -7.3 ps (3 failing)
           [stage] cells 87934, area 12526 um2, SLVT 19.9%, utilization 57.7%

Each full reroute moves hold by some ps in both directions: the first
round repaired every hold miss to a 15 ps margin on the routed wires of
``5_drt``, and 7 endpoints missed after its reroute; the second left 3,
all at bank 7's SRAM write data.

Sign-off
--------

.. code-block:: text

   (slack and electrical, before the whole run)
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row fea:electrical: remove the row
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.007348 ns, g_bank[7].u_bank/rd_data[30]$_DFF_P_/QN to
              g_bank[7].u_bank/u_ram/u_mem/wdata_in[30]; 3 of 28332 endpoints miss, by 0.0143 ns in all
         fail hold/shift/FF: the same path; 3 of 28356 endpoints miss
   figures: period_ns=1 setup_slack_ns=0.045167 hold_slack_ns=-0.007348

Every slew and capacitance limit is met, so the ``fea:electrical`` row
was removed before the whole run.

The whole run, ``signoff run signoff/fea.toml -j 10 --record`` (38
minutes; ``--record`` and ``--release`` in one run are refused, so the
release run was made after it):

.. code-block:: text

   PASS  placement, size, structure, design, grid, crossings, equiv, coverage,
         bench (17 of 17), macros, parasitics, electrical (13 of 13), corners,
         lvs, power, ir, gatesim (22 of 22), drc, routing, mutants, rtl,
         exceptions, clocks (28 of 28), constrained, sdc, goals
   OPEN  slack        34 of 36 items passed      (the three write-data endpoints above)
   N/A   lock (no lock beside this checkout), frozen, antenna, rebuilt, levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
         drc: the deck ran on 68 of the die's 336 windows; 75789 markers lie in
              15 rules that stock blocks break too, and are not judged
         ir: VDD worst 5.64 mV (0.81%), VSS 4.23 mV (0.60%) of 0.7 V
   figures: bench_codewords_tallied_pct=100 bench_trigger_latency_ns=14.514 synth_cells=72031
            die_area_um2=31057 core_area_um2=29541 cell_area_um2=12526 wire_length_um=6.2158e+05
            power_mw=88.242 period_ns=1 setup_slack_ns=0.045167 hold_slack_ns=-0.007348
   SIGNOFF OPEN fea (not signed off): 26 passed; open: slack; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults, record

The release run, ``signoff run signoff/fea.toml -j 14 --release``, on the
same database after the recorded run (40 minutes):

.. code-block:: text

   FAIL  slack        34 of 36 items passed      (the same three endpoints; open items fail under --release)
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL fea (not signed off): 27 passed; failed: slack; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults

Worst paths (sign-off's reports, both modes)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +45.2 ps, ``g_bank[1].u_bank/rd_data[3]`` into its SRAM (core_clk)
     - +20.3 ps
   * - TT
     - met
     - +10.3 ps
   * - FF
     - met
     - -7.3 ps, ``g_bank[7].u_bank/rd_data[30]`` into its SRAM's write data

The flow's own per-clock figures at ``6_final`` (SS setup, FF hold):
core_clk +45.2 / -7.3 ps, rxclk_a +166.3 / +10.4 ps, rxclk_b +145.0 /
+14.2 ps, ring_clk +4329 / +14.7 ps.

Project's own scripts on the final database
-------------------------------------------

.. code-block:: text

   CLOCK REPORT PASS
   SS  core_clk  5708 flops 18 SRAM  274.4 to 328.4 ps, skew 54.0   SRAM pins 278.5 to 327.2
   FF  core_clk                      161.4 to 203.9 ps, skew 42.5   SRAM pins 165.5 to 189.5
   SS  rxclk_a / rxclk_b             skew 28.6 / 37.3, capture insertion 198.5 / 196.9 (bound 257)
   TT  clock-pin slew                worst 52.6 (core_clk), 49.4, 52.8, 40.4 ps (limit 60)
   CAPTURE SKEW PASS                 per lane 24.6 to 33.0 ps at SS, 16.4 to 21.0 ps at FF (limit 50)
   LAYOUT REPORT PASS                87,934 cells, SLVT 19.9%, utilization 57.7%, die 31,057 um2
   SCAN SHIFT PASS: 24 chains
   floorplan check: all rules passed (floorplan and placed stages)

``make views`` built every view from this database (GDS, netlist, LEF,
SPEF and Liberty at SS, TT and FF, SDC for both modes) and regenerated
``doc/capture_table.rst``. ``make views-check``:

.. code-block:: text

   views check (layout): every rule passed
   FAIL: SS model agrees with the flat block (2314 input and 1163 output port edges; setup and hold
         within 1.0 ps, largest 0.00 ps; clock-to-output early by at most 20.0 ps, largest 31.36 ps)
   FAIL: TT ... largest 34.04 ps
   FAIL: FF ... largest 35.68 ps
   (the listed ports are all tx_out_data)

1,024 of the 1,187 output buffers drive more than 100 um of wire to their
pins (up to 153 um, the longest all ``tx_out_data``): the rank and its
output buffers sit in the north band, and the pins of ``tx_out_data`` are
far from it. The models leave that wire out, and the check's 20 ps
allowance was set for r14, whose longest such wire was 100 um. The
check is right to fail: the models are optimistic for the chip's setup
at ``tx_out_data``. The integration notes give the correction.

``make ir IR_STAGE=6_final`` (the flow's own grid analysis, with its own
activity): VDD worst 5.70 mV (0.81%), VSS 7.23 mV (1.03%) of 0.70 V at
113.0 mW.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r19 (r14 database)
     - r21
   * - Func setup, SS
     - -12.4 ps (rank)
     - -18.7 ps, 2 endpoints (rank)
     - +45.2 ps
   * - Func hold, FF
     - -1.5 ps (SRAM write data)
     - -14.6 ps, 2 endpoints (SRAM write data)
     - -7.3 ps, 3 endpoints (SRAM write data)
   * - Shift hold, FF
     - -19.3 ps, 131 quad A capture flops
     - 31 endpoints
     - -7.3 ps, the same 3 endpoints; every capture and scan input met
   * - Slew over 0.32 ns
     - up to 0.364 ns, 5 to 32 pins
     - 0.357 ns, 5 to 13 pins
     - none
   * - core_clk insertion and skew, SS
     - 369.8 ps insertion
     - 370.6 ps, 118.3 ps
     - 328.4 ps, 54.0 ps
   * - Per-lane capture skew
     - 86 to 101 ps on A0 to A3 (r08 layout)
     - 40.0 to 45.4 ps at SS
     - 24.6 to 33.0 ps at SS
   * - Routing
     - 0 markers
     - 0 markers
     - 0 markers

What is left
------------

The hold miss at bank 7's write data is the third recorded attempt at
the SRAM write-data path (r13: SRAM clock buffers in the ECO; r19: the
r14 database; r21: SRAM clock buffers at the tree stage, whose pins now
land within the registers' spread). What limits it is the ECO's full
reroute after its repair, which moved hold by more than the 15 ps
margin; a third round or a larger margin on the SRAM data pins is the
next step, and neither was run.

README commands as a new user
-----------------------------

- ``.ci/run`` (the test command ``make ci``) on a clean clone of
  ``f332a70`` with an empty HOME ended ``ci: every check passed``; the
  later commits change documents, records and ``signoff/pending`` only.
- ``make views`` and ``make views-check`` ran in the r21 checkout on its
  built database, as above (views built; the check fails on the models'
  outputs).
- The documents' references were read: each cited title and section
  exists, except that ``flow/6_eco.tcl`` cites the interface's pins as
  "Pins", where the section is "Ports". That file was left as it is, since
  a change would make the ECO stages' inputs differ from r21's.
