r14: padded tree, routed
========================

The padded tree of r11 was routed globally and in detail, in a build
folder of its own (``build/flow_cap``) with 6 threads, through one ECO
round, fill and GDS. A part of sign-off then ran on it
(``signoff run signoff/fea.toml -D build=build/flow_cap --only
slack,clocks,electrical,parasitics,corners,lvs,routing``), with the
project's capture skew script. This is the best routed database so far.

.. image:: r14_routed.png

Route and ECO
-------------

.. code-block:: text

   5_grt   [stage] global route: overflow 0
           [stage] core_clk  setup WNS -30.214609 ps ... hold WNS fast -5.350081 ps (1 failing)
   5_drt   [INFO DRT-0199]   Number of violations = 0.    (7th stubborn tiles iteration, 45 minutes)
   6_eco   [stage] 1280 do-not-touch cells connected to the supplies
           [stage] before the ECO: 114 setup and 20 hold endpoints miss
           [stage] 786 loads share a tie cell
           [stage] 277 pins over their slew or capacitance limit
           [stage] 10 SRAM clock buffers inserted
           [stage] 1547 cells new, resized or moved
           [ERROR DRT-1231] Pin u_quad_b/g_lane\[3\].u_prbs/errors\[89\]$_DFF_P_/SE does not have access point
           [stage] no access point at ..., unrouting the nets of ... and routing again
           [stage] after the ECO: 0 setup and 2 hold endpoints miss
           [stage] core_clk  setup WNS 2.571943 ps ... hold WNS fast -14.550777 ps (2 failing)

The global route on this tree came out 32 ps worse on core_clk setup
than r10's, on the SRAM write data paths, whose hold buffers from the
tree stage sit in the middle of the path. The first ECO attempt stopped
with DRT-1231 at a flop the ECO had not touched; the stage unrouted its
nets and the second attempt routed clean. The pads had been left with
open supply pins by the tree stage, because ``global_connect`` skips
do-not-touch cells; the ECO connected them, and the tree stage now
connects them before marking them.

The second ECO round (``6_eco2``) was not run on this database for lack
of time: ``6_final`` read the first round's result, copied under the
second round's name. So the database is not what ``make final`` builds
from the same scripts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (r08 tree)
     - r14 (padded tree)
   * - Capture skew, SS (ps)
     - 43.8 to 98.8, six lanes over 50
     - 40.0 to 45.4, all pass
   * - Capture skew, FF (ps)
     - 20.0 to 47.1
     - 17.2 to 25.0
   * - Shift hold at capture flops
     - -19.3 ps, 131 flops
     - -2.5 ps, 29 quad B rise flops
   * - Func setup, SS
     - -12.4 ps, 2 endpoints (rank)
     - -18.7 ps, 2 endpoints (rank)
   * - Func hold, FF
     - -1.5 ps, 1 endpoint
     - -14.6 ps, 2 endpoints (bank 5 SRAM write data)
   * - Slew over 0.32 ns
     - 19 to 32 pins, worst 0.364 ns
     - 5 to 13 pins, worst 0.357 ns
   * - LVS, routing, parasitics, corners, clocks
     - pass
     - pass

The run ended ``SIGNOFF PARTIAL fea (not signed off): 5 passed; open:
slack, electrical``. The checks not named in ``--only`` (among them drc, gatesim, crossings
and the function checks) were not run on this database.

The pads are about 3 ps short for shift mode on quad B, whose rising
flops are clocked up to 22 ps after the clock's mean. The two hold misses
at the SRAM write data were left by the ECO's reroute, which a second
round repairs on r13's database. The rank's setup miss is a port budget
path that the ECO's own timing reads 20 ps better than the final report,
on the same wires; its cause was not found.
