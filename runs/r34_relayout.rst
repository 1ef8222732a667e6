Run r34: release 1.6, a new layout with the dead-lane lock rule and the loss mark
=================================================================================

Release 1.5 has two functional errors. A lane held at zero locks, reads
error-free and has its flow's pairs tallied, because the checker seeds
its state from the word without looking at it and the all-zero state
predicts only zeros. A pair joined across words lost in a full flag FIFO
is tallied when the number of lost words is a multiple of 17, because
the tally sees a loss only as a break in the positions. Both need RTL
changes, made together as one change of the laid-out design.

Why a new layout and not an ECO
-------------------------------

An ECO on release 1.5 needs release 1.5's final database. ``make
signoff`` rebuilds it only through the whole chain: the flow of release
1.1, then the port slew step, the spare step, the metal-only slew step,
the flush edge step and the hold recovery step, each with a full
detailed route. Run r29 took 08:04 to 14:38 to reach release 1.4 at 8
threads, and release 1.5's step adds about an hour. The build folders of
runs r29 and r33 were not on this machine.

A new layout from synthesis takes the flow's time alone, about three and
a half hours, and a later change starts from the same place. The flow
therefore takes over what the ECOs did on routed databases:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Release
     - ECO on a routed database
     - Now
   * - 1.2
     - last buffers at the output pins (``eco/port_slew/place.tcl``)
     - ``flow/3_ports.tcl`` after detailed placement, every other cell
       locked, and ``set_max_transition 100`` on every output in
       ``constraints/fea_common.sdc``
   * - 1.3
     - spare clusters (``eco/spares/place.tcl``), two nets rebuffered
       from spares (``eco/metal_slew``)
     - ``flow/4_spares.tcl`` before global routing; the slew stage repairs
       every net
   * - 1.4
     - flush edge, RTL patch on spare cells
     - in ``rtl/``
   * - 1.5
     - chains dealt out by clock leaf, hold cells removed, hold repaired
       at 5 ps on the step's extraction (``eco/hold_recovery``)
     - ``flow/scan_order.tcl`` in the clock tree stage, before its hold
       repair

The output transition limit alone does not do release 1.2's work. On the
first trial, ``repair_design`` in the placement stages left 1,056 of the
output ports over 100 ps at SS (``tx_out_data`` at 347 ps median), since
it does not buffer toward an output port. With ``3_ports`` the trial's
placed database had every output edge within 80 ps at SS on estimated
wires (``tx_out_data`` 40.0 ps worst).

The RTL change
--------------

``prbs_check`` computes ``stuck``, the generator state all zero (all 31
bits for PRBS31, bits 30 to 18 for PRBS13), from the same ``history``
the prediction is made from, and a clean word counts towards lock only
when ``stuck`` is low. ``flag_fifo`` sets ``wr_lost`` on a dropped word
and clears it on the next write or the write reset; each word is stored
with the flag beside it (``storage_break``) and read as ``rd_break``.
``tally`` ends the run at a marked word. The interface states the lock
rule ("PRBS checking") and the break ("Tally", "Where requests meet").

The synthesis of the new RTL has 74,882 cells against 72,988 for
release 1.5's RTL with the same settings (run in this session in another
folder, equal to run r29's figure). The checkers grow by 164 cells each
and the FIFOs by 132 each. A generic synthesis of ``prbs_check`` alone
grows by 48 cells, so most of the growth is the mapping's, not the
logic's.

Tests
-----

``test=dead_lane`` and ``test=core_stop_join`` are new. Both fail on
release 1.5's RTL at seed 1:

.. code-block:: text

   dead_lane       [332.137 ns] ERROR: flow 0 pair 8: tallied, but the model bars both pairs that closed last,
                   since lane 1 of quad A was not locked at word 146, having sent zeros since the reset
   core_stop_join  [9689.843 ns] ERROR: flow 0 pair 223: tallied, but the 170 words before its position 10
                   (words 6198 to 6367) were lost in a full flag FIFO

Both pass on ``rtl/`` at seeds 1 to 60. Sign-off takes at most twelve
bench runs, and the first CI run of the change failed its design check
with fourteen (``fail bench/runs: 14 runs (at most 12)``). The ``lock``
run now resets every domain after the lock test and goes on with
``dead_lane`` from power-on, and the ``core_stop`` run goes on with
``core_stop_join`` the same way, so the core-stop part draws the same
random numbers as before and drops at a close at seeds 35, 38, 66, 88
and 171 as in run r32. The twelve runs take 21.1 s together at seed 1.
On release 1.5's RTL the combined runs fail as the separate tests do
(``lock``: flow 0 pair 9 tallied while lane 1 of quad A sent zeros since
the reset; ``core_stop``: flow 0 pair 225 tallied after 170 lost words).
``make defect-tests-fails``
shows each failing again on a copy of ``rtl/`` with its defect put back
(``tests/cases/zero_state_lock.patch``, ``tests/cases/loss_mark_ignored.patch``).
``make sync-jitter`` on ``rtl/`` (20 seeds of every test with
synchronizers that resolve a cycle late at random, and the flush-edge
sweep) passed 792 of 792 runs, among them 532 of 532 flush-edge runs.

The flag FIFO's proof keeps the core clock running, so it can never fill
the FIFO (``no_overflow`` is one of its properties), and there the loss
mark's properties hold only because no word is lost. A second k-induction
task, ``stop_induction``, lets the core clock stop and proves
``break_only_after_loss`` and ``break_after_loss`` with the eight
properties that allow a full FIFO (``make fifo-proof``, 8 min 2 s on 4
cores); ``make fifo-proof-fails`` rejects a FIFO that never marks a loss
(``break_after_loss`` at step 101). Its environment leaves out a core
clock stop while a reset pin is low, a stop within 8 core edges of the
core reset or before the FIFO's holds are idle (a condition read from
inside the FIFO), and a reset pin falling within 16 core edges of a stop;
its cover traces have no late synchronizer and no second reset. ``lost``
is defined with the FIFO's own ``wr_hold``.

Review
------

The change was worked through by a review that had no part in it (rows
Z1 to Z4 in the review table). It found the RTL right in every case it
tried, and one serious fault in the flow: ``3_ports`` unlocked every
cell it found locked, the floorplan's tap and end cells too, and the
clock tree stage's detailed placement then moved 1,235 of them by up to
16.7 um. The first full run of the flow was stopped in global routing and
started again from ``3_ports`` with the fix (``43871b5``). A new rule of
the floorplan check now requires a tap cell at both ends of every row and
none more than 50 um from the next, and ``make signoff`` runs the placed
rules on the final database too.

The figures of commit ``6349589`` (53 spare clusters, 13,259 of 13,802
links inside one leaf) came from a trial database whose clock tree stage
had loaded ``3_dpl``, not ``3_ports``. The link figure is the same on the
committed flow; the layout figures below are run r34's own.

The layout
----------

Run r34 is a clone of the repository in ``/var/cache/fea-r34`` with
``build`` linked to an empty folder, ``make build/flow/6_final.gds
THREADS=8`` at ``6349589`` from 20:06, stopped in global routing and
started again at ``43871b5`` from ``3_ports`` at 20:49. The commits after
it change no stage input. Its stage lines, from the logs of each stage:

.. code-block:: text

   3_ports   1079 output ports with their driver more than 10 um away; 1079 last buffers and 1024 repeaters,
             the furthest 18.2 um from its pin (tx_out_data[860])
   4_cts     13802 links: 13259 inside one leaf, 173 from a leaf arriving no earlier, 370 from an earlier leaf
             link length 29458 um in all as stitched, 52283 um by clock leaf (longest 161.6 um)
             5313 hold buffers inserted
             core_clk setup +43.8 ps, hold +11.9 ps (FF); cells 87,618, area 12,497 um2, SLVT 19.1%
   4_spares  53 clusters: 873 spare cells with their tie cells; every register within 23.4 um of a cluster
   5_grt     overflow 0; 240 hold buffers inserted; core_clk setup +13.3 ps, hold +14.1 ps (FF)
             path delay -27.1 ps at 260 endpoints (the flow's own bound on the test inputs)
             cells 88,843, area 12,663 um2, SLVT 18.9%, utilization 57.3%
   5_drt     detailed routing left 0 markers (20:49 to 22:30)
   6_eco     2108 cells new, resized or moved; 88,994 nets routed again on their guides (22:30 to about 01:10)
             after the ECO: 0 setup and 0 hold endpoints miss; core_clk setup +26.2 ps, hold +7.7 ps (FF)
             test inputs settle at SS after 1053.4 ps; cells 90,865, area 12,823 um2, SLVT 18.7%, utilization 57.9%
   6_eco2    before the ECO: 2 setup and 0 hold endpoints miss; 985 cells new, resized or moved;
             91,285 nets routed again on their guides (23:55 to 01:11); the session stopped during its report
   6_slew    2 nets over 280.0 ps at a load pin on the routed wires, each split; whole block routed again,
             0 markers; after the repair 1 net over 280.0 ps (net9950, a scan-enable net, 285.5 ps) (02:17 to 03:33)
   6_final   core_clk setup +8.9 ps, hold +11.2 ps (FF); path delay -152.0 ps at 1,616 endpoints
             cells 91,063, area 12,844 um2, SLVT 18.6%, utilization 57.9%

``runs/r34_routed_5_drt.png`` is the database after detailed routing.

The floorplan check's placed rules, with the new tap rule, pass on
``3_dpl``. The cell count at global routing is already above release
1.5's 85,457, and the hold recovery step's goals (at most 86,400 cells
and 12,480 um2, under 90.2 mW) are not carried into
``signoff/fea_dead_lane.toml``. They measured that step against release
1.4, and release 1.6 starts from a synthesis 1,894 cells larger.

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record RUN=r34 THREADS=8 SIGNOFF_CORES=8``
in the same folder at ``f1c7591`` resumed at ``6_slew`` (02:17) and ended
at 04:24:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL fea_dead_lane (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   die area, um2               31484    31058 max  FAIL
   die 201.744 x 156.060 um, core 197.424 x 151.740 um (29957 um2)

Every other check passed, ``gatesim`` with 24 of 24 runs, so the twelve
bench runs, ``dead_lane`` and ``core_stop_join`` among them, passed on
this synthesis netlist and on run r34's final netlist. The die is the
fault. The floorplan stage sized the core from the synthesis at 48%, and
release 1.6's synthesis has 10,043 um2 of cells against 9,847 um2 at the
outline's freeze, so the core grew by 1.350 um (25 sites) in width and
1.080 um (four rows) in height, and the transmit pins moved
east with the receive strip, which the stage also sized from the cells
(62.5 um for 5,214 um2 against 61.236 um). No rule compared the die with
the frozen outline before sign-off (review row Z5). The sign-off figures
of this run were not committed to ``runs/signoff.csv``, since no release
is made from this database.

Beside sign-off the own scripts gave, on run r34's final database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result
   * - floorplan check (floorplan, placed and final)
     - every rule passed (it had no outline rule then)
   * - scan shift
     - 24 chains pass
   * - clock report
     - pass; rxclk_a and rxclk_b insertion 197.5 and 200.3 ps at SS
   * - capture skew
     - pass; spread 25.8 to 42.2 ps at SS (B2 worst), 15.4 to 23.5 ps at FF
   * - layout report
     - FAIL, die area 31,484 um2 over 31,058
   * - views and views check
     - every rule passed at SS, TT and FF
   * - output edges
     - 0 ports over 100 ps, worst 77.5 ps (``rec_data[117]``, SS); 9 pins over 280 ps at FF, worst 285.5 ps
   * - settle
     - test inputs settle at SS 1,082.9 ps after a change; the flow's 1 ns bound missed at 1,616 endpoints
   * - own grid analysis
     - 1.19% (VDD) and 1.20% (VSS) at 136.0 mW, without vectors
   * - hold cell census
     - 7,910 hold cells (779.6 um2); 3,388 on scan links (2,663 inside one leaf, 315 between two leaves, 408 shared with functional loads, 2 at chain heads), against 35 in release 1.5 (review row Z2)

Sign-off read setup +8.9 ps (core_clk, func, SS), hold +8.6 ps (shift,
FF), 89.86 mW at the workload and 0.65% IR drop.

What is left
------------

Run r35 lays release 1.6 out again from the floorplan, with the frozen
core and receive strip (``runs/r35_relayout.rst``).

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed at
``b7d3c13``. The first CI run of the change, at ``e4b8aa8``, failed the
design check with fourteen bench runs.
