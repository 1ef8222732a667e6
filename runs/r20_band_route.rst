r20: held band, routed
======================

A ``make signoff`` from a clean checkout of commit ``c3f40db`` with an
empty build folder, 8 threads, started at 14:47. The rank's hold cells
now join the band, and hold is repaired only on the trees. The run
routed clean. The session ended before its ECO rounds, fill and sign-off
were done, so part of sign-off was run on the routed database in a
scratch folder (fill and the final views by ``flow/6_final.tcl`` on
``5_drt.odb``, then ``signoff run signoff/fea.toml -D build=... --only
slack,electrical,clocks``). Slack and electrical finished; the clocks
check had not finished when the session ended, and the run's first ECO
round was still routing. That database has not had the ECO, which
repairs the tie cells' fanout, slew and the scan inputs' shift-mode
hold.

.. image:: r20_routed.png

The band along the north edge holds the rank, and each feedthrough bit
runs straight down over the banks on M5 and M7.

Stages
------

.. code-block:: text

   3_dpl   [stage] core_clk setup WNS 167.0 ps ... hold WNS fast -11.3 ps (1104 failing, repaired on the tree)
           [stage] cells 75488, area 11242 um2, SLVT 22.9%, utilization 53.3%
   4_cts   [stage] core_clk mean register arrival 298.7 ps at SS, SRAM clock pins aimed at 298.7 ps
           [stage] SRAM clock pins at 305.9 to 341.9 ps at SS (estimated)
           [stage] lane B0: 34.3 ps short of shift hold, a HB4xp67 after each pad
           [stage] shift hold at FF, lane B0: 15.7 ps      (lowest lane after sizing)
           [stage] 2050 feedthrough pin path buffers put into the band
           [stage] core_clk setup WNS 57.4 ps ... hold WNS fast 11.9 ps (0 failing)
           [stage] cells 86113, area 12374 um2, SLVT 20.1%, utilization 57.2%
   5_grt   [stage] global route: overflow 0                (two congestion iterations)
           [stage] core_clk setup WNS 38.5 ps ... hold WNS fast 13.3 ps (0 failing)
   5_drt   [INFO DRT-0199]   Number of violations = 0.     (51 minutes)
           [stage] detailed routing left 0 markers
   6_eco   [stage] before the ECO: 326 setup and 6 hold endpoints miss
           [stage] lanes short of 8.0 ps of shift hold: none; 0 pads to take HB4xp67
           [stage] 1571 cells new, resized or moved
           [stage] no access point at u_quad_a/g_lane\[2\].u_rev/previous\[43\]$_DFF_P_/SE, unrouting ... and routing again
           [stage] no access point at u_ft/out_data\[84\]$_DFF_P_/SE, unrouting ... and routing again

The ECO's detailed route stopped twice with DRT-1231, and its third
attempt (of four) was still routing when the session ended.

The 326 setup misses that the ECO counts are the flow's own 1 ns bound on
the scan enable (``path delay``, -39.1 ps on the routed wires), which
sign-off does not time, since it holds ``scan_en`` constant in each mode.

Sign-off of the routed database, before the ECO
-----------------------------------------------

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail hold/shift/SS: -0.030368 ns, scan_in[4] to g_bank[6].u_bank/rd_data[10]$_DFF_P_/SI; 6 of 28356 endpoints miss
         fail hold/shift/TT: -0.01866 ns, the same path; 4 endpoints
         fail hold/shift/FF: -0.018175 ns, the same path; 5 endpoints
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 309 pins over; worst u_ring/_2013_/A 0.7451 ns (at most 0.32)

Every func setup and func hold check passes at SS, TT and FF, the rank
and the SRAM write data included, and shift-mode hold passes at every
capture flop. The only slack misses are at the first flops of scan
chains, which the ECO times from their chains' mean clock arrival and
repairs. The slew misses are the tie cells with up to 156 loads, which
the ECO gives one tie cell a load.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (r14 database, after one ECO round)
     - r20 (routed, before the ECO)
   * - Func setup, SS
     - -18.7 ps, 2 endpoints (rank)
     - met
   * - Func hold, FF
     - -14.6 ps, 2 endpoints (SRAM write data)
     - met
   * - Shift hold
     - 31 endpoints at FF (SRAM write data, quad B capture flops)
     - 4 to 6 endpoints, first flops of scan chains (-30.4 ps at SS)
   * - Slew over 0.32 ns
     - 5 to 13 pins
     - 269 to 309 pins (tie cells, before the ECO)
   * - Routing
     - 0 markers
     - 0 markers

Not run on this database: the ECO rounds' result, the clocks check (not
finished), the rest of sign-off (drc, lvs, gatesim, power, ir and the
function checks), the project's own layout scripts and the views.
