r08: clock trees
================

``flow/4_cts.tcl`` builds the four trees on the r07 placement. The SRAM
clock pins are taken off their gated clocks before the tree is built and
hung on the leaf net of the nearest flop of the same gated clock after
it, so that no SRAM gets a macro tree of its own. Clock wires are
estimated on M5. The constraints are then read again with the tree built,
and setup and hold are repaired at the slow and fast corners. You get the
figures below with ``make cts clocks``, one corner a session. Insertion is
taken at each register's active edge, midway between its early and late
arrivals.

First tree
----------

The first tree clustered 20 flops within 40 um and kept the BUFx2 that
``buffer_ports`` gives every input, clock ports included.

.. code-block:: text

   [stage] core_clk   5708 sinks, insertion min  300.2 mean  323.7 max  368.7 ps, skew  68.4 ps
   [stage]   rank arrives 4.0 ps after the core mean
   [INFO RSZ-0046] Found 6961 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11224 hold buffers.

At the slow corner the core tree reached 369 ps, over the 350 ps target,
and the receive capture flops sat at 212 to 255 ps. The input buffer and
a few microns of wire give only about 25 ps of data delay at that corner,
against the 60 ps that the DDR derivation assumed, so hold at a capture
flop needs an insertion under about 200 ps, and 635 capture inputs got
hold buffers. About 6,400 hold buffers drove a scan input (QN to SI of
the next flop, which often hangs on another leaf), and 2,100 more drove
other hold buffers. On one quad's path the
port buffer alone took 23 ps at the fast corner with a 40 ps slew into
the root buffer.

Second tree
-----------

The second tree drives each clock root from a BUFx12f port buffer,
clusters 30 flops within 60 um, which saves a level on the receive
trees, and frees the kit's HB delay cells for hold repair only.

.. list-table::
   :header-rows: 1

   * - Clock (sinks)
     - Slow: min / mean / max (ps)
     - Slow skew (ps)
     - Fast: min / mean / max (ps)
     - Fast skew (ps)
   * - core_clk (5,708)
     - 261.9 / 287.3 / 327.3
     - 65.3
     - 154.5 / 173.3 / 196.3
     - 41.8
   * - feedthrough rank (1,025)
     - 282.4 / 287.8 / 295.6
     - 13.1
     - 171.8 / 176.3 / 180.7
     - 8.9
   * - rxclk_a (3,913)
     - 169.6 / 178.7 / 197.6
     - 28.0
     - 103.8 / 110.2 / 120.3
     - 16.5
   * - rxclk_a capture flops (640)
     - 174.3 / 186.8 / 197.6
     - 23.3
     - 107.3 / 114.5 / 120.3
     - 13.0
   * - rxclk_b (3,913)
     - 188.1 / 196.4 / 217.0
     - 28.9
     - 116.1 / 121.3 / 130.8
     - 14.7
   * - rxclk_b capture flops (640)
     - 189.4 / 204.2 / 217.0
     - 27.6
     - 116.7 / 124.6 / 130.8
     - 14.1
   * - ring_clk (270)
     - 160.0 / 162.2 / 171.0
     - 11.0
     - 98.3 / 99.8 / 105.9
     - 7.7

Every clock is inside 80 ps of skew and 350 ps of insertion at both
corners. The quad A capture flops average 187 ps at the slow corner and
the quad B ones 204 ps. The rank arrives 0.5 ps after the core mean at
the slow corner and 3.0 ps after it at the fast one, so it sits at the
mean rather than before it, and its ``tx_in`` inputs took hold cells as
the size estimate allowed. The SRAM clock pins arrive 304 to 340 ps at
the slow corner, on the register tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Second tree
   * - Hold endpoints before repair
     - 6,961 (WNS -49.0 ps)
     - 5,893 (WNS -29.5 ps)
   * - Hold buffers
     - 11,224
     - 5,442
   * - Cells, area
     - 90,769, 12,478 um2
     - 85,750, 12,273 um2
   * - Utilization with macros and taps
     - 57.5%
     - 56.8%
   * - Setup WNS, core_clk
     - +161.1 ps
     - -4.4 ps (bank 3 read data into its SRAM)
   * - Setup WNS, rxclk_a / rxclk_b
     - +264.9 / +253.7 ps
     - +202.6 / +213.5 ps
   * - Hold WNS at the fast corner
     - +9.1 ps
     - +5.1 ps
   * - SLVT share
     - 19.1%
     - 20.2%

The first tree was also routed globally as a trial, and ended with no
overflow at 26.7% of the resources (732,161 um of wire), so the hold
buffers did not crowd the routing.

Not checked here: the per-lane capture skew table, the clock slew limit,
and the trees on extracted wires.
