Run r31: k-induction proof of the flag FIFO
==========================================

Run r30 left two of the flag FIFO proof's eight assertions undecided
(``first_before_second`` and ``no_word_lost``), and the proof stood in
``signoff/pending``. This run proves all eight on release 1.4's FIFO by
k-induction over 32 steps, with lemmas in the harness that make the
assertions inductive. ``make fifo-proof`` at ``d2ee299`` proves them in
102 s on one core and then shows, with cover statements, that the
proof's environment reaches the cases the properties speak of (20 s). It
now runs in CI. The ``fifo_proof`` row leaves the pending list.

Cause
-----

An induction step may start in any state that keeps every assertion for
its window of steps, reachable or not. The eight assertions say nothing
about the pointers, the synchronizers or the reset handshake, so the
step could start, for example, just after a long core reset with the
write pointer at 8 and the read pointer at 0, or with a synchronizer
still showing a reset that ended many edges earlier, and then lose a
word. PDR has to find such an invariant itself, and in 9,000 s it did
not for the two assertions that follow a word across resets.

Lemmas
------

The lemmas were written from the failing induction traces, one cause at
a time. Two early ones that bounded model checking refuted were
corrected. They are assertions of the same proof, proved with the eight
properties in one run, so none is assumed. Ghost registers count the
edges of each synchronized reset high and low, note whether each pin has
been released since power-up, follow each pointer's jump to zero until
the other pointer jumps, keep each Gray pointer at the edges that its
synchronizers sample, and keep the slots of the two marked words. The
harness compiles them only with ``-D INDUCTION``, because they name
registers of the patched FIFO. Their edge counts follow the resets'
minimum low time (``MIN_LOW_EDGES``), so the same lemmas serve the
16-edge proof and the 14-edge proof of the margin below. The failing
tasks and the 12-edge search run without them.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Group
     - Assertions
     - What they hold
   * - Pins and power-up
     - 10
     - pin history, low-edge counts in range, both resets acted once a pin was released, each reset synchronizer asserted after four low edges
   * - Reset pulses
     - 14
     - every synchronized reset pulse after power-up lasts at least 14 edges, and its start lags the pin by at most four
   * - Reset synchronizers
     - 6
     - the crossed resets and ``wr_rst_q`` settle a fixed number of edges after a reset starts or ends
   * - Pointers
     - 17
     - both pointers zero late in a long reset and small just after it, Gray and binary forms agree, at most eight words in use, each side's view of the other's pointer is a mix of its last two values and never ahead of it, and a pointer that jumped to zero waits, held, for the other
   * - Marked words
     - 14
     - a due marked word sits in its slot, inside the used range, the second behind the first, and a word read but not yet delivered is on ``rd_word``
   * - Unmarked slots
     - 16
     - no other slot in use carries a mark while neither side is held
   * - Synchronizer model
     - 12
     - each synchronizer's flops equal its input 11 steps after the input last changed (one assertion in ``sync_bit.sv`` for each instance)

With the eight properties the model has 97 assertions, and the script
checks that each of the eight is among them.

Harness change
--------------

The first marked word is now sent only once both resets have acted,
where before it waited for the core reset alone. At power-up the quad
reset synchronizer can stay low for up to four quad edges while its pin is
already low, and the quad can write with a write pointer that no reset
has set. The harness no longer promises an order for a word written then.
Every reachable case after both resets is covered as before.

Reach
-----

A proof can pass because its environment never reaches the case that
matters. The reach task (SBY cover mode, ``smtbmc yices``, 72 steps)
therefore covers five cases on the patched FIFO, and ``make fifo-proof``
fails when one is not reached.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Cover
     - Case
     - Reached at step
   * - ``reach_word_after_reset``
     - a marked word written at the first quad edge after a quad reset, with ``wr_rst_q`` still high
     - 57
   * - ``reach_word_while_held``
     - a marked word written while the read side is still held
     - 57
   * - ``reach_flushed_word``
     - a word written before a quad reset's flush edge delivered after that edge
     - 64
   * - ``reach_slowest_word``
     - a marked word still due after four core edges
     - 65
   * - ``reach_second_word``
     - the second marked word delivered
     - 67

The check was seen to fail once: with the slowest-word cover set to five
core edges, the script stopped with ``does not reach reach_slowest_word
within 72 steps``.

Delivery bound
--------------

``no_word_lost`` allows a marked word 16 core edges. On copies of the
harness with the bound changed, the same k-induction also closes with a
bound of 4, 5, 6, 7 or 8 core edges, and ``abc bmc3`` finds a word still
due after four core edges at step 65 when the bound is 3. A word is thus
delivered at the fifth core edge after it is written at the latest, and
the harness keeps 16.

Reset margin
------------

``make fifo-proof-margin`` now proves the FIFO with both resets' minimum
low time cut from 16 edges to 14 (the ``margin_proof`` task, 114 s at
``a105e65``) before it searches at 12 edges, where ``abc bmc3`` still
finds a failing trace at step 63. At 13 edges the lemmas as written fail
their base case (``lemma_core_zero`` during power-up), and bounded model
checking of the eight properties (``abc bmc3``, stopped after 1 h 47 min)
found no failure up to step 131, so 13 edges are not decided. The
interface's 16 edges thus keep at least two edges in hand, where run r30
could only say that the margin was under four (review row F5).

Runs
----

.. code-block:: text

   == make fifo-proof at d2ee299
   proving the flag FIFO of build/eco/flush_edge/rtl by k-induction over 32 steps
     induction: PASS after 102 s, 97 assertions in the model
   reaching the proof's cases within 72 steps
     reach_flushed_word at step 64
     reach_second_word at step 67
     reach_slowest_word at step 65
     reach_word_after_reset at step 57
     reach_word_while_held at step 57
   FIFO PROOF PASS: all eight properties and the lemmas hold on build/eco/flush_edge/rtl, and every case is reached
   == make fifo-proof-fails at d2ee299
     failed on flushed_before_hold at step 65 (release13)
     failed on no_write_at_flush_edge at step 57 (release13_edge)
     failed on first_only_when_due at step 70 (first_form)
   checking the k-induction proof on the first form of the fix (induction)
     UNKNOWN after 28 s: the induction step fails at lemma_region
   FIFO PROOF FAILS PASS: the proof rejects release 1.3's FIFO on the flush edge, and the first form of the fix
   == make fifo-proof-margin at a105e65
   proving the flag FIFO of build/eco/flush_edge/rtl with 14-edge resets (margin_proof)
     PASS after 114 s
   searching the flag FIFO of build/eco/flush_edge/rtl with 12-edge resets (margin)
     failed on first_only_when_due at step 63 after 2 s
   FIFO PROOF MARGIN: proved with 14-edge resets, fails first_only_when_due with 12-edge resets; the interface's minimum is 16 edges

The proof alone took 117 s at ``2586297``, before the reach task was
added. CI (``.ci/run`` on a clean clone, empty ``HOME``) passed with the
proof in it at ``6d434c2`` in 18 minutes, and with the reach task too at
``b3522ee`` in 17.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - r30 (``839afc4``)
     - r31 (``d2ee299``)
   * - Engine
     - ``abc scorr; dc2; pdr``, seven tasks at once
     - ``smtbmc yices``, k-induction over 32 steps, one task
   * - Assertions proved
     - 6 of 8
     - 8 of 8, with 89 lemma and model assertions
   * - Wall time
     - about 2.5 h (9,000 s limit a task)
     - 122 s, the reach task included
   * - In CI
     - no (only ``make fifo-proof-fails``)
     - yes, both
   * - The fix's first form
     - refuted by BMC at step 70
     - refuted by BMC at step 70, and the induction step fails at ``lemma_region``
   * - Shorter resets
     - failing trace in 3 s at 12 edges
     - proved at 14 edges (114 s), failing trace in 2 s at 12 (``first_only_when_due`` at step 63), 13 not decided
   * - Cases covered
     - none
     - 5 of 5 reached

The 12-edge trace differs in detail from run r30's, since the first mark
now waits for both resets, and again delivers the marked word a second
time (``read again`` at step 63).

Yices is the solver. The caution for Yices in the project's requirements
concerns 64-bit sums, and this model has none. As a check of the solver,
the same proof was run with z3 (``smtbmc z3``) on the harness of
``2586297``, whose lemmas are the final ones with their edge counts
written as numbers (the same values at 16 edges). It passed too (``successful proof by k-induction``, 97
assertions), in 2 h 57 min against Yices's 2 minutes, so z3 stays out of
``make fifo-proof``.

What failed or went unchecked
-----------------------------

* The lemmas were found by reading induction traces. The first tries
  described the pointer jumps badly and were refuted by their own
  induction steps or by bounded model checking (for example, a read
  pointer zeroed in the tail of a hold, which is harmless, at first
  counted as a new jump). Only the final set is kept.
* The proof covers the FIFO alone with the clock model of run r30, which
  rounds each quad edge down to a 0.5 ns step. It does not cover the rest
  of the core or the netlist.
* The failing tasks and the 12-edge search remain bounded model checks.
  Proofs were made at 16 and 14 edges only, and 13 edges are not decided.
* PDR was not run again on the new harness, and z3 only on the harness
  of ``2586297``.
