r17: fences held, first closing attempt
=======================================

A ``make signoff`` from a clean checkout of commit ``d695d8b`` with an
empty build folder, 8 threads. It built through the tree stage and was
stopped in global routing, which was still running extra congestion
iterations after 50 minutes (27 of 100). The run decided three fixes and
showed the cause of the rank's setup miss.

The rank's setup miss
---------------------

The two worst setup paths of r14 start at ``tx_in_data`` pins on the
north edge and end at rank flops. Read again on the r14 database with
the via resistance of the next section, the worst one is:

.. code-block:: text

   Startpoint: tx_in_data[967] (input port clocked by core_clk)
   Endpoint: u_ft/out_data[967]$_DFF_P_
     314.1  864.1 ^ input external delay        (550 ps from the mean arrival)
      28.5  892.6 ^ tx_in_data[967] (in)
     216.8 1109.4 ^ hold16011/Y (HB4xp67)        18.6 fF, slew 353.9 ps
      20.4 1129.7 ^ input1644/A (BUFx2)          wire
      51.2 1181.0 ^ input1644/Y (BUFx2)
      61.9 1242.9 ^ hold16012/Y (HB4xp67)
                   -20.3   slack (VIOLATED)

The pin is at y = 154.9 um and the rank flop at y = 10.5 um. The
floorplan put every rank flop and its pin buffer into the feedthrough
band along the north edge, but no placer honoured the region: the
placers keep only a group's members in a region, and the fences had no
groups. All 2,050 members of the band were placed 3 to 94 um from the
south edge, and 30 to 39% of each capture lane's cells lay outside its
fence. Hold repair then put an HB4xp67 at the pin, driving 144 um of
wire. The floorplan check did not look at fence members.

Fixes:

- ``fence`` creates a group for each region, and the scan swap and the
  pads join their cell's group. Global placement now reports each region,
  and every member lies inside its fence at global and detailed
  placement.
- The floorplan check fails a fence member outside its region. On the
  r13 database it fails every fence (the band with 2,050 of 2,050 cells
  outside); on this run's placement it passes; ``make
  fence-check-fails`` shows it rejecting a rank flop moved south.

The ECO's optimism
------------------

Sign-off's extraction script sets the cut layers' resistance before it
extracts (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9
6.3). The technology LEF has none, so the flow's extraction took every
via as 0 ohm, and the ECO timed routed paths about 20 ps faster than
sign-off. ``set_resistances`` now sets the same values, so every
extraction of the flow (tree-stage checks, ECO rounds, final report,
clock and capture scripts, IR) uses them.

Tree stage
----------

.. code-block:: text

   [stage] core_clk mean register arrival 263.4 ps at SS, SRAM clock pins aimed at 263.4 ps
   [stage] g_bank\[5\].u_bank/u_ram/u_mem clock pins at 332.1 ps at SS, fed from clknet_leaf_10_g_bank\[5\].u_bank\/gclk
   [stage] u_cw_hist/u_ram/u_mem clock pins at 275.0 ps at SS, fed from clknet_0_u_cw_hist\/gclk
   [stage] shift hold at FF, lane B3: -25.7 ps                    (one HB3xp67 a bit)
   [stage] lane B3: 40.7 ps short of shift hold, a HB4xp67 after each pad
   [stage] shift hold at FF, lane B3: 9.2 ps                      (after the second cell)
   [stage] core_clk  setup WNS 21.9 ps ... hold WNS fast 4.2 ps (0 failing)
   [stage] cells 87858, area 12433 um2, SLVT 19.7%, utilization 57.4%

Each SRAM's clock pins now hang on a buffer of their own, fed at the tree
stage from the node of the gated tree that comes nearest the core mean.
The pins landed at 275 to 332 ps (estimated, SS) against a mean of
263 ps; no tree node within 60 um gives an earlier arrival. With the
lanes held in their fences, the capture flops sit later against the
receive mean, and every lane was 9 to 26 ps short of shift-mode hold
with one HB3xp67 a bit. The second delay cell brought them to 9.2 to
26.3 ps, three lanes under the 15 ps aim.

Global route
------------

With the fences held, each capture lane's fence ended 77.2% full (scan
flops, pin buffers, two delay cells a bit) and the band 53.8%. The first
global route ran into the congestion iterations and had not cleared its
overflow after 27 of them (50 minutes, against one iteration in r14).
The run was stopped there.

Fixes, for r18: the capture fences are sized at 0.36 of their floorplan
cells instead of 0.5 (9.13 um wide instead of 6.59), the band at 0.35
instead of 0.45 (8.10 um high instead of 6.21); a lane still short of
shift-mode hold after the second cell gets HB4xp67 first pads too; and
the ECO measures each lane's shift-mode hold on the routed wires and
gives a lane short of 8 ps HB4xp67 for all its HB3xp67 pads.

Not run: everything after global routing, and sign-off.
