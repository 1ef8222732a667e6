Design review of the FEA plan
=============================

The plan was reviewed against the requirements before design work began,
and again later by reading the plan alone. Each finding below gives the
case that fails, its severity, what the design does about it, and the test
or run that shows it. Test names are the runs of the top-level testbench
(``test=...``) and the project's own scripts. Flow and sign-off runs are
cited by the number of their run record (run r15).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A pair seen only in part (lock gained mid-pair, a core reset alone,
       frame start or ordering written mid-pair) reads as locked at its
       close, lands in a high bin and fires the trigger.
     - serious
     - Each FIFO word carries the quad's lock bits and its position. A pair
       is tallied only if all 17 words were seen in order and locked.
       Loads take effect only at a pair boundary. Other pairs count as
       unlocked.
     - ``test=lock``, ``test=config_change``, ``test=reset_alone``
   * - R2
     - A clock gate closed by back-pressure hides the core reset, so
       ``rec_valid`` stays high in reset and stale valid bits survive.
     - serious
     - Every gate enable includes its domain's synchronized reset. The
       minimum core reset covers the synchronizer, the gate latch and one
       gated cycle.
     - ``test=trace`` (reset under back-pressure), the four-state
       simulation, gate-level runs from random starts
   * - R3
     - Readout races a page swap, and a swap hangs on a flow whose quad
       sends nothing.
     - serious
     - The swap acts in the core clock between increment bursts and is
       answered only when both old pages are final. It never waits for a
       receive clock.
     - ``test=histograms`` (swap then at once the busiest bin; swap with quad B
       in reset; swap with ``rxclk_a`` stopped)
   * - R4
     - The 2% IR budget fails if the chip's bumps are modelled at a coarse
       pitch.
     - serious
     - Each rail is fed along its M9 straps as block pins, and the drop is
       derived from the power density in the specification.
     - the flow's grid analysis on the placed design (run r06), then the ir
       check (run r15)
   * - R5
     - The feedthrough rank, clocked after the core mean, fails hold on
       every ``tx_in`` bit at the fast corner.
     - minor
     - The rank is clocked at or before the mean, with a hold cell per bit
       reserved in the size estimate.
     - fast-corner hold on ``tx_in`` after the clock tree (run r08), and at
       sign-off, where the worst functional hold path at FF runs from
       ``tx_in_data[784]`` into the rank with 3.8 ps to spare (run r12)
   * - R6
     - A and B of one flow often close in the same codeword bin, and
       overlapping read-modify-writes lose an increment.
     - minor
     - ``cw_hist`` serializes its operations and adds two in one operation
       when A and B share a bin.
     - ``test=workload`` (exact codeword histogram, mostly bin 0)
   * - R7
     - A full flag FIFO could stall the writer or drop words silently.
     - minor
     - The writer never stalls. A full FIFO drops the word and sets a
       sticky overflow flag, and the pair is not tallied.
     - ``test=workload`` (flag never set), ``test=core_stop`` (core clock
       stopped)
   * - R8
     - A reset of one side of a flag FIFO restarts one pointer against a
       live one, and a ring request to a quad in reset never gets its
       acknowledge.
     - minor
     - The FIFO reset is a handshake that zeroes each pointer only after
       the other side is held. A request to a domain in reset is answered
       with an error.
     - ``test=reset_alone``, ``test=ring``, ``test=quad_flush`` (each quad
       reset 4 to 13 words after the end of a pair)
   * - R9
     - Records held in the output stage could be overwritten by new ones.
     - minor
     - Only records still in the buffer are dropped, the oldest first, and
       counted.
     - ``test=trace``
   * - R10
     - 16 chains of 800 flops cannot hold 11,000 to 13,000 flops split by
       domain and edge.
     - minor
     - 24 chains, the count following the flop census.
     - the scan shift simulation through every chain (run r13, 24 chains)
   * - R11
     - 2% of 0.63 V would be 12.6 mV, but power and IR are judged at the
       typical corner.
     - minor
     - The budget is 14 mV at 0.7 V.
     - the ir check, which judges the drop against 2% of 0.7 V (run r15:
       3.53 mV on VDD and 4.51 mV on VSS)
   * - R12
     - The locked size check allows twice the planned 50,000 cells.
     - left as is
     - Synthesis settings alone move the count by half, so the limit stays
       a ceiling. ``NUM_ORDERINGS`` brings the count nearest 50,000.
     - the cell count of each flow run (run r12: 72,031 synthesized cells)
   * - R13
     - One lane could carry PCS lanes of both flows.
     - left as is
     - Flow 0 is on quad A and flow 1 on quad B, since the quads have
       unrelated phase.
     - ``test=orderings``
   * - S1
     - With ``rxclk_a`` stopped and its reset high, a swap waits forever
       for flow 0's pair boundary, and all readout waits with it.
     - serious
     - The swap acts in the core clock between increment bursts for each
       flow, so it never depends on a receive clock.
     - ``test=histograms`` (swap with ``rxclk_a`` stopped)
   * - S2
     - After a timed-out toggle request, the next request finds request
       equal to acknowledge and reports success without being executed.
     - serious
     - The channels use a four-phase level handshake. A timed-out request
       stays pending with its operands, and every later request to that
       domain is answered with an error until the domain answers.
       Configuration is reloaded from the ring's registers whenever a
       domain's configuration-valid flag is low.
     - ``test=ring`` (time-out, retry while stopped, configuration in use
       after the clock returns)
   * - S3
     - A burst that makes a codeword uncorrectable also drops lock under a
       common unlock rule, so the worst codewords go uncounted.
     - serious
     - The generator runs freely once locked, and lock drops only after 64
       words in a row with more than 40 bit errors each.
     - ``test=lock`` (a two-cycle burst over every symbol of a lane is
       tallied and triggers)

Flush edge at a quad reset
--------------------------

The fix of the flush edge (release 1.4, ``eco/flush_edge/rtl.patch``) was
reviewed before it was implemented on the database, with the interface,
the FIFO's RTL, the failing cases of the synchronizer lateness model and
the patch. The review traced each resolution order of the pointer and
reset synchronizers, the quad clock's phase, back-to-back pairs, a word
dropped on a full FIFO, a quad reset meeting a core reset in either order,
a quad reset that ends while the core is held, a core reset alone, both
minimum reset lengths and the first words after a reset, by hand and in
a bench of the FIFO alone with randomly late synchronizers. The cases
without a finding are listed in the run record (run r28). Row F5 was
found later by the formal proof of the FIFO (run r30).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F0
     - Releases 1.1 to 1.3: the last word's write pointer and the write
       reset change on one write edge and cross apart. A late reset
       synchronizer lets the core read the word written at that edge, so a
       pair that ended six words before the reset gives a record. A late
       pointer bit of the word before it loses a pair that ended seven
       words before.
     - serious
     - The write side takes no word at the edge where its reset starts
       (``wr_take``), and the reset crosses from a register one write edge
       later (``wr_rst_q``), so the last pointer change leads it by two
       write edges and the core reads every word written.
     - ``make sync-jitter`` (``test=flush_edge`` over offsets 5 to 8, 16
       phases and both quads; ``test=quad_flush``, ``test=reset_together``)
   * - F1
     - With the first form of the fix, the write pointer's zero jump and
       the delayed reset leave on one edge. When the read side is still
       held from an earlier reset and words were written since, it can
       see the jump first and read a stale slot. Only the quad's six-edge
       refill after a reset keeps this out of the block.
     - low
     - The write pointer is zeroed only when ``wr_hold_q`` is high too, so
       the jump leaves one write edge after the delayed reset.
     - bench of the FIFO alone with short gaps between quad resets (run
       r28); ``make sync-jitter`` on the patched copy; ``make
       fifo-proof-fails`` (runs r30 and r31); ``make fifo-proof`` (run
       r31)
   * - F2
     - The argument needs the delayed reset to reach the read side's
       synchronizer no more than about 1 ns earlier, from its launch, than
       the last pointer bit. The crossings are bounded only by a 1.0 ns
       maximum delay.
     - low
     - The ECO's route step measures both arrivals at SS and FF and fails
       if the pointer arrives more than 500 ps after the reset.
     - ``eco/flush_edge/route.tcl`` (run r28)
   * - F3
     - The lateness model of ``reset_sync`` had no ``rst_next`` output, so
       the model could not compile the patched copy.
     - medium
     - The model drives ``rst_next`` as the RTL does.
     - ``make sync-jitter SYNC_RTL=build/eco/flush_edge/rtl``
   * - F4
     - The interface said that the quad writes the word that reached the
       pins six words before the reset acts and the core discards it,
       which no longer holds with the fix.
     - low
     - The interface now says that no word is written at the edge before
       the reset acts and that the core reads every word written. The
       visible edge is unchanged.
     - interface, "Resets"
   * - F5
     - With both resets' minimum low time cut from 16 edges to 12, a
       reset can end while the FIFO's hold handshake is still crossing.
       One side then zeroes its pointer after the other has left its
       hold, and the read side reads a word twice or unwritten slots. In
       one such trace the core reset pin is high for 1.5 ns between two
       resets, which the interface allows.
     - low
     - None needed at the interface's 16 cycles, where the FIFO is
       proved. It is proved with 14-edge resets as well, so the interface
       keeps two edges in hand, and 13 edges are not decided. The minimum
       low times must not be shortened.
     - ``make fifo-proof-margin`` (runs r30 and r31: 14 edges proved, 12
       edges fail); ``make fifo-proof`` proves the FIFO at 16 edges (run
       r31)

Records dropped at a close
--------------------------

The outcome of a close that meets unwritten records of its own flow was
read from ``rtl/trace.sv`` and written into the interface ("Record
stream" and "Where requests meet"). The text was then reviewed against
the RTL by working cases cycle by cycle: a second close one, two and
more cycles after the first, with the other flow's records older or
closing in the same cycle, a close in the cycle of a record's write or
choice, each of these with the buffer full under back-pressure and with
records held in the output stage, a core reset with drops pending, and
the clock gate. Every case was also simulated in a bench of the trace
alone, including every close pattern of both flows over seven cycles.
No case showed the RTL's outcome to be wrong. The cases without a
finding are listed in the run record (run r32).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - Both flows close in cycle t, flow 0 closes again in t+1 and flow 1
       in t+2. The write cancelled in t+1 still takes that cycle, so flow
       1's A waits a cycle and is dropped too: four records, where a
       reading of "one per cycle, older close first" gives three.
     - low
     - The interface now says that a record dropped in its write cycle
       still takes that cycle and the records behind it enter one cycle
       later. No RTL change, since only a full flag FIFO reaches it.
     - trace bench of the review (run r32); ``make trace-drop``
   * - T2
     - The first text said that a record can wait up to three cycles
       behind the other flow's, which matches no measured case. The bound
       that matters is when the last record of a pair enters the buffer.
     - low
     - The interface gives that bound: at most four cycles after the
       close.
     - trace bench of the review (run r32)
   * - T3
     - The dropped counter wraps at 2\ :sup:`32` and does not saturate.
       With the stream held at line rate every record is dropped, and the
       counter wraps after about 27 s.
     - low
     - The register table now says that it wraps, as the raw error
       counters do.
     - trace bench of the review (run r32)
   * - T4
     - A drop shows in the counter two cycles after the cycle in which it
       happens.
     - none
     - Stated in the interface. Registers are read over the ring, so the
       delay cannot be seen there.
     - trace bench of the review (run r32)

Scan order by clock leaf
------------------------

The plan of the hold recovery ECO (release 1.5, run r33) was reviewed
after its restitch step had been run once on release 1.4 to debug the
script, and before any trial of the whole step. The review timed links
on release 1.4's database and on that restitched database with sign-off's
parasitics and placement estimates for the new wires: a link between
leaves in each arrival order, the first and last link of a chain in shift
mode, a falling-edge chain, links into and out of a synchronizer's first
stage, the test inputs in shift mode, chain membership and balance, and
the cells removed. Cases without a finding: the falling-edge chains (hold
+4.0 ps on ``u_quad_a/g_lane[1].u_cap/fall_q[78]`` to ``fall_q[41]``,
with SDFL's 13 ps hold time), synchronizer first stages inside a chain
(blocked in the functional mode, no chain ending on one), the test
inputs (no scan-enable or test-mode net changes), membership and length
(every chain keeps its clock, edge and length, the tied spares stay off),
and no clock-tree dummy load or port buffer among the removed cells.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - SDFH has only QN, so a new link hangs its wire on a functional
       net. With leaves taken strictly by arrival, ``g_bank[5].u_bank/rd_data[16]``
       feeds a scan input 129.5 um away, its QN slows to 159 ps, and
       ``rd_data[55]/D`` falls from +9.3 to -49.0 ps of setup at SS. Seven
       endpoints fail, and the hold repair does not repair setup.
     - serious
     - Leaves whose mean arrivals lie within a 10 ps window are taken
       nearest first, which keeps links short. The repair step fixes slew
       against the slew stage's 280 ps and then setup, with every placed
       cell locked, before it repairs hold.
     - run r33 (restitch link lengths, repair step report); sign-off timing
   * - H2
     - The restitch removed the 20 wire buffers that carried ``scan_in``
       across the block to the first flops, so chain 9's first scan input
       hung on a 303 um wire with 728 ps of slew at SS.
     - serious
     - The head keeps its scan-in buffer and wire buffers, and only hold
       cells are taken off it. The final step fails on any net over 280
       ps or any pin over its Liberty slew limit.
     - run r33 (restitch log, finish step); sign-off electrical
   * - H3
     - The repair step counted only setup misses launched by a clock and
       hold at FF, so the harm of H1 and H2 had no gate before routing.
     - serious
     - The repair step reports slew and capacitance before it repairs,
       counts hold at SS and FF, and repairs slew and setup first.
     - run r33 (repair step report)
   * - H4
     - A link can meet an earlier capture leaf by arrival and still miss
       hold: ``u_ft/out_data[957]`` to ``g_bank[3].u_bank/addr_1[0]``
       shares only the clock input buffer, and OCV on 170 ps of unshared
       tree leaves it at -2.4 ps at FF.
     - low
     - The leaf order removes most of the need for hold cells and does
       not guarantee hold. The repair on the step's extracted wires pads
       the few links left, and the plan says so.
     - run r33 (hold repair figures); sign-off timing
   * - H5
     - The repair's 5 ps margin covers the repair's own nets, but the
       final route also moves neighbouring wires, and TT is not timed.
     - low
     - The final step reports hold at SS, TT and FF on its own extraction
       of the routed and filled database, and sign-off judges all three
       corners on its own parasitics.
     - run r33 (finish step); sign-off timing

The change of release 1.6 (run r34) was reviewed after its RTL, bench
tests and flow stages were written and before the layout's detailed
route: the lock rule of the checker, the loss mark of the flag FIFO and
the tally, and the flow stages that took over the ECOs' work. The review
worked both RTL changes through unit benches and read the flow against a
clock tree database made with the committed stages. Cases without a
finding: no phase of PRBS31 or PRBS13 leaves the checked state all zero,
``stuck`` is taken from the state the prediction is made from, a type
change reseeds on the word that brings it, a mark that survives a core
reset lands on a position-0 word and that pair is still tallied, a quad
reset clears the mark and nothing is dropped or marked on its edge, the
port buffers survive the clock tree stage (at most 2.2 um of movement),
the spares' tie nets are left alone by the tie-fanout repair, and the
chain tails never reconnect a do-not-touch cell.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Z1
     - ``3_ports`` locked every placed cell around its detailed placement
       and then unlocked every locked cell, the floorplan's tap and end
       cells too. The clock tree stage's detailed placement moved 1,235 of
       them by up to 16.7 um, and 51 gaps between taps of a row grew over
       50 um (up to 112.6 um).
     - serious
     - The stage unlocks only the cells it locked. A floorplan rule
       requires a tap cell at both ends of every row and none more than
       50 um from the next, and ``make signoff`` runs the placed rules on
       the final database.
     - ``make tap-check-fails``, ``floorplan-check-final``; run r34
   * - Z2
     - The flow's 15 ps hold margin follows the leaf order at once, so the
       clock tree stage padded 2,487 scan links (2,217 inside one leaf),
       where release 1.5's repair at 5 ps on routed wires left 35.
     - minor
     - The flow's hold repair keeps 5 ps, and the closing rounds repair
       hold on the extracted routed wires and route only the nets that
       they change, so the margin covers only the repaired nets' own
       wires.
     - runs r34 and r36, ``make hold-census``
   * - Z3
     - ``make signoff`` ran the floorplan and scan rules only on the
       placed database, before the chains are dealt out again, the spares
       placed and the slew stage's buffers added.
     - minor
     - ``floorplan-check-final`` runs them on the final database.
     - run r34
   * - Z4
     - The figures quoted when the flow stages were committed came from a
       trial database whose clock tree stage loaded ``3_dpl``, not
       ``3_ports``.
     - minor
     - The run record gives run r34's own figures and says which
       database each comes from.
     - run r34
   * - Z5
     - The floorplan stage sized the core from each synthesis at 48% and
       the receive strip from the quads' cells. Release 1.6's synthesis is
       larger, so run r34's die came out 201.744 × 156.060 um
       (31,484 um²), over the frozen 31,058 um², and the transmit pins
       moved east with the wider strip. No rule before sign-off's goal
       and the layout report compared the die with the frozen outline,
       and the review did not find it. Sign-off's goals check failed on
       it in run r34's recorded run.
     - serious
     - The stage takes the frozen core (196.074 × 150.660 um) and receive
       strip (61.236 um). The floorplan check requires the frozen die and
       core at every stage. Run r35 lays release 1.6 out again from the
       floorplan.
     - ``make outline-check-fails`` (in ``make ci``); run r35
   * - Z6
     - The placement stages' design repair left ``scan_en`` as chains:
       each buffer drove up to 80 flops and the next buffer, so the
       latest flop sat behind 26 buffers. Release 1.6's test inputs
       settled 1,030.8 ps after a change at SS in run r36, later than
       release 1.5's 1,021.6 ps, and the flow's 1 ns bound was missed at
       1,366 endpoints. The closing rounds' timing repair did not shorten
       these paths.
     - serious
     - The stage ``6_se_tree`` takes the buffers off and builds a tree of
       buffers split by count along the longer side of the sinks' box,
       each buffer at the mean place of what it drives. It stops if any
       test-input path misses the 1 ns bound or a tree pin is over 280
       ps. ``make settle`` in ``make signoff`` reports the figure on the
       final database.
     - run r37
