r09: mutants of the testbench
=============================

``signoff run signoff/fea.toml --only lock,design,bench,mutants -j 4``
draws 30 mutants over all modules and 20 more in control logic. The
first run, on the bench of commit f580f48, passed the bars with ten
survivors. Each survivor was answered with a directed test where the
specification defines the behaviour it breaks.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the directed tests
   * - caught, all modules
     - 26 of 30
     - 28 of 30
   * - caught, control logic
     - 14 of 20
     - 19 of 20
   * - bench time, ten runs
     - 10.1 s
     - 10.8 s

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Answer
   * - 99, 103
     - bad-word run counter resets to 1 or 16
     - ``test=lock``: 63 bad words from the first locked word keep lock
   * - 108
     - lock after a different count of clean words
     - ``test=lock``: one lane relocks one word after a pair boundary; that
       pair is not tallied and the next one is
   * - 93
     - trigger register not reset
     - ``test=reset_alone``: core reset swept over closes with every
       codeword over the threshold
   * - 109
     - read valid high in reset
     - ``test=reset_alone``: the first tallied pair after a core reset is
       pair 0 or 1
   * - 15
     - FIFO write side sees the read side's hold inverted
     - ``test=core_stop``: two core resets while quad A is stopped, then
       no extra record
   * - 2
     - a clear drops an increment of the other page
     - ``test=histograms``: twelve swaps swept across a pair
   * - 17
     - bank 5's gated clock inverted
     - survives: the bank works half a cycle early on held data, which a
       zero-delay simulation cannot show
   * - 104
     - one term dropped from bank 0's gate enable
     - survives: the term matters only when a clear meets increments of the
       same page, which the swap protocol excludes
   * - 31
     - FIFO A reads while held
     - survives: it delivers the last word before a quad reset, which the
       specification leaves open (pairs ending up to six words before the
       reset are flushed)

The three survivors are known weaknesses of the bench, listed here and in
the README. The design was not changed to remove any of them.
