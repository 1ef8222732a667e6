Run r29: clean rebuild and release run of release 1.4
====================================================

Release 1.4's release run must come from one ``make signoff`` of an empty
build folder, which rebuilds release 1.1 from synthesis, then the whole
ECO chain to release 1.3, then release 1.4's step, and signs off each
release on the way. Run r27 was the first such run. It had reached the
second round of the flow's ECO stage when its session stopped, and its
build folder was not there in the next session, so nothing of it could
be resumed. Run r29 starts again from an empty folder.

Setup
-----

Run r29 is a fresh clone of the repository in ``/var/cache/fea-r29`` with
``build`` linked to an empty ``/var/cache/fea-r29-build``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Part
     - Commit
     - Command and wall time
   * - Flow of release 1.1
     - ``90cbbc0``
     - ``make build/flow/6_final.gds THREADS=8``, 08:04 to 11:28
   * - Sign-off and ECO chain
     - ``73ccf2d``
     - ``make signoff SIGNOFF_FLAGS=--release RUN=r29 THREADS=8 SIGNOFF_CORES=8``
       after ``git pull``, from 11:38

The commits between ``90cbbc0`` and ``73ccf2d`` change only the
``Makefile``'s sign-off targets, release 1.4's sign-off target and the
README, so the second command found every flow stage up to date by its
content stamps and rebuilt nothing.

``make signoff`` used to run the five sign-off runs one after another
behind the database steps, about twelve hours in all. It now builds the
releases' databases in a chain (release 1.2, the spare step, release 1.3,
release 1.4), and starts each release's part (its GDS, sign-off run,
views and own layout scripts) as soon as its database is written, beside
the next step. Each part writes its own log under
``build/flow/logs/signoff``. Several makes read the same stage stamps at
once, so each make now writes its new stamp under a name of its own
before comparing it.

The flow of release 1.1
-----------------------

Times on 8 threads, with nothing else running but a synthesis of the
patched copy and a formal run of 1 to 4 cores.

.. code-block:: text

   synthesis 08:04 to 08:06   floorplan to 3_dpl 08:13   4_cts 08:20   5_grt 08:34   5_drt 09:06 (0 markers)
   6_eco   09:06 to 09:48   343 pins over their limit, 2233 cells new, resized or moved, 88,436 cells
   6_eco2  09:48 to 10:37   8 pins over their limit, 1030 cells new, resized or moved, 0 markers
   6_slew  10:37 to 11:23   2 nets split; detailed routing left 0 markers
   6_final 11:26  core_clk setup WNS +9.0 ps (SS), hold WNS +13.3 ps (FF); rxclk_a +165.5 / +11.9;
                  rxclk_b +143.6 / +13.4; ring_clk +4326.7 / +15.1
                  cells 88,601, area 12,595 um2, SLVT 19.8%, utilization 57.9%
                  (the flow's own 1 ns bound on the test inputs: -77.7 ps at 679 pins)
   GDS     11:28

Every figure is release 1.1's as run r24 recorded it, and the stage
lines of the ECO rounds are those of run r23. The flow took 3 hours 24
minutes, against about 5 hours for run r27 beside other runs.

The patched copy of release 1.4 was synthesized twice in this session,
in this build folder and in another. Both netlists are equal apart from
source paths, with 72,988 cells. Run r28's record gave 72,963 for the
same synthesis, a figure that could not be reproduced.

Release 1.1's part
------------------

The part ran from 11:38 to 12:26 (sign-off on 8 cores, the own scripts
and views beside it, beside the port slew step), in
``build/flow/logs/signoff/part_release_1.1.log``:

.. code-block:: text

   PASS  placement, size, structure, grid, design, equiv (6 of 6), coverage, lvs, bench (18 of 18),
         crossings, electrical (13 of 13), parasitics, corners, slack (36 of 36), macros, power, routing,
         ir, gatesim (24 of 24), drc, mutants, rtl, exceptions, clocks (28 of 28), constrained,
         sdc (25 of 25), goals, record (17 of 17)
   figures: ... setup_slack_ns=0.009019 hold_slack_ns=0.011911 power_mw=88.235 synth_cells=72031 ...
   SIGNOFF PASS fea: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own script passed beside it:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Result
   * - floorplan check
     - pass, 24 chains, each ending off a synchronizer's first stage
   * - scan shift
     - ``SCAN SHIFT PASS: 24 chains``
   * - clock report
     - core_clk skew 55.2 ps, insertion 274.5 to 329.7 ps at SS; rxclk_a 28.4 ps, rxclk_b 37.8 ps
   * - capture skew
     - 25.9 to 35.3 ps at SS, 16.6 to 20.1 ps at FF (limit 50 ps)
   * - layout report
     - 88,601 cells, SLVT 19.8%, utilization 57.9%
   * - views and views check
     - built; the models agree with the flat block (clock-to-output within 0.50 ps at TT, 0.20 ps at FF)
   * - IR
     - VDD 0.73%, VSS 1.03% at 113.0 mW

The lock item is not applicable in this folder, which has no lock beside
it. CI's clean checkout compares the lock where there is one.

The ECO chain
-------------

.. code-block:: text

   release 1.2 database   11:38 to 12:37   place 1,070 last buffers; route the whole block (0 markers);
                                           slew step; core_clk setup +9.3 ps, hold +10.5 ps (FF)
   release 1.2's part     12:37 to 13:32   SIGNOFF PASS fea_port_slew: 29 passed (frozen 7 of 7);
                                           views built and checked, LEF equal to release 1.1's;
                                           every own layout script passed (scan shift through 24
                                           chains; IR VDD 0.69%, VSS 1.03% at 115.0 mW)
   spare step database    12:37 to 13:35   place 12:39 (52 clusters, 856 spare cells with their tie
                                           cells); route 12:39 to 13:32, whose first attempt stopped
                                           with DRT-1231 at u_quad_b/g_lane[3].u_prbs/error_count[19]
                                           and whose second, with net3119 unrouted too, ended clean,
                                           as in run r26; finish 13:33
   release 1.3 database   13:35 to 14:06   connect 13:39 (spare_25_bufx6f_0 takes 31 of net3294's
                                           45 loads, as in run r26); route with no DRT-1231; 0 nets
                                           over 280 ps
   spare step's part      13:35 to 14:29   SIGNOFF PASS fea_spares: 29 passed; every own layout
                                           script passed
   release 1.4 database   14:06 to 14:38   connect (8 spare cells, 29 nets rewired, as in run r28);
                                           route with no DRT-1231; finish; core_clk setup +9.3 ps,
                                           hold +10.6 ps (FF); 0 nets over 280 ps
   release 1.3's part     14:06 to 14:58   SIGNOFF PASS fea_metal_slew: 29 passed; views built and
                                           checked, LEF equal to release 1.1's; every own layout
                                           script passed; test inputs settle 1,022.9 ps at SS
   release 1.4's part     14:38 to 15:05   SIGNOFF PASS fea_flush_edge: 29 passed; views, own
                                           layout scripts, settle time and make sync-jitter beside it

The stage lines of the port slew step are release 1.2's as run r25
recorded them: 90,695 cells, area 12,869 um2, port edges up to 76.0 ps
(``rec_data[105]``) into 10 fF.

Release 1.2's sign-off gave the figures ``setup_slack_ns=0.009332
hold_slack_ns=0.010463 power_mw=90.26``, and release 1.1's
``setup_slack_ns=0.009019 hold_slack_ns=0.011911 power_mw=88.235``. Both
equal the rows of ``runs/signoff.csv`` from the releases' recorded runs.

Each part's processes were set to nice 10 once the next database step
was running, so that the chain keeps the cores. This changes no result.

Release 1.4's part
------------------

Release 1.4's GDS, sign-off run and its checks ran from 14:38 to 15:05,
in ``build/flow/logs/signoff/part_release_1.4.log``:

.. code-block:: text

   signoff 1.6d: fea_flush_edge (block, asap7)
   PASS  frozen       8 of 8 items passed, 410 s
   PASS  crossings    9 of 9 items passed, 446 s
   PASS  bench        18 of 18 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 1175 s
   PASS  ir           2 of 2 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1256 s
   PASS  mutants      2 of 2 items passed, 1342 s
   PASS  clocks       28 of 28 items passed, 1600 s
   figures: ... synth_cells=72978 ... power_mw=90.264 period_ns=1 setup_slack_ns=0.009292 hold_slack_ns=0.01062 ...
   SIGNOFF PASS fea_flush_edge: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every item of the 29 passed, and ``report.json`` gives ``release`` true
for all five configurations of the run (``fea``, ``fea_port_slew``,
``fea_spares``, ``fea_metal_slew``, ``fea_flush_edge``). The frozen check
counts 2 cells added, 2 removed (the spare flops renamed
``u_fifo_?/wr_rst_q``), 0 moved, 0 resized and 31 nets rerouted. Static
IR drop is 0.62% (4.37 mV) on VDD and 0.60% on VSS at 90.26 mW. These are
run r28's figures, and ``runs/signoff.csv`` keeps r28's recorded rows,
which these equal.

The checks beside the sign-off run all passed:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - views and views check
     - built; each corner's model written in a session of its own; the models agree with the flat block (clock-to-output within 0.13, 0.10 and 0.08 ps at SS, TT and FF); LEF equal to release 1.1's
   * - floorplan check
     - pass, 24 chains, each ending off a synchronizer's first stage
   * - scan shift
     - ``SCAN SHIFT PASS: 24 chains``, the two new flops on an rxclk_a and an rxclk_b chain
   * - clock report
     - core_clk skew 52.2 ps, insertion 275.2 to 327.4 ps at SS; rxclk_a 29.3 ps, rxclk_b 37.1 ps; clock-pin slew 53.4 ps at TT
   * - capture skew
     - 24.9 to 32.3 ps at SS, 16.2 to 21.8 ps at FF (limit 50 ps)
   * - layout report
     - 91,551 cells, SLVT 19.1%, utilization 59.2%
   * - IR
     - VDD 0.69%, VSS 1.03% at 115.0 mW
   * - settle time
     - test inputs settle 1,023.2 ps after a change at SS
   * - ``make sync-jitter``
     - ``SYNC JITTER PASS: 752 of 752 runs passed`` on the patched copy

The capture tables in ``doc/`` were regenerated by this run. Their
figures equal run r28's, and only the run name and the database's hash
in their headers changed.

Result
------

``make signoff SIGNOFF_FLAGS=--release`` ran in one piece from 11:38 to
15:05 and ended with status 0. It did not need a resume. The session that
started it stopped while release 1.3's route and the spare step's
sign-off were running, and the run went on in its own process group. It
rebuilt release 1.1 from synthesis and every ECO step after it with no
step by hand, and gave SIGNOFF PASS in a release run for every
configuration, with every own script passing. Release 1.4 is signed off
by this run, and ``sync_jitter`` is taken out of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Release
     - Part
     - Verdict
     - Setup / hold WNS (ps)
   * - 1.1
     - 11:38 to 12:26
     - SIGNOFF PASS fea: 28 passed
     - +9.0 / +11.9
   * - 1.2
     - 12:37 to 13:32
     - SIGNOFF PASS fea_port_slew: 29 passed
     - +9.3 / +10.5
   * - spare step
     - 13:35 to 14:29
     - SIGNOFF PASS fea_spares: 29 passed
     - +9.3 / +10.6
   * - 1.3
     - 14:06 to 14:58
     - SIGNOFF PASS fea_metal_slew: 29 passed
     - +9.3 / +10.6
   * - 1.4
     - 14:38 to 15:05
     - SIGNOFF PASS fea_flush_edge: 29 passed
     - +9.3 / +10.6

From an empty build folder to release 1.4's verdict took 7 hours: 3
hours 24 minutes for the flow of release 1.1 and 3 hours 27 minutes for
``make signoff``.

CI (``.ci/run`` with an empty HOME, on a clean clone of ``3076e82``)
passed beside the run (12:42 to 13:11, ``ci: every check passed``).

What failed or went unchecked
-----------------------------

* Run r27 was lost with its build folder. Nothing of it is used here.
* The flow of release 1.1 ran as ``make build/flow/6_final.gds`` at
  ``90cbbc0``, and ``make signoff`` at ``73ccf2d`` took it by its content
  stamps. The stamps of ``make signoff`` are the proof that no stage
  input changed between the two commits.
* The lock item is not applicable in this build's checkout, which has no
  lock beside it. CI's clean checkout compares the lock where there is
  one.
* No ``--record`` run was made of release 1.4 in this build. Its rows in
  ``runs/signoff.csv`` are run r28's, and every figure of this run equals
  them.
