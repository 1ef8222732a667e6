Integration notes for the FEA block
===================================

You place one ``fea`` block beside each 800G test port, with its west
edge against the two SerDes quads and its north and south edges on the
pattern generator's transmit bus. This note lists what the chip must
provide and what it can rely on. Ports, registers and behaviour are
specified in *Interface of the FEA block*.

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbour
   * - West, north half
     - ``rxclk_a``, ``rxa_data[319:0]``, lane 0 northmost
     - SerDes quad A
   * - West, south half
     - ``rxclk_b``, ``rxb_data[319:0]``
     - SerDes quad B
   * - North
     - ``tx_in_data[1023:0]`` in bit order west to east, ``tx_in_valid``
     - pattern generator
   * - South
     - ``tx_out_data[1023:0]``, each bit under its north pin, ``tx_out_valid``
     - TX SerDes
   * - East
     - record stream, ``trigger``, ring, ``core_clk``, ``ring_clk``, resets,
       test pins
     - chip core

Each quad must keep its lanes' 80 data pins within the band beside its
forwarded clock, since the capture flops sit in pin order next to their
pins and the capture skew budget (50 ps a lane) assumes equal routes.
The PHY trims delay per lane, not per bit.

Clocks and budgets
------------------

The block's own constraints are in ``constraints/``, one file per mode.
Port budgets count from the mean arrival of the block's clock at its
registers, so the chip balances its clock to that mean and the block's
insertion cancels. The receive ports are timed against the forwarded
clock at its pin, with data valid 230 ps either side of every edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``tx_in_*``
     - core_clk
     - input 550 ps max, 0 ps min
   * - ``tx_out_*``, ``rec_data``, ``rec_valid``, ``trigger``
     - core_clk
     - output 450 ps max, 0 ps min
   * - ``rec_ready``
     - core_clk
     - input 400 ps max
   * - ``ring_in``, ``ring_out``
     - ring_clk
     - 5 ns each way
   * - every port in ``shift``
     - its chain's clock at 100 MHz
     - 3 ns

Every input is driven through a BUFx4 and every output sees 10 fF in the
block's analysis. The four clocks are asynchronous to each other, and the
resets are asynchronous inputs with the minimum low times of the
interface specification.

Power
-----

VDD and VSS are fed along the block's M9 straps, which are its supply
pins. The chip's grid must contact them along their length, because the
2% static drop of the block is its own share of the budget, derived for
that feed.

Test
----

``scan_en`` and ``test_mode`` are low in functional operation. In shift
mode both are high, and each of the 24 chains runs on one clock and one
edge from ``scan_in[i]`` to ``scan_out[i]``. Chains built from ASAP7 scan
flops invert at every stage, so the tester's patterns account for the
parity of each chain's length.

Views
-----

You build the hand-off views from the final database with ``make views``.
They are written to ``views/`` in the build folder (``BUILD``, by default
``build/flow``) and are not committed. The target first regenerates the
per-lane capture table, so name the database's run as that target asks
(``RUN=r14``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fea.gds``
     - the layout as sign-off reads it, a copy of ``6_final.gds``
   * - ``fea.lef``
     - abstract with the die size, every signal pin on its edge and layer,
       VDD and VSS on every M8 and M9 strap, and obstructions on M1 to M7
       over the core
   * - ``fea_SS.lib``, ``fea_TT.lib``, ``fea_FF.lib``
     - timing models of the cell ``fea``
   * - ``fea.v``
     - final netlist, without fill, decap and tap cells
   * - ``fea_SS.spef``, ``fea_TT.spef``, ``fea_FF.spef``
     - extracted wires, the same extraction in all three, since the kit has
       one set of rules
   * - ``fea_func.sdc``, ``fea_shift.sdc``
     - the modes' constraints with every value resolved

The constraints need no file of this project. Each port budget that the
sources count from the mean clock arrival names the register nearest that
mean at all three corners as its ``-reference_pin``. Sign-off picks that
register for each corner alone, so its port slacks can differ slightly.

Each model is written in a session that loads only its own corner (the
kit's SS, TT or FF NLDM libraries, with the SRAMs' typical views), reads
that corner's SPEF, and takes the func constraints without their port
drivers (``fea_model.sdc``). A driver on a port is counted into every arc
of the model, and your top then counts its own driver again. The receive
inputs have setup and hold arcs to their forwarded clock on both edges,
the core ports to ``core_clk`` and the ring ports to ``ring_clk``.

When you time the models at the top, note the following:

* Propagate the clocks. With an ideal clock, OpenSTA takes the model's
  insertion out of every check, which moved the receive checks by 165 ps.
* The models carry no OCV derate, because ``write_timing_model`` ignores
  ``set_timing_derate``. A derate at the top acts on the clock-to-output
  arcs but not on the setup and hold arcs, so add the figures below as
  uncertainty at those ports.
* Each output has one clock-to-output, the late one. Hold at a receiver of
  a ``fea`` output is therefore optimistic by the figure below.
* The clock-to-output leaves out the wire from the output buffer to the
  pin. Into 10 fF that makes it early by up to the figure below.

The figures were measured by ``make views-check`` on the database of run
r14, in ps, as the largest loss of a port group.

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - OCV, setup and hold, ``rxa_data``, ``rxb_data``
     - 15.2, 15.5
     - 11.1, 11.4
     - 8.9, 9.1
   * - OCV, setup and hold, ``tx_in_*``
     - 31.4, 31.9
     - 23.1, 23.4
     - 18.3, 18.6
   * - OCV, setup and hold, ``rec_ready``, ``ring_in``
     - 22.3, 20.5
     - 16.9, 14.8
     - 13.9, 11.6
   * - OCV, setup and hold, ``tx_out_*``, ``rec_*``, ``trigger``, ``ring_out``
     - 27.4, 26.6
     - 19.9, 19.4
     - 15.7, 15.3
   * - Output hold, late clock-to-output alone
     - 22.9
     - 16.1
     - 12.1
   * - Clock-to-output early, wire to the pin
     - 13.1
     - 15.6
     - 17.4

``make views-check`` reads the views back against the final database. It
compares the GDS and netlist with the build's own files, and the LEF's
size, pins and obstructions with the database. It reads each SDC on
``fea.v`` and fails on any warning. At each corner it times the flat block
on freshly extracted wires without derates, times the model in a top of
its own under the same port budgets, and compares the slack of every
receive, transmit, record, trigger and ring port for each clock edge and
data transition. An input's setup and hold must agree within 1 ps,
because the model's arcs are the flat block's own margins (they agreed to
0.01 ps). An output may be up to 20 ps early and 1 ps late, because of
the wire left out of its clock-to-output. The longest such wire runs
100 µm from its buffer to ``rec_data[126]``. A LEF pin must lie within
5 nm of the database's, well under the 48 nm track pitch.
``make views-check-fails`` shows the check rejecting a LEF with
``tx_in_data[512]`` moved 0.5 µm and an SS model with one setup arc of
``rxa_data[100]`` 20 ps longer.

On a build folder that has no stamps of the flow, mark the final files as
old so that make does not rebuild the flow, for example
``make views BUILD=build/flow_cap RUN=r14 -o build/flow_cap/6_final.odb -o build/flow_cap/6_final.gds``.
