First placement
===============

This is the first run of the full RTL through detailed placement, with
scan flops, clock gates, 5% OCV, the SRAMs' 10% and the setup
uncertainty in. Clocks are ideal, since no tree is built yet. You repeat
it with ``make place ir early``.

.. image:: r04_placement.png

The receive strip fills the west third, with the eight capture fences
against the pins. The bank pairs stand north and south with their
channels filled, and the two single-port SRAMs stand in the east column.

Setup is reported at the slow corner and hold at the fast one, after
repair. The crossings, resets and test inputs fall in the path delay
group.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Worst setup path
   * - core_clk
     - +200.5
     - 0
     - +13.8
     - ``g_bank[1]`` queue_index to take_ram
   * - rxclk_a
     - +105.9
     - 0
     - +14.6
     - ``rxa_data[28]`` to its rise_q capture flop
   * - rxclk_b
     - +107.6
     - 0
     - +14.5
     - the same path in quad B
   * - ring_clk
     - +4317.5
     - 0
     - +14.7
     -
   * - path delay
     - +26.9
     - 0
     -
     - ``scan_en`` to a quad A capture flop's SE

.. code-block:: text

   [stage] cells 79518, area 11604 um2, SLVT 20.7%, utilization 54.0% with macros and taps
   [stage] VDD worst static drop 31.60 mV, 4.51% of 0.70 V (budget 2%)
   [stage] VSS worst static drop 33.60 mV, 4.80% of 0.70 V (budget 2%)

Repair found 2,585 hold violations at the fast corner and no setup
violation. The worst capture path has 106 ps to spare before the clock
tree, which must keep its insertion near 190 ps at the capture flops.

The static drop fails the 2% budget (14 mV) by more than twice. The
worst nodes lie in the densest part of the receive strip, among the
``prbs_check`` cells of quad B lane 3 and quad A lane 0, and not at the
SRAMs. The cells' power comes from the timer's default activity, since
no workload activity exists yet, so the figure is an estimate. The grid
of rails, straps at 5.4 um and the mesh at 12 um must be made denser
over the receive strip before the outline freezes.

``signoff run signoff/fea.toml --early`` on this database gave SIGNOFF
PARTIAL, with lock, placement, exceptions, constrained and sdc passed.

Not checked here: the clock tree, routing and congestion beyond the
placer's estimate, and the per-lane capture skew.
