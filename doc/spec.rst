FEA design specification
========================

Dorado-FEA (``fea``) is the KP4 FEC error analyzer of the optical module
tester ASIC, one instance per 800G test port. It captures the eight PAM4
lanes of the module under test from two SerDes quads, checks every lane
against its PRBS31 or PRBS13 pattern, maps each bit error back through the
module's multiplexing to its FEC lane and 10-bit symbol, and counts symbol
errors per FEC lane per codeword over an emulated RS(544,514) frame. Ten
SRAMs hold the histograms and the last 256 codeword records. The records are
streamed east, and a trigger output flags codewords over a threshold. The
pattern generator's transmit bus passes from north to south through one rank
of flops. A daisy-chained register ring carries configuration, page swap and
readout.

The block is implemented flat in ASAP7. Its only sign-off level is ``fea``.
What the block does at its ports and registers is specified in *Interface
of the FEA block*, which this document does not repeat. This document
describes how the design does it, and derives the main sizes and margins.

Rates and frame
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Bits per lane per receive cycle
     - 160
     - 80 pins on both edges at 664.0625 MHz, 106.25 Gb/s
   * - PCS lanes per physical lane
     - 4
     - bit-multiplexed, 40 bits each per receive cycle
   * - Symbols per PCS lane per receive cycle
     - 4
     - 40 bits in 10-bit symbols
   * - FEC lanes
     - 32
     - 16 per flow, flow 0 on quad A and flow 1 on quad B
   * - Symbols per FEC lane per codeword
     - 34
     - 544 / 16, codewords A and B alternate symbol by symbol
   * - Receive cycles per codeword pair
     - 17
     - 68 symbols per FEC lane at 4 per cycle
   * - Codeword close interval
     - 6.4 core cycles on average
     - 4 codewords every 17 × 1.50588 ns = 25.6 ns

Each quad keeps its own frame, because the quads have unrelated phase. The
emulated frame, the orderings and the tally rule are defined in the
interface specification. The orderings combine a bit slip, which moves the
symbol boundaries against the captured word, with a mapping of slots to FEC
lanes. Every ordering gives each output bit of the lane demultiplexer its
own source, so the multiplexer width grows with ``NUM_ORDERINGS``.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 60

   * - Unit
     - Count
     - Clock
     - Function
   * - ``rx_capture``
     - 8
     - rxclk_a/b
     - 80 rising-edge and 80 falling-edge capture flops beside the lane's
       pins, then the 160-bit word
   * - ``prbs_check``
     - 8
     - rxclk_a/b
     - PRBS31 or PRBS13 prediction 160 bits per cycle, lock state machine,
       error vector, 48-bit raw error count
   * - ``rev_lane``
     - 8
     - rxclk_a/b
     - slip and demultiplex the error vector into four PCS words under the
       ordering, and OR each symbol into a flag (16 flags)
   * - ``rev_quad``
     - 2
     - rxclk_a/b
     - map the quad's 64 flags into FEC lane order, tag lock and position
   * - ``rx_regs``
     - 2
     - rxclk_a/b
     - configuration shadow, frame counter, status and counter reads
   * - ``flag_fifo``
     - 2
     - rx to core
     - Gray-coded asynchronous FIFO, 8 words of 73 bits
   * - ``tally``
     - 2
     - core_clk
     - per FEC lane and codeword symbol counts, totals, close events
   * - ``trigger``
     - 1
     - core_clk
     - threshold compare, ``trigger`` output
   * - ``hist_bank``
     - 8
     - core_clk, gated
     - lane histograms, read-modify-write on one two-port SRAM each
   * - ``cw_hist``
     - 1
     - core_clk, gated
     - codeword histograms on one single-port SRAM
   * - ``trace``
     - 1
     - core_clk, gated
     - 128-bit records, 256-record circular buffer, stream output
   * - ``core_regs``
     - 1
     - core_clk
     - threshold, page swap, counter and histogram reads
   * - ``ft_rank``
     - 1
     - core_clk
     - 1,025 feedthrough flops
   * - ``ring_node``
     - 1
     - ring_clk
     - byte protocol, configuration registers, one channel to each domain

Memories, clock gates and synchronizers sit behind the wrappers
``ram_2p_128x64``, ``ram_1p_256x64``, ``ram_1p_256x128``, ``clock_gate``
(an ASAP7 ICG with its test enable), ``sync_bit`` and ``reset_sync``.
``reg_port`` is the domain side of a register channel.

Receive pipeline
~~~~~~~~~~~~~~~~

Word *k* of a lane has its rising half sampled at edge *E*\ :sub:`k` and its
falling half half a cycle later. The stages are registered at the following
rising edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - *E*\ :sub:`k`, falling edge after it
     - capture flops (no logic between pin and flop)
   * - *E*\ :sub:`k+1`
     - word register, pair position and the configuration in force
   * - *E*\ :sub:`k+2`
     - error vector and lock state
   * - *E*\ :sub:`k+3`
     - 16 symbol flags per lane
   * - *E*\ :sub:`k+4`
     - 64 flags in FEC lane order with lock and position
   * - *E*\ :sub:`k+5`
     - FIFO storage and write pointer

The checker predicts each word from a state of 31 (or 13) bits, the end of
the previous prediction. PRBS31 is computed as its recurrence within the
word, six XOR levels deep. PRBS13 would chain 160 levels that way, so each
of its bits is the XOR of a fixed subset of the 13 state bits. While
searching, the state is loaded from the received word instead. An all-zero
state (``stuck``) predicts only zeros, so a word checked from it does not
count towards lock.

The slip takes up to 159 bits of the previous error vector, which each lane
keeps. A flags word is therefore locked only when the checker was locked
for its word and the one before.

Core pipeline
~~~~~~~~~~~~~

The FIFO's read side takes a word in every cycle in which it is not empty.
The tally counts the flags of the word in one cycle and adds them to the
running counts in the next, so the counts of a pair are registered two
cycles after its last word leaves the FIFO. The trigger compares both
totals with the threshold and registers ``trigger`` one cycle later.

At a close of a tallied pair the tally hands eight lane counts to each of
the flow's four banks in one cycle, two totals to the codeword histogram and
two records to the trace. Closes of one flow are at least 17 core cycles
apart, since the FIFO delivers at most one word per cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 24 24

   * - Memory
     - Macro
     - Count
     - Address
     - Access
   * - Lane histogram bank *b*
     - fakeregfile_128x64, two-port, 8.36 × 33.6 µm
     - 8
     - {page, lane[1:0], bin[3:0]}
     - one read and one write per cycle
   * - Codeword histogram
     - fakeram_256x64, single-port, 16.72 × 42 µm
     - 1
     - {page, flow, bin[5:0]}
     - read-modify-write, serialized
   * - Trace buffer
     - fakeram_256x128, single-port, 16.72 × 84 µm
     - 1
     - circular, 256 records
     - writes first, stream reads between

Bank *b* holds FEC lanes 4(*b* mod 4) to 4(*b* mod 4) + 3 of flow *b* div 4.
Its increment queue takes the eight increments of a close in one cycle and
issues one per cycle. Each increment reads the SRAM, registers the read
data, adds one and writes. Because the next increments to the same bin may
be issued before the previous write lands, the add stage takes the newest
value in flight for the same address instead of the SRAM's word. Each
write lands two edges after its read, and a read and a write of one
address on the same edge return the old word, so two writes can be
outstanding against any read: the previous increment's sum and the word
written on the read's own edge.

Each entry has a valid bit. A swap clears the valid bits of the page that
becomes active, and an entry without its valid bit reads as zero, so the
new page starts from zero without a clearing pass through the SRAM.

The codeword histogram serializes its read-modify-writes, so two operations
on one bin never overlap. When A and B of a pair fall in the same bin it
adds two in one operation.

The trace buffer writes records with priority and reads the oldest unsent
record into an output stage of at most two records whenever the port is
free.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Function period
     - Shift period
   * - core_clk
     - east edge, mid-height
     - 1.000 ns
     - 10 ns
   * - rxclk_a
     - west edge, centre of quad A's band
     - 1.50588 ns
     - 10 ns
   * - rxclk_b
     - west edge, centre of quad B's band
     - 1.50588 ns
     - 10 ns
   * - ring_clk
     - east edge
     - 10 ns
     - 10 ns

The four clocks are mutually asynchronous. The receive clocks share a
reference, so they have one frequency and unknown phase. Setup uncertainty
is 3% of each period and hold uncertainty 10 ps. The modes are ``func`` and
``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are held high and
every clock runs at 100 MHz. Capture uses the functional clocks and is
timed by ``func``.

The clock gates of the histogram and trace logic pass the clock while
their unit has work, while ``scan_en`` or ``test_mode`` is high, and while
the core reset is applied, so every gated register sees its reset.

Each reset pin is sampled by three flops of its own domain and applied
synchronously, because the ASAP7 scan flops have no asynchronous reset.
The minimum low times in the interface specification come from the longest
sequence that each reset must clear:

* The core reset must reach both flag FIFOs' write sides through a
  synchronizer (at most three receive cycles, 4.5 ns), be seen back in the
  core (three more core cycles), and let both pointers settle to zero
  before the read side leaves its reset, about 12 ns in all. 16 core cycles
  leave a margin for the gate latch and the reset synchronizer's own
  uncertainty.
* A receive reset follows the same sequence the other way, about 12 ns, and
  16 receive cycles are 24 ns.
* The ring reset needs its synchronizer and one cycle to clear the byte
  parser. Handshakes that it leaves open are closed by the domains, which
  drop their acknowledge once the request is low.

A domain that leaves reset holds its configuration at the reset values and
clears its configuration-valid flag. The ring sees the flag low and loads
the configuration again. No minimum length is therefore needed for the
ring to notice another domain's reset.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 18 14 24 44

   * - From
     - To
     - Signals
     - Scheme
   * - rxclk_a, rxclk_b
     - core_clk
     - flags, lock, position
     - ``flag_fifo``: Gray pointers through ``sync_bit``, storage read under
       the synchronized pointer
   * - ring_clk
     - rx, core
     - request, operation, address, data
     - four-phase handshake: request through ``sync_bit``, operands
       captured when the synchronized request is seen
   * - rx, core
     - ring_clk
     - acknowledge, read data, error, configuration valid, in reset
     - acknowledge and flags through ``sync_bit``, read data captured when
       the synchronized acknowledge is seen
   * - core, rx
     - rx, core
     - FIFO reset handshake
     - each side's hold through ``sync_bit``
   * - pins
     - every domain
     - resets
     - ``reset_sync``

Every crossing is bounded by a maximum delay of 1.0 ns with its hold check
cut. The FIFO reset is a handshake. Each side stops at once, but zeroes its
pointer only after it has seen the other side held, so a pointer never
jumps while the other side may still be reading it. If the other side's
clock is stopped, neither pointer moves and the FIFO resumes with its
contents when that clock returns.

The quad reset is ordered after the last word's pointer. A two-flop synchronizer can resolve a change one
cycle late, so two changes that leave on one write edge can arrive a
core cycle apart in either order. The write side therefore takes no word
at the edge where its reset starts (``reset_sync`` gives the reset's next
value as ``rst_next``), and the write reset crosses from a register one
write edge later (``wr_rst_q``). The last pointer change then leads the
reset by two write periods (3.01 ns), and the read side has read every
written word before it holds. The write pointer is zeroed only once
``wr_hold_q`` is high as well, so that its jump leaves one write edge after
the delayed reset.

The writer never stalls. A word that finds the FIFO full is lost, and the
next word written carries a loss mark beside it (``wr_lost``, stored in
``storage_break`` and read as ``rd_break``). The tally starts a new run at
a marked word, because a loss of a multiple of 17 words leaves the
positions in sequence.

The register channels use a level handshake rather than a toggle. A request
that times out keeps its request high and its operands unchanged until the
domain answers, so request and acknowledge cannot fall out of step.

Floorplan and clocking
----------------------

The die is a 1.3:1 rectangle with its long edges north and south. It is
sized from the first synthesis at 48% utilization, counting cells and
macros over the core.

.. code-block:: text

    north: tx_in_data[0] ......................................... tx_in_data[1023], tx_in_valid
    +--------------+-----------------------------------------------------------+
    | quad A       | feedthrough rank, one band of 1,025 flops under its pins  |
    | lane 0       +-----------------------------------------------------------+
    | lane 1       | FIFO A   tally A   [B0 | ch | B1]  [B2 | ch | B3]  | trace  |  east:
    |   rxclk_a    |                                                    | RAM,   |  rec_*, trigger,
    | lane 2       |          trigger   codeword histogram RAM          | record,|  ring, core_clk,
    | lane 3       |                                                    | stream,|  resets, scan
    +--------------+ FIFO B   tally B   [B4 | ch | B5]  [B6 | ch | B7]  | ring   |
    | quad B       |                                                    | node   |
    | lanes 0 to 3 |                                                    |        |
    |   rxclk_b    |                                                    |        |
    +--------------+-----------------------------------------------------------+
    south: tx_out_data[0] ........................................ tx_out_data[1023], tx_out_valid

Each lane's capture flops are placed by script in an exclusive region beside
its 80 pins, in pin order, so every bit has the same route from pin to flop.
The checkers and ``rev_lane`` follow eastward inside the lane's band, and
``rev_quad`` and the FIFO write side sit at the quad's east edge. Only 16
flags per lane leave the band, which leaves the vertical tracks to the
feedthrough.

The feedthrough pins stand at the same x on the north and south edges, east
of the receive strip, so each bit runs straight down on M5 and M7 over the
macros, whose obstructions end at M4. The rank sits in one band along the
north edge.

The banks face each other in pairs across a logic channel, flow 0 in the
north half and flow 1 in the south half. The two single-port SRAMs sit on
the east side with the record and stream logic. Every SRAM has its pins on
its west edge on M4, so its orientation is R0 or MY, chosen to face its
logic.

Each receive clock tree stays inside its quad's strip. At the capture flops
its insertion must stay near 190 ps at the slow corner, as derived below.
The SRAM clock pins hang on the register tree, not on a separate macro
tree, each through a buffer of its own that sets its arrival. The feedthrough rank is clocked at or a little before the core mean
arrival.

Power, threshold voltage and test
---------------------------------

Signal routing uses M1 to M7. The grid has rails on M1 and M2, straps on M5
and M6 with M5 straps crossing every SRAM's M4 supply pins, and a mesh on
M8 and M9. Each rail is fed over its M9 straps as block pins, as the chip's
grid will connect them, so the 2% budget is the block's own share: 14 mV at
0.7 V, the typical power corner.

LVT is the base flavour. SLVT is used only where timing needs it, at most
32% of cells.

Full scan uses 24 chains, each inside one clock domain and one clock edge,
stitched by location after global placement and dealt out again by clock
leaf once the trees are built, each chain visiting a leaf's flops
together from later to earlier clock arrival, before hold repair. No
chain ends on the first stage of a synchronizer.

Each output port whose driver lies more than 10 µm from its pin gets a
last buffer at the pin after detailed placement, and each transmit bit a
repeater midway, so that every output switches within 100 ps into 10 fF.
Spare cell clusters with their own tie cells are placed before global
routing for later metal-only changes. The clock gates are ICG cells with the test
enable.

RTL freeze
----------

The RTL was frozen at the content it had in commit f580f48, which the
first whole sign-off run of the routed design (run r12) was made on. An
RTL change from then on needs a reason from a report, a review finding or
a failing test, named in its commit message, and the layout is then
rebuilt from synthesis. Release 1.6's RTL adds the flush edge of release
1.4 and the two fixes of run r34, each with its failing test.

Derivations
-----------

Die size
~~~~~~~~

The macros take 8 × 8.36 × 33.6 + 16.72 × 42 + 16.72 × 84 = 4,354 µm². The
plan estimated 7,500 µm² of cells, which would give a core of 24,700 µm²
at 48% and a 1.3:1 outline of 179 × 138 µm.

The synthesis of the full design with ``NUM_ORDERINGS`` = 4 gives 9,847 µm²
of cells (run r07), so cells and macros take 14,201 µm². At 48% the core is
29,540 µm², and at 1.3:1 it is 196.1 × 150.7 µm. With a margin of 2.16 µm
between core and die on each side, the die is 200.4 × 155.0 µm. The receive
strip is 61.2 µm wide, sized from the area of the two quads' cells. This
outline is frozen: die 200.394 × 154.980 µm (31,057 µm²), core
196.074 × 150.660 µm (29,540 µm²). The sign-off configuration holds the
die area to it as a goal. The floorplan stage takes the core and the
receive strip (61.236 µm) as these fixed figures rather than sizing them
from each synthesis, so that die, pins and LEF stay the same when the RTL
changes. Release 1.6's synthesis fills the core to 48.7% at the floorplan
and the receive strip to 56.5% of its area. The floorplan check requires
the frozen die and core at every stage, and a fill of 47% to 50% at the
floorplan (49.4% for release 1.6, counting the floorplan's own cells),
since the core no longer grows with the logic.

DDR capture window
~~~~~~~~~~~~~~~~~~

Data is valid 230 ps either side of each edge at the pins. With a data path
*d* from pin to capture flop, a clock insertion *c* from the clock pin to
the flop, 5% OCV, setup uncertainty *u*\ :sub:`s` = 45 ps and hold
uncertainty 10 ps:

* setup slack = 230 + 0.95\ *c* − 1.05\ *d* − *t*\ :sub:`setup` − 45
* hold slack = 230 + 0.95\ *d* − 1.05\ *c* − *t*\ :sub:`hold` − 10

With the capture flops beside their pins, *d* is an input buffer and a few
microns of wire, about 60 ps at SS. For a hold time of 10 ps, hold then
needs 1.05\ *c* ≤ 267 ps, that is *c* ≤ 254 ps. An insertion of 190 ps
leaves 67 ps of hold slack and about 270 ps of setup slack. At FF both
delays shrink by about 40%, and hold gains about 40 ps. Hold at the slow
corner therefore limits the receive trees, well inside the 350 ps target,
and a tree built to the usual 300 ps would fail hold on every bit.

The first clock tree (run r08) showed a data delay of only about 25 ps at
SS, an input buffer and a few microns of wire, which lowers the bound to
*c* ≤ 222 ps. Capture flops clocked later than that took hold buffers on
their pin paths, and because the count differed from bit to bit and the
buffers were placed outside the capture fences, they spread *d* − *c*
within a lane to 86 to 101 ps.

The flow therefore pads every pin path by the same delay: one HB3xp67
cell beside the bit's two flops, inside its lane's fence, with the pin
nets and both cells kept from repair. With the pad, *d* is 74 to 100 ps
at SS (run r11). The library's hold time at SS is about 20 ps, so hold
needs 230 + 0.95 × 74 − 1.05\ *c* − 20 − 10 ≥ 0, that is *c* ≤ 257 ps,
and setup at the earliest clock (175 ps) and the latest data keeps
230 + 0.95 × 175 − 1.05 × 100 − 15 − 45 = 231 ps. The trees' capture
insertion of 175 to 217 ps at SS then closes hold with about 40 ps to
spare. Insertion near 190 ps remains the design aim of the receive trees,
but only the bound *c* ≤ 257 ps at SS follows from the window, and the
clock report judges that bound.

In shift mode the tester drives the pins from the mean clock arrival *m*
at the registers with no hold budget, so hold at FF needs
0.95\ *d* ≥ 1.05 (*c* − *m*) + *t*\ :sub:`hold` + 10. Quad B's rising
flops are clocked up to 22 ps after the mean, and a single HB3xp67 left
them 2.5 ps short after routing (run r14). The tree stage therefore
measures each lane's shift-mode hold at FF. A lane short of 15 ps gets an
HB4xp67 for every pad, or a second delay cell after every pad, and then
HB4xp67 first pads if it is still short. The ECO makes the last change
on the routed wires for a lane short of 8 ps. Every bit of a lane takes
the same cells, so the lane's spread of *d* − *c* is unchanged. The extra delay, at most about
60 ps at SS, comes out of the 231 ps of setup slack.

The per-lane capture skew target (50 ps) bounds the spread of *d* − *c*
over a lane's 160 capture flops, which is why each lane's flops sit in pin
order in their own region.

SRAM read-modify-write at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM read data comes 218 ps after the clock in its typical view, 240 ps
with the 10% derate for a typical-only view. It is registered at once, so
the read stage uses about 300 ps of the 970 ps left after setup
uncertainty. The add stage starts from that register: a three-way
forwarding select, a 56-bit increment (about eight levels of logic) and
the write register, about 450 ps at SS. Its address compares use registered
addresses. The write register drives the SRAM's write pins, whose setup is
55 ps after derating.

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

Every SRAM clock pin is driven by a buffer of its own beside the macro.
The buffer is fed from the node of its gated clock's tree that puts the
pin closest to the core registers' mean arrival at SS. A bank's gated tree
has two levels below its clock gate, so the pins land between the mean and
about 35 ps after it (289 to 323 ps against a mean of 289 ps on the first
tree built this way).

The read path has about 670 ps of slack and does not mind either way. The
write and address pins have a hold time of 50 ps, plus 10 ps of
uncertainty, against a clock-to-output of about 25 ps at FF for their
registers. A pin clocked with its registers therefore needs about 35 ps of
delay cells, which hold repair puts at the SRAM pins, off the increment
path. The buffers added after routing in run r13 clocked the pins 63 ps
after the latest flop instead, which cost about 100 ps of hold. With the
core registers spread over about 55 ps at SS, the skew over every core_clk
sink, SRAM pins included, stays within the 80 ps target and the insertion
under 350 ps.

Feedthrough and east port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the
rank's insertion cancels.

* ``tx_in`` to the rank: 1,000 − 550 − 30 (uncertainty) − setup leaves about
  390 ps for an input buffer and the short wire into the band along the
  north edge. With a minimum input delay of 0, hold needs the rank to be
  clocked at or before the mean, with a hold cell where it is not. The
  hold cells join the band beside their flops, so each bit crosses the
  band's south edge once.
* Rank to ``tx_out``: 1,000 − 450 − 30 leaves 520 ps for clock-to-output and
  about 140 µm of wire straight down on M5 and M7, with repeaters.
* ``rec_data``, ``rec_valid`` and ``trigger`` leave flops on the east side,
  with the same 520 ps for clock-to-output and wire.
* ``rec_ready`` arrives 400 ps into the cycle, which leaves about 540 ps for
  the input buffer and a few gates into the output stage.
* The ring ports have 5 ns each way at 10 ns.

Trigger latency
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - last bit sampled at a falling edge, to the word register
     - 0.75 ns
   * - error vector, flags, FEC order, FIFO write, 4 × 1.506 ns
     - 6.02 ns
   * - write pointer synchronizer and read register, 4 core cycles
     - 4.0 ns
   * - tally counts and close, 2 core cycles
     - 2.0 ns
   * - threshold compare and output register
     - 1.0 ns
   * - clock insertion and output path
     - 0.6 ns
   * - total
     - 14.4 ns

The limit is 24 ns, and the RTL is held to 20 ns, which the testbench
measures over all clock phases. The reserve pays for at most two more
pipeline stages, so the symbol popcount on the trigger path cannot be made
deeper than that.

IR drop
~~~~~~~

The SRAMs draw 64 mW. The logic is estimated at about 40 mW at 1.0 GHz,
mostly the clock tree, the receive datapath and the feedthrough wires, so
the block draws about 100 mW, 145 mA per rail at 0.7 V, over a die of
0.025 mm², about 4 W/mm² or 5.7 µA/µm².

With the rails fed along every M9 strap, the drop is the sum of the drops
in the mesh below:

.. list-table::
   :header-rows: 1

   * - Part
     - Assumption
     - Drop
   * - M8 straps
     - 1.6 µm wide at a 20 µm pitch, 10 µm to the nearest M9 feed, 2.3 mA a node
     - 1.2 mV
   * - M8 to M6 via stacks
     - four cuts a stack, 0.57 mA each
     - 2.3 mV
   * - M6 and M5 straps
     - 10 µm pitch, 10 µm segments
     - 2.2 mV
   * - M5 to M2 vias
     - 15 µA a rail crossing through three vias
     - 0.7 mV
   * - M1 and M2 rails
     - 5 µm to the nearest M5 strap
     - 0.3 mV
   * - total per rail
     -
     - 6.7 mV, about 1.0%

Over a bank the SRAM's 6 mW on 281 µm² is about five times the average
density, so the M5 straps over every SRAM must be dense enough to carry its
8.6 mA into the M4 pins. The flow's own grid analysis checks the estimate
on the first placed design, and the ir check of ``signoff`` on the routed
one.

Verification
------------

The reference model in ``model/`` computes, from the bits that the
testbench drives, the expected per-codeword counts, histograms, records,
trigger pulses and counters. The top-level testbench in ``tb/`` was written
from the two specifications, not from the RTL, and scores the RTL against
the model. Its runs and the design review findings that each covers are
listed in *Design review of the FEA plan*.
