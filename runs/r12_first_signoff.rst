r12: first routed design and whole sign-off
===========================================

The r10 database (the r08 tree, without the capture pads of r11) was
routed in detail, taken through the ECO and final stages and streamed to
GDS, and ``signoff run signoff/fea.toml`` ran whole on it, in both modes
at every corner, with 8 cores (``--out build/signoff/pass1``). The RTL is
that of commit f580f48 and the flow that of commit 38c95e3.

.. image:: r12_routed.png

Detailed routing
----------------

``flow/5_drt.tcl`` on 8 threads took 61 minutes and ended clean.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27632.     (first pass)
   [INFO DRT-0199]   Number of violations = 4176.      (first optimization)
   [INFO DRT-0199]   Number of violations = 0.         (seventh stubborn tiles iteration)
   [stage] detailed routing left 0 markers

On the extracted wires the ECO stage found nothing to repair in the
functional constraints as the flow reads them:

.. code-block:: text

   [stage] before the ECO: 0 setup and 0 hold endpoints miss
   [stage] core_clk   setup WNS 12.500889 ps ... hold WNS fast 3.585729 slow 17.144535 ps (0 failing)
   [stage] rxclk_a    setup WNS 197.535767 ps ... hold WNS fast 10.508913 slow 25.114799 ps (0 failing)
   [stage] rxclk_b    setup WNS 210.18187 ps ... hold WNS fast 11.939574 slow 36.042057 ps (0 failing)

The final stage stopped once with ``DPL-0050 No fillers found for SLVTN``.
Fill now comes in both flavours.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL fea (not signed off): 18 passed; failed: gatesim, crossings,
   routing, power, drc, lvs, slack, clocks, electrical, record; open: ir;
   not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix
   * - routing, drc, lvs
     - 31,275 router markers (21,078 M2 minimum area, 5,723 M3 corner
       spacing); 19,328 DRC markers beyond stock blocks' (17,725
       V1.M2.EN.2); 23 shapes of the database missing from the GDS
     - The ECO stage extracted in its own session and saved the database
       afterwards. Extraction drops the router's patches, and sign-off
       noted that no wire had one.
     - Extraction for the ECO runs in a session of its own, and each
       stage saves before its report extracts.
   * - slack
     - shift hold -33.1 ps at SS, -31.7 ps at FF; 137 endpoints at FF
     - Six first scan inputs, timed from their chain's mean arrival in
       shift mode, and 130 quad A capture flops whose pin paths had no
       hold buffer, timed from the tester's 0 ns in shift mode.
     - The ECO times the scan inputs as shift mode does. The capture pads
       of r11 add about 35 ps at FF to every pin path.
   * - clocks
     - clock-pin slew 130.0 ps at TT (limit 60), 246 pins
     - The SRAM clock pins hang on a leaf net of 30 flops; their pin load
       and wire slow that leaf.
     - The ECO gives each SRAM's clock pins a BUFx8 of their own.
   * - electrical
     - slew 0.87 ns against 0.32 ns at 215 pins (SS)
     - One tie cell drives 156 loads in the ring node; the scan enable's
       tree had 40 SE pins at 0.45 ns on the extracted wires.
     - The ECO splits tie cells and repairs slew on the extracted wires.
   * - crossings
     - 1,685 crossings with no entry
     - None listed yet.
     - Each scheme is listed in signoff/fea.toml with its reason.
   * - power, ir
     - not run
     - The workload was named by its test alone.
     - Named as ``test=workload,seed=1``.
   * - gatesim
     - every run fails on both netlists: no response on the ring
     - Under study; the RTL passes the same runs.
     - Open.
   * - record
     - no row
     - runs/signoff.csv does not exist yet.
     - Written by a recorded run.

Passed: lock, design, bench, coverage (99.7% lines and branches), mutants
(93.3% and 95.0%), size (72,031 synthesized cells), equiv, rtl (296 of
43,555 points on random cycles), structure, placement, macros, grid,
corners, parasitics, sdc, constrained, exceptions and goals. Port skew
passed at every corner, the receive capture flops within 22 ps of their
clock's mean at SS.

.. list-table:: Worst slack per mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +0.0125
     - +0.2133
     - +0.0171
     - +0.0038
   * - shift
     - +0.5668
     - +0.7674
     - -0.0331
     - -0.0317

The worst functional setup path at SS runs from bank 4's read data
register through the write data into its SRAM. The worst functional hold
path at FF is ``tx_in_data[784]`` into the feedthrough rank.
Antenna rules do not exist for the kit. Static IR drop was not measured,
since power did not run.
