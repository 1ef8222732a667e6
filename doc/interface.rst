Interface of the FEA block
==========================

The block ``fea`` receives the eight PAM4 lanes of one 800G test port as two
quads of four lanes, checks each lane against its PRBS pattern, and counts
symbol errors per FEC lane and codeword. You configure it and read its
histograms and counters over the register ring. It streams one record per
codeword to the east and pulses ``trigger`` for every codeword with more
symbol errors than a threshold. The transmit bus of the pattern generator
passes through the block from north to south.

This document gives everything that is visible at the ports and registers.
The design behind it is described in the *FEA design specification*.

Ports
-----

Port directions are seen from the block. Every port is a plain scalar or
packed vector.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - async
     - Core domain reset, active low
   * - ``rxclk_a``, ``rxclk_b``
     - in
     -
     - Forwarded clocks of quads A and B, 664.0625 MHz
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - in
     - async
     - Receive domain resets, active low
   * - ``rxa_data[319:0]``
     - in
     - ``rxclk_a``
     - Quad A data, double data rate. Lane *l* is bits 80\ *l*\ +79 to 80\ *l*
   * - ``rxb_data[319:0]``
     - in
     - ``rxclk_b``
     - Quad B data, as quad A
   * - ``tx_in_data[1023:0]``, ``tx_in_valid``
     - in
     - ``core_clk``
     - Transmit bus from the pattern generator
   * - ``tx_out_data[1023:0]``, ``tx_out_valid``
     - out
     - ``core_clk``
     - Transmit bus to the TX SerDes, one cycle after ``tx_in``
   * - ``rec_data[127:0]``, ``rec_valid``
     - out
     - ``core_clk``
     - Codeword record stream
   * - ``rec_ready``
     - in
     - ``core_clk``
     - Record stream ready
   * - ``trigger``
     - out
     - ``core_clk``
     - One-cycle pulse for codewords over the threshold
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - async
     - Register ring reset, active low
   * - ``ring_in[7:0]``
     - in
     - ``ring_clk``
     - Ring bytes from the upstream node
   * - ``ring_out[7:0]``
     - out
     - ``ring_clk``
     - Ring bytes to the downstream node
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - Test controls. Hold both low in functional operation
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - shift
     - Scan chains, connected in the layout

Receive data
------------

Each quad forwards one clock and four lanes of 80 pins. Data is centre
aligned and valid 230 ps either side of every edge of the quad clock. A lane
delivers 160 bits per clock cycle: the 80 bits sampled at a rising edge and
the 80 bits sampled at the following falling edge form one *word*. Bit *i*
of the word is pin *i* at the rising edge for *i* < 80, and pin *i* − 80 at
the falling edge otherwise. Bit 0 is the earliest in time, so the lane's bit
stream is word 0, bit 0 to 159, then word 1, and so on.

Words are numbered from the end of the quad's reset. The reset pin is
sampled at rising edges of the quad clock. If ``rxa_rst_n`` is first sampled
high at edge *E*\ :sub:`0`, the word whose rising-edge half is sampled at
*E*\ :sub:`3` is word 0 of quad A. Every later rising edge starts the next
word.

PRBS checking
-------------

Each lane carries a PRBS31 or a PRBS13 bit sequence, selected per lane in
the quad's configuration register:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Recurrence on the bit stream
   * - PRBS31
     - *b*\ [*n*] = *b*\ [*n* − 28] xor *b*\ [*n* − 31]
   * - PRBS13
     - *b*\ [*n*] = *b*\ [*n* − 1] xor *b*\ [*n* − 2] xor *b*\ [*n* − 12] xor *b*\ [*n* − 13]

Any phase of the sequence is accepted, and each lane may have its own
phase. The checker of a lane is in one of three states:

* **Search.** The word seeds the checker: its last 31 (or 13) bits become the
  generator state. The next word is checked.
* **Check.** The word is compared with the prediction. An error-free word
  counts towards lock, and the third error-free word in a row makes the
  checker locked from the next word on. A word with any error seeds the
  checker again, as in search. No word counts towards lock while the
  generator state is all zero (all 31 bits for PRBS31, the 13 used bits
  for PRBS13), the lock-up state of both generators, so a lane held at
  zero never locks.
* **Locked.** The generator runs freely and is never reseeded. A word is
  *bad* when more than 40 of its 160 bits are in error. After 64 bad words
  in a row the checker returns to search within three words. Any other
  word ends the run of bad words.

Because lock is lost only after 64 bad words (about 3.8 codeword pairs),
error bursts of any density shorter than that are located and counted.
Loading a new PRBS type into a lane returns its checker to search.

The *raw error count* of a lane adds the bit errors of every word for which
its checker is locked. It is 48 bits wide and wraps.

Emulated frame
--------------

Each lane carries four PCS lanes, bit-multiplexed. The module may place the
16 PCS lanes of a flow on its four lanes in one of the supported
*orderings*. Ordering *o* (0 to ``NUM_ORDERINGS`` − 1) is defined for
physical lane *l* of a quad and slot *s* (0 to 3) by

* the bit slip, slip(*o*, *l*) = (37\ *o* + 11\ *l*) mod 160, and
* the FEC lane, fec(*o*, *l*, *s*) = 4 · ((*l* + *o*) mod 4) + ((*s* + ⌊*o*/4⌋) mod 4).

For word *k*, the 40-bit PCS word of slot *s* on lane *l* holds the bits
160\ *k* − slip + 4\ *j* + *s* of the lane's bit stream, for *j* = 0 to 39 in
order. Its bits 10\ *m* to 10\ *m* + 9 form symbol *m* (0 to 3). A symbol
is in error when any of its ten bits differs from the locked PRBS.

Flow 0 is quad A and flow 1 is quad B. Each flow has 16 FEC lanes, and its
frame is a sequence of codeword pairs of 17 words. The position of word *k*
in its pair is (*k* − *F*) mod 17, where *F* is the quad's frame start (0 to
16). Symbol *m* of word *k* on FEC lane *f* is symbol 4 · position + *m* of
that lane in the pair. Even symbols belong to codeword A and odd ones to
codeword B, so each codeword has 34 symbols on each of 16 FEC lanes, 544 in
all.

The last bit of codeword B of a pair that ends with word *k* is bit
160\ *k* − slip + 156 + *s* of each lane, and that of codeword A is bit
160\ *k* − slip + 116 + *s*.

Ordering, frame start and PRBS type take effect together at a pair
boundary: the first word that has position 0 under the old frame start is
the first word that uses the new values. When the frame start changes, the
words from that one up to the first word with position 0 under the new
frame start belong to no pair. They give no record and no count, so a
change of frame start never produces a short pair.

Tally
-----

A codeword pair is *tallied* when all of the following hold:

* the core saw its 17 words in order, positions 0 to 16, with no word lost;
* the checkers of all four lanes of the quad were locked for each of its 17
  words and for the word before it (which provides the slipped bits).

For each codeword of a tallied pair:

* the lane count of each FEC lane is its number of symbols in error (0 to
  34), and the total is their sum (0 to 544);
* the lane histogram of each FEC lane counts one in bin min(count, 15);
* the codeword histogram of the flow counts one in bin min(total, 63);
* the tallied counter of the flow counts one;
* the codeword is *over the threshold* when its total is greater than
  the threshold, which pulses ``trigger`` and counts one in the over
  counter.

Every other codeword that reaches the last word of a pair counts one in the
unlocked counter of its flow. Its record still shows the counts, with the
tallied bit clear, over the words that the core saw in sequence up to the
close: from position 0, or from the first word after a break in the
sequence. A break is a position that does not follow the previous one, or
the first word written into the flag FIFO after words were lost to it.
Symbols are flagged only in words whose lane was locked for the word and
the one before, so errors in other words do not show there. A pair that
never reaches position 16 (its quad stopped or was reset) gives no record and no
count. Every pair that the module sends at line rate while the quad is
locked and nothing is being reset is tallied.

Histograms and page swap
------------------------

Every histogram bin is a 56-bit count. Each histogram has two pages. The
increments of a flow go to its *active* page, and the ring reads the
*inactive* page. After a core reset page 0 is active for both flows and
every bin of both pages reads zero.

Writing the swap register makes the inactive page of each flow active. The
newly active page starts from zero, and the old one keeps its final counts
for reading. The swap acts at once in the core clock, between the increment
bursts of two pairs, so all increments of a pair land in the page that was
active when the pair closed. The write is answered once the last increment
of both old pages has been written, so a read that follows the answer sees
final counts. The swap never waits for a receive clock, so it completes
while a quad is stopped or in reset.

Trigger
-------

``trigger`` is high for one ``core_clk`` cycle for each closing pair of a
flow in which codeword A or B is over the threshold. Pulses of the two flows
in adjacent cycles may merge. The pulse rises at most 24 ns after the last
bit of the codeword at the west pins, and ``rec_ready`` never delays it.

Record stream
-------------

Each codeword that reaches the end of its pair gives one 128-bit record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6\ *i* + 5 to 6\ *i*
     - Lane count of FEC lane *i* of the flow, *i* = 0 to 15
   * - 105 to 96
     - Total of the codeword
   * - 106
     - Codeword, 0 for A and 1 for B
   * - 107
     - Flow
   * - 108
     - Tallied
   * - 109
     - Over the threshold, never set for an untallied codeword
   * - 111 to 110
     - Zero
   * - 127 to 112
     - Pair number, the number of the flow's closes since the core reset
       before this one, wrapping

The records of one pair come in the order A, B. When both flows close in the
same cycle, flow 0 comes first. Each flow's words reach the core through
synchronizers of their own, which can resolve a cycle apart, so two pairs
whose last words reach the pins together can close in the same cycle or one
cycle apart in either order, and their records can then come in either
order. A record is transferred at a rising edge of
``core_clk`` with ``rec_valid`` and ``rec_ready`` both high. While
``rec_valid`` is high and ``rec_ready`` is low, ``rec_data`` holds. The
stream sends at most one record every two ``core_clk`` cycles.

Records wait in a 256-entry buffer and in an output stage of at most two
records. Producing a record never waits for the stream. When a record is
produced while the buffer holds 256 unsent records, the oldest of them is
overwritten and the dropped counter counts one. Records already in the
output stage are never dropped, and the stream keeps its order.

A pair's records enter the buffer one per ``core_clk`` cycle, A and then
B, from the cycle after the pair closes. The records of the older close
go first, and flow 0 goes first when both flows close in one cycle, so
the last record of a pair enters the buffer at most four cycles after
its close. If a flow closes again before both records of its previous
pair are in the buffer, each of its records that is not yet in the buffer
is dropped, and the dropped counter counts one for each of them. A record
dropped in the cycle in which it was due to enter the buffer still takes
that cycle, so the records behind it enter one cycle later. The new
pair's records follow as usual. The stream can then carry A, A, B of one
flow, or miss a whole pair, and the pair numbers show the gap. This takes
a second close of one flow no more than four cycles after the first,
which only words lost to a full flag FIFO can cause. The dropped counter
counts a record two cycles after the cycle in which it is dropped, and it
wraps.

Transmit feedthrough
--------------------

``tx_out_data`` and ``tx_out_valid`` are ``tx_in_data`` and ``tx_in_valid``
delayed by one rising edge of ``core_clk``. Pin *i* of ``tx_out_data`` lies
straight below pin *i* of ``tx_in_data``.

Register ring
-------------

The ring moves bytes on ``ring_in`` and ``ring_out`` at each rising edge of
``ring_clk``. Between frames the ring carries idle bytes, and every frame is
11 bytes long:

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - header: bits 7 and 6 are 01 (read) or 10 (write), bits 5 to 0 the hop count
     - header: bits 7 and 6 are 11, bit 0 the error flag, bits 5 to 1 zero
   * - 1, 2
     - register address, high byte first
     - the request's address
   * - 3 to 10
     - write data, high byte first (ignored for a read)
     - read data, or the write data, high byte first; zero with the error flag

A byte with bits 7 and 6 at 00 is idle, and idle bytes are sent as 0x00.
A node forwards every byte one ``ring_clk`` cycle later. It forwards a
request whose hop count is not zero with the count reduced by one, and a
response unchanged. It takes a request with hop count zero: the request's
bytes leave as idle, and the response is sent when the request is done,
never in the middle of a forwarded frame. The response starts 3
``ring_clk`` cycles after the request's last byte for a register of the
ring domain, and at most 67 cycles after it for the others, later only
while a forwarded frame passes. A write's response echoes the data as
sent. The ring master must wait for the response to each request before it
sends the next. A frame that reaches a node while it sends a response is
lost.

A response carries the error flag for an unmapped address, a write to a
read-only register, a read of the swap register, a request to a domain in
reset, and a request to a domain that does not answer within 64
``ring_clk`` cycles of its hand-over to the domain's channel (the error
response starts 67 cycles after the request's last byte).

Register map
------------

Every register is 64 bits wide, and unused bits read zero. The domain says
where the register lives: registers of the ring domain answer at once,
the others through a handshake with their clock domain.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 10 44

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x0000
     - ID
     - R
     - ring
     - 0x0000_0000_FEA0_0100
   * - 0x0001
     - RING_STATUS
     - R
     - ring
     - bits 0, 1 and 2: quad A, quad B and core in reset; bits 4, 5 and 6:
       their configuration not yet loaded, which shows the reload after a
       domain's reset from the end of that reset; bits 8, 9 and 10: their
       channel busy with a request that timed out
   * - 0x0010
     - RXA_CONFIG
     - RW
     - ring
     - bits 3 to 0: PRBS31 (1) or PRBS13 (0) for lanes 3 to 0, reset 0xF;
       bits 11 to 8: ordering, reset 0; bits 20 to 16: frame start, reset 0
   * - 0x0011
     - RXB_CONFIG
     - RW
     - ring
     - as RXA_CONFIG, for quad B
   * - 0x0012
     - CORE_CONFIG
     - RW
     - ring
     - bits 9 to 0: threshold, reset 15
   * - 0x0020
     - SWAP
     - W
     - core
     - page swap; any data, which the answer echoes
   * - 0x0100
     - CORE_STATUS
     - R
     - core
     - bit 0: active page of flow 0; bit 1: active page of flow 1
   * - 0x0101, 0x0102
     - TALLIED_0, TALLIED_1
     - R
     - core
     - codewords tallied, flows 0 and 1, 48 bits
   * - 0x0103, 0x0104
     - UNLOCKED_0, UNLOCKED_1
     - R
     - core
     - codewords not tallied, flows 0 and 1, 48 bits
   * - 0x0105
     - OVER
     - R
     - core
     - codewords over the threshold, both flows, 48 bits
   * - 0x0106
     - DROPPED
     - R
     - core
     - records dropped from the trace buffer, 32 bits, wrapping
   * - 0x0200 to 0x0203
     - RXA_ERRORS_0 to 3
     - R
     - quad A
     - raw error count of lanes 0 to 3, 48 bits
   * - 0x0204
     - RXA_STATUS
     - R
     - quad A
     - bits 3 to 0: checker locked, lanes 3 to 0; bit 8: flag FIFO overflow,
       sticky until the quad's reset; bits 19 to 16: ordering in use; bits
       28 to 24: frame start in use; bits 35 to 32: PRBS selection in use
   * - 0x0300 to 0x0304
     - RXB_ERRORS_0 to 3, RXB_STATUS
     - R
     - quad B
     - as quad A
   * - 0x1000 to 0x11FF
     - LANE_HIST
     - R
     - core
     - inactive page, address 0x1000 + 16 · *L* + bin, where *L* (0 to 31)
       is 16 · flow + FEC lane and bin is 0 to 15
   * - 0x2000 to 0x207F
     - CW_HIST
     - R
     - core
     - inactive page, address 0x2000 + 64 · flow + bin, bin 0 to 63

Configuration registers are held in the ring domain and read back as
written. A write is answered at once, and the value is then loaded into its
domain in the background; RING_STATUS shows it pending until then. A domain
loads its configuration again after each of its resets, and takes defaults
until the load arrives. A quad applies an ordering above ``NUM_ORDERINGS``
− 1 as ``NUM_ORDERINGS`` − 1, and a frame start above 16 as 16.

A request that times out stays pending in its channel, with its address and
data unchanged, until the domain answers it. Until then every other request
to that domain is answered with the error flag, and RING_STATUS shows the
channel busy. A read answered late is discarded, and a swap answered late
has still taken effect. This keeps the request and acknowledge of each
channel aligned, so a later request is never taken as answered by an old
acknowledge, except across a ring reset (see Resets).

Resets
------

Each clock domain has its own reset pin, sampled by its own clock. The
reset acts three rising edges after the pin is sampled low and ends three
rising edges after it is sampled high. Each clock must run while its reset
is applied. The other domains continue.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Minimum low time
     - Effect of this reset alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Empties both flag FIFOs on both sides, clears tallies, counters,
       histograms (both pages read zero, page 0 active), the trace buffer and
       the output stage. ``rec_valid``, ``trigger`` and ``tx_out_valid`` are
       low. The threshold returns to 15 until the ring loads it again. The
       first pair of a flow tallied afterwards is the first whose word 0
       the flow's quad writes into its flag FIFO after the reset ends, and
       the rising edge that samples that word can be up to 5.52 ns before
       that end.
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - 16 cycles of the quad clock
     - Returns the quad's checkers to search, clears its raw error counts and
       overflow flag, restarts word numbering, empties its flag FIFO on both
       sides, and returns its configuration to the reset values until the
       ring loads it again. The pair in progress gives no record, and
       neither does a pair whose last word reached the pins up to six
       words before the reset acts, since those words are still in the
       quad's pipeline. The core reads every word already written.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Returns the configuration registers to their reset values, which are
       loaded into every domain after the reset ends. ``ring_out`` is idle
       during the reset, and a request in progress is lost without a
       response. It drops a request that timed out and clears the channel's
       busy bit. The ring master sends no frame that overlaps the reset.
       A domain that still holds the dropped request answers it once its
       clock runs, and that answer is taken for the reload, so the domain
       keeps its earlier configuration while RING_STATUS shows it loaded.

The flush of a receive reset has an exact edge. The quad writes no word
into its flag FIFO at the edge before its reset acts, so the last word it
writes is the one that reached the pins seven words before the reset acts.
The core reads every word written before the reset, however the FIFO's
synchronizers resolve, and discards nothing that the quad wrote. A pair
whose last word reached the pins six or fewer words before the reset acts
therefore gives no record, and a pair that ended seven or more words
before it gives its record and is tallied as usual. Apart from these, the
flow gives no record until the first pair after the reset reaches its
last word. This is the behaviour of release 1.4. Releases 1.1 to 1.3 can
miss the edge by one pair in silicon (release notes, "Errata").

No port accepts a transfer while the logic behind it is in reset. The first
rising edge at which a domain's reset no longer acts already accepts
traffic: the first word of a quad is numbered from it, and a ring header
byte that arrives there is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Increments to one bin in consecutive cycles
     - Every increment counts.
   * - Page swap and readout
     - The ring carries one request at a time, and the swap is answered
       after both old pages are final, so a read after the swap's answer
       returns final counts.
   * - Swap while a quad is stopped or in reset
     - The swap completes, since it depends on the core clock only.
   * - Ring read of a histogram and increments
     - The read takes a cycle in which the increments leave the memory
       free. It reads the inactive page, which increments never change, so
       the order is free.
   * - A pair closing in the cycle of a swap
     - All its increments go to the page that was active when it closed.
   * - Both flows closing in one cycle
     - Both are counted in full. Records of flow 0 come first.
   * - Stream back-pressure and new records
     - New records never wait. The oldest unsent record in the buffer is
       dropped and counted.
   * - A pair closing before the records of its flow's previous pair are
       in the buffer
     - Each record of that flow that is not yet in the buffer is dropped
       and counted. Records of the other flow and records already in the
       buffer are kept. Only a full flag FIFO can bring the two closes
       this close together.
   * - Configuration written during its own load
     - The new value is loaded after the current load completes, and only
       the last value loaded before a pair boundary takes effect there.
   * - A request to a domain whose clock is stopped
     - Error after 64 ``ring_clk`` cycles; the channel stays busy until the
       domain answers.
   * - A request handed to a domain just before its reset acts
     - It is carried out after the reset ends, without the error flag
       unless the reset outlasts the time-out. A swap cut this way leaves
       page 1 active after a core reset.
   * - Quad clock stopped
     - The words in its pipeline reach the core, and their pair closes,
       once the clock runs again.
   * - A flag FIFO that is full
     - The word is lost, the overflow flag sets, and the pair is not
       tallied, whatever number of words is lost. Its record counts from
       the first word written after the loss. Within the specified clock
       frequencies this never happens.
