Timing-driven global placement stalls
=====================================

The first ``3_gpl`` ran ``global_placement -timing_driven
-routability_driven`` on the scan-swapped database (84,647 instances, of
them 76,127 movable). It printed the bin grid and then nothing for over
ten minutes. A stack sample showed where it stood:

.. code-block:: text

   #2  rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   #3  rsz::Resizer::findResizeSlacks(bool)
   #4  gpl::TimingBase::executeTimingDriven(bool)

A second try placed the design for routability first, ran
``repair_design`` (30 buffers in 16 nets) and then a fresh timing-driven
placement. It stalled the same way, this time in the timer's arrival
search, and was stopped after eight minutes.

``3_gpl`` now places routability-driven only, and repairs slew,
capacitance and long wires on the result. Setup and hold are repaired in
``3_dpl`` at both corners.

.. list-table::
   :header-rows: 1

   * - Placement
     - Outcome
   * - timing- and routability-driven
     - no iteration after 10 minutes, stopped
   * - routability, repair, then timing-driven
     - stalled after the repair, stopped after 8 minutes
   * - routability-driven, then repair
     - about 3 minutes

What was not tried: a timing-driven pass with only the slow corner
loaded, or with fewer reweighting steps. Either may bring the mode back.
