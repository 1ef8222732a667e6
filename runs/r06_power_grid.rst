r06: power grid over the receive strip
======================================

The first placed run (r04) read a static drop of 31.6 mV on VDD and
33.6 mV on VSS against the 14 mV budget. You repeat the analysis with
``make ir``, and on a later stage with ``make ir IR_STAGE=4_cts``. The
voltage of every node was mapped per layer in 10 um bins, and the
current of every via and wire segment was written out, on the r04
database with the timer's default activity (196 mW in all).

Cause
-----

The worst bins lay among the ``prbs_check`` cells of quad B lane 3 and
quad A lane 0, where the current density is about four times the die's
average. In the worst bin the drop built up as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Drop (mV)
     - Step
   * - M9
     - 0
     - fed along every strap
   * - M8
     - 1.5
     - mesh at 12 um
   * - M7
     - 4.1
     - 0.544 um straps at 12 um
   * - M6
     - 7.7
     - 12 um runs between M7 straps
   * - M5
     - 13.0
     - two bar cuts in each M5 to M6 crossing
   * - M2 and M1
     - 31.6
     - rail stacks to M5

Over half of the drop lay between M5 and the rails. A 0.12 um M5 strap
lands a via stack of only three V2 cuts, two V3 and two V4 on each
0.018 um rail, about 20 ohm, and the stacks stood 5.4 um apart. In the
strip they carried 0.1 to 0.8 mA each. The 1,580 M5 to M6 crossings
had two cuts each and carried up to 1.3 mA.

.. code-block:: text

   13337 VIA45_1_2_58_58 | rows 1 cols 2 cut 24x24 bot M4 top M5
    8061 VIA34_1_2_58_52 | rows 1 cols 2 cut 18x24 bot M3 top M4
    8061 VIA23_1_3_36_36 | rows 1 cols 3 cut 18x18 bot M2 top M3
    1580 via5_6_120_288_1_2_58_322 | rows 1 cols 2 cut 24x288 bot M5 top M6

Fix
---

The M5 straps are 0.216 um wide at a 2.7 um pitch, which doubles the cuts
of each stack and the number of stacks, and doubles the cuts of each M5
to M6 crossing. The M7 straps are 0.288 um wide at 6 um, which halves the
M6 runs at the same track cost, and the M8 and M9 mesh is at 6 um, where
it takes no signal tracks. Each variant was built on the r04 placement
and analysed there. In the table, the worst node outside the clock port
buffers is given beside the worst node overall.

.. list-table::
   :header-rows: 1

   * - Grid (width and pitch in um)
     - Worst VDD drop (mV)
     - Outside the clock port buffers (mV)
     - M5 tracks taken
   * - r04: M5 0.12 at 5.4, M7 0.544 at 12, mesh at 12
     - 31.6
     - 31.6
     - 8%
   * - M5 0.216 at 2.7
     - 17.1
     - 14.4
     - 24%
   * - M5 0.312 at 2.7, mesh at 6
     - 20.6
     - 12.8
     - 31%
   * - M5 0.216 at 2.7, M7 0.288 at 6, mesh at 6 (kept)
     - 16.6
     - 12.4
     - 24%

The kept grid takes about 24% of the M5 tracks, 15% of M6 and 17% of M7.
East of the receive strip that leaves about 16 M5 tracks and 13 M7
tracks a micron for the feedthrough's 7.8 bits a micron and the local
wiring.

Activity
--------

No workload activity exists yet, so ``flow/ir.tcl`` now states its own.
The receive pins carry a new random bit on each edge (one transition a
receive cycle), the transmit bus a new random word each cycle (0.5), and
the ring, test and handshake inputs are static. In lock the checkers
find no errors, so their error words, part and total counts and raw
counters hold. The timer propagates the rest, and the SRAMs draw the
specification's 64 mW. The estimate falls from 196 mW to 114 mW, close
to the specification's 100 mW.

Result
------

The grid was then built in a full ``make place`` (the RTL of r07 before
its last change to ``trace``) and analysed with that activity.

.. code-block:: text

   [stage] VDD worst static drop 15.70 mV, 2.24% of 0.70 V (budget 2%), 114.0 mW
   [stage] VDD worst cell input654 (BUFx2_ASAP7_75t_L) at 2.9430 114.7500 um
   [stage] VSS worst static drop 19.30 mV, 2.76% of 0.70 V (budget 2%), 114.0 mW
   [stage] VSS worst cell input654 (BUFx2_ASAP7_75t_L) at 2.9430 114.4800 um

Every node over 10 mV lies within 6 um of one of the three port buffers
of ``rxclk_a``, ``rxclk_b`` and ``core_clk``. Before the tree is built,
each drives its whole clock net and draws up to 0.9 mA from one rail.
Away from them the worst drop is 3.9 mV on VDD (a tally cell) and 4.8 mV
on VSS (bank 6), 0.7% of the supply. Once the trees of r08 are built,
the clock load is spread over the tree's buffers, and the worst nodes
are at the SRAMs:

.. code-block:: text

   [stage] VDD worst static drop 4.92 mV, 0.70% of 0.70 V (budget 2%), 131.0 mW
   [stage] VDD worst cell g_bank\[6\].u_bank/u_ram/u_mem (fakeregfile_128x64) at 123.5740 19.1040 um
   [stage] VSS worst static drop 6.67 mV, 0.95% of 0.70 V (budget 2%), 131.0 mW
   [stage] VSS worst cell g_bank\[0\].u_bank/u_ram/u_mem (fakeregfile_128x64) at 77.5120 127.5360 um

.. list-table::
   :header-rows: 1

   * - Figure
     - r04, placed
     - New grid, placed
     - New grid, after the tree (r08)
   * - Power in the analysis
     - 196 mW (default activity)
     - 114 mW (stated activity)
     - 131 mW (stated activity)
   * - VDD worst drop
     - 31.6 mV (4.51%)
     - 15.7 mV (2.24%), at a clock port buffer
     - 4.9 mV (0.70%)
   * - VSS worst drop
     - 33.6 mV (4.80%)
     - 19.3 mV (2.76%), at a clock port buffer
     - 6.7 mV (0.95%)
   * - Worst drop away from the clock port buffers
     - 31.6 mV
     - 3.9 mV VDD, 4.8 mV VSS
     - as above

Not checked here: signoff's ``ir`` check on the routed database with the workload's activity, and current density. The
SRAM power is the specification's estimate, so every figure here is an
estimate too.
