r07: clean placement with four orderings
========================================

This run takes the RTL with ``NUM_ORDERINGS`` at 4 and the new power grid
of r06 from synthesis to detailed placement in one ``make place`` in
``build/flow``. Scan flops, clock gates, 5% OCV, the SRAMs' 10% and the
setup uncertainty are in, and the clocks are still ideal.

.. image:: r07_placement.png

.. code-block:: text

       72041 1.41E+04 cells
      Chip area for top module '\fea': 14112.835480
   [stage] die 200.394 x 154.980 um, core 196.074 x 150.660 um, utilization 48.1%
   [stage] receive strip 61.2 um wide for 5076 um2 of named quad cells
   [stage] cells 78487, area 11466 um2, SLVT 22.0%, utilization 54.1% with macros and taps

Global placement stayed routability-driven, followed by repair. The
timing-driven mode was not tried again, because nothing that stalled it
in r02 has changed. The placer ended at 9.9% overflow and a weighted
congestion of 1.03, as in r04. Setup is reported at the slow corner and
hold at the fast one, after repair with a 15 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - core_clk
     - +201.5
     - 0
     - +14.2
   * - rxclk_a
     - +108.1
     - 0
     - +14.7
   * - rxclk_b
     - +109.1
     - 0
     - +14.6
   * - ring_clk
     - +4324.6
     - 0
     - +14.8
   * - path delay
     - +10.3
     - 0
     -

Every clock meets setup with its whole period. Repair found 7,760 setup
and 2,583 hold endpoints failing before it ran, and inserted 2,979 hold
buffers.

CI flow
-------

``make ci-flow`` and ``make early`` ran from an empty ``build/flow_ci``
with 4 threads, beside an 8-thread run of the real flow.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Outcome
   * - ``make ci-flow`` (synthesis to global placement, then the flow check)
     - 13.9 min
     - all rules passed
   * - ``make early`` (stitching, detailed placement, then the early run)
     - 12.6 min
     - SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc passed
   * - both
     - 26.5 min
     -

The first try of ``make ci-flow`` failed on both grids. ``check_power_grid``
traced every cell, and after global placement the cells stand off the
rows, where their rails touch no grid rail, so 20,000 unconnected M1
shapes were reported on each net. The check now traces the grid and the
macros alone while any cell lies off a row, and every cell once they are
legal. That the supply rule still fails is shown by ``make
flow-check-fails``, which opens the VDD pin of one bank:

.. code-block:: text

   took VDD of g_bank\[0\].u_bank/u_ram/u_mem off its net
   FAIL: every supply pin connected (1 open)
   flow check: 1 rules failed

Not checked in this run: the clock tree, routing and congestion beyond
the placer's estimate, and the per-lane capture skew.
