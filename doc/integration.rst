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
