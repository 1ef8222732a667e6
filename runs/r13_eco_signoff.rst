r13: ECO rounds and second whole sign-off
=========================================

The routed database of r12 (``5_drt.odb``) went through the ECO stage
twice (``6_eco``, ``6_eco2``), then fill and GDS, and
``signoff run signoff/fea.toml`` ran whole again, in both modes at every
corner, with 8 cores (``--out build/signoff/pass2``). The first round ran
with the ECO script of commit c1c6dc7, the second with that of commit
5449743, which adds the SRAM clock buffers; the second round still traced
only the first scan inputs reached through plain buffers (15 of 24).

.. image:: r12_routed.png

ECO rounds
----------

.. code-block:: text

   6_eco   [stage] before the ECO: 0 setup and 6 hold endpoints miss
           [stage] 786 loads share a tie cell
           [stage] 268 pins over their slew or capacitance limit
           [stage] 1240 cells new, resized or moved
           [stage] after the ECO: 18 setup and 2 hold endpoints miss
   6_eco2  [stage] 10 SRAM clock buffers inserted
           [stage] 1113 cells new, resized or moved
           [stage] after the ECO: 0 setup and 1 hold endpoints miss
           [stage] core_clk  setup WNS 0.948908 ps ... hold WNS fast -1.526723 ps (1 failing)

Each round's incremental detailed route took about 25 minutes on 6 to 8
threads and ended with no marker. The flow's final report, on the filled
database, read core_clk setup at -12.5 ps where the second round's own
report read +0.9 ps on the same wires; sign-off agrees with the final
report. The cause of that difference was not found.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL fea (not signed off): 23 passed; failed: gatesim, power,
   slack, electrical, record; open: ir; not applicable: frozen, antenna,
   rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - r12
     - r13
   * - routing
     - 31,275 markers
     - pass
   * - drc (68 of 336 windows)
     - 19,328 markers
     - pass
   * - lvs
     - 23 shapes missing from the GDS
     - pass
   * - crossings
     - 1,685 unlisted
     - pass (8 entries)
   * - clocks
     - clock-pin slew 130 ps at TT
     - pass
   * - electrical
     - 215 pins, worst 0.87 ns
     - 19 to 32 pins, worst 0.364 ns (limit 0.32)
   * - slack, func
     - setup +12.5 ps, hold +3.8 ps
     - setup -12.4 ps (2 endpoints, ``tx_in_data`` into the rank), hold
       -1.5 ps (1 endpoint, bank 4 SRAM write data)
   * - slack, shift
     - hold -33.1 ps (6 scan inputs, 130 capture flops)
     - hold -19.3 ps (131 quad A capture flops)
   * - gatesim, power, ir
     - not run
     - fail: the command's simulator build (below)

The shift-mode misses left are the quad A capture flops whose pin paths
took no hold buffer: shift mode times every port from the tester's 0 ns
after the mean clock arrival, and those flops are clocked up to 21 ps
after that mean. The padded tree of r11 adds about 35 ps at FF to every
pin path.

Gate-level simulation fails every run on both netlists with no answer on
the register ring. The netlist was simulated in a copy of the command's
own Verilator build: the gates fed only by ``ring_in`` are evaluated once
at time 0 and never again (``u_ring._1105_``, a NOR2 of ``ring_in[7:6]``,
stays 1 after ``ring_in`` reads 0x80 at 132 ns), so the ring node never
sees a header. The same flat netlist and flags read the ring's ID
correctly from a small bench, and the fault appears once the bench
package is compiled in. This is a fault of the simulator build, listed
as such in signoff/pending; power and IR need the same simulation and
fail with it. No own gate-level simulation was run in its place.

Own checks on the final database
--------------------------------

.. code-block:: text

   SCAN SHIFT PASS: 24 chains
   CLOCK REPORT FAIL: slow
     core_clk insertion 369.8 ps over 350 ps at g_bank[0].u_bank/u_ram/u_mem/rclk
     rxclk_a capture insertion 196.7 ps over 190 ps
     rxclk_b capture insertion 218.1 ps over 190 ps
   CAPTURE SKEW FAIL: A0 to A3 82.5 to 98.8 ps, B1 50.7 ps, B3 53.4 ps at SS
   IR (flow analysis, stated activity, 133 mW): VDD 0.70%, VSS 0.95%

The SRAM clock buffers that fixed the clock-pin slew put the SRAM pins
up to 63 ps behind the latest flop at SS, and bank 0's read clock over
the 350 ps insertion target. Registers at SS: core_clk 253 to 307 ps,
skew 53.7 ps.

Not run: a recorded run (``--record``), so the record check errors.
