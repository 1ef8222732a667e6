Run r28: flush edge at a quad reset, and the functional ECO of release 1.4
===========================================================================

The interface promises an exact flush edge at a quad reset. In releases
1.1 to 1.3 the last word's write pointer and the write side's reset change
on one receive edge and cross to the core through separate two-flop
synchronizers. In RTL simulation both always arrive in the same core
cycle. In silicon either can resolve a cycle later than the other. This
run made that testable, found the failing cases, fixed them in a patch
to a copy of the RTL, implemented the patch on release 1.3's database
from spare cells in metal only, and signed the result off as release 1.4.

The run used a copy of run r26's build folder (release 1.1's stages and
the ECO chain up to release 1.3) under ``/var/cache/fea-build``. The
clean rebuild that the release run must come from is run r27 (below).

Synchronizer model
------------------

``tests/sync_jitter/`` holds models of ``sync_bit`` and ``reset_sync`` with
the RTL's module names and ports. Each change of a synchronizer's input
reaches its output after two edges or after three, chosen per change from
the run's seed and the instance path (50%). ``make sync-jitter`` compiles
the top-level testbench with the models in place of the RTL's, runs every
test over 20 seeds and sweeps ``test=flush_edge`` over both quads, the
reset acting 5, 6, 7 and 8 words after a pair's last word, 16 phases of
the quad clock against ``core_clk`` and 4 seeds a phase (512 runs). It
ends with ``SYNC JITTER PASS`` or ``SYNC JITTER FAIL`` and fails on a
failing run, a compile failure, a run that cannot start, a time-out and a
missing log.

Two choices differ from a plain "every change may be late":

* Only a change less than 1 ns before an edge can be late. Without this
  bound, a pointer that moved several times while ``core_clk`` was stopped
  came out as a Gray value that it never held, and one that moved while
  a quad clock was stopped came out late at the restart. Neither can
  happen in a flop. The core-side synchronizers have a 1 ns period, so
  for them every change can still be late.
* The bench drives every reset pin at a falling edge of its own clock, so
  no ``reset_sync`` sees a pin change near its sampling edge in the
  top-level runs. The model's lateness is off there (``RESET_LATE=`` turns
  it on). The FIFO reset bench below drives both reset pins at random
  times and uses it.

What the model found on release 1.3
-----------------------------------

``make sync-jitter`` on ``rtl/`` (20 seeds a test and the 512-run sweep),
before the bench corrections below:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Test
     - Passed
     - Cause
   * - flush_edge
     - 464 of 512
     - Design fault. Offset 6 (27 runs): ``u_wr_rst_sync`` late, the last
       pointer on time, so the core reads the word written at the reset
       edge and the pair gives a record. Offset 7 (21 runs): a pointer bit
       of the word before it late, the reset on time, so that word is
       discarded and the pair loses its record; only at phases where the
       two changes land in adjacent core cycles (376 to 659 and 941 to
       1318 ps).
   * - quad_flush
     - 10 of 20
     - The same fault.
   * - reset_together
     - 17 of 20
     - The same fault (seed 6 reproduces with lateness on ``u_wr_rst_sync``
       alone).
   * - histograms
     - 0 of 20
     - Bench limitation. The test runs both quads in phase and expected the
       records of pairs that end together to come flow 0 first. Each flow
       crosses through its own pointer synchronizers, so such pairs can
       close a core cycle apart in either order. The interface fixes the
       order only for pairs that close in one cycle, and now says so.
   * - lock
     - 18 of 20
     - Bench fault. A fixed wait of eight pairs after a relock was too
       short when the garbage run was 100 or 101 words. Seed 5 failed
       without the model too.
   * - reset_alone
     - 12 of 20
     - Bench limitation. The trigger matcher grouped each flow's latency
       within 1 ns; a late pointer synchronizer spreads it by one more
       core cycle. The interface bounds the latency, not its spread.
   * - every other test
     - 20 of 20
     -

The failing case that the release notes quote as the erratum (quad A,
offset 6, phase 1412 ps, seed 1504)::

   [971.137 ns] sync late: fea_tb.dut.u_fifo_a.u_wr_rst_sync resolves 1 one edge late
   [987.137 ns] ERROR: flow 0 pair 32: tallied, but the only matching pair was not locked throughout or lost words
   [2052.000 ns] ERROR: TALLIED_0 reads 104, expected 102
   [4292.000 ns] ERROR: flow 0     lane histogram bin 0 of FEC lane 7 reads 92, expected 90

and the other side of the edge (quad B, offset 7, phase 471 ps, seed 501)::

   [972.137 ns] sync late: fea_tb.dut.u_fifo_b.g_wr_ptr_sync[0].u_sync resolves 1 one edge late
   [1070.656 ns] ERROR: flow 1: the pair ending 7 words before the reset is not tallied

The bench corrections keep every check in plain simulation. The script
tells the bench ``+sync_late=1``, and only then does it accept either
order for pairs closing together and widen the trigger matcher's groups
and windows by one core cycle. The lock test now waits for the records
that it checks. A trial that drops or adds one trigger pulse still fails
workload, lock and config_change in 48 of 48 cases under the model.
``make sync-jitter-fails`` runs the sweep on ``rtl/`` and passes only if
it fails at offsets 6 and 7 (27 of 256 runs failed there).

Review and fix
--------------

The fix was reviewed before it went onto the database. The review worked
the cases listed in the design review table ("Flush edge at a quad
reset") by hand and in a bench of the FIFO alone, and reported four
findings (F1 to F4 there). F1 was a fault of the fix's first form: the
write pointer's zero jump and the delayed reset left on one edge, so a
read side still held from an earlier reset could read a stale slot. Only
the quad's six-edge refill after a reset kept it out of the block.

The patch, ``eco/flush_edge/rtl.patch``:

* ``reset_sync`` gives ``rst_next``, the value that ``rst`` takes at the
  next edge, and the FIFO takes no word at the edge where its write reset
  starts (``wr_take = wr_valid & ~wr_rst_next``). The last word written
  is the one that reached the pins seven words before the reset acts.
* The write reset crosses from ``wr_rst_q``, one write edge later. The
  last pointer change leads it by two write periods (3.01 ns), and the
  read side reads every written word first. The visible edge does not
  move.
* The write pointer is zeroed only once ``wr_hold_q`` is high too (F1).

``tests/fifo_resets/`` is that FIFO bench as a project test: every word
numbered, quad and core resets at random times with late synchronizers on
both reset pins, five modes, refill 0, 1 and 4 edges, gaps up to 12 and
60 ns, 80 seeds each. ``make fifo-resets`` passes 2,400 of 2,400 runs on
the patched FIFO, and ``make fifo-resets-fails`` sees the first form fail
with stale words in 175 of 2,400. Release 1.3's FIFO shows no stale word
but loses the word at the reset edge in about 78% of quad resets and the
one before it in about 11%, depending on which synchronizer resolves
late.

On the patched copy, ``make sync-jitter`` passes 752 of 752 runs and the
sign-off bench passes all twelve runs in plain simulation.

The ECO
-------

The patched copy was synthesized with the main flow's settings
(``build/eco/flush_edge/1_synth.v``, 72,963 cells). Its registers are
release 1.3's with two more, ``u_fifo_a/wr_rst_q`` and
``u_fifo_b/wr_rst_q``. Copying the changed registers' cones from it would
have brought several hundred gates, since synthesis restructured the
FIFO's write logic. The same function takes three spare cells a quad, so
``eco/flush_edge/connect.tcl`` makes the change by hand and equivalence
with the patched netlist judges it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare cell
     - Change
   * - ``spare_18_nor2x1_0``, ``spare_12_nor2x1_0``
     - NOR2 of the valid's inverse and ``rst_next`` (the ``held`` flop's
       output) drives ``fifo_wr_valid[0]`` and ``[1]`` in place of the
       inverter ``u_quad_?/u_rev_quad/_0570_``
   * - ``spare_40_nor2x1_0``, ``spare_41_nor2x1_0``
     - NOR2 of ``u_rd_hold_sync/q``'s output and ``wr_hold_q``'s drives
       ``rd_hold_seen`` in place of the inverter ``u_rd_hold_sync/_3_``
   * - ``spare_18_sdfhx1_0``, ``spare_12_sdfhx1_0``
     - renamed ``u_fifo_a/wr_rst_q$_DFF_P_`` and ``u_fifo_b/...``; samples
       the quad reset's inverse (``u_quad_?/u_rev_quad/_0460_``) and drives
       ``u_wr_rst_sync``; clocked from ``wr_hold_q``'s leaf
       (``clknet_leaf_92_net654``, ``clknet_leaf_78_net655``), on the scan
       chain after ``u_fifo_a/storage[211]`` and ``u_fifo_b/storage[289]``
   * - ``spare_18_invx1_0``, ``spare_12_invx1_0``
     - turn the flop's inverted output back into ``wr_rst_q`` for
       ``u_wr_rst_sync/meta``; the flop samples the quad reset itself
       (``u_quad_a/u_regs/_0482_``, a buffered copy, and ``rxb_rst``)

.. image:: r28_flush_edge_cells.png
   :width: 50%

The picture (``make flush-edge-picture``) shows both FIFOs' write sides
with the step's nets highlighted: the long vertical wire is quad A's
``rst_next`` from its reset synchronizer in the north.

The two inverters that the NOR2s replace are swept: their inputs join
their clusters' tie nets and their outputs drive nothing, as a spare's
do. Each quad's change takes eight cells in all, from four clusters
(``spare_12``, ``spare_18``, ``spare_40``, ``spare_41``).

The first full sign-off of the step failed equivalence at four registers
only::

   differs registers u_fifo_a.u_wr_rst_sync.meta
   differs registers u_fifo_a.wr_rst_q
   differs registers u_fifo_b.u_wr_rst_sync.meta
   differs registers u_fifo_b.wr_rst_q

The spare flop then sampled the reset's inverse and drove ``wr_rst_q``
from its inverted output, a function equal at the synchronizer but with
the register holding the inverse of the patched netlist's
``wr_rst_q`` (a ``DFFHQNx1`` on ``wr_rst`` with an inverter after it).
Equivalence matches registers by name and state, so the flop now samples
the reset itself and a spare inverter follows it. That run was stopped
after the failure. The final step below is the second.

The step routes the 29 rewired nets in a session of its own with every
other wire in place (``eco/flush_edge/route.tcl``). The route left 0 markers and met no DRT-1231
(37 minutes on 7 threads, beside run r27 and CI). ``make
flush-edge-rerouted`` lists 31 nets with new wires: 25 whose pins
changed, 4 new (``u_fifo_?/wr_rst_q`` and ``wr_rst_q_n``) and 2 moved by
the router's repair (``u_fifo_b/_1554_``, ``u_quad_a/u_rev_quad/fec_flags[54]``).
It counts the two renamed flops as new cells by name.

The step's report (``eco/flush_edge/finish.tcl``) on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS
     - Hold, FF
   * - from ``u_rst_rxa/held`` (rst_next into FIFO A's write logic)
     - +642.3 ps
     - +37.3 ps
   * - from ``u_rst_rxb/held``
     - +1,013.5 ps
     - +37.9 ps
   * - from ``u_fifo_a/wr_rst_q`` (into the read side's synchronizer and the chain)
     - +886.0 ps
     - +14.2 ps
   * - from ``u_fifo_b/wr_rst_q``
     - +874.8 ps
     - +13.4 ps
   * - into ``u_fifo_a/wr_rst_q``
     - +1,111.6 ps
     - +114.9 ps
   * - into ``u_fifo_b/wr_rst_q``
     - +1,297.4 ps
     - +43.3 ps

::

   [stage] FIFO a: pointer bits arrive 151.8 to 305.0 ps, delayed reset from 145.6 ps, pointer behind reset by 159.4 ps (bound 500 ps)
   [stage] FIFO b: pointer bits arrive 150.3 to 313.6 ps, delayed reset from 143.8 ps, pointer behind reset by 169.8 ps (bound 500 ps)
   [stage] after the ECO: 0 nets over 280.0 ps; 0 pins over their Liberty limit

Sign-off
--------

``make signoff-flush-edge SIGNOFF_FLAGS=--record RUN=r28`` at ``303f27f``
(the scripts of ``eda6f18`` on the database) ended::

   PASS  equiv        6 of 6 items passed, 459 s
   PASS  frozen       8 of 8 items passed, 860 s
   PASS  slack        36 of 36 items passed, 1158 s
   PASS  gatesim      24 of 24 items passed, 2995 s
   PASS  rtl          7 of 7 items passed, 3644 s
   SIGNOFF PASS fea_flush_edge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r26)
     - Release 1.4 (r28)
   * - Setup, func SS / TT / FF
     - +9.3 / +167.9 / +180.0 ps
     - +9.3 / +167.9 / +180.0 ps
   * - Setup, shift SS
     - +550.9 ps
     - +550.8 ps
   * - Hold, func and shift, SS / TT / FF
     - +28.0 / +18.0 / +10.6 ps
     - +28.1 / +18.1 / +10.6 ps
   * - Frozen: cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 2, 2, 0, 0 (the renamed flops, under ``except``)
   * - Nets with new wires
     - 4
     - 31
   * - Registers, synthesized cells
     - 13,804, 72,031
     - 13,806, 72,978 (the patched copy)
   * - Mutants, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - Lines and branches covered
     - 99.70%, 99.69%
     - 99.70%, 99.69%
   * - Power, IR drop
     - 90.26 mW, 0.62%
     - 90.26 mW, 0.62% (4.37 mV)
   * - Gate-level simulation
     - 22 of 22
     - 24 of 24 (twelve runs on each netlist)

Slack per clock from the step's report, setup at SS and hold at FF, func
mode: core_clk +9.3 and +10.6 ps, rxclk_a +166.0 and +11.3 ps, rxclk_b
+143.5 and +12.4 ps, ring_clk +4,327.7 and +15.1 ps. The shift mode's
worst setup is +550.8 ps and its worst hold +10.6 ps.

Beside it, the views were built and checked (every rule passed at SS, TT
and FF, outputs within 0.13 ps of the flat block) and the LEF is equal to
release 1.1's. The main flow's own layout scripts all pass on the
database (``make eco-own-checks``):

* floorplan check; scan shift through all 24 chains with the two new
  flops on them (``SCAN SHIFT PASS: 24 chains``)
* clock report: core_clk skew 52.2 ps and insertion 327.4 ps at SS,
  receive capture insertion 197.7 and 197.9 ps, clock-pin slew 53.4 ps
  at TT
* capture skew 24.9 to 32.3 ps at SS and 16.2 to 21.8 ps at FF
  (``doc/capture_table_flush_edge.rst``)
* layout report 91,551 cells, SLVT 19.1%, utilization 59.2%
* own IR: VDD 0.69%, VSS 1.03% at 115.0 mW

The test inputs settle 1,023.2 ps after a change at SS (release 1.3:
1,022.9 ps), and the flow's own 1 ns bound on them reads -92.4 ps at 691
endpoints (``make flush-edge-settle``). ``make sync-jitter`` on the
patched copy ran last in the same target: ``SYNC JITTER PASS: 752 of 752 runs passed on
build/eco/flush_edge/rtl``. The whole target took from 04:47 to 06:24,
with the clean rebuild and CI beside it.

Clean rebuild (run r27)
-----------------------

Run r27 is ``make signoff THREADS=8 SIGNOFF_CORES=8 RUN=r27`` in a fresh
clone of commit ``7355b48`` (``/var/cache/fea-r27``) with an empty build
folder (``/var/cache/fea-r27-build``), started at 01:27. It rebuilds
release 1.1 from synthesis, signs it off, and then builds and signs off
the ECO chain to release 1.3, with no step by hand. At this landing it
had done:

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
   * - synthesis
     - 01:32
   * - floorplan, grid, scan swap
     - 01:37
   * - global placement, scan stitch, detailed placement
     - 01:50
   * - clock tree
     - 02:06
   * - global route
     - 02:39
   * - detailed route (0 markers)
     - 03:44
   * - ECO stage, first round
     - 05:31 (the run's processes were lowered to nice 15 at 04:00 to give run r28 and CI the cores)
   * - ECO stage, second round
     - running at 06:25

The stage reports of detailed placement, the clock tree and global route
and the detailed route's marker report are byte-equal to release 1.1's,
and so is the first ECO round's report (88,436 cells)
(run r24's stages, which run r26 carried). The session ends before the
ECO chain is reached. The run resumes from its content stamps in a later
session, at a commit that includes release 1.4's step, and release 1.4's
release run comes from that build folder.

The build folder was not there in the next session, so run r27 could not
be resumed. Run r29 (``r29_clean_rebuild``) starts again from an empty
folder.

What failed or went unchecked
-----------------------------

* The first full sign-off of the step failed equivalence (above) and was
  stopped. The second started on the first database's GDS, because the
  GDS rule's inner make took the database as old, and was stopped too;
  the rule now removes the GDS first, and the views are removed when
  they are older than the database. ``eco/eco.mk`` builds releases 1.2
  and 1.3's GDS the same way and was left as it is, since a clean build
  folder never holds an older GDS.
* The step's report script failed twice before it ran through (an
  option that ``find_timing_paths`` does not take, and an expansion
  inside ``expr``). The route was split from the report so that the
  routed database was kept; it was carried across the split by make's
  own stamp and a ``touch``, by hand. Release 1.4's release run will
  make every step from an empty folder.
* ``test=core_stop`` fails in plain simulation at seeds 35, 38, 66, 88 and
  171 of 1 to 200, on release 1.3's RTL and on the patched copy. After a
  flag FIFO overflow (the core clock stopped), a pair closes early and
  cancels the previous pair's B record in the trace, so the stream
  carries A, A, B and the dropped counter counts one with ``rec_ready``
  high. The specified clocks never overflow the FIFO, and the interface
  gives only the lost word, the overflow flag and the pair not tallied
  for that case. The sign-off bench's seed passes. It stands in
  ``signoff/pending`` (``core_stop_overflow``), with no change made.
* The top-level bench drives every reset pin synchronously to its own
  clock, so the reset synchronizers' lateness was exercised only in the
  FIFO reset bench, not in the top-level runs.
* The model lets a change be late only within 1 ns before an edge. For
  the core-side synchronizers that is the whole period; for the receive
  and ring sides it is part of it.
* Under ``+sync_late=1`` the bench accepts either order for pairs of the
  two flows closing together and widens the trigger matcher by a core
  cycle. Most of the reset sweep's trigger pulses fall in the 60 ns
  excused after each core reset, so a dropped or added pulse there was
  caught in 5 of 12 trials in plain simulation and 3 of 12 under the
  model.
* No formal proof of the FIFO was made. The FIFO reset bench and the
  lateness runs stand in for it.
* The crossings into the read side's synchronizers are bounded only by
  the 1.0 ns maximum delay. The step's report holds the pointer's latest
  arrival within 500 ps of the delayed reset's earliest; no sign-off
  check times that difference.
