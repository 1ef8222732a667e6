r05: choice of NUM_ORDERINGS
============================

The first synthesis of the full design was repeated at each end of the
accepted range of ``NUM_ORDERINGS``, with the synthesis settings of r01
(``make synth``, 3 threads, the RTL of commit f247a47 with only the
package constant changed).

.. list-table::
   :header-rows: 1

   * - NUM_ORDERINGS
     - Cells
     - Area (um2, with 4,354 of macros)
   * - 4
     - 71,113
     - 14,019
   * - 8
     - 73,078
     - 14,245
   * - 16
     - 76,521
     - 14,614

Each ordering adds about 450 cells, 16 more inputs to the flag
multiplexers of every lane. The receive checkers dominate the count
instead: ``prbs_check`` is about 2,900 cells a lane, 23,000 in all, and the
two flag FIFOs and tallies another 14,000.

The parameter is set to 4, the end of the range nearest 50,000 cells. The
design is still 21,000 cells (42%) over the planned 50,000 there, inside the
specification's ceiling of 150,000 for the size check. Nothing was padded or
cut to move the count.
