r11: capture pads
=================

The second tree of r08 left the per-lane capture skew over its 50 ps
target on five lanes. Its reports showed why: at SS the receive trees
reach the capture flops 175 to 217 ps after the clock pin, an unpadded
pin path is an input buffer and a little wire (about 27 ps), and hold
repair at the flow's 15 ps margin buffered the later bits and left the
earlier ones, with its buffers legalized outside the capture fences.
Lane A0 read 26 to 123 ps of pin-to-flop delay at SS.

``flow/4_cts.tcl`` now inserts one HB3xp67 cell on every receive pin
path, once the tree is built and before any repair, at the centroid of
the bit's two capture flops and inside its lane's fence. The pin net,
the input buffer, the pad and both nets are marked do-not-touch, so that
no repair adds to one bit and not another. The rest of the stage is
unchanged, and the trees are the same as in r08.

This run started from the r07 placement (``3_dpl.odb``) in a build
folder of its own, with 4 threads. Its figures come from
``scripts/capture_skew.tcl`` and ``scripts/clock_report.tcl`` on the
resulting ``4_cts.odb``, with wires estimated from placement.

.. code-block:: text

   [stage] 640 receive pin paths padded with HB3xp67_ASAP7_75t_L
   [stage] rxclk_a   setup WNS 217.486588 ps ... hold WNS fast 11.851422 slow 35.525639 ps (0 failing)
   [stage] rxclk_b   setup WNS 239.593124 ps ... hold WNS fast 13.258936 slow 31.644798 ps (0 failing)
   [stage] cells 85880, area 12277 um2, SLVT 20.2%, utilization 56.8% with macros and taps

.. list-table:: Capture skew, spread of d − c over each lane's 160 flops (ps)
   :header-rows: 1

   * - Lane
     - SS before (r08)
     - SS padded
     - FF before (r08)
     - FF padded
   * - A0
     - 100.6
     - 35.5
     - 50.7
     - 17.5
   * - A1
     - 88.7
     - 38.3
     - 47.5
     - 19.2
   * - A2
     - 87.5
     - 40.4
     - 45.4
     - 20.4
   * - A3
     - 85.8
     - 40.4
     - 45.4
     - 19.1
   * - B0
     - 42.1
     - 44.3
     - 18.1
     - 18.6
   * - B1
     - 50.8
     - 43.6
     - 22.3
     - 18.9
   * - B2
     - 40.6
     - 44.4
     - 19.2
     - 19.6
   * - B3
     - 46.9
     - 41.4
     - 24.1
     - 19.3

Every lane now passes at both corners. At SS the spread is made of two
parts of about the same size. Pin-to-flop delay spans 74 to 100 ps, from
the wire between input buffer and pad. The falling-edge flops are
clocked 12 to 14 ps after the rising-edge ones, since the tree's buffers
fall more slowly than they rise, and their data arrives about 7 ps
sooner. Quad B's lanes keep the least margin, 5.6 ps at B2.

The clock report still fails its capture insertion aim of 190 ps at SS:
197.6 ps on quad A and 217.0 ps on quad B, whose tree has one level more.
With the pad, hold at the capture flops needs an insertion under about
257 ps at SS (the DDR window in the specification), so the aim is no
longer what closes hold. It stays open in signoff/pending.

Not checked here: the routed figures. ``make route`` carries this tree
through global and detailed routing.
