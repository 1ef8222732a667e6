Run r30: formal proof of the flag FIFO's flush edge
==================================================

Release 1.4's fix of the flush edge (run r28) rests on simulation: ``make
sync-jitter`` with synchronizers that resolve a cycle late at random, and
the FIFO reset bench. This run adds a formal proof of the flag FIFO alone
(``tests/fifo_proof/``, ``make fifo-proof``), in which every synchronizer's
delay is left free between two and three edges. Six of its eight
assertions are proved on release 1.4's FIFO, among them that every word
written before a quad reset's flush edge is read before the read side
holds. Two are undecided, so the proof fails and stands in
``signoff/pending`` (``fifo_proof``).

Harness
-------

``fifo_proof.sv`` instantiates the patched copy's ``flag_fifo`` with two
reset synchronizers and models of ``sync_bit`` and ``reset_sync`` whose
first flop may keep the value of the last core edge instead of its input.
A change less than 1 ns old can therefore reach the output one edge late,
at the solver's choice on every edge. The clocks run on 0.5 ns steps,
``core_clk`` every two steps and the quad clock every three or four, from
a free phase. Every flop of the design powers up at any value.

Both reset pins are low from power-up, and each low pulse lasts at least 16
rising edges of its own clock, the interface's minimum. A pin may rise at
any step and stay high for any time, since the interface sets no minimum
high time. The checks start once each reset has acted from its pin. Two
marked words (data bits 0 and 1) follow the data through the FIFO, so a
lost, repeated, reordered or stale word shows on one of them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Assertion
     - Holds when
   * - ``first_only_when_due``
     - a marked word is delivered only while it is due, never twice or from a stale slot
   * - ``first_before_second``
     - the second marked word is never delivered while the first is due
   * - ``no_word_lost``
     - a due word is delivered within 16 core edges
   * - ``flushed_before_hold``
     - every word written before a quad reset's flush edge is delivered before the read side holds for that reset
   * - ``no_write_at_flush_edge``, ``no_write_in_reset``
     - the quad writes no word at the edge where its reset starts, or while it acts
   * - ``write_when_free``
     - a word offered outside reset is written once the core reset has been gone three quad edges
   * - ``no_overflow``
     - the FIFO never overflows within the clock model

Engine
------

The proof tasks use ABC's PDR through SBY, which needs no hand-written
invariant, after signal correspondence and a rewrite (``abc scorr; dc2;
pdr``) that merge equal registers and logic. The failing tasks use ABC's
BMC (``abc bmc3``), which finds their short traces in seconds.

Plain PDR came first. With 900 s a task it proved five assertions while
the machine carried about ten other single-thread runs (``due`` in 409 s,
``free`` 427 s, ``full`` 648 s, ``edge`` at once), and only ``edge`` and
``full`` in a second run under about twelve, so the time limit decided the
result. Longer runs outside the target then compared engines on the same
models, each on one core:

.. list-table::
   :header-rows: 1
   :widths: 22 20 26 32

   * - Assertion
     - PDR
     - ``scorr; dc2; pdr``
     - ``bmc3``, 1 h
   * - ``flushed_before_hold``
     - undecided after 2 h
     - proved in 6,607 s
     - no failure in 145 steps (72.5 ns)
   * - ``first_before_second``
     - undecided after 2 h
     - undecided after 2 h
     - no failure in 125 steps (62.5 ns)
   * - ``no_word_lost``
     - undecided after 2 h
     - undecided after 2 h
     - no failure in 191 steps (95.5 ns)
   * - ``first_only_when_due``
     - proved in 409 s
     - proved in 1,098 s
     -
   * - ``write_when_free``
     - proved in 427 s
     - proved in 443 s
     -
   * - ``no_overflow``
     - proved in 648 s
     - proved in 272 s
     -

``make fifo-proof`` therefore runs ``scorr; dc2; pdr`` on every task, all
seven at once, with 9,000 s a task. Plain PDR and ``scorr; dc2; pdr``
both refute release 1.3's FIFO and the fix's first form, as BMC does.
Three other engines were tried and are not used:

* PDR with CTG handling (``abc pdr -n -c``) proved ``first_before_second``
  and ``no_word_lost`` in under a second, and ``flushed_before_hold`` after
  ``scorr``. It also proved ``no_write_at_flush_edge`` on release 1.3's
  FIFO, which ``abc bmc3`` and plain PDR refute at steps 57 and 65, so in
  this ABC build the option is unsound. Run alone on the ten tasks, it
  stopped on an internal assertion (``pdrCore.c:699`` or ``:725``) in four.
* ``dprove`` (signal correspondence, induction, interpolation, then PDR
  for 60 s) left each of the three undecided after 71 to 98 s.
* k-induction with smtbmc and z3 on ``first_before_second`` found no
  failure up to step 59 in its base case, and its induction step had not
  closed at depth 60 after 25 minutes.

Results on release 1.4's FIFO
-----------------------------

``make fifo-proof`` at ``839afc4``, all seven tasks at once with 9,000 s
each, from 18:31 to 21:02 with the machine otherwise nearly idle:

.. code-block:: text

   proving the flag FIFO of build/eco/flush_edge/rtl: tasks flush order lost due edge free full, 7 at a time, 9000 s each
   proof tasks, assertions and results
     flush      PASS      5208 s  flushed_before_hold
     order      TIMEOUT   9000 s  first_before_second
     lost       TIMEOUT   9000 s  no_word_lost
     due        PASS      1495 s  first_only_when_due
     edge       PASS         0 s  no_write_at_flush_edge no_write_in_reset
     free       PASS       726 s  write_when_free
     full       PASS       430 s  no_overflow
   took 9000 s
   FIFO PROOF FAIL: a proof task did not pass

The flush edge holds for every resolution of the synchronizers within the
model: no word written before a quad reset's flush edge is left unread
when the read side holds for that reset, no word is written at that edge
or during the reset, and no word is delivered that was not due. Whether
words can be reordered or wait longer than 16 core edges is not decided.

The failing cases
-----------------

``make fifo-proof-fails`` (9 s) shows the proof rejecting release 1.3's
FIFO, on both the lost word and the word taken at the flush edge, and the
first form of the fix, which reads a stale slot (review row F1):

.. code-block:: text

   checking release 1.3's FIFO in rtl/ against the flush properties (release13)
     failed on flushed_before_hold at step 65
          28.5 ns  step  57  quad edge: first marked word accepted into write slot 0
          29.5 ns  step  59  core edge: dut.g_wr_ptr_sync[0].u_sync keeps 0, its input is already 1 (late)
          30.0 ns  step  60  quad edge: the quad reset starts (flush edge)
          31.5 ns  step  63  core edge: the read side holds (quad reset seen)
          32.5 ns  step  65  the first marked word is still due, accepted 3 core edges ago
   checking release 1.3's FIFO against the exact flush edge (release13_edge)
     failed on no_write_at_flush_edge at step 57
   checking the first form of the fix (first_form)
     failed on first_only_when_due at step 70
          35.0 ns  step  70  core edge: first marked word delivered, but it is not due (never accepted, a stale slot)
   FIFO PROOF FAILS PASS: the proof rejects release 1.3's FIFO on the flush edge, and the first form of the fix

Reset margin
------------

With the minimum low time of both resets cut from 16 edges to 12, BMC
finds a failing trace in 3 s (``make fifo-proof-margin``), in which the
read side delivers the marked word twice. PDR found failing traces at 8
and at 12 edges as well, on copies of the harness with the minimum
changed. The 12-edge trace of ``first_before_second`` was read signal by
signal. The core reset pin is high for 1.5 ns between two resets while
quad A's reset ends, and the write side takes a word in that gap. It then
zeroes its pointer when the second core reset reaches it. The read side
has already zeroed its own pointer and left its hold when the write
pointer's zero arrives, so it reads on into slots that were never written.
The other traces were read only in the printout, where the read side
likewise reads unwritten slots, or a word twice, soon after a reset ends.

The interface's 16 edges leave every such trace out within the depths
given above, and the simulation runs of ``make fifo-resets`` and ``make
sync-jitter`` found none. The margin is thus under four edges of either
clock. It is listed as a weakness in the review table.

What failed or went unchecked
-----------------------------

* Two of the eight assertions, on reordered and lost words, are
  undecided, so ``make fifo-proof`` fails. For them the FIFO rests on the
  simulation runs and on bounded model checking to the depths above.
* ``flushed_before_hold`` was proved only with ``scorr`` and ``dc2`` ahead
  of PDR. No invariant was dumped and checked on its own.
* The proof covers the FIFO alone. The quad's pipeline, the tally and the
  word count of the interface's flush edge are covered by the top-level
  bench only.
* The clock model rounds each quad edge down to a 0.5 ns step. Schedules
  that need a finer order of edges are represented by the late
  resolutions, which the solver chooses freely.
* Data bits 2 to 72 are left free and unchecked.
* The proof does not run in CI. ``make fifo-proof-fails`` runs there.
