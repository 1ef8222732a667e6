Run r37: release 1.6's scan-enable distribution built again as a balanced tree
==============================================================================

Release 1.6 as run r36 laid it out kept every figure of release 1.5 that
it is bound to keep except one: after a change of ``scan_en`` the last
pin settled 1,030.8 ps later at SS, against release 1.5's 1,021.6 ps,
and the flow's own 1 ns bound on the test inputs was missed at 1,366
endpoints by up to 101.1 ps. Run r36 made one attempt at it: the closing
rounds kept the 1 ns bound, and their repair did not shorten the paths.
Run r37 is the second attempt, a new stage on run r36's routed database.

Cause
-----

The tree of ``scan_en`` was read on run r36's final database with its
extracted wires at SS. The port drives the port buffer ``input658`` and
three more buffers, and behind them stand 588 buffers that the
placement stages' design repair made (``load_slew*``, ``wire*``,
``rebuffer*``) for 13,827 sinks: 13,186 SE pins of ``SDFHx1``, 640 of
``SDFLx1`` and the clock-gate enable OR gate. Each of these buffers
drives up to 80 flops and the next buffer, so the distribution runs
across the die as chains; the latest flop
(``u_quad_b/g_lane[2].u_cap/rise_q[62]``) sat behind 26 buffers, at
30 to 90 ps a stage, the last one a ``BUFx24`` with 82 loads and 104.5
fF whose far pin saw 198 ps of slew. No timing repair of run r36
shortened these paths: after global routing's ``repair_timing`` 477
endpoints missed the 1 ns bound, and in the first closing round the
repair counted one endpoint under its margin while 1,502 missed it. Most
stages were already ``BUFx24`` cells, so sizing has little left to give;
the number of stages has to come down, which a tree does.

The stage
---------

``6_se_tree`` (``flow/6_se_tree.tcl``, ``2a7e07e``) runs after the tie
stage and before ``6_final``:

* It takes every buffer behind the port off, the port buffer excepted,
  and keeps the sinks.
* It splits the sinks by count into at most four groups along the
  longer side of their box, and each group again, until a group has at
  most 56 sinks. Each group gets a buffer at the mean place of what it
  drives (a ``BUFx24_ASAP7_75t_L`` for the sinks, ``BUFx16f_ASAP7_75t_SL``
  above, ``BUFx24_ASAP7_75t_SL`` at the top, which the port buffer
  drives), moved clear of the SRAMs and their halo; one that lands in a
  fence joins it. Every sink then sits behind the same number of
  buffers, and each wire spans about half of the one above it.
* Only the new cells are legalised (every other cell locked), and the
  changed nets are routed with every other wire kept, with the
  DRT-1231 retry of the closing rounds.
* A last session reads the extracted wires at SS, TT and FF and stops
  the stage if any test-input path misses the flow's 1 ns bound or any
  pin of the tree is over the slew stage's 280 ps.

``runs/r37_se_tree.png`` shows the tree's upper four levels of nets on
the stage's database, coloured by level, and its buffers.

The run
-------

Run r37 is run r36's clone and build folder at ``THREADS=12``. The stage
ran from 02:11 to 02:50 by the command line that the Makefile's stage
rule gives (``openroad -exit -no_init -threads 12 -log
build/flow/logs/6_se_tree.log flow/6_se_tree.tcl``), with the script
byte-equal to ``2a7e07e``'s, before that commit; its stamp was then
written with ``make build/flow/6_se_tree.stamp`` and ``make final`` at
``2a7e07e`` ran ``6_final`` and the GDS only. Every stage before
``6_se_tree`` is run r36's.

.. code-block:: text

   6_se_tree   before (6_ties, extracted): test inputs settle at SS 1036.1 ps; 1366 endpoints miss the flow's bound
               scan_en: port buffer input658, 588 buffers and 13827 sinks behind it
               tree of 341 buffers: 256 at level 4, 64 at level 3, 16 at level 2, 4 at level 1, 1 at level 0
               588 buffers removed, 341 placed; 343 nets lost their wires
               estimate on the global routes: settle 353.2 ps, 0 endpoints miss the flow's bound
               route 1: DRT-1231 at u_fifo_a/storage[509]/D; route 2: at u_ft/out_data[382]/D (net997)
               route 3: 345 nets, 0 markers in 13 min
               after (extracted): test inputs settle at SS 422.1 ps (g_bank[5].u_bank/u_gate/u_icg/SE)
               the flow's 1 ns bound: 0 endpoints miss, worst slack +519.1 ps
               341 tree nets, highest load-pin slew 188.8 ps at SS, TT or FF; 0 pins over 280 ps
   6_final     core_clk setup +13.0 ps, hold +4.6 ps (FF); path delay +519.1 ps, 0 failing
               cells 86,551, area 12,400 um2, SLVT 19.5%, utilization 57.3%

The two pins without an access point were on nets that the stage had not
touched, as in run r36's first closing round: a flag FIFO storage flop's
D and a feedthrough rank flop's D (``net997``). Both nets were routed
again by the third route.

The stage's check seen to fail
------------------------------

``make se-tree-check-fails`` runs the stage's last session on the tie
stage's routed database, whose distribution is still the chains, with
the 586 nets behind the port buffer renamed as tree nets
(``tests/cases/se_tree_chains.tcl``), in a scratch folder. On run r36's
``6_ties.odb`` it read 1,036.1 ps, 1,366 endpoints over the bound
(worst -101.1 ps) and the highest pin slew 274.9 ps, and stopped with
``1366 test-input endpoints miss the flow's 1 ns bound``, as it must. The
slew condition was not seen to fail on its own: no pin of that
database is over 280 ps.

Hold at the feedthrough inputs
------------------------------

Run r36 left open why the flow's timing read +4.6 ps of hold at FF where
sign-off read +1.7 ps, at ``tx_in_data[385]``. ``make port-reference``
(``scripts/port_reference.tcl``) on run r37's final database reads it as
the flow does, constraints first and extracted wires after, and then
reads the constraints again on the same wires:

.. code-block:: text

   constraints read before the wires, as the flow reads them: hold at FF +5.4 ps, tx_in_data[385] to u_ft/out_data[385]$_DFF_P_/D
     reference register of core_clk: u_trace/dropped_count[0]$_SDFF_PP0_/CLK
   constraints read again on the wires: hold at FF +0.6 ps, tx_in_data[385] to u_ft/out_data[385]$_DFF_P_/D
     reference register of core_clk: g_bank[7].u_bank/entry_valid[113]$_SDFF_PP0_/CLK

The port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` picks when the constraints are read. Read
before the wires, it picks that register on clock latencies without
wires, and the input's budget then starts from another clock arrival
than sign-off's, which reads its wires first. With the constraints read
again, the flow's own extraction gives +0.6 ps against sign-off's +1.6
ps. The hand-off constraints are written on the extracted wires
(``flow/views/sdc.tcl``) and are not affected. Reading the constraints
after the wires in the flow changes ``flow/fea.tcl``, which every stage
reads, so it was not done on this layout.

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record RUN=r37 THREADS=12
SIGNOFF_CORES=8`` at ``2a7e07e``, with the views folder removed first so
that the own views check built the views from the new database, from
02:58 to 03:29:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fea_dead_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` (``5845645``): setup +13.0 ps
(core_clk, func, SS, into an SRAM's write data), hold +1.6 ps (func and
shift, FF, at ``tx_in_data[385]``), 89.55 mW at the workload, 86,551
placed cells and 12,400.3 um2 of cells.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release RUN=r37 THREADS=12
SIGNOFF_CORES=8`` at ``5845645`` (which adds the recorded figures), on
the same database and views, from 03:32 to 04:07:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fea_dead_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with status 0, and every own script passed in
both runs. In the release run they gave, on run r37's final database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result
   * - floorplan check (floorplan, placed and final)
     - every rule passed, the frozen outline among them
   * - scan shift
     - 24 chains pass
   * - clock report
     - pass; core_clk skew 67.5 ps and insertion 253.8 to 321.3 ps at SS;
       rxclk_a 31.9 ps and 193.6 ps, rxclk_b 34.0 ps and 202.8 ps;
       clock-pin slew at TT 54.8 ps at most
   * - capture skew
     - pass; spread 27.1 to 43.7 ps at SS (A1 worst), 17.3 to 23.7 ps at FF
   * - layout report
     - pass; 86,551 cells, 12,400 um2, SLVT 19.5%, utilization 57.3%, die 31,057 um2
   * - views and views check
     - every rule passed; each corner's model within 0.12 ps of the flat
       block (0.12, 0.09 and 0.08 ps at SS, TT and FF); LEF size, all
       2,895 signal pins, supplies and obstructions equal to the database
   * - output edges
     - 0 ports over 100 ps and 0 pins over 280 ps at SS, TT and FF;
       worst port 79.7 ps (``rec_data[68]``, SS); worst slew slack
       against 280 ps 20.3 ps (SS)
   * - settle
     - test inputs settle at SS 422.1 ps after a change
       (``g_bank[5].u_bank/u_gate/u_icg``, SE); 0 endpoints miss the
       flow's 1 ns bound
   * - own grid analysis
     - 0.69% (VDD) and 1.03% (VSS) at 113.0 mW, without vectors
   * - hold cell census
     - 4,210 hold cells (414.0 um2); 41 on scan links (33 between two
       leaves, 7 shared with functional loads, 1 at a chain head); 1,023
       on functional paths through logic, 269 of them guarding a path
       that would miss sign-off's bar without them

Sign-off read 0.56% (3.9 mV) of IR drop on VDD and 0.60% (4.2 mV) on
VSS, and the SRAMs take 70.09 of the 89.55 mW. ``gatesim`` passed 24 of
24 runs. The capture table ``doc/capture_table.rst`` is the one the
recorded run wrote from this database. The lock item is not applicable
in both runs, as the run's checkout had no lock beside it; ``signoff
lock`` in the project gave ``LOCK PASS``.

Release 1.6 against release 1.5
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run r33)
     - Bound for release 1.6
     - Release 1.6 (run r37)
   * - Placed cells
     - 85,457
     - 87,351 (goal)
     - 86,551
   * - Cell area
     - 12,372 um2
     - 12,546 um2 (goal)
     - 12,400.3 um2
   * - Power at the workload
     - 90.020 mW
     - 90.02 mW (goal)
     - 89.55 mW
   * - Hold cells on scan links
     - 35 (5,155 in all)
     - 3,369
     - 41 (4,210 in all)
   * - Cell pins over 280 ps at SS, TT and FF
     - 0
     - 0
     - 0
   * - Test inputs' settle time at SS
     - 1,021.6 ps
     - 1,021.6 ps
     - 422.1 ps
   * - Setup / hold WNS
     - +6.3 / +5.3 ps
     - 0 / 0
     - +13.0 / +1.6 ps

Every bound is met. Against run r36's database the tree stage took 247
cells and 49.3 um2 off (588 buffers out, 341 in), setup moved from
+13.5 to +13.0 ps and hold from +1.7 to +1.6 ps at the same endpoints,
and power from 89.56 to 89.55 mW.
