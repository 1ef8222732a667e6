r26: spare cells and a metal-only slew ECO, release 1.3
=======================================================

Release 1.2 (run r25) had no spare cells, so any later logic fix would
have needed new base layers and a new placement. Every ECO so far had
also routed the whole block again (r25: 50,275 nets with new wires for
2,094 new buffers), because a detailed route of only the changed nets
stopped with ``DRT-1231``. And one net of release 1.2, ``net3294``, read
280.8 ps at FF, over the slew stage's own 280 ps threshold. That
threshold leaves 40 ps below Liberty's 0.32 ns for the chip's own wire
and noise at the block's pins and inside it.

This run adds two ECO steps on release 1.2's final database. The spare
step places 52 clusters of spare cells in free sites and routes their tie
nets. The metal-only step connects a spare buffer to ``net3294`` in
metal only. Its database is release 1.3. Both steps route only what they
change, with every other wire in place. The scripts are ``eco/eco.tcl``
(the shared procedures), ``eco/spares/`` and ``eco/metal_slew/``, run by
``make eco-spares`` and ``make eco-metal-slew`` (``eco/eco.mk``). The
RTL, the main flow's stage scripts, the mode constraints and
``eco/port_slew/`` are unchanged, so releases 1.1 and 1.2 rebuild with
their stamps.

Routes that touch only what changed
-----------------------------------

The ECO steps call ``detailed_route`` exactly as the routing stage does
(``set_routing_layers -signal M2-M7 -clock M4-M7``, then
``detailed_route -output_drc ... -drc_report_iter_step 5 -verbose 1``).
The only difference is that every other net keeps its wires. The router
then routes the nets without wires and repairs only around its markers.
This was tried first with one net unrouted on release 1.2's database
(``net3294``, 4 threads). Its first pass took 47 minutes of CPU time
(7 minutes at 4 threads) and ended with 33 markers. The whole-block
route's first pass in this run's rebuild of release 1.2 took 1 hour 47
minutes of CPU time. That trial was stopped in its second pass, since the
spare step itself came next. Pin access takes 7 to 13 minutes of each
route, whatever it routes.

DRT-1231
~~~~~~~~

Each earlier ECO that kept the wires stopped with ``[ERROR DRT-1231] Pin
... does not have access point``, and so did the spare step here:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 538.     (after the 1st iteration)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_quad_b/g_lane\[3\].u_prbs/error_count\[19\]$_SDFFE_PP0P_/SE does not have access point

These lines come from a scratch build of the same scripts at 6 threads,
whose spare database came out byte-equal to run r26's. Run r26's own
first session stopped at the same pin; its log was overwritten later
(see "Rebuild"), and the step's output then read:

.. code-block:: text

   [stage] attempt 1: no access point at u_quad_b/g_lane\[3\].u_prbs/error_count\[19\]$_SDFFE_PP0P_/SE; the next attempt takes the wires of net3119 off too

What was read and tried:

#. **Pin access.** ``pin_access`` on release 1.2's database, once with
   every signal wire in place and once with all taken off (4 threads, 11
   to 13 minutes each), reports ``#stdCellPinNoAp = 0`` both times, with
   the same 14,024 access points generated and the same shape counts in
   its region query. So pin access finds access points for every pin,
   and routed wires do not enter it. The ECO's detailed route runs the
   same pin access as the routing stage's.
#. **The pins.** Every pin at which an ECO route has stopped is the SE
   pin of an ``SDFHx1`` scan flop on a scan-enable net
   (``u_quad_a/g_lane[2].u_rev/previous[43]`` in runs r20, r21, r24 and
   r25, ``u_fifo_b/storage[26]`` in r25, ``u_ft/out_data[84]`` in r20 and
   ``u_quad_b/g_lane[3].u_prbs/error_count[19]`` here). That pin is a
   1.02 µm M2 strip across the cell, with a short M1 bar and a V1 cut at
   each end. ``eco/se_access.tcl`` lists each SE pin's preferred access
   point, and ``eco/se_contacts.py`` lists where the routed wires reach
   the strip. On release 1.2, 12,382 SE pins are reached on M1 or M2, and
   5,971 of them (on 458 nets) only at the far end of the strip, more
   than 0.5 µm from their access point. ``error_count[19]`` is one of
   them: its wire runs on M2 from x = 72.477 µm into the strip's west
   end (72.960 to 72.981 µm), and its access point is the east bar at
   x = 73.953 µm. ``storage[26]`` was one of them on release 1.1.
   ``previous[43]`` is reached on both releases by an M2 stub at the far
   end and also by a VIA23 on the strip within 0.5 µm of its access
   point, so it does not fit that reading. The picture shows
   ``error_count[19]`` (centre) with its net outlined, on M1, V1, M2 and
   V2 (``eco/pin_picture.tcl``).

   .. image:: r26_drt1231_pin.png
      :width: 60%

#. **When it stops.** The error comes only in a route that keeps the
   wires, and only during search and repair, near the new cells (here
   3 µm from the cluster at (72.3, 64.8) µm). So the router rips up a
   scan-enable net next to a marker and then finds no access point for
   one of its pins. Given the wires that reach a strip at its far end,
   a likely cause is a repair window that holds the wire's end but not
   the pin's access point, though ``previous[43]`` does not fit it. That was not shown, since this machine has no
   router source or worker-level debug output. It is the best reading
   here, and the limit of what was found.

The fix in the ECO's scripts follows the kit's closing notes. A second
``detailed_route`` in the same session after the error did nothing (a
scratch trial ran 64 passes of no work and ended with the 538 markers),
so the route now runs in sessions of its own (``eco/detailed_route.tcl``,
driven by ``eco_detailed_route`` in ``eco/eco.tcl``). A session that
meets DRT-1231 names the pin's net and ends. The next session takes that
net's wires off too and routes again, at most four times, and the step
lists the nets it unrouted (``reports/*_unrouted.txt``).

Spare cells
-----------

``eco/spares/place.tcl`` counts release 1.2's logic cells by function
(drive strength and flavour merged, ``reports/functions.txt``):

.. code-block:: text

   # Logic cells of the start database by function (drive and flavour merged): 90695 cells
   SDFH      13164  14.5%
   INV       11370  12.5%
   BUF       10623  11.7%
   HB4       10099  11.1%
   XNOR2      6754   7.4%
   AO21       5395   5.9%
   NAND2      3752   4.1%
   NOR2       3294   3.6%

A full cluster holds INVx1 (2), INVx3, BUFx2 (2), BUFx6f, NAND2x1 (2),
NOR2x1, AOI21x1, OAI21x1, XNOR2x2, AO22x1 (the library's mux function),
SDFHx1 (2), SDFLx1 and one TIELOx1, all LVT. Seeds: a 7 x 6 grid over the
core (grid points over a macro, its halo or a fence left out), the
centre of each capture region, four points along the feedthrough band,
four in the east column, the read side of each flag FIFO
(``u_fifo_a/rd_*`` at (108.1, 76.5) µm, ``u_fifo_b/rd_*`` at (101.9,
52.5) µm) and the input registers of each tally
(``g_flow[0].u_tally/word_*`` at (129.3, 74.1) µm, ``g_flow[1]`` at
(124.7, 51.7) µm). Each cell goes to the free site nearest its seed, with
fill and decap taken out, the tie cell first and then the widest. A cell
in a fence must lie inside it and joins its group, and no other cell
enters a fence. Registers still more than 25 µm from every cluster then
got a cluster of their own, the furthest first (four, beside banks 0,
2, 4 and 6). The four clusters with fewer than 500 logic cells nearest
(the band's east end and the east column) keep one cell of each kind.

.. code-block:: text

   [stage] 52 clusters, 4 of them trimmed to one cell of each kind (under 500 logic cells nearest)
   [stage] 52 clusters: 856 spare cells with their tie cells, 0.94% of 90695 logic cells; 1816 inputs tied
   [stage] every one of 13804 registers lies within 22.8 um of a cluster (furthest: g_bank\[0\].u_bank/entry_valid\[116\]$_SDFF_PP0_)
   [stage] 52 nets to route, 92900 keep their wires

.. image:: r26_spares.png
   :width: 100%

The cluster map (spare cells highlighted, fill hidden). The logic cells
nearest each cluster range from 102 (the band's east end) to 3,386 (the
grid point at (44.2, 115.2) µm, among quad A's lanes), with a median of
1,746 (``reports/clusters.txt``).

The tie nets were routed with every other wire in place. The first
session stopped with DRT-1231 at ``error_count[19]`` (see above). The
second took the wires of ``net3119`` off too and ended clean:

.. code-block:: text

   [stage] wires of net3119 taken off
   [stage] 53 nets to route, 92899 keep their wires
   [INFO DRT-0199]   Number of violations = 980.     (after the 0th iteration)
   [INFO DRT-0199]   Number of violations = 539.     (1st)
   [INFO DRT-0199]   Number of violations = 138.     (3rd)
   [INFO DRT-0199]   Number of violations = 0.       (5th, guides tiles)
   [stage] detailed routing left 0 markers
   [stage] 52 tie nets renamed spare_NN_low
   [stage] core_clk setup WNS 9.320544 ps ... hold WNS fast 10.594178 slow 28.022085 ps (0 failing)

The tie nets are renamed in the step's last part (``finish.tcl``),
because Yosys refuses a net and a cell of one name (``spare_NN_tie``).
Sign-off found that on a scratch copy before the recorded run.

Nets with new wires, by ``make eco-rerouted`` (``eco/rerouted.py``: the
DEFs before and after, with the reason for each net):

.. code-block:: text

   == spare cells
   397 nets with new wires of 93026; 856 new cells
     old wire over or beside a new cell: 321
     new net: 52
     moved by the router's repair: 23
     unrouted after DRT-1231: 1

So 397 nets (0.43% of the block's signal nets) carry new wires: the 52
new tie nets, ``net3119`` (DRT-1231), 321 nets whose old wire passed
over or within 0.2 µm of a new cell and had to give way to its pins,
and 23 nets that the router's repair moved further out.

Metal-only slew ECO
-------------------

``eco/metal_slew/connect.tcl`` reads the spare step's final database,
extracts it in a session of its own and reads every signal net at SS, TT
and FF. Each net with a load pin over 280 ps gets the spare buffer that
takes the most even share of its loads, those nearer to the spare than
to the driver. Only free spares count (input still on a tie net), the
strongest first. The spare's input leaves its tie net for the slow net,
its output drives a new net, and the moved loads join that net. The
slow net and the tie net lose their wires, and the global route runs
incrementally over the three nets. ``route.tcl`` routes them in detail
with the fill in place, writes the database and reports on the
extracted wires.

.. code-block:: text

   [stage] 1 nets over 280.0 ps at a load pin at SS, TT or FF
   [stage] net3294: 281.2 ps; spare spare_25_bufx6f_0 (BUFx6f_ASAP7_75t_L) at (44.8, 140.5) um takes 31 of its 45 loads onto metal_slew_net3294
   [stage] 3 nets to route, 92950 keep their wires
   [stage] detailed routing left 0 markers
   [stage] nets unrouted for DRT-1231: none
   [stage] after the ECO: 0 nets over 280.0 ps; 0 pins over their Liberty limit
   [stage] SS, TT and FF: edge tx_out_data     1024 ports  worst   45.7 ps (tx_out_data[845])  median   31.8 ps  over 100 ps: 0
   [stage] SS, TT and FF: edge rec_data         128 ports  worst   76.0 ps (rec_data[105])  median   69.3 ps  over 100 ps: 0
   [stage] core_clk setup WNS 9.320544 ps ... hold WNS fast 10.594178 slow 28.022085 ps (0 failing)

``net3294`` is a scan-enable net: a BUFx24 (SLVT) in the feedthrough
band at (70.7, 144.6) µm drives the SE pins of quad A lane 0's flops and
the clone buffers of the scan-enable tree west of it, 45 loads spread
over about 27 by 28 µm. It read 280.8 ps at FF in release 1.2 and
281.2 ps on the spare database, where its own wires are unchanged, so
the difference comes from the wires around it. The grid cluster at
(44.6, 140.1) µm lies among its western loads, so that cluster's BUFx6f
now drives the 31 loads that lie nearer to it than to the BUFx24. Scan
enable is held at a constant in both sign-off modes, so the added buffer
delay matters only to the settle time of the test inputs (see below).

The router met no DRT-1231 in this step. It is the one step of the run
that keeps the fill in place, but with three nets to route it also had
few markers to repair (31 after the first pass), so this neither shows
nor rules out a part for the fill.

.. code-block:: text

   == metal-only slew ECO
   4 nets with new wires of 93027; 0 new cells
     pins changed: 2
     new net: 1
     moved by the router's repair: 1

The four are ``net3294``, ``spare_25_low`` (the tie net, which lost the
spare's input), the new ``metal_slew_net3294``, and
``u_quad_a/g_lane[0].u_rev/_194_``, which the router's repair moved.

Sign-off
--------

``signoff/fea_spares.toml`` includes the locked limits and the design
entries, reads each mode with ``eco/port_slew/port_slew.sdc`` as release
1.2's does, and freezes release 1.2's ports, pins, pin order, outline,
clock tree, logic and placement, with ``except = ["spare_*"]``. A
scratch run of structure, equivalence, frozen, placement, grid and
electrical on the same scripts' database found the tie nets' names (see
above) and nothing else. The spare flops needed no ``[[allow]]`` entry:
structure passes with their inputs tied and their outputs open.

``make signoff-spares SIGNOFF_FLAGS=--record`` at ``9e533b2`` (21:58 to
22:33, 8 cores, beside the metal-only step's route):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  electrical   13 of 13 items passed, 247 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  frozen       8 of 8 items passed, 399 s
           note: clock_tree: frozen.except allows 148 changes
           note: logic: frozen.except allows 148 changes
   PASS  gatesim      22 of 22 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 1529 s
   PASS  rtl          7 of 7 items passed, 1754 s
   PASS  clocks       28 of 28 items passed, 1999 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fea_spares: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Frozen figures: cells_added 856, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 397. The 148 changes that the except list
allows in the clock tree and the logic are the spare flops.

``signoff/fea_metal_slew.toml`` starts its frozen check from the spare
step's final database and keeps ``base_layers`` as well: the same cells
in the same places, fill included, so that only metal may change.

``make signoff-metal-slew SIGNOFF_FLAGS=--record RUN=r26`` at
``9e533b2`` (22:25 to 23:10, beside the spare step's recorded run, the
own layout scripts and a CI run), with release 1.3's views built and
checked beside it:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 414 s
   PASS  electrical   13 of 13 items passed, 507 s
   PASS  slack        36 of 36 items passed, 512 s
   PASS  gatesim      22 of 22 items passed, 1500 s
   PASS  drc          3 of 3 items passed, 1712 s
   PASS  rtl          7 of 7 items passed, 1925 s
   PASS  clocks       28 of 28 items passed, 2466 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fea_metal_slew: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   views check (layout): every rule passed
   pass: SS model agrees with the flat block (2314 input and 1163 output port edges; setup and hold within 1.0 ps, largest 0.00 ps; clock-to-output within 2.0 ps, largest 0.13 ps)
   pass: release 1.3's LEF equals release 1.1's (build/eco/metal_slew/final/views/fea.lef)

Frozen figures: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 4, with ``base_layers`` passing. The
electrical check's worst pins: ``rec_data[105]`` at 76.0 ps (SS) against
the ports' 100 ps, and ``u_quad_b/g_lane[0].u_cap/fall_q[73]$_DFF_N_/SE``
at 274.2 ps (FF) against Liberty's 0.32 ns. Power 90.26 mW, static IR
drop 0.62% (4.37 mV), as in release 1.2.

``make signoff-metal-slew SIGNOFF_FLAGS=--release RUN=r26`` at
``acbed75``, which commits both recorded runs' figures (23:13 to 23:49,
with the views rebuilt and checked beside it):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 280 s
   PASS  slack        36 of 36 items passed, 298 s
   PASS  frozen       8 of 8 items passed, 358 s
   PASS  clocks       28 of 28 items passed, 2121 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fea_metal_slew: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   pass: release 1.3's LEF equals release 1.1's (build/eco/metal_slew/final/views/fea.lef)

The lock check is not applicable in the run's checkout, which has no
locked copy beside it. ``signoff lock`` in the project's own checkout
passed. ``make views-check-fails`` on release 1.3's views (``BUILD`` set to its
final folder, after the release run) rejected all three bad inputs (a
moved pin, an edited arc, a late clock-to-output). ``.ci/run`` on a clean clone of ``bd4b204`` with an empty HOME
passed (``ci: every check passed``). The commits after it change only
records, documents, the generated capture table and the cluster map's
resolution.

Slack by mode and corner, from sign-off (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, spare step
     - Hold, spare step
     - Setup, release 1.3
     - Hold, release 1.3
   * - func, SS
     - +0.0093
     - +0.0280
     - +0.0093
     - +0.0280
   * - func, TT
     - +0.1679
     - +0.0180
     - +0.1679
     - +0.0180
   * - func, FF
     - +0.1800
     - +0.0106
     - +0.1800
     - +0.0106
   * - shift, SS
     - +0.5509
     - +0.0280
     - +0.5509
     - +0.0280
   * - shift, TT
     - +0.6851
     - +0.0180
     - +0.6851
     - +0.0180
   * - shift, FF
     - +0.7598
     - +0.0106
     - +0.7598
     - +0.0106

By clock, from each step's report on its extracted wires (functional
constraints, setup at SS, hold at FF), the two steps give the same
figures to 0.01 ps: core_clk +9.3 / +10.6 ps, rxclk_a +166.0 / +11.3 ps,
rxclk_b +143.5 / +12.4 ps, ring_clk +4,327.7 / +15.1 ps (release 1.2:
core_clk +9.3 / +10.5 ps).

Own layout scripts and the test inputs
--------------------------------------

``make eco-own-checks`` runs the main flow's floorplan check, scan
shift, clock report, capture skew, layout report and IR on an ECO's
final database (``ECO_CHECK_FOLDER``), each into its own log, and ``make
signoff`` now runs it on every ECO database. On release 1.2 it first
showed that the layout report no longer found the die-area goal, since
r25 had made ``fea.toml``'s include a list; the report now reads lists.
On release 1.3, the floorplan check and the scan shift first failed on
the 148 spare flops, which lie on no chain (``FAIL: every scan flop on a
chain (13804 of 13952)``, ``FAIL: 148 scan flops are on no chain``).
Both now set aside a spare flop whose every input is driven by a tie
cell (``scripts/spares.tcl``). ``make spare-check-fails`` shows the
floorplan check failing once a spare flop's D leaves its tie net:

.. code-block:: text

   FAIL: every scan flop on a chain, tied spare flops aside (13804 of 13805; 147 tied spares)
   floorplan check rejected the untied spare flop, as it must

Release 1.3, all passing:

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.3
     - Limit
   * - Floorplan check
     - all rules pass; 24 chains, each on one clock and edge
     - pass
   * - Scan shift (Icarus, final netlist)
     - ``SCAN SHIFT PASS: 24 chains``; 13,804 of 13,804 scan flops on chains, 148 tied spare flops on none
     - pass
   * - Clock report, SS
     - core_clk skew 52.2 ps, insertion 275.2 to 327.4 ps (SRAM pins 279.8 to 321.7 ps); rxclk_a 29.3 ps, rxclk_b 37.1 ps, ring_clk 9.4 ps
     - 80 ps, 350 ps
   * - Receive capture insertion, SS
     - 197.7 ps (A), 197.9 ps (B)
     - 257 ps
   * - Clock-pin slew, TT
     - 53.4 ps (core_clk)
     - 60 ps
   * - Capture skew per lane
     - 24.9 to 32.3 ps at SS, 16.2 to 21.8 ps at FF
     - 50 ps
   * - Layout report
     - 91,551 cells, SLVT 19.1%, utilization 59.2%, die 31,057 µm²
     - SLVT 32%, die 31,058 µm²
   * - Own IR (flow/ir.tcl)
     - VDD 0.69% (4.85 mV), VSS 1.03% (7.19 mV) at 115.0 mW
     - 2%

On release 1.2 every script passed too, with the clock figures within
0.3 ps of these. The spare step's database gives the same. The capture
table of release 1.3 is ``doc/capture_table_metal_slew.rst``.

The test inputs settle, by ``make eco-settle`` (``eco/settle.tcl``: the
functional constraints with the test inputs free, extracted wires, the
latest arrival from ``scan_en`` and ``test_mode`` at SS):

.. code-block:: text

   build/eco/port_slew/final (release 1.2)
   [stage] test inputs settle at SS 1022.8 ps after a change, at u_quad_b/g_lane[1].u_cap/rise_q[70]$_DFF_P_/SE
   [stage] the flow's 1 ns bound on them: 806 endpoints miss, worst -92.0 ps
   build/eco/metal_slew/final (release 1.3)
   [stage] test inputs settle at SS 1022.9 ps after a change, at u_quad_b/g_lane[1].u_cap/rise_q[70]$_DFF_P_/SE
   [stage] the flow's 1 ns bound on them: 728 endpoints miss, worst -92.1 ps

Release 1.3's latest pin settles 0.1 ps later than release 1.2's, on a
branch of the scan-enable tree that neither step rewired, and 78 fewer
endpoints miss the flow's own 1 ns bound. Which of the two steps moved
each figure was not measured. No sign-off mode times these paths, and
the integration notes ask for one shift period between a change and the
next clock edge.

Rebuild
-------

Run r26 used a clean clone of the project (``/var/cache/fea-r26``) with a
build folder whose ``flow/`` was run r24's and r25's release 1.1
stages, copied with their stamps, and an empty ``eco/``. At ``0f0ed28``
``make eco-port-slew`` (8 threads) rebuilt release 1.2 from it. Its
final DEF and netlist are byte-equal to run r25's. The spare and
metal-only steps then ran by ``make eco-spares`` and ``make
eco-metal-slew`` (8 threads) at ``28bb221``, ``83fb595`` and
``9e533b2``, in the same build folder. The spare step's final DEF is
byte-equal to a scratch build of the same scripts at 6 threads.

Two things in the rebuild were done by hand and are stated here. The
spare step's route ran under ``28bb221``, whose route script went on to
fill and write. Once its second route session had written
``1_place_routed.odb``, that make was stopped, and the checkout moved to
``83fb595``, which splits the fill and write-out into ``finish.tcl``
(the tie nets' names). The new route rule's stamp was written by make
(``make build/eco/spares/1_place_routed.stamp``) and the routed database
touched after it, so that make took it as built. Its inputs are the same
by content (``eco/eco.tcl``, ``eco/detailed_route.tcl``,
``1_place.odb``), and its route script now runs only the same
``eco_detailed_route`` call. A stale make, started before the pull had
taken, then restarted the route step for a minute. That overwrote the
log of the first route session and removed ``reports/1_place_unrouted.txt``,
which was written again by hand (``net3119``, as the second session's
log shows). The routed database was not touched.

What failed or went unchecked
-----------------------------

* The cause of DRT-1231 inside the router was not established (see
  above). The steps work round it by a retry that names the nets it
  unroutes, one net in this run.
* ``make signoff`` was not run in one piece from an empty build folder.
  The ECO chain was rebuilt from an empty ECO folder as described above,
  and each configuration was signed off by its own make target, the
  targets that ``make signoff`` calls after release 1.1's sign-off.
* The spare flops' clock pins are tied low, so sign-off's clock and
  timing checks see them as unclocked registers with constant inputs.
  A spare flop that joins a clock needs its own check (integration
  notes, "Spare cells").
* Spare cells were not checked by simulation, since their outputs drive
  nothing. The gate-level simulation ran on the netlist that holds them.
* The flow's own 1 ns bound on the test inputs is still missed (see
  above). No sign-off mode times it.
