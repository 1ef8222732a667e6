r10: global route
=================

``flow/5_grt.tcl`` routes the second tree of r08 globally, signals on M2
to M7 and clocks on M4 to M7, with the platform's 0.25 track reserve. It
then repairs slew and timing on the routed wires, places the changed
cells and routes their nets again. You repeat it with ``make route``,
which goes on into detailed routing.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              664881        243711           36.65%             0 /  0 /  0
   M3              811214        346400           42.70%             0 /  0 /  0
   M4              692830        120138           17.34%             0 /  0 /  0
   M5              619943        208283           33.60%             0 /  0 /  0
   M6              506220         32050            6.33%             0 /  0 /  0
   M7              512717         50921            9.93%             0 /  0 /  0
   Total          3807805       1001503           26.30%             0 /  0 /  0

The route has no overflow, and the incremental routes after each repair
reported none either. M5 carries a third of its tracks, with the
straps of r06 taken out of its resource.

On the routed wires the scan enable's tree fell 245 ps short of its 1 ns
bound at first (4,199 SE pins), and repair brought it to 17 ps short.
Hold repair found 894 endpoints, the worst a ``tx_in`` bit into the
rank, and inserted 1,502 hold buffers.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at the fast corner (ps)
   * - core_clk
     - +2.2
     - 0
     - +6.1
   * - rxclk_a
     - +209.8
     - 0
     - +12.4
   * - rxclk_b
     - +220.3
     - 0
     - +15.0
   * - ring_clk
     - +4285.7
     - 0
     - +15.2
   * - path delay
     - -16.7 (40 SE pins)
     - -283.1
     -

.. code-block:: text

   [stage] cells 87391, area 12410 um2, SLVT 19.9%, utilization 57.3% with macros and taps

Every clock meets setup and hold. The 40 failing endpoints are the SE
pins of receive flops, under the flow's own bound on ``scan_en``, which
no sign-off mode times, because each mode holds the enable by case
analysis. Detailed routing was started on this database.

Stage time was 45 minutes with 8 threads: pin access took about 12 of
them and hold repair about 15.
