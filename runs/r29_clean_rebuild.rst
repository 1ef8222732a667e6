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
   release 1.3 database   13:35 to         connect 13:39 (spare_25_bufx6f_0 takes 31 of net3294's
                                           45 loads, as in run r26); route running at this landing
   spare step's part      13:35 to         running at this landing

The stage lines of the port slew step are release 1.2's as run r25
recorded them: 90,695 cells, area 12,869 um2, port edges up to 76.0 ps
(``rec_data[105]``) into 10 fF.

Release 1.2's sign-off gave the figures ``setup_slack_ns=0.009332
hold_slack_ns=0.010463 power_mw=90.26``, and release 1.1's
``setup_slack_ns=0.009019 hold_slack_ns=0.011911 power_mw=88.235``. Both
equal the rows of ``runs/signoff.csv`` from the releases' recorded runs.

Each part's processes were set to nice 10 once the next database step
was running, so that the chain keeps the cores. This changes no result.

Status at this landing
----------------------

The session's stop ends the run during release 1.3's route and the
spare step's sign-off. The run
resumes with the same command in the same build folder, where that
folder is kept: every database step that ended is taken by its content
stamps, and each part's sign-off runs again. Release 1.4's release run
is not yet made, so ``sync_jitter`` stays in ``signoff/pending``.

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
  lock beside it.
