r18: wider fences, congested band
=================================

A ``make signoff`` from a clean checkout of commit ``f8efc72`` with an
empty build folder, 8 threads: the capture fences sized at 0.36 and the
band at 0.35 of their floorplan cells. It built through the tree stage
and was stopped in global routing after 20 congestion iterations.

Tree stage
----------

.. code-block:: text

   [stage] fence capture_rxa_data_0: 240 cells in 9.13 x 15.93 um
   [stage] fence feedthrough_band: 2050 cells in 134.84 x 8.10 um
   [stage] core_clk mean register arrival 298.6 ps at SS, SRAM clock pins aimed at 298.6 ps
   [stage] g_bank\[0\].u_bank/u_ram/u_mem clock pins at 340.8 ps at SS, fed from clknet_1_0__leaf_g_bank\[0\].u_bank\/gclk
   [stage] u_cw_hist/u_ram/u_mem clock pins at 305.9 ps at SS, fed from clknet_0_u_cw_hist\/gclk
   [stage] lane A1: 14.9 ps of shift hold after the second cell, first pads now HB4xp67
   [stage] shift hold at FF, lane B0: 15.7 ps                     (lowest of the eight)
   [stage] core_clk  setup WNS 22.4 ps ... hold WNS fast 11.7 ps (0 failing)
   [stage] path delay  setup WNS 25.3 ps (the scan enable's bound; -185.8 ps in r17)
   [stage] cells 87730, area 12406 um2, SLVT 19.7%, utilization 57.3%

Every lane reached at least 15.7 ps of shift-mode hold at FF on
estimated wires. The SRAM clock pins came out 7 to 43 ps after the core
mean (306 to 342 ps), close to the 350 ps insertion target.

Global route
------------

A trial global route of the tree-stage database with five congestion
iterations shows where the overflow is:

.. code-block:: text

   Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
   M3        811119   395030   48.70%       0 / 10 / 4711
   M5        619926   246993   39.84%       0 /  7 / 2557
   M7        512717    89441   17.44%       0 /  9 / 1956
   Total    3807758  1254169   32.94%      17 / 29 / 10745

86% of the overflow is vertical, and nearly all of it lies between
y = 120 and 155 um and x = 60 and 160 um, under the feedthrough band.
The congested cells list rank nets (``u_ft/*``) and ``tx_in`` nets.
Every ``tx_in`` pin path carried three cells outside the band:

.. code-block:: text

   tx_in_data[500] -> hold9808  HB4xp67  group -                 y 144.2
   net9808         -> hold5459  BUFx2    group -                 y 137.7
   net5459         -> input1127 BUFx2    group feedthrough_band  y 150.9
   net1127         -> hold5460  BUFx2    group -                 y 129.9
   net5460         -> u_ft/out_data[500] SDFHx1 group feedthrough_band  y 146.1

With the rank beside its pins, the pin path is short, and hold repair,
which counts from the mean arrival with a 15 ps margin, added two
buffers at detailed placement against ideal clocks and an HB4xp67 on the
tree. None of them belonged to the band's group, so each bit's wire left
the band and came back three times before its output ran south.

Fix, for r19: hold is repaired only once the trees are built, and every
buffer that repair puts on a ``tx_in`` pin path joins the band's group at
the tree stage, in global routing and in the ECO. On r18's tree-stage
database this moves 3,074 cells into the band; without the cells from
detailed placement there is about one a bit.

Not run: everything after global routing, and sign-off.
