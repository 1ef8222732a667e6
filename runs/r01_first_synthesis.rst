First synthesis and the outline
===============================

The first synthesis of the full RTL sets the outline. You get it with
``make synth``; the figures below are from ``build/flow/1_synth_stat.txt``
and the floorplan stage's own lines.

.. code-block:: text

       73078 1.42E+04 cells
      Chip area for top module '\fea': 14244.609520
   [stage] cells 73068, 9979 um2; macros 10, 4354 um2
   [stage] die 201.312 x 155.790 um, core 196.992 x 151.470 um, utilization 48.0%
   [stage] receive strip 62.6 um wide for 5222 um2 of named quad cells

The core is sized for 48% utilization of cells and macros at 1.3:1, so
the standard cells need about 2,300 um2 more than the plan's first
estimate of 7,500 um2, and the die grows from about 180 x 138 um to
201.3 x 155.8 um. The eight ``prbs_check`` instances hold 3,090 um2 of the
cells (2,900 cells each), against 700 um2 for all eight ``rev_lane``
instances, so the receive strip is 62.6 um wide instead of the planned
50 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - Cells
     - about 50,000
     - 73,078
   * - Standard-cell area
     - 7,500 um2
     - 9,979 um2
   * - Die
     - 180 x 138 um
     - 201.3 x 155.8 um
   * - Receive strip
     - about 50 um
     - 62.6 um

The cell count is 46% over the plan's 50,000 and inside the locked
ceiling of 100,000. The reversal is not what makes it large, so
``NUM_ORDERINGS`` cannot bring it back near 50,000. The checker's
160-bit next-state network is the place to look.

The RTL was still changing while this was written, so the outline is
not frozen. The floorplan stage derives it again from each synthesis.
