The scan enable in the flow's constraints
=========================================

The flow reads the functional constraints with ``scan_en`` and
``test_mode`` free, so that repair sees the shift paths (Q to SI) as well
as the functional ones. At first the free test inputs were bounded like
the resets, by ``set_max_delay -ignore_clock_latency 1000`` with hold
cut.

After stitching, ``scan_en`` drives the SE pin of all 13,946 flops. The
first repair at the slow corner found the enable's tree far outside that
bound:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
      0*| ... | -850.247 |     -850.2 | -3523890.2 |   8503 | u_quad_b/g_lane\[2\].u_cap/rise_q\[52\]$_DFF_P_/SE
   1200*| ... |  -25.125 |      -25.1 |    -7009.2 |   8503 | u_quad_b/g_lane\[0\].u_cap/word\[85\]$_DFF_P_/SE

No sign-off mode lets the test inputs change: the functional mode holds
them low and the shift mode high. Leaving them untimed in the flow (a
false path from the two ports) was tried next. The flow check then found
the clock gates' SE pins untimed, and every flop's SE pin would have
followed once stitched, so the flow would fail on unconstrained
endpoints. The bound stays, as for every static input, and repair builds
the enable's tree to meet it.

.. list-table::
   :header-rows: 1

   * - Flow constraint on scan_en
     - Worst path delay slack after repair
     - Unconstrained endpoints
   * - bounded to 1 ns, placement stopped at 30% overflow
     - -25 ps at an SE pin
     - none
   * - untimed
     - +564 ps (crossings only)
     - 10 clock gate SE pins, then every SE pin
   * - bounded to 1 ns, converged placement
     - +26.9 ps at an SE pin
     - none

The first row's placement had stopped at 30% overflow, so its other
figures are not recorded.
