Integration notes for the FEA block
===================================

``fea`` is a flat ASAP7 hard block of 200.394 × 154.980 µm. You place one
beside each 800G test port, with its west edge against the two SerDes quads
and its north and south edges on the pattern generator's transmit bus. Every
other port is on the east edge, towards the chip core. What the ports and
registers do is specified in *Interface of the FEA block*, and the sizes and
margins quoted here are derived in the *FEA design specification*.

These notes describe release 1.6, the layout from synthesis of the RTL
with the dead-lane lock rule and the flag FIFO loss mark. Its database
and views are run r37's: run r36's layout with the scan-enable
distribution built again as a tree, by the flow at commit ``2a7e07e``
into ``build/flow``. Every figure below that the layout gives is run
r37's unless another run is named. Release 1.6 has the ports and
outline of releases 1.1 to 1.5. The views check of run r37 found its
LEF's size to be the die and all 2,895 signal pins on the database's
layer and edge; the LEF was not compared with release 1.1's, so use
release 1.6's LEF. "Sign-off status" gives its verdict.
Releases 1.1 to 1.5 keep two errors that release 1.6 fixes: a lane held
at zero can read locked, and a pair joined across a flag FIFO loss of a
multiple of 17 words is tallied (release notes, "Errata"). Their
databases, views and ``make`` targets are built at commit ``7711c38``,
release 1.1 by the flow and releases 1.2 to 1.5 by the ECO chain.

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Neighbour
   * - West, north half
     - ``rxclk_a``, ``rxa_data[319:0]``, lane 0 northmost
     - M4
     - SerDes quad A
   * - West, south half
     - ``rxclk_b``, ``rxb_data[319:0]``
     - M4
     - SerDes quad B
   * - North
     - ``tx_in_data[1023:0]`` in bit order west to east, ``tx_in_valid``
     - M5
     - pattern generator
   * - South
     - ``tx_out_data[1023:0]``, each bit under its north pin, ``tx_out_valid``
     - M5
     - TX SerDes
   * - East
     - north to south: ``ring_clk``, ``ring_in``, ``ring_out``, the four
       resets, ``test_mode``, ``scan_en``, ``rec_valid``, ``rec_ready``,
       ``trigger``, ``rec_data`` with ``core_clk`` at mid-height among
       them, ``scan_in``, ``scan_out``
     - M4
     - chip core

Each quad's forwarded clock is at the centre of its band, and the 80 pins
of a lane lie together on every fourth M4 track. You must keep each lane's
80 data routes equal, because the capture flops sit in pin order beside
their pins and the per-lane capture skew budget (50 ps) is spent inside
the block. The PHY trims delay per lane, not per bit. Exact pin positions
are in the LEF view.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, func
     - Period, shift
     - Setup uncertainty, func
     - Insertion at SS
   * - ``core_clk``
     - chip core, east pin
     - 1.000 ns
     - 10 ns
     - 30 ps
     - 239 to 340 ps
   * - ``rxclk_a``
     - forwarded by quad A, west pin
     - 1.50588 ns
     - 10 ns
     - 45.2 ps
     - 150 to 195 ps
   * - ``rxclk_b``
     - forwarded by quad B, west pin
     - 1.50588 ns
     - 10 ns
     - 45.2 ps
     - 157 to 201 ps
   * - ``ring_clk``
     - register ring, east pin
     - 10 ns
     - 10 ns
     - 300 ps
     - 122 to 148 ps

Setup uncertainty is 3% of the functional period. In shift mode it is
300 ps for every clock, and hold uncertainty is 10 ps for every clock in
both modes. The four clocks are asynchronous to each other. The receive
clocks share a reference, so they have one frequency and an unknown phase.
Every crossing inside the block is bounded at 1 ns with its hold check cut,
and needs nothing from your constraints.

The insertion runs from the shortest to the longest clock tree path of
release 1.6's SS model (run r37), over both edges of the clock pin. Each
model carries it as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of its clock pins.

Port budgets
------------

The budgets of the core and ring ports count from the mean arrival of the
block's clock at its registers. A budget of 550 ps at ``tx_in_data`` means
that the data reaches the pin at most 550 ps after the mean arrival of the
clock edge at the block's ``core_clk`` registers. You balance your clock
to that mean, and the block's insertion then cancels. The minimum of 0
means that an input may change as soon as the edge reaches the mean, and
that an output changes no earlier than that. Any hold margin beyond this
is on your side.

The receive ports are timed against the forwarded clock at its pin
instead. Data must be centre aligned and valid 230 ps either side of every
edge of the quad clock, which is an input delay of 230 ps minimum and
523 ps maximum from both edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block, max and min
     - Left inside the block
   * - ``rxa_data``, ``rxb_data``
     - ``rxclk_a``, ``rxclk_b`` at the pin, both edges
     - valid ±230 ps about every edge
     - capture insertion at most 257 ps at SS, 50 ps capture skew a lane
   * - ``tx_in_data``, ``tx_in_valid``
     - ``core_clk``
     - input 550 ps, 0 ps
     - about 390 ps for the input buffer and wire into the rank
   * - ``tx_out_data``, ``tx_out_valid``
     - ``core_clk``
     - output 450 ps, 0 ps
     - 520 ps for clock-to-output and about 140 µm of wire
   * - ``rec_data``, ``rec_valid``, ``trigger``
     - ``core_clk``
     - output 450 ps, 0 ps
     - 520 ps for clock-to-output and wire
   * - ``rec_ready``
     - ``core_clk``
     - input 400 ps, 0 ps
     - about 540 ps for the input buffer and a few gates
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 5 ns, 0 ns each way
     - 5 ns
   * - every port in shift mode
     - its own clock or its chain's clock
     - 3 ns, 0 ns
     - the rest of the 10 ns cycle

The inside figures are the design budgets of the *FEA design
specification* (sections "DDR capture window" and "Feedthrough and east
port budgets"). In the block's own analysis every input is driven through
a BUFx4_ASAP7_75t_L and every output drives 10 fF.

Resets
------

Each domain has its own active-low reset pin. The pins are asynchronous.
Each is sampled by three flops of its own domain, and the reset acts three
rising edges after the pin is sampled low and ends three rising edges
after it is sampled high. Each clock must run while its reset is applied.
Inside the block only the delay from the pin to the first flop is bounded
(1 ns), and hold is not checked.

.. list-table::
   :header-rows: 1

   * - Pin
     - Sampled by
     - Minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - 16 ``core_clk`` cycles
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - ``rxclk_a``, ``rxclk_b``
     - 16 cycles of the quad clock
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles

What each reset clears is given in *Interface of the FEA block*, section
"Resets".

Test and scan
-------------

Hold ``scan_en`` and ``test_mode`` low in functional operation. The
functional constraints then treat ``scan_in`` as a static input and
``scan_out`` as a static output. Note that ``scan_out`` follows the last
flop of its chain in functional operation too.

Neither sign-off mode times a change of ``scan_en`` or ``test_mode``:
each mode holds both at a constant. The flow sets a bound of 1 ns from
the pin to every scan-enable and clock-gate pin in every stage. Its
stage ``6_se_tree`` builds the scan-enable distribution as a balanced
tree of buffers from the port buffer of ``scan_en`` (341 buffers on
five levels over 13,827 sinks in release 1.6) and stops if any of these
paths misses the bound. ``make settle`` (``eco/settle.tcl``) reports on
the final database when the last pin settles at SS and how many
endpoints miss the 1 ns bound. In release 1.6 the last pin settles
422.1 ps after a change, and no endpoint misses the bound (run r37).
Change either pin at least one shift period before the next clock edge
that must see the new value.

.. list-table::
   :header-rows: 1

   * - Release
     - Last pin settles at SS
     - Run, and how it was read
   * - 1.1
     - 1,009.6 ps
     - r24, the ECO's SDC and settle procedure in a session of its own
   * - 1.2
     - 1,022.8 ps
     - r26, ``make eco-settle`` (``eco/settle.tcl``, the same procedure)
   * - 1.3
     - 1,022.9 ps
     - r26, ``make eco-settle``
   * - 1.4
     - 1,023.2 ps
     - r28, ``make flush-edge-settle``, and r29 in ``make signoff``
   * - 1.5
     - 1,021.6 ps
     - r33, ``make hold-recovery-settle``
   * - 1.6
     - 422.1 ps
     - r37, ``make settle`` in ``make signoff``

In shift mode both test pins are high and every clock runs at 100 MHz. The
clock gates pass the clock while either pin is high, so every register
shifts. The block has 24 chains, each on one clock and one clock edge from
``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Edge
   * - 0 to 8
     - ``core_clk``
     - rising
   * - 9 to 14
     - ``rxclk_a``
     - rising
   * - 15
     - ``rxclk_a``
     - falling, the 320 falling-edge capture flops of quad A
   * - 16 to 21
     - ``rxclk_b``
     - rising
   * - 22
     - ``rxclk_b``
     - falling, the 320 falling-edge capture flops of quad B
   * - 23
     - ``ring_clk``
     - rising

The ASAP7 scan flops (SDFH for the rising edge, SDFL for the falling edge)
have only an inverting output, QN, and each flop's scan input takes the QN
of the one before it. Every stage therefore inverts, and the value at
``scan_out`` is the one shifted in *n* cycles earlier, inverted when the
chain length *n* is odd. The flow's scan stitch stage lists each chain's
length. Chains 15 and 22 shift on the falling edge, so their ``scan_out``
changes half a cycle after the others.

Once the clock trees are built, and before its hold repair, the clock
tree stage deals the flops out again by clock leaf
(``flow/scan_order.tcl``). Each chain keeps its ports, clock, edge and
length, but the flops of a clock and edge are dealt to that group's
chains anew, and a chain visits one leaf's flops together, from later to
earlier clock arrival. The order of release 1.6 is therefore the final
database's, not the stitch stage's. ``make scan-def`` writes the final
database's chains as a scan DEF, ``build/flow/views/fea_scan.def``, one
``+ ORDERED`` list a chain from ``scan_in[i]`` to ``scan_out[i]`` with SI
in and QN out at every flop, and ``make signoff`` writes it beside the
views. Load that file into the pattern tool rather than the stitch
stage's list. Release 1.5's chains were ordered the same way by its hold
recovery ECO, and its scan DEF is its own (``make hold-recovery-chains``
at ``7711c38``).

Every hold repair of the flow works to a margin of 5 ps above the
specification's 10 ps hold uncertainty and 5% OCV: in the clock tree
stage after the chains are dealt out, at global routing, and in the
closing rounds on the extracted routed wires. The hold cell census
(``make hold-census``, at FF on the sign-off run's parasitics) counts
4,210 hold cells on release 1.6's final database, 41 of them on scan
links: 33 between two leaves, 7 shared with functional loads and 1 at a
chain head (release 1.5: 5,155 and 35, run r33). The buffers
and hold cells of a scan link lie between two flops of its chain; the
scan DEF lists the flops only.

The shift-mode constraints hold ``scan_en`` and ``test_mode`` at 1 and
give every port the tester's 3 ns maximum and 0 ns minimum from the mean
arrival of its clock at the registers. A scan port takes the clock of the
flop at its end of the chain. The receive pins are the tightest for hold
in this mode, because their capture flops are clocked after the mean.
Capture uses the functional clocks and is timed in functional mode.

Power
-----

VDD and VSS are the block's supply pins. In the LEF each pin covers every
M9 and every M8 strap of its net (VDD 32 M9 and 25 M8 straps, VSS 33
M9 and 25 M8 straps on release 1.6's database, run r37). Your grid must
contact the M9 straps along their length, because the block's IR share was derived for that feed.

The block takes 2% of the supply per rail as its own share of the static
IR drop, which is 14 mV at 0.7 V, the typical power corner. The rest of the
budget is the chip's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Static IR drop, VDD
     - 0.56% (3.90 mV)
     - run r37, ir check of sign-off on release 1.6's final database
   * - Static IR drop, VSS
     - 0.60% (4.20 mV)
     - run r37, as above
   * - Power at TT, workload run
     - 89.55 mW
     - run r37, as above
   * - Estimated drop per rail
     - 6.7 mV (about 1.0%) at about 100 mW
     - *FEA design specification*, section "IR drop"

Sign-off's power counts no glitches, because the activity comes from a
simulation without cell delays, and the SRAMs' power is only what their
typical views state.

Views
-----

You build the hand-off views from the final database with ``make views``.
They are written to ``views/`` in the build folder (``BUILD``, by default
``build/flow``) and are not committed. ``make scan-def`` writes the scan
DEF into the same folder. The target first regenerates the page
*Per-lane capture skew* (``doc/capture_table.rst``) from the same
database, so name the database's run as that target asks (``RUN=r37``
for release 1.6). ``make signoff`` builds and checks the views, writes
the scan DEF and reads the output edges in the models beside its sign-off
run. The views of releases 1.2 to 1.5 come from the ECO chain's targets
at ``7711c38``, each into its step's final folder, by the same scripts
and checks. Those targets also compare the LEF with release 1.1's, which
is equal for each, since no ECO moves a pin. Their capture tables are
``doc/capture_table_port_slew.rst``, ``doc/capture_table_metal_slew.rst``,
``doc/capture_table_flush_edge.rst`` and
``doc/capture_table_hold_recovery.rst``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Session that writes it
   * - ``fea.gds``
     - the layout as sign-off reads it
     - copy of ``6_final.gds``
   * - ``fea.v``
     - final netlist, without fill, decap and tap cells
     - copy of ``6_final.v``
   * - ``fea.lef``
     - abstract with the die size, every signal pin on its edge and layer,
       VDD and VSS on every M8 and M9 strap, obstructions on M1 to M7 over
       the whole die
     - SS libraries and the final database
   * - ``fea_SS.spef``, ``fea_TT.spef``, ``fea_FF.spef``
     - extracted wires with the sign-off via resistances
     - one session a corner
   * - ``fea_func.sdc``, ``fea_shift.sdc``
     - the modes' constraints with every value resolved and the clocks
       propagated
     - all three corners with their SPEFs
   * - ``fea_SS.lib``, ``fea_TT.lib``, ``fea_FF.lib``
     - timing models of the cell ``fea``, functional mode
     - one session a corner, with its SPEF
   * - ``fea_scan.def``
     - the 24 scan chains in the final database's order
     - the final database (``eco/hold_recovery/chains.tcl``, by ``make
       scan-def``)

The SPEFs are written first, because the constraints and the models are
resolved on them. The three are the same extraction, because the kit has
one set of extraction rules. Each session's log is in ``views/logs/``.

The constraints need no file of this project. Each port budget that counts
from the mean clock arrival names, as its ``-reference_pin``, the register
nearest that mean at all three corners together. Sign-off picks that
register for each corner alone, so its port slacks can differ slightly.
The constraints name internal pins, so they time the flat netlist with its
SPEF, not the model. Shift mode has no model.

Each model is written in a session that loads only its own corner (the
kit's SS, TT or FF NLDM libraries, with the SRAMs' typical views). With
several corners loaded, the fast model took the slow corner's
clock-to-output. The session reads the functional constraints without
their port drivers (``fea_model.sdc``) and then that corner's SPEF. A
driver on a port is counted into every arc of the model, and your top then
counts its own driver again. The receive inputs have setup and hold arcs
to their forwarded clock on both edges, the core ports to ``core_clk`` and
the ring ports to ``ring_clk``.

Note the following when you use the views at the top:

* The LEF obstructs the whole die on M1 to M7, because the block's wires
  from each pin to the core cross the 2.16 µm margin between the die edge
  and the core on M2 to M7. Reach each signal pin at the die edge, and the
  supply pins on M8 and M9 from above.
* Propagate the clocks. With an ideal clock, OpenSTA takes the model's
  insertion out of every check, which moves each check at a port by the
  insertion of its clock (see "Clocks").
* The models carry no OCV derate, because ``write_timing_model`` ignores
  ``set_timing_derate``. A derate at the top acts on the clock-to-output
  arcs but not on the setup and hold arcs, so add the figures below as
  uncertainty at those ports.
* Each output has one clock-to-output, the late one. Hold at a receiver of
  a ``fea`` output is therefore optimistic by the figure below.
* Each clocked output arc is the flat block's own clock-to-output and pin
  slew at every load of its table, with the wire from the output buffer
  to the pin. ``write_timing_model`` gives an output the table of its
  output buffer alone, so ``flow/views/liberty.tcl`` times each of these
  arcs again on the flat block (no derate) and writes the timed tables in
  place. The pin's ``capacitance`` is the capacitance of that wire, which
  your top adds to the load of the net; the tables' loads include it.
* Output edges: see "Output edges" below. Release 1.6's outputs switch
  within 79.7 ps into 10 fF at SS, TT and FF (run r37).

The figures were measured by ``make views-check`` on release 1.6's final
database (run r37), in ps, as the largest loss of a port group.

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - OCV, setup and hold, ``rxa_data``, ``rxb_data``
     - 18.3, 18.5
     - 13.2, 13.4
     - 10.5, 10.6
   * - OCV, setup and hold, ``tx_in_*``
     - 24.5, 24.7
     - 17.9, 18.1
     - 14.3, 14.5
   * - OCV, setup and hold, ``rec_ready``, ``ring_in``
     - 22.1, 24.0
     - 17.0, 17.6
     - 13.6, 14.0
   * - OCV, setup and hold, ``tx_out_*``, ``rec_*``, ``trigger``, ``ring_out``
     - 29.8, 28.9
     - 21.9, 21.2
     - 17.5, 17.0
   * - Output hold, late clock-to-output alone
     - 29.9
     - 21.6
     - 16.4

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` reads the views back against the final database, in
four parts. The layout part compares the GDS and netlist with the build's
own files, and the LEF's size, pins and obstructions with the database.
It also reads each SDC on ``fea.v`` and fails on any warning. Each corner
part times the flat block on freshly extracted wires without derates,
times the model in a top of its own under the same port budgets, and
compares the slack of every receive, transmit, record, trigger and ring
port for each clock edge and data transition. A part that prints no result
fails.

.. list-table::
   :header-rows: 1

   * - Rule
     - Tolerance
     - Reason
   * - LEF pin against the database
     - 5 nm
     - positions are written to the nanometre, tracks are 48 nm apart
   * - LEF size against the die
     - 1 nm
     -
   * - Input setup and hold, model against flat block
     - 1 ps
     - the model's arcs are the flat block's own margins
   * - Output slack, model against flat block
     - 2 ps
     - the output arcs are the flat block's clock-to-output at the loads of
       their tables; at the constraints' 10 fF a top interpolates between
       5.76 and 11.52 fF, at most 0.12 ps off at SS on
       release 1.6's database (run r37)

On release 1.6's final database (run r37, in its release run) every
rule of all four parts passed: the LEF matched 2,895 of the 2,895 signal
pins, and at each corner the model agreed with the flat block at 2,314
input and 1,163 output port edges, the inputs within 0.00 ps and the
outputs within 0.12 ps (SS), 0.09 ps (TT) and 0.08 ps (FF). ``make
views-check-fails`` is made to show the check rejecting a LEF with
``tx_in_data[512]`` moved 0.5 µm, an SS model with one setup arc of
``rxa_data[100]`` 20 ps longer, and an FF model whose rising
clock-to-output of ``tx_out_data[858]`` is 5 ps later at every load.
``make signoff`` does not run it, and it was not run on release 1.6's
views.

The check compares no arc of the reset, test or scan ports, and does not
time the shift-mode constraints.

On a build folder that has no stamps of the flow, mark the final files as
old so that make does not rebuild the flow, for example:

.. code-block:: text

   make views BUILD=build/flow_cap RUN=r14 -o build/flow_cap/6_final.odb -o build/flow_cap/6_final.gds

Output edges
------------

The port buffers that the floorplan stage gives the outputs are placed
beside the logic that feeds them. In release 1.1 the rank's lay in the
north band, up to 153 µm above their ``tx_out_data`` pins, and the record
stream's at the east edge's south end, up to 66 µm from their pins, and
the wire set the edge (run r25). At the chip the
transmit nets end on the TX SerDes' inputs, which the library holds to
0.32 ns. After detailed placement the flow therefore gives every output
whose driver lies more than 10 µm from its pin a last buffer at the pin
(``flow/3_ports.tcl``): a BUFx6f at the south pins and a BUFx4f at the
east pins. Each transmit bit also gets a BUFx4f repeater midway, between
the bank rows. Only the new buffers are placed; every other cell is
locked. In run r36 the stage gave 1,083 output ports a last buffer, the
furthest 17.3 µm from its pin (``tx_out_data[860]``), and placed 1,024
repeaters. Both sign-off modes hold every output port
to 100 ps into 10 fF at SS, TT and FF (``set_max_transition 100
[all_outputs]`` in ``constraints/fea_common.sdc``), the edge class of the
BUFx4_ASAP7_75t_L that the block's own input budgets assume at its inputs
(about 37 ps at SS into 10 fF), with room for a short wire to the pin.

Worst edge of each port group of release 1.6, in ps, into 10 fF: flat
timing of the final database on its extracted wires, one corner a
session (``eco/port_slew/measure.tcl``, by ``make port-edges``), and in
brackets the Liberty models read at 10 fF beyond each pin's own
capacitance (``eco/port_slew/lib_edges.py``, by ``make
port-edges-models``). Both ran in ``make signoff`` on run r37's database.

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - ``tx_out_data`` (1,024)
     - 41.9 (42.0)
     - 32.3 (32.4)
     - 27.6 (27.7)
   * - ``tx_out_valid`` (1)
     - 66.6 (66.5)
     - 43.7 (43.6)
     - 31.6 (31.4)
   * - ``rec_data`` (128)
     - 79.7 (79.9)
     - 53.4 (53.4)
     - 39.6 (39.6)
   * - ``rec_valid`` (1)
     - 37.4 (37.2)
     - 24.9 (24.7)
     - 18.5 (18.3)
   * - ``trigger`` (1)
     - 67.2 (67.3)
     - 44.3 (44.1)
     - 32.0 (31.8)
   * - ``ring_out`` (8)
     - 72.3 (72.2)
     - 48.2 (48.0)
     - 35.4 (35.3)
   * - ``scan_out`` (24)
     - 66.7 (66.5)
     - 43.8 (43.7)
     - 31.7 (31.6)

The medians of ``tx_out_data`` are 31.3, 22.1 and 17.3 ps (SS, TT, FF).
Release 1.1 had no last buffers at its far pins, and its worst ``tx_out_data`` edge was
439.0 ps at SS (run r25). Releases 1.2 to 1.5 had theirs from the port
slew ECO, with a worst edge over SS, TT and FF of 76.1 ps in release 1.5
(``rec_data[105]``, run r33).

The output budgets are unchanged (450 ps from the mean clock arrival).
The last buffers and repeaters take the place of wire delay, and the
setup slack of ``core_clk`` at SS is +13.0 ps in release 1.6 (run r37),
on a path into an SRAM; the worst output port has +196.3 ps
(``tx_out_data[831]``).

Spare cells
-----------

Release 1.6 carries spare cells for later metal-only fixes. The flow
places them after the clock tree stage and before global routing
(``flow/4_spares.tcl``), in free sites, with every other cell in its
place. In run r36 the stage placed 870 spare cells with their tie
cells, 1.03% of 84,613 logic cells, in 52 clusters. A full cluster holds one tie cell and the
cells below, all LVT. Their inputs are tied low to the cluster's tie cell
``spare_NN_tie`` (net ``spare_NN_low``) and their outputs are open. Each
cell is named ``spare_NN_<cell>_<k>``, for example ``spare_25_bufx6f_0``.
The cells and their tie net are marked do-not-touch, so that no repair
resizes or removes them. Release 1.6 uses no spare.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use
   * - ``INVx1``, ``INVx3``
     - 2, 1
     - inverter
   * - ``BUFx2``, ``BUFx6f``
     - 2, 1
     - buffer, repeater, load split
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 1
     - gate
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - complex gate
   * - ``XNOR2x2``
     - 1
     - comparison, parity
   * - ``AO22x1``
     - 1
     - 2:1 multiplexer, with an inverter of the cluster on its select
   * - ``SDFHx1``, ``SDFLx1``
     - 2, 1
     - scan flop, rising and falling edge
   * - ``TIELOx1``
     - 1
     - tie low for every input of the cluster

The mix follows the commonest functions of release 1.2's netlist
(drive strength and threshold flavour merged, run r26): scan flops 14.5%
(SDFH), inverters 12.5%, buffers 11.7%, hold buffers 11.1%, XNOR2 7.4%,
AO21 5.9%, NAND2 4.1%, NOR2 3.6%. The stage counts release 1.6's netlist
the same way into ``build/flow/reports/functions.txt``, and keeps the
mix. The library has no multiplexer cell, and synthesis builds its 2:1
muxes from AO22 with an inverter.

Clusters
~~~~~~~~

The clusters stand on the points of a grid of seven columns and six
rows over the core that lie clear of the macros, their halos and the
fences, one in each capture region, four along the feedthrough band,
four in the east column beside the trace and histogram SRAMs, one beside
the read side of each flag FIFO and one at the input registers of each
tally. Where a register lies more than 25 µm from every cluster, the
stage adds a cluster there, the furthest register first. A cluster in a
fenced region belongs to that region's group. A cluster with fewer than
500 logic cells nearest it holds one cell of each kind and its tie cell.
In run r36 the grid's points gave 28 clusters, 4 were added for far
registers and 2 hold one cell of each kind, and every register of the
block lies within 23.5 µm of a cluster's centre. ``build/flow/reports/clusters.txt`` lists each cluster
with its place and the logic cells nearest it.

Releases 1.3 to 1.5 carry other clusters: the 52 of the spare ECO step on
release 1.2 (``eco/spares/place.tcl``, run r26), in sites that fill and
decap took, every register within 22.8 µm of one. Release 1.4's fix of
the FIFO flush at a quad reset used a NOR2 and a scan flop from each flag
FIFO's cluster and a NOR2 from each of the clusters next to them.

Using a spare
~~~~~~~~~~~~~

A metal-only fix changes connections and wires, never cells or their
places, so the base layers of the database stay as they are. To connect
a spare:

#. Read the spare database and start an incremental global route.
#. Clear the spare's do-not-touch mark, move the inputs that the fix
   needs from ``spare_NN_low`` to their new nets, and connect the output.
   Mark the spare again.
#. Take the wires off every net whose pins changed, the tie net included.
#. End the global route, and route in detail with the fill in place.

``eco/metal_slew/connect.tcl`` and ``route.tcl`` did this for a load
split on the spare step's database of release 1.3. ``flow/route_changed.tcl`` routes
the nets without wires with every other wire kept, in a session of its
own, and names the net of a pin that stops the route with DRT-1231;
``flow/eco_route.tcl`` then routes again with that net's wires off too.
The sign-off configuration of such a fix freezes ``base_layers`` against
the database that it starts from, as ``signoff/fea_metal_slew.toml``
does, which fails if any cell or fill moved.

A spare flop that joins a clock needs more. Choose ``SDFHx1`` for a
rising-edge register and ``SDFLx1`` for the falling-edge capture flops.
Connect its CLK to a leaf net of that clock's tree near the cluster,
where the leaf buffer has room for one more load, and check the added
insertion and skew with ``make clock-report`` and sign-off's clocks
check. Either insert it into a chain of its clock and edge (SE on the
local scan-enable net, SI from a flop of the same leaf, and that flop's
successor on the spare's output), or tie SI low and keep it outside every
chain, and write the scan DEF again (``make scan-def``). The frozen
check of the tree counts the new sink: list the spare under ``except``,
with its new name if it takes a register's name.
``eco/flush_edge/connect.tcl`` did all of this for the two flops of
release 1.4 on release 1.3's database, and the scan shift simulation
shifted them with their chains.

Estimates from typical-only SRAM views
--------------------------------------

The kit's SRAM macros (``fakeregfile_128x64``, ``fakeram_256x64`` and
``fakeram_256x128``) have a typical view only. The flow, sign-off and the
views use it at every corner, and the flow and sign-off derate the SRAMs'
own delays by 10% instead of 5%. The following figures rest on it and are
estimates:

* the slack of every path into or out of an SRAM, at every corner
* the arrival at the SRAM clock pins
* power and static IR drop, where the SRAMs take 70.09 of 89.55 mW
  (run r37)
* the SRAM power that the sign-off limits assume (6 mW for each bank and
  for the codeword histogram, 10 mW for the trace buffer)

No port path of the block passes through an SRAM (``rec_ready`` stays off
the memory inputs), so the port arcs of the models do not rest on these
views.

Sign-off status
---------------

Release 1.6 is the database of run r37 (``build/flow``): run r36's
layout from synthesis of the RTL with the dead-lane lock rule and the
flag FIFO loss mark, with its scan-enable distribution built again as a
tree. Its sign-off configuration is ``signoff/fea_dead_lane.toml``,
which reads the final database, the synthesis netlist and the modes
func and shift, with goals for placed cells (at most 87,351), cell area
(at most 12,546 µm²) and power at the workload (at most 90.02 mW) beside
the specification's. Its release run, ``make signoff
SIGNOFF_FLAGS=--release RUN=r37`` at ``5845645``, ended ``SIGNOFF PASS
fea_dead_lane: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults``. The project's own layout scripts beside it
all passed (floorplan check, scan shift, clock report, capture skew,
layout report, views, IR, output edges, settle and scan DEF), and its
views check passed every rule. Its LEF matches its own database and was
not compared with release 1.1's. Its die and core are release 1.1's
frozen outline, and its pins are placed on it by the floorplan stage's
rules; the placement, the clock trees, the scan order and the spare
clusters are its own. Its test inputs settle 422.1 ps after a change at
SS, against release 1.5's 1,021.6 ps ("Test and scan"). Release 1.6 is
the release to integrate.

Release 1.5 is the database of the hold recovery ECO of run r33, on
release 1.4's. Its release run, ``make signoff SIGNOFF_FLAGS=--release``
at ``d10de41``, ended ``SIGNOFF PASS fea_hold_recovery: 30 passed``, with
SIGNOFF PASS for releases 1.1 to 1.4 and the spare step in the same run.
Its views pass their check with the LEF equal to release 1.1's, and the
main flow's own layout scripts pass on it. Its database comes only from
the ECO chain of ``7711c38``. It keeps the two errors that release 1.6
fixes (release notes, "Errata").

Release 1.4 is the database of the flush edge ECO of run r28, on release
1.3's. It changes the function at one point: the flush edge of a quad
reset (*Interface of the FEA block*, "Resets") holds for every resolution
of the flag FIFOs' synchronizers. Ports, pins, the LEF, the outline, the
placement and the clock tree are release 1.3's, with two spare flops on
quad clock leaves. Its release run (run r29) is a ``make signoff
SIGNOFF_FLAGS=--release`` of an empty build folder, which rebuilt every
release from synthesis and ended ``SIGNOFF PASS fea_flush_edge: 29
passed``, with SIGNOFF PASS for releases 1.1 to 1.3 too. Its views pass
their check with the LEF equal to release 1.1's, and the main flow's own
layout scripts pass on it.

Release 1.3 is the database of the metal-only slew ECO of run r26, on
the spare step's, on release 1.2's. ``make signoff-metal-slew
SIGNOFF_FLAGS=--release`` on it ends ``SIGNOFF PASS fea_metal_slew: 29
passed``, and its views pass their check beside it, with the LEF equal
to release 1.1's. The spare step's own configuration passed too
(``SIGNOFF PASS fea_spares: 28 passed``), and the main flow's own layout
scripts pass on both databases. Every net is within the
flow's 280 ps slew threshold, and every output within 100 ps.

Release 1.2 is the database of the port slew ECO of run r25, on release
1.1's. ``make signoff-port-slew SIGNOFF_FLAGS=--release`` on it ends
``SIGNOFF PASS fea_port_slew: 29 passed``, and its views pass their check
beside it. One net, ``net3294`` (a BUFx24 driving 45 cells), reads
280.8 ps at FF, 0.8 ps over the 280 ps to which the flow's slew stage
holds every net and under the libraries' 0.32 ns. Release 1.3 mends it.

Release 1.1 is the database of run r24. ``make signoff
SIGNOFF_FLAGS=--release`` on it ends ``SIGNOFF PASS fea: 28 passed``, and
every own layout script and the views check pass beside it. Its output
edges are slow: ``tx_out_data`` switches in up to 439.0 ps at SS into
10 fF (run r25).
