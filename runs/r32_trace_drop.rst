Run r32: records dropped at a close
===================================

``test=core_stop`` stops ``core_clk`` while both quads run, so the flag
FIFOs overflow. In plain simulation it failed at seeds 35, 38, 66, 88 and
171 of 1 to 200, on ``rtl/`` and on release 1.4's copy, with ``record A
follows A`` and DROPPED reading 1 with ``rec_ready`` high (run r28). After
the lost words a flow can close a pair within a few core cycles of its
previous close. ``rtl/trace.sv`` then cancels that flow's records that are
not yet in the buffer and counts each of them, as its comments say. The
interface gave for a full FIFO only the lost word, the overflow flag and
the pair not tallied, and the bench expected neither the gap nor the
count.

Outcome
-------

The outcome was read from the RTL and written into the interface (*Interface
of the FEA block*, "Record stream" and "Where requests meet"). A pair's
records enter the buffer one per cycle, A then B, the older close first
and flow 0 first in a tie, so the last record of a pair is in the buffer
at most four cycles after its close. A new close of a flow drops every
record of that flow not yet in the buffer, waiting or in the write stage,
and DROPPED counts one for each, two cycles later. A record dropped in its
write cycle still takes that cycle. Records of the other flow and records
already in the buffer are kept, and the counter wraps.

The text was then reviewed against ``rtl/trace.sv`` cycle by cycle, and
each case was simulated in a bench of the trace alone (Icarus), which
swept every close pattern of both flows over seven cycles (16,384
patterns) and ran random back-pressure for 600,000 cycles. The review
found no case in which the RTL is wrong. Its four findings, T1 to T4 in
the review table, changed only the interface text. These cases matched
the text as first written:

* a second close of flow 0 one cycle after the first (A cancelled in the
  write stage, both records dropped, DROPPED 2) and two cycles after (B
  cancelled, A kept, DROPPED 1);
* flow 1's records older and waiting while flow 0 closes twice, at gaps
  of one to four cycles (2, 2, 1 and 0 records dropped, flow 1's kept);
* both flows closing in one cycle and flow 1 closing again one to five
  cycles later (2, 2, 2, 1 and 0 dropped, flow 0's kept);
* a close in the cycle of a record's choice or write, with no record
  counted twice;
* each of these with the buffer full and ``rec_ready`` low, where an
  overwrite and a drop fall in one cycle and both are counted;
* a core reset with drops pending, and the clock gate, which stays open
  while a drop waits to be counted.

The review's mutants showed its checks failing: with ``cancel`` tied low,
224 records carried the wrong pair's counts, and with the pending drops
left out of the gate enable, the last drop was counted only once the
stream moved.

Bench
-----

The bench (``tb/fea_bench_pkg.sv``) now follows each flow's pair numbers.
A gap is accepted only where the record after it is an A and only B of
the held pair or the whole next pair is missing, only for the pair right
after the last matched one, and only inside an overflow window that the
test opened (from 25 ns before the core clock stops to 20 ns after), once
per flow and window. Only ``test=core_stop`` opens such windows. The
missing records are filled in from the model, so the tally counters and
histograms still count the pair, and DROPPED must equal the records
overwritten under back-pressure plus the records dropped at a close. The
old exception that let a pair number jump after a receive reset or a core
stop is gone, and every other gap still fails as before.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``test=core_stop``, seeds 1 to 200, ``rtl/`` (``make trace-drop``)
     - 200 of 200 pass; 5 drops at a close counted (seeds 35 and 88 drop a
       whole pair, 38, 66 and 171 drop B)
   * - the same on release 1.4's copy
     - 200 of 200 pass; the same 5 drops
   * - ``make trace-drop-fails``: a trace that leaves the write-stage record
       out of the count (``tests/cases/trace_uncounted_drop.patch``)
     - rejected at all 5 seeds, each on ``DROPPED reads 1, expected 2`` or
       ``reads 0, expected 1``
   * - every test of the bench, seeds 1 to 50, ``rtl/``
     - 600 of 600 pass (the old bench failed ``core_stop`` at seeds 35 and
       38)
   * - ``make bench`` (sign-off's bench, seed 1 of each test)
     - lock, design and bench pass, 12 of 12 runs
   * - coverage and mutants through sign-off
     - 99.7% of lines; mutants 29 of 30 and 19 of 20, as in CI before
   * - ``make sync-jitter`` on release 1.4's copy, seeds 1 to 10, and
       ``make sync-jitter-fails``
     - 248 of 248 pass; the failing sweep on ``rtl/`` gives the same
       verdicts and lines as before

A bench copy that expects one drop too many, and an RTL copy that counts
one too many, both failed at the five seeds, and a bench copy without the
overflow window failed with the old lines.

``core_stop_overflow`` leaves ``signoff/pending``, and the interface's
omission is an erratum of releases 1.1 to 1.4 in the release notes.

What failed or went unchecked
-----------------------------

* The sign-off bench's seed of ``test=core_stop`` drops no record, so
  sign-off's mutants never exercise the drop count. Only ``make
  trace-drop`` and its failing case do.
* The bench counts each drop exactly when it is seen, but cannot tell from
  the ports that a drop must happen. A design that never drops in these
  cases would also pass.
* For a pair dropped whole, whether it was tallied comes from the model,
  not the stream. The counters and histograms confirmed it at seeds 35 and
  88 only.
* The window and the one drop per flow are bounds from the FIFO's and
  receive pipeline's depth (14 words, about 21 ns). The interface allows
  longer runs of drops (review row T1), which the bench would reject.
* No gate-level simulation of the new test was run.
