Run r36: release 1.6 laid out from synthesis with hold repair at 5 ps and closing rounds that route only their changes
======================================================================================================================

Release 1.6 (the dead-lane lock rule and the FIFO loss mark, ``rtl/``) is
laid out once more from synthesis, so that the same layout also keeps
release 1.5's figures apart from what the two fixes add. Run r34, with
the flow that run r35 used, ended with 91,063 cells (12,844 um2), 3,388
hold cells on scan links, one net at 285.5 ps at FF and the test inputs
settling 1,082.9 ps after a change at SS, each behind release 1.5
(85,457 cells, 12,372 um2, 35 hold cells on scan links, no net over 280
ps, 1,021.6 ps).

Causes and changes
------------------

* **Hold cells.** The flow's hold repair kept 15 ps of slack above the
  specification's 10 ps uncertainty and OCV. With the chains dealt out by
  clock leaf, a link inside one leaf has about 18 ps to meet against some
  36 ps of data path at FF (run r33's census), so the 15 ps margin is
  what padded 3,388 scan links of run r34. ``hold_margin`` in
  ``flow/fea.tcl`` is now 5 ps, release 1.5's repair margin, in the
  clock tree stage, global routing and both closing rounds. The SRAM
  clock pins keep the closing rounds' 20 ps of extra hold uncertainty.
* **Closing rounds.** ``6_eco`` and ``6_eco2`` took every signal wire
  off after their repair and routed the whole block again, which took
  about 40 minutes at 14 threads and moved the slack of nets that the
  repair had not touched. Each round now takes the wires off the nets
  whose pins changed and the nets of new, resized or moved cells only,
  routes those with every other wire kept (``flow/route_changed.tcl``,
  called by ``eco_route`` in ``flow/eco_route.tcl``), and reports on
  the routed database in a session of its own. A pin without an access
  point (DRT-1231) names its net, and the next route takes that net's
  wires off too, for at most four routes. The rounds keep the flow's
  1 ns bound on the test inputs instead of the shift period.
* **Slew.** The slew stage split each slow net once and did not look
  again. It now works in rounds, each on the last round's routed
  wires in a session of its own, until no net is over 280 ps at SS, TT
  or FF, for at most four rounds; a net still over after the fourth
  stops the stage.
* **Tie cells.** The timing ECO gives each load of a shared tie cell a
  tie cell of its own (786 here). After the slew stage run r36 had
  87,377 cells, 26 over the goal below, so a new stage ``6_ties`` lets
  one tie cell serve the loads of the tie cells of the same master
  within 3 um of it, up to four loads, removes the others and routes
  the changed nets. Spare clusters' tie cells stay.
* **Goals.** ``signoff/fea_dead_lane.toml`` now has goals for the placed
  cells, the cell area and the power. The allowance for the two fixes is
  the difference of two syntheses with the same flow settings, made in
  this run: release 1.6's RTL gives 74,882 cells and 14,308.5 um2 with
  the macros, release 1.5's RTL (``rtl/`` of ``99df043^`` with release
  1.4's patch ``eco/flush_edge/rtl.patch``) 72,988 cells and 14,134.5
  um2. Release 1.5's 85,457 cells and 12,372 um2 plus 1,894 cells and
  174.1 um2 give at most 87,351 cells and 12,546 um2. The power goal is
  release 1.5's 90.02 mW with no allowance: the fixes add 1.4% to the
  cell area, and run r34 read 89.86 mW with 5,606 more cells than
  release 1.5.

The run
-------

Run r36 is a clone of the repository in its own folder with ``build``
linked to an empty folder, at ``THREADS=12`` throughout, started at
``0e08585`` (hold margin), with the later commits pulled in before the
stage that each changes reached: ``3eddcad`` (closing rounds, slew
rounds, goals) before ``6_eco``, ``d7bd982`` (tie stage) before
``6_ties``. Synthesis of both RTLs ran first (``make
build/flow/1_synth.v``, 16:00 to 16:05 for release 1.6's; release 1.5's
in a folder of its own).

``6_eco`` wrote its database and its report and then stopped on ``invoked
return outside of a proc`` in its report session, where
``flow/6_eco.tcl`` is the session's own script (``f727c60`` ends that
session with ``exit``). The database had been written before the report
session started, and the change touches only that session, so the
stage's stamp was renewed with ``make build/flow/6_eco.stamp`` and the
database kept rather than repaired and routed again. A first sign-off
was stopped in its views once the cell count was seen over the goal; the
tie stage was then added and the flow resumed from ``6_slew``. That
stopped sign-off had already written the hand-off views from the
database before the tie stage, and the recorded run's own views check
failed on them (``fea.gds is 6_final.gds of the same build`` and the
models against the flat block); the views folder was removed before the
release run, which built them again.

.. code-block:: text

   1_synth     74,882 cells, 14,308.5 um2 with the macros (release 1.5's RTL: 72,988 cells, 14,134.5 um2)
   2_floorplan die 200.394 x 154.980 um, core 196.074 x 150.660 um, utilization 48.7%
               receive strip 61.236 um wide, 56.5% full; feedthrough pins from x 64.40 um
   3_dpl       cells 78,349, area 11,444 um2; path delay +21.5 ps
   3_ports     1083 last buffers and 1024 repeaters; the furthest 17.3 um from its pin (tx_out_data[860])
   4_cts       13802 links: 13262 inside one leaf, 171 from a leaf arriving no earlier, 369 from an earlier leaf
               1363 endpoints under the hold margin, 2145 hold buffers inserted (run r34: 5313)
               core_clk setup +14.0 ps, hold +0.7 ps (FF); cells 84,613, area 12,191 um2
   4_spares    52 clusters: 870 spare cells; every register within 23.5 um of a cluster
   5_grt       overflow 0; 22 hold buffers; core_clk setup -7.6 ps at 1 endpoint, hold +5.2 ps (FF)
               path delay -33.8 ps at 477 endpoints; cells 85,614, area 12,332 um2
   5_drt       0 markers (detailed route 18 min)
   6_eco       before: 1502 setup misses (the test inputs' bound) and 8 hold misses; test inputs settle 1048.3 ps
               786 tie cells, 210 buffers by design repair, 61 resized, 718 hold buffers
               1778 cells new, resized or moved; 2622 nets lost their wires
               route 1: DRT-1231 at two scan-enable pins; route 2: at a third; route 3: 2625 nets, 0 markers in 12 min
               after: 0 hold misses; test inputs settle 1127.0 ps; core_clk setup +13.6 ps, hold +0.2 ps (FF)
               cells 87,303, area 12,463 um2
   6_eco2      before: 2184 setup misses (all on the test inputs' bound), 0 hold misses, 0 pins over a limit
               19 buffers, 9 clones, 45 hold buffers; 863 cells new, resized or moved; 926 nets, 0 markers in 12 min
               after: test inputs settle 1040.6 ps; core_clk setup +13.4 ps, hold +4.6 ps (FF); cells 87,376
   6_slew      round 1: net9686 299.6 ps at a load pin, split (39 of 77 loads); 2 nets routed, 0 markers
               round 2: no net over 280 ps at SS, TT or FF
   6_ties      786 tie cells; 579 removed, their loads moved to a tie cell within 3 um; 202 nets, 0 markers in 9 min
   6_final     core_clk setup +13.5 ps, hold +4.6 ps (FF); path delay -101.1 ps at 1366 endpoints
               cells 86,798, area 12,450 um2, SLVT 19.6%, utilization 57.4%

``runs/r36_routed_5_drt.png`` is the database after detailed routing and
``runs/r36_routed.png`` the final one.

The hold repair at 5 ps put 2,145 hold buffers in at the clock tree
stage against run r34's 5,313 at 15 ps. On the routed wires the first
closing round found 8 hold misses and repaired 718 endpoints to its
margin (25 ps at the SRAM clock pins), the second 45.

The closing rounds routed 2,625 and 926 nets, 12 minutes each, where
run r34's rounds routed all of about 89,000 nets. The first round met
DRT-1231 at three scan-enable pins of flops that it had not touched, on
nets that kept their wires; each next route took that net's wires off
too, and the third route passed.

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record RUN=r36 THREADS=12
SIGNOFF_CORES=8`` at ``d7bd982``, resumed at ``6_ties`` (19:38) and
ended at 20:17:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fea_dead_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` (``1f652f7``): setup +13.5 ps
(core_clk, func, SS), hold +1.7 ps (func and shift, FF, at the
feedthrough rank's input ``tx_in_data[385]``), 89.56 mW at the
workload, 0.60% IR drop (4.20 mV), 86,798 placed cells and 12,449.6
um2 of cells. ``gatesim`` passed 24 of 24 runs, so ``dead_lane`` and
``core_stop_join`` pass on release 1.6's synthesis netlist and on its
final netlist.

Beside it the own scripts gave, on run r36's final database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result
   * - floorplan check (floorplan, placed and final)
     - every rule passed, the frozen outline among them
   * - scan shift
     - 24 chains pass
   * - clock report
     - pass; core_clk skew 68.0 ps and insertion 253.6 to 321.6 ps at SS;
       rxclk_a 32.6 ps and 194.3 ps, rxclk_b 34.1 ps and 204.4 ps
   * - capture skew
     - pass; spread 27.4 to 44.0 ps at SS (A1 worst), 17.4 to 24.0 ps at FF
   * - layout report
     - pass; 86,798 cells, 12,450 um2, SLVT 19.6%, die 31,057 um2
   * - views and views check
     - failed on views left from the stopped sign-off (see "The run");
       judged again in the release run
   * - output edges
     - 0 ports over 100 ps and 0 pins over 280 ps at SS, TT and FF;
       worst slew slack against 280 ps 5.1 ps (FF)
   * - settle
     - test inputs settle at SS 1,030.8 ps after a change
       (``u_quad_b/g_lane[2].u_cap/rise_q[62]``, SE); the flow's 1 ns
       bound missed at 1,366 endpoints, worst -101.1 ps
   * - own grid analysis
     - 0.69% (VDD) and 1.03% (VSS) at 113.0 mW, without vectors
   * - hold cell census
     - 4,210 hold cells (414.0 um2); 41 on scan links (33 between two
       leaves, 7 shared with functional loads, 1 at a chain head)

Release 1.6 against release 1.5
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run r33)
     - Bound for release 1.6
     - Release 1.6 (run r36)
   * - Placed cells
     - 85,457
     - 87,351 (goal)
     - 86,798
   * - Cell area
     - 12,372 um2
     - 12,546 um2 (goal)
     - 12,449.6 um2
   * - Power at the workload
     - 90.020 mW
     - 90.02 mW (goal)
     - 89.56 mW
   * - Hold cells on scan links
     - 35 (5,155 in all)
     - 3,369
     - 41 (4,210 in all)
   * - Cell pins over 280 ps at SS, TT and FF
     - 0
     - 0
     - 0
   * - Test inputs' settle time at SS
     - 1,021.6 ps
     - 1,021.6 ps
     - 1,030.8 ps, **missed** by 9.2 ps
   * - Setup / hold WNS
     - +6.3 / +5.3 ps
     - 0 / 0
     - +13.5 / +1.7 ps

The settle time is missed. The scan-enable distribution from the single
``scan_en`` port is a chain of up to about 20 buffers that the placement
stages' design repair built (``scan_en``, ``input658``, then
``load_slew*`` and ``wire*`` buffers in series, with wire stages of up
to 137 ps at SS). No timing repair of any stage shortens it: at global
routing 477 endpoints missed the 1 ns bound after ``repair_timing``, and
in the closing rounds the repair counted only one setup endpoint under
its margin while 1,502 missed the bound. The first closing round's design
repair added buffers along that chain and the route of the three
scan-enable nets taken off for DRT-1231 made it longer (1,048.3 to
1,127.0 ps); the second round brought it back to 1,040.6 ps. Only one
attempt at this figure was made in this run (the closing rounds keep the
1 ns bound). No sign-off mode times the test inputs, and the integration
notes ask for one shift period between a change and the next clock edge.

Hold at FF is +1.7 ps at the feedthrough rank's inputs, where the flow's
own timing read +4.6 ps; release 1.5 had +5.3 ps.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release RUN=r36 THREADS=12
SIGNOFF_CORES=8`` at ``1f652f7`` (which adds the recorded figures to
``runs/signoff.csv``), on the same database, from 20:27 to 21:06, with
the views folder removed first so that the own views check built the
views again from the final database:

.. code-block:: text

   SIGNOFF PASS fea_dead_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with status 0. Every own script passed: the
floorplan check, scan shift, clock report, capture skew, layout report,
views and views check (each corner's model within 0.12 ps of the flat
block; LEF size, pins, supplies and obstructions equal to the database),
the output edges in the models, own IR, output edges, settle and the
scan DEF, and the hold cell census printed the table above again. The
capture table ``doc/capture_table.rst`` is the one this run wrote. The
lock item is not applicable in both runs, as the run's checkout had no
lock beside it; ``signoff lock`` in the project gave ``LOCK PASS``.

CI (``make ci THREADS=3`` on a clean clone with an empty ``HOME``, as
``.ci/run`` calls it) passed at ``3eddcad`` and at ``1f652f7``, the
release run's commit. The commits after it change documents and run
records only.
