r24: slew repair on the routed wires, SIGNOFF PASS
==================================================

Run r23's database failed sign-off's electrical check on one scan-enable
net. Commit ``bd66e74`` adds a stage, ``6_slew``, between the second ECO
round and ``6_final``. A clean checkout of ``bd66e74`` was given a build
folder (a link to a folder under /var/cache) holding r23's files up to
``6_eco2`` with their stamps. The stamps hash the content of each
stage's inputs, and those inputs are unchanged since r23's
``make route`` at ``75870bd`` and ``make final`` at ``367d2b7``. ``make
final`` (8 threads) then ran ``6_slew``, ``6_final`` and the GDS from
06:24 to 07:26, and found every earlier stage up to date. At ``19e4dbf``
(``signoff/pending`` with no open item), ``make signoff
SIGNOFF_FLAGS=--record RUN=r24`` ran from 07:27 to 08:11. ``make signoff
SIGNOFF_FLAGS=--release RUN=r24`` ran at ``f7f7755``, which records the
figures, from 08:16 to 08:57. So this is one ``make signoff`` of the current flow,
run in steps. Stages up to ``6_eco2`` are r23's (``runs/r23_clean_signoff.rst``).

.. image:: r24_routed.png

Diagnosis
---------

Sign-off's electrical check on r23 (``signoff/fea.toml``, both modes):

.. code-block:: text

   fail slew/func/TT: 8 pins over; worst u_quad_a/g_lane[0].u_cap/word[122]$_DFF_P_/SE 0.3219 ns (at most 0.32)
   fail slew/func/FF: 24 pins over; worst u_quad_a/g_lane[0].u_cap/word[122]$_DFF_P_/SE 0.3416 ns (at most 0.32)

A probe of r23's ``6_eco2`` database, extracted as the flow extracts and
read at SS, TT and FF, gave the same figures (0.3219 ns at TT, 0.3416 ns
at FF, 0.314 ns at SS at the same pin). The net, ``net16804``, is driven
by ``wire16804`` (BUFx24) and has 59 loads of quad A's lane 0 scan
enable spread over about 25 x 17 um: 51.5 to 68.2 fF of pins (SS to FF)
and 13.0 fF of wire. The driver's own output slew is 12 to 22 ps. The
slew grows along the wire, whose lower-metal resistance adds up to 2 to
3 kOhm towards the far pins (5.8 kOhm over all 185 segments of the SPEF).
FF reads worse than SS because the pins are larger there.

Both ECO rounds repair slew with ``repair_design -slew_margin 25``, but
on these routed databases it warns ``EST-0027 no estimated parasitics.
Using wire load models``. So it sees no routed wire at all, and a
wire-limited slew is invisible to it. Round 2 counted 8 pins over a limit
on round 1's wires before its repair, and the net was still over after
its reroute.

Fix (flow/6_slew.tcl)
---------------------

The new stage reads the routed database of ``6_eco2``, extracts it in a
session of its own, and reads the wires at SS, TT and FF. Every signal
net with a load pin over 280 ps at any corner gets a BUFx16f. The 280 ps
is 12.5% under the libraries' 0.32 ns. The new buffer drives the half of
the net's loads that lie furthest from the driver, and is placed at
their centroid. A buffer that lands in a fenced region joins that
region. Only the new cells are free to move in legalization. The stage
then routes the whole block again on the global route's guides, as the
ECO does, extracts again and reports every net still over 280 ps.

The first trial routed only the changed nets. Detailed routing stopped
10 minutes in with ``[ERROR DRT-1231] Pin
u_quad_a/g_lane\[2\].u_rev/previous\[43\]$_DFF_P_/SE does not have access
point``, at an untouched flop: the same pin at which the ECO's partial
routes stopped in runs r20 and r21. That is why the stage routes the
whole block.

.. code-block:: text

   6_slew  06:24 to 07:22 (58 minutes; detailed routing 44 minutes, 0 markers after 9 iterations)
           [stage] on the routed wires: 24 pins over their slew or capacitance limit, 2 nets over 280.0 ps at a load pin at SS, TT or FF
           [stage] net16804: 341.6 ps at a load pin; slew_split_16955 takes 30 of its 59 loads at (15.4, 139.8) um
           [stage] net16819: 298.9 ps at a load pin; slew_split_16956 takes 36 of its 72 loads at (141.2, 146.2) um in feedthrough_band
           [stage] 90802 nets unrouted, routing the whole block on its guides
           [stage] 2 nets split; detailed routing left 0 markers
           [stage] after the repair: 0 pins over their slew or capacitance limit, 0 nets over 280.0 ps at a load pin
   6_final 07:25  core_clk setup WNS +9.0 ps (SS), hold WNS +13.3 ps (FF); rxclk_a +165.5 / +11.9;
                  rxclk_b +143.6 / +13.4; ring_clk +4326.7 / +15.1
                  cells 88,601, area 12,595 um2, SLVT 19.8%, utilization 57.9%
                  (the flow's own 1 ns bound on the test inputs: -77.7 ps at 679 pins; no sign-off mode times it)

``net16819`` is the scan enable of part of the feedthrough rank
(``u_ft/out_data``). It was under the limit at 298.9 ps, but over the
stage's threshold. The whole-block reroute cost 0.8 ps of core_clk setup
(+9.8 to +9.0) and 0.2 ps of core_clk hold at FF (+13.5 to +13.3). The
worst hold is now rxclk_a's +11.9 ps at FF, which was +14.0 in r23. The
test inputs settle 1,009.6 ps after a change at SS, at
``u_quad_b/g_lane[1].u_cap/rise_q[66]$_DFF_P_/SE`` (1,034.4 ps in r23).
That figure comes from a separate session on the final database, using
the ECO's SDC and settle procedure.

Sign-off
--------

The recorded run, inside ``make signoff SIGNOFF_FLAGS=--record RUN=r24``
(8 cores, 44 minutes, the own checks and views beside it):

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, bench (17 of 17), coverage, lvs,
         electrical (13 of 13), parasitics, corners, slack (36 of 36), macros, crossings, routing,
         power, gatesim (22 of 22), ir, drc, mutants, rtl, exceptions, clocks (28 of 28),
         constrained (19 of 19), sdc (25 of 25), goals
   N/A   lock, frozen, antenna, rebuilt, levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
         drc: the deck ran on 68 of the die's 336 windows; 75729 markers lie in 15 rules that
              stock blocks break too, and are not judged
   figures: bench_codewords_tallied_pct=100 bench_trigger_latency_ns=14.514 synth_cells=72031
            die_area_um2=31057 core_area_um2=29541 cell_area_um2=12595 wire_length_um=6.223e+05
            power_mw=88.235 period_ns=1 setup_slack_ns=0.009019 hold_slack_ns=0.011911
            timed_endpoints=59166 exceptions=28 excepted_endpoints=1980 max_delays_ns=1
   SIGNOFF PASS fea: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the checkout has no locked copy beside
it to compare; ``signoff/fea.limits.toml`` in the checkout is that copy.

The own checks beside it, each with its log under
``build/flow/logs/signoff``, all passed:

.. code-block:: text

   floorplan check: all rules passed (fences, edges, layers, mesh, 24 chains)
   SCAN SHIFT PASS: 24 chains (13,804 scan flops, 735 bits through each clock's chains)
   CLOCK REPORT PASS
     SS core_clk 5708 flops, 18 SRAM pins: 274.5 to 329.7 ps, skew 55.2 (SRAM 280.0 to 328.7)
     SS rxclk_a 168.5 to 196.9 (28.4), rxclk_b 159.6 to 197.4 (37.8), ring_clk 138.3 to 147.4 (9.1)
     FF core_clk 161.5 to 204.8 (43.3); receive capture insertion at SS 196.9 (A), 197.4 (B), bound 257
     clock-pin slew at TT: worst 51.2 ps (limit 60)
   CAPTURE SKEW PASS: spread 25.9 to 35.3 ps at SS, 16.6 to 20.1 ps at FF (limit 50)
   LAYOUT REPORT PASS: 88,601 cells, SLVT 19.8% (32 max), utilization 57.9%, die 31,057 um2 (31,058 max)
   views check (SS), (TT), (FF): every rule passed; inputs within 0.00 ps, outputs within 0.69 / 0.50 / 0.20 ps
   flow IR: VDD 5.13 mV (0.73%), VSS 7.23 mV (1.03%) at 113.0 mW

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release RUN=r24`` at ``f7f7755`` on the
same database (8 cores, 08:16 to 08:57, every stage found up to date):

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, parasitics, electrical (13 of 13),
         slack (36 of 36), corners, crossings, lvs, coverage, bench (17 of 17), power, routing,
         macros, ir, gatesim (22 of 22), drc, mutants, rtl, clocks (28 of 28), exceptions,
         constrained (19 of 19), sdc (25 of 25), goals
   PASS  record       17 of 17 items passed
   N/A   lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fea: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its own checks, views and views check beside it passed again with the
figures above. ``make views-check-fails`` on the same views (09:00 to
09:05) rejected all three bad inputs: a LEF pin moved 0.5 um, an SS setup
arc 20.00 ps longer, and an FF clock-to-output 4.98 ps later. Sign-off's ir check gave VDD 4.99 mV (0.71%) at
``output2473`` and VSS 4.24 mV (0.61%) at bank 0's SRAM, at 88.2 mW (TT,
workload activity).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - Sign-off verdict (recorded run)
     - FAIL (electrical; slack on a stale pending row)
     - PASS, 27 passed
   * - Worst slew at a cell pin, TT / FF
     - 0.3219 / 0.3416 ns (8 / 24 pins over)
     - within 0.28 ns at SS, TT and FF (stage report)
   * - core_clk setup at SS, hold at FF
     - +9.8, +13.5 ps
     - +9.0, +13.3 ps
   * - Worst hold, every clock, FF
     - +13.5 ps
     - +11.9 ps (rxclk_a)
   * - Capture skew, worst lane, SS / FF
     - 31.1 / 20.4 ps
     - 35.3 / 20.1 ps
   * - Cells
     - 88,599
     - 88,601
