r25: port slew ECO on release 1.1, release 1.2
==============================================

Release 1.1 (run r24) drives its output ports from the port buffers of
the floorplan stage, which the placer left beside the logic that feeds
them. The rank's BUFx2 and BUFx3 sit in the north feedthrough band, up to
153 um above their ``tx_out_data`` pins on the south edge, and the record
stream's BUFx2 at the east edge's south end, up to 66 um below their
pins. The wire then sets the pin's edge. The ECO's target is an edge of
at most 100 ps at every output port, at SS, TT and FF, into the 10 fF of
the constraints, on the flat block with its extracted wires. Reason: the
block's own input budgets assume a BUFx4_ASAP7_75t_L at every input
(about 37 ps at SS into 10 fF in the library's tables), so its outputs
give their neighbours an edge of the same class, with room for a short
wire between the last buffer and the pin. At the chip these nets end on
the TX SerDes' inputs, which the library holds to 0.32 ns.

The ECO is a script on release 1.1's final database, ``eco/port_slew/``,
run by ``make eco-port-slew`` into ``build/eco/port_slew``. The main
flow's RTL, constraints and stage scripts are unchanged, so release 1.1
rebuilds with the same stamps. Its sign-off configuration,
``signoff/fea_port_slew.toml``, includes the same locked limits and the
same design entries (``signoff/fea.design.toml``, which ``fea.toml`` now
includes too), reads each mode with ``eco/port_slew/port_slew.sdc``
(``set_max_transition 100 [all_outputs]``), and freezes release 1.1's
ports, pins, pin order, outline, clock tree, logic and placement.

Sign-off can judge the target
-----------------------------

``signoff run signoff/fea_port_slew.toml --only lock,electrical`` on
release 1.1's database (run r24's build folder as both ``base`` and
``build``) failed, as it must (22 minutes, one job):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1305 s
           fail slew/func/SS: 1054 pins over; worst tx_out_data[407] 0.439 ns (at most 0.1), tx_out_data[604] 0.4289 ns (at most 0.1)
           fail slew/func/TT: 1038 pins over; worst tx_out_data[407] 0.3877 ns (at most 0.1), tx_out_data[604] 0.3821 ns (at most 0.1)
           fail slew/func/FF: 1035 pins over; worst tx_out_data[407] 0.3608 ns (at most 0.1), tx_out_data[604] 0.3572 ns (at most 0.1)
           (shift mode: the same three lines)

So sign-off's electrical check holds the ports to the target, and the
project adds no script of its own for it. ``eco/port_slew/measure.tcl``
(flat, one corner a session) and ``eco/port_slew/lib_edges.py`` (the
Liberty models at 10 fF beyond each pin's own capacitance) only measure,
for this record and the integration notes (``make port-slew-edges``).
The Liberty reader fails on a model without transition tables
(``make port-slew-edges-fails``, in CI).

Layout read before placing
--------------------------

* Transmit pins: 1,025 on M5 along the south edge from x = 64.4 um at a
  0.096 um pitch. Flow 1's four banks stand on that edge, 8.37 um wide,
  at x = 73.3, 96.5, 119.4 and 142.6 um, with 2 um halos up to
  y = 37.76 um. Flow 0's banks start 107.1 um up, and the rows between
  are the bank logic.
* Extracted wire (probe of r24's SPEF, ``tx_out_data[407]``): 4.8 kOhm
  and 29 fF over about 146 um, about 33 ohm and 0.2 fF a micron. Two
  segments of 1.75 kOhm each carry most of it.
* Drivers: 1,070 output ports have their driver more than 10 um from the
  pin: the 1,024 ``tx_out_data``, 36 ``rec_data``, the 8 ``ring_out``,
  ``rec_valid`` and ``trigger``. 117 lie within it: 92 ``rec_data``, the
  24 ``scan_out`` and ``tx_out_valid``, whose edges were 66.8 ps or less
  at SS.

Trials
------

All trials start from run r24's final database (release 1.1). Step 1
(``eco/port_slew/place.tcl``) takes the fill out, locks every placed
cell, adds the buffers, runs ``detailed_placement`` and unlocks, and
routes the changed nets globally with ``global_route
-start_incremental`` and ``-end_incremental`` on the routing stage's
layers. Step 2 (``eco/port_slew/route.tcl``) routes in detail, fills as
``6_final`` does, writes the database, DEF, netlist and SDC, extracts and
reports slack and the port edges (worst of SS and FF, both loaded).

1. **Partial route** (place of ``e5c104b``, route at 8 threads). Step 2
   routed only the 2,140 changed nets. Detailed routing stopped in its
   first pass, 7 minutes in, 50% through, with
   ``[ERROR DRT-1231] Pin u_quad_a/g_lane\[2\].u_rev/previous\[43\]$_DFF_P_/SE
   does not have access point`` and the same at
   ``u_fifo_b/storage\[26\]$_DFFE_PP_/SE``, two untouched scan flops. The
   first is the pin at which the timing ECO's partial routes of runs r20
   and r21 and the slew stage's first trial stopped. Step 2 therefore
   takes every signal wire off and routes the whole block, as the slew
   stage and the timing ECO do.
2. **Last buffer north of the banks** (place of ``e5c104b``, full route
   at 6 threads, run beside trial 1). Every transmit bit got a BUFx6f
   aimed at the rows just north of flow 1's banks (y = 37.76 um);
   legalization spread them over y = 32 to 45 um, 30 to 45 um of wire
   from their pins. East ports got a BUFx4f at the pin. Results: 0
   router markers; core_clk setup +9.1 ps, hold +10.6 ps (rxclk_a, FF);
   1,070 buffers added. Edges, worst of SS and FF: ``tx_out_data`` up to
   100.7 ps (``tx_out_data[839]``, over bank 7), median 64.6 ps, one port
   over 100 ps; every other group within 76.0 ps. A probe read at SS
   on the extracted wires: bits with 35 to 45 um of wire averaged 62 to
   67 ps, but ranged up to 100.7 ps where the route ran longer or lower,
   and the new buffers' inputs read up to 253 ps (the rank's BUFx2 over
   about 100 um). ``signoff run --only frozen,placement,routing`` on this
   database passed (frozen 7 of 7: cells_added 1,070, cells_moved 0,
   cells_removed 0, cells_resized 0, nets_rerouted 49,121), which showed
   that the fill taken out and placed again counts in none of them.
3. **Last buffer at the pin, repeater midway** (``3233b22``, made by
   ``make eco-port-slew`` at 8 threads; the database of release 1.2).
   Each transmit bit's BUFx6f now stands beside its pin: at the pin in
   the logic rows between the banks, or, for a pin over a bank and its
   halo, beside the nearer side of that bank, along the south edge.
   Legalization placed them at y = 2 to 15 um, the furthest 21.7 um of
   wire from its pin (``tx_out_data[856]``). From the rank to there is
   100 to 150 um, which would give the buffer's input about 400 ps, so a
   BUFx4f repeater stands halfway up, in the band between the bank rows
   (y = 50 to 80 um after legalization). East ports as in trial 2:
   1,070 last buffers and 1,024 repeaters, 2,094 cells, 3,164 nets
   changed. Step 1 ran from 15:47 to 15:49 and step 2 from 15:49 to
   16:49, 48 minutes of it detailed routing (8 threads, beside sign-off's
   release run of release 1.1 at four jobs). The GDS followed at 16:54,
   after a fix to its make rule (``842664f``) that changes no stage
   input.

4. **Slew on the new routes** (``eco/port_slew/slew.tcl``, commits
   ``20e3b43`` to ``44e8588``). A measurement of trial 3's database with
   the slew stage's threshold (``make port-slew-edges``, 280 ps on every
   pin) found two pins over it at SS, the worst 290.4 ps, and two at FF,
   the worst 280.8 ps; release 1.1 has none. Step 2 routes the whole
   block again, so nets that release 1.1's slew stage left under 280 ps
   can come out over it. Step 3 reads the extracted wires at SS, TT and
   FF and swaps the driver of each net over 280 ps to the same cell in
   SLVT, which keeps footprint, pins and routes:

   .. code-block:: text

      [stage] on step 2's routes: 3 nets over 280.0 ps at a load pin at SS, TT or FF
      [stage] bank_rd_data\[349\]: 290.4 ps at a load pin; its driver g_bank\[6\].u_bank/_1471_ from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL
      [stage] u_core_regs/_0122_: 289.1 ps at a load pin; its driver u_core_regs/_0907_ from AO22x1_ASAP7_75t_L to AO22x1_ASAP7_75t_SL
      [stage] net3294: 280.8 ps at a load pin; its driver wire3294 is BUFx24_ASAP7_75t_SL, which has no faster flavour: left
      [stage] after the swaps: 1 nets over 280.0 ps; 0 pins over their Liberty limit
      [stage]   left over the threshold: net3294, 280.8 ps

   ``net3294`` is a BUFx24 (already SLVT) at (70.7, 144.6) um driving
   45 ``clone*`` cells spread over about 27 x 27 um; 280.8 ps is its
   worst load pin at FF, 0.8 ps over the threshold and 39 ps under the
   libraries' 0.32 ns. Mending it needs a split and another whole-block
   route (about an hour, then sign-off again), which this session's
   remaining time did not allow. It is an open item (below). Step 3 ran
   from 17:25 to 17:31 (a first try stopped on this net, since it then
   required every net to be mended; the step now lists it); its GDS
   followed at 17:31 (``44e8588`` makes the log folder the GDS rule
   writes to).

Release 1.2's database
----------------------

The database of trial 3 with step 3's two swaps:
``build/eco/port_slew/final/6_final.odb``, run r25, made by ``make
eco-port-slew`` (steps 1 and 2 at ``3233b22``, step 3 at ``44e8588``).
Release 1.1's stages in that build folder are run r24's, copied with
their stamps, which ``make`` accepted by content (``make final`` did
nothing).

Step 2's report (extracted, SS and FF loaded; step 3 changes only the
two drivers above):

.. code-block:: text

   [stage] detailed routing left 0 markers
   [stage] core_clk           setup WNS  9.332424 ps  hold WNS fast 10.462617 slow 27.789938 ps
   [stage] rxclk_a            setup WNS 165.945038 ps hold WNS fast 11.287943 slow 38.720917 ps
   [stage] rxclk_b            setup WNS 143.534073 ps hold WNS fast 12.467985 slow 37.085861 ps
   [stage] ring_clk           setup WNS 4327.688965 ps hold WNS fast 15.139771 slow 40.793133 ps
   [stage] path delay         setup WNS -91.996246 ps TNS -18925.8 ps (806 failing)
   [stage] cells 90695, area 12869 um2, SLVT 19.3%, utilization 58.8% with macros and taps

The ``path delay`` group is the flow's own 1 ns bound on the test
inputs (``scan_free``), which no sign-off mode times; release 1.1 read
-77.7 ps at 679 endpoints there (``runs/r24_slew_stage.rst``).

Output edges, before and after
------------------------------

``make port-slew-edges THREADS=2`` at ``44e8588`` on release 1.1's
database (``build/flow``) and release 1.2's
(``build/eco/port_slew/final``): worst edge of each group in ps into
10 fF, flat on the extracted wires with one corner a session, and in
brackets the Liberty models at 10 fF beyond each pin's capacitance.

.. code-block:: text

   ports               release 1.1: SS      TT      FF       release 1.2: SS    TT    FF
   tx_out_data (1024)  439.0 (439.1)  387.7 (387.7)  360.8 (360.8)   45.7 (45.9)  36.1 (36.3)  31.5 (31.7)
   tx_out_valid (1)     66.7 (66.6)    43.8 (43.6)    31.6 (31.5)    67.0 (66.9)  44.0 (43.9)  31.8 (31.7)
   rec_data (128)      212.4 (212.4)  171.3 (171.4)  152.5 (152.6)   76.0 (76.0)  50.2 (50.2)  37.0 (36.9)
   rec_valid (1)       112.8 (112.8)   84.0 (84.1)    70.2 (70.3)    36.5 (36.2)  24.4 (24.2)  18.1 (17.8)
   trigger (1)          88.8 (88.9)    61.2 (61.2)    47.0 (47.0)    36.2 (36.0)  24.1 (24.0)  17.9 (17.7)
   ring_out (8)        148.5 (148.2)  112.9 (113.0)   95.9 (96.0)    38.1 (37.8)  25.5 (25.2)  19.0 (18.8)
   scan_out (24)        66.7 (66.5)    43.8 (43.7)    31.7 (31.6)    66.7 (66.5)  43.8 (43.7)  31.7 (31.6)

   release 1.1: 1054 / 1038 / 1035 output ports over 100 ps at SS / TT / FF
   release 1.2:    0 /    0 /    0 output ports over 100 ps
   release 1.2, every pin against 280 ps: SS 0 over (worst slack 0.0 ps), TT 0 (16.9 ps), FF 2 over (-0.8 ps, net3294)

On release 1.1 the 280 ps count (726, 374 and 187 pins at SS, TT and
FF, worst slack -159.0 ps) is of the output ports, mostly
``tx_out_data``, which the slew stage does not judge; the stage left
no cell pin over 280 ps. The worst ``rec_data`` of release 1.2,
``rec_data[105]``, is one of the 92 bits whose driver lay within 10 um
of its pin and got no buffer.


Sign-off
--------

``make signoff-port-slew SIGNOFF_FLAGS=--record RUN=r25`` at ``44e8588``
(17:31 to 18:16, 8 jobs, with ``make port-slew-views`` beside it):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 430 s
   PASS  electrical   13 of 13 items passed, 444 s
   PASS  slack        36 of 36 items passed, 451 s
   PASS  clocks       28 of 28 items passed, 2370 s
   PASS  ir           2 of 2 items passed, 1438 s
   PASS  drc          3 of 3 items passed, 1596 s
   PASS  lvs          7 of 7 items passed, 575 s
   figures: ... cell_area_um2=12869 wire_length_um=6.3016e+05 power_mw=90.26 period_ns=1 setup_slack_ns=0.009332 hold_slack_ns=0.010463 ...
   SIGNOFF PASS fea_port_slew: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(excerpt; every other check passed too). The frozen check's figures:
cells_added 2,094, cells_moved 0, cells_removed 0, cells_resized 2 (the
two SLVT swaps), nets_rerouted 50,275. The fill that step 1 takes out and
step 2 places again counts in none of them. Static IR drop 0.62%
(4.37 mV) at 90.26 mW. ``runs/signoff.csv`` holds the run's figures
under ``fea_port_slew``, beside release 1.1's under ``fea``. Release
1.1's own configuration passed its release run the same afternoon at
``842664f`` on run r24's database (``SIGNOFF PASS fea: 28 passed``,
record 17 of 17), after its common entries moved to
``signoff/fea.design.toml``.

Beside it, ``make port-slew-views`` built release 1.2's views in
``build/eco/port_slew/final/views`` and checked them: every rule of the
layout part, and the models against the flat block at 2,314 input and
1,163 output port edges (setup and hold within 0.00 ps, clock-to-output
within 0.13, 0.10 and 0.08 ps at SS, TT and FF); ``pass: the ECO's LEF
equals release 1.1's``. ``make views-check-fails`` on the same views
rejected all three bad inputs (a moved pin, an edited arc, a late
clock-to-output).

An earlier record run on trial 3's database before step 3 existed (step
2's output) passed the 23 checks it reached before it was stopped for
step 3's database.

``make signoff-port-slew SIGNOFF_FLAGS=--release RUN=r25`` at
``edd8eec``, which commits the recorded figures (18:16 to 18:55, with the
views rebuilt and checked beside it):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 318 s
   PASS  slack        36 of 36 items passed, 329 s
   PASS  frozen       7 of 7 items passed, 421 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fea_port_slew: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   pass: the ECO's LEF equals release 1.1's (build/eco/port_slew/final/views/fea.lef)

The lock check is not applicable in the run's checkout, which has no
locked copy beside it; ``signoff run --only lock`` of this configuration
in the project's own checkout passed. ``.ci/run`` on a clean clone of
``edd8eec`` with an empty HOME passed (``ci: every check passed``).

What failed or went unchecked
-----------------------------

* ``net3294`` reads 280.8 ps at FF, over the slew stage's 280 ps (see
  trial 4). Liberty's 0.32 ns is met; sign-off's electrical check
  passes.
* The partial route of trial 1 failed (DRT-1231); every trial after it
  routes the whole block, so 50,275 nets carry new wires.
* The flow's own bound on the test inputs reads -92.0 ps at 806
  endpoints (release 1.1: -77.7 ps at 679); no sign-off mode times it,
  and the settle time was not measured again.
* ``make signoff`` was not run in one piece from an empty build folder
  with the ECO. Release 1.1's stages were run r24's, copied with their
  stamps; the ECO was made by ``make eco-port-slew`` and signed off by
  ``make signoff-port-slew``, the two targets that ``make signoff`` runs
  after release 1.1's sign-off.
* Release 1.1's own checks (floorplan, scan shift, clock report, capture
  skew, layout report, IR) were not run again on the ECO's database;
  sign-off's clocks, slack and IR checks passed on it, and the capture
  table was regenerated from it (``doc/capture_table_port_slew.rst``).
