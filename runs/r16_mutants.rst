r16: tests for the surviving mutants
====================================

Run r09 left three mutants alive (17, 31 and 104), and run r15 drew the
same three on the restructured testbench. Each was traced to the pins.
Mutant 31 breaks the flush of a receive reset, which the interface left
open at its last word. The interface now settles that word, the model and
the testbench follow it, and a new run ``test=quad_flush`` catches the
mutant. Mutants 17 and 104 change nothing that the specifications define,
so no test can tell them apart, and they stay listed below. The RTL was
not changed.

Runs
----

The runs before the change were made on the bench of commit 5bcb378. The
bench and coverage runs of r15 were made on the same commit, so their
lines stand as the figures before.

.. code-block:: text

   signoff run signoff/fea.toml --only mutants -j 4 --out build/signoff/mu_before
   PASS  mutants      2 of 2 items passed, 514 s
           note: survivor 17 (all): rtl/clock_gate.sv:10: g_bank[0].u_bank.u_gate.clk inverted at pin CLK of g_bank[5].u_bank.u_gate.u_icg
           note: survivor 31 (all): rtl/flag_fifo.sv:110: '~rd_hold' stuck at 1 in '~rd_hold & ~empty', in the logic of u_fifo_a.read
           note: survivor 104 (control): rtl/hist_bank.sv:63: g_bank[0].u_bank.inc_1 stuck at 0 in 'assign gate_enable = rst | inc_load | clear | rd_req | queue_active | read_pending', in the logic of g_bank[0].u_bank.gate_enable

After the change:

.. code-block:: text

   signoff run signoff/fea.toml --only lock,design,bench -j 4 --out build/signoff/mu_bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  bench        17 of 17 items passed, 87 s
   figures: bench_codewords_tallied_pct=100 bench_trigger_latency_ns=14.514
   signoff run signoff/fea.toml --only coverage -j 4 --out build/signoff/mu_coverage
   PASS  coverage     3 of 3 items passed, 118 s
   signoff run signoff/fea.toml --only mutants -j 4 --out build/signoff/mu_after
   PASS  mutants      2 of 2 items passed, 447 s
           note: survivor 17 (all): rtl/clock_gate.sv:10: g_bank[0].u_bank.u_gate.clk inverted at pin CLK of g_bank[5].u_bank.u_gate.u_icg
           note: survivor 104 (control): rtl/hist_bank.sv:63: g_bank[0].u_bank.inc_1 stuck at 0 in 'assign gate_enable = rst | inc_load | clear | rd_req | queue_active | read_pending', in the logic of g_bank[0].u_bank.gate_enable

Each run was pinned to four cores.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs on the RTL
     - 10 of 10 pass, 10.7 s
     - 11 of 11 pass, 10.6 s
   * - Codewords tallied, trigger latency
     - 100%, 14.514 ns
     - 100%, 14.514 ns
   * - Coverage, lines
     - 99.7% (672 of 674)
     - 99.7% (672 of 674)
   * - Coverage, branches
     - 99.7% (325 of 326)
     - 99.7% (325 of 326)
   * - Mutants caught, all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Mutants caught, control logic
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
   * - Surviving mutants
     - 17, 31, 104
     - 17, 104

The draw is the same in both runs, since the RTL did not change, and
mutants 6 and 13 are proved equivalent in both. The two lines that
coverage misses are still lines 247 and 248 of ``ring_node``. The new run
takes about 0.9 s alone. The bench time that signoff reports moved from
10.7 s to 10.6 s, which is within the spread on a loaded machine.

Mutant 31: FIFO A reads while held
----------------------------------

The mutant lets the read side of flag FIFO A take words while it is held.
At a quad A reset the last word written into the FIFO, the one that
reached the pins six words before the reset acts, reaches the core in the
same cycle as the reset and is read. Once the read pointer has been
zeroed, the read side reads slot 0 again in every cycle until the zeroed
write pointer arrives a few cycles later. If the word in slot 0 ends a
pair, each copy closes another pair, which is not tallied.

The old bench left every pair that ended within 20 ns of a quad reset
open, and it did not count untallied records while a flow was lost after
the reset, so neither effect was seen. The interface said only that pairs
ending up to six words before the reset are flushed.

*Interface of the FEA block*, section *Resets*, now gives the flush an
exact edge. A pair that ended six or fewer words before the reset acts
gives no record, one that ended seven or more words before gives its
record as usual, and the flow gives no other record until the first pair
after the reset reaches its last word. The model holds the edge as
``RX_FLUSH_WORDS`` with ``survives_rx_reset()``. In every run the bench
now forbids a tally of the flushed pairs at each quad reset, in place of
the 20 ns left open, and the other ten runs pass with it.

``test=quad_flush`` keeps both quads at their reset configuration, so
that the reload after a quad reset changes nothing, and sends signature
errors so that every pair is matched alone. It resets each quad ten
times, 4 to 13 words after word 152 counted from the previous reset.
Word 152 closes pair 8 under frame start 0 and is written to slot 0 of
the FIFO, where the read pointer rests while the FIFO is reset. Each
trial checks that:

* the pair ending at word 152 is tallied when it ended seven or more
  words before the reset acts, and gives no record otherwise;
* exactly one pair, the first after the reset, closes untallied between
  the reset request and the close of the second pair after the reset.

On the RTL the edge falls where the interface puts it, for both quads.
Under mutant 31 the run fails at the first trial that reaches the edge:

.. code-block:: text

   [1507.137 ns] ERROR: flow 0 pair 48: tallied, but the only matching pair was not locked throughout or lost words
   [1511.137 ns] ERROR: flow 0: pair number 52 follows 48
   [1589.027 ns] ERROR: flow 0: 4 codewords not tallied across a reset 6 words after a pair, expected 2
   [1852.556 ns] ERROR: flow 0: 4 codewords not tallied across a reset 7 words after a pair, expected 2
   BENCH FAIL flow 0 pair 48: tallied, but the only matching pair was not locked throughout or lost words

Pair 48 ends at word 152 in the trial at six words, where it must give no
record. Pairs 49 to 52 are copies of word 152, closed in consecutive
cycles, and only the last of them reached the stream. The second check alone also catches the mutant, from seven
words on, where the flush edge plays no part.

Mutants that stay
-----------------

Mutant 17 inverts the clock of bank 5's clock gate, so the bank runs on
the falling edge of ``core_clk``. Every input of the bank comes from
flops on the rising edge and holds for the whole cycle, so the bank does
each step half a cycle early on the same values. The page swap waits for
all four banks of flow 1, which take the same bursts at the same time, so
the only output that can move is the answer to a ring read of bank 5. It
comes one core cycle early, and after the ring's synchronizer the
response byte moves by one ring cycle in a few clock phases. The
interface does not define the response delay, which varies by a ring
cycle with the clock phases anyway. To confirm this, the eleven runs were
repeated on the mutated netlist with a probe that logged every ring byte,
record and trigger pulse. Each log matched the one without a mutant, for
mutant 17 and for mutant 104. A second probe read bank 5 60 times at
random phases. The design answered after 7 or 8 ring cycles, and mutant
17 answered 2 of the reads one cycle sooner with the same data. Neither
probe is kept in the repository. The real hazard of the mutant is a
half-cycle path into bank 5, which only timing analysis of a netlist that
had it would show.

Mutant 104 drops ``inc_1`` from bank 0's gate enable. That term alone
holds the gate open only in the cycle after the last increment of a
burst, and only when the increment before it was dropped. An increment is
dropped only when a clear of its own page meets it in its first stage.
The clear follows a page toggle by one cycle and clears the page that has
just become active, and the toggle waits for a cycle without a close, so
every increment then in flight belongs to the old page. Increments for
the new page are loaded in the clear's cycle at the earliest, and reach
the first stage two cycles later. A clear could meet them only after a
second toggle within about ten core cycles, while the ring brings one
swap request at a time, at least 110 ns apart. No input sequence reaches
the state, so the mutant changes no output, but the equivalence proof
stopped undecided on the whole block and it stays a survivor. The same
argument makes the clear guard on ``inc_2`` redundant logic.

Review findings
---------------

In *Design review of the FEA plan*, R11 named no test. It now names the
ir check of run r15, which judges the drop against 2% of 0.7 V. R4, R5,
R10 and R12 now name the runs that show them (r06 and r15, r08 and r12,
r13, r12), and R8 adds ``test=quad_flush``.

What was not checked
--------------------

The exact flush edge rests on the write pointer of the last word and the
quad's reset entering the core through two-flop synchronizers launched by
the same receive edge. In a simulation without delays, at RTL or gate
level, both always arrive in the same core cycle. In silicon they can
resolve a cycle apart, which would deliver that word and give a record
for a pair that ended exactly six words before the reset. Nothing here
checks that case.

Gatesim was not run on the new run, and no check outside lock, design,
bench, coverage and mutants was run for this record.
