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

RESULT
