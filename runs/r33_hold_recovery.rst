Run r33: hold cell recovery on release 1.4
==========================================

Hold cells are the largest group of cells in release 1.4 after the scan
flops. Most of them pad scan links, QN of one flop to SI of the next, and
the chains were ordered in 5 um snake rows after global placement, before
any clock leaf existed. Every hold repair of the flow also kept its own
15 ps margin on top of the specification's 10 ps hold uncertainty and 5%
OCV. This run finds out why each hold cell is there, then reorders the
chains by the clock tree that now exists and removes the cells that the
new order leaves without a job, as an ECO on release 1.4's final
database. Its result is release 1.5.

Where the hold cells sit
-----------------------

``eco/hold_recovery/census.tcl`` reads a database with sign-off's
extracted parasitics at FF and the functional mode's files as sign-off
reads them, takes every cell that hold repair named ``hold<N>`` and every
receive capture pad (``rx_pad_*``), and groups them into trees, each
under the first driver that is not a hold cell. A tree's class follows
from its driver and the pins it feeds. For the worst hold path through
each tree it splits the requirement into the nominal clock skew, the
spread of the two clock paths under OCV and their early and late slews,
the CRPR credit that gives back the shared part of that spread, the 10 ps
uncertainty and the hold time, and it takes the hold cells' own delay on
the path off the slack to give the slack without them. The skew is the
difference of the mean of the early and late arrivals with the derates
taken off. ``eco/hold_recovery/census_table.py`` prints one line a class.
On release 1.4 (``make hold-recovery-census``, release 1.4's final
database with the parasitics of its sign-off run r29):

.. code-block:: text

   class                                     cells     um2  trees chained         slack       without    <0   <15   skew spread  crpr  unc  hold
   scan link, two leaves                      4036   408.7   3975      61   15.1/  48.3  -36.9/  10.7   311  3680    0.4   16.8  11.2   10   7.1
   tx_in into the feedthrough rank            2051   209.4   2050       1   24.2/  38.4  -46.2/ -32.7  2051  2051    nan    nan   nan   10   6.0
   scan link, one leaf                        1831   184.8   1831       0   20.3/  49.2    4.9/  13.1     0  1714    0.0   16.2  15.6   10   7.2
   receive capture pad                        1280   113.2    640     640  130.7/ 143.4   85.4/  94.8     0     0    nan    nan   nan   10  11.8
   scan link shared with functional loads      868    88.1    461      58   15.2/  48.7  -35.5/  10.7   157   784    0.6   26.2  20.6   10   7.2
   functional, through logic                   862    88.0    747      24   23.4/  63.8  -31.7/  13.6   230   448    7.8   26.1  20.4   10  50.0
   SRAM write data                             318    32.5    318       0   26.2/  68.2  -30.4/   4.5   134   227    9.2   26.1  20.2   10  50.0
   SRAM input shared with functional loads      15     1.5      7       3   46.4/  54.1  -36.8/  -9.9    13    13    8.1   25.9  19.5   10  50.0
   SRAM address and control                     11     1.1     11       0   35.7/  62.3  -34.7/ -11.7    10    11   10.0   25.3  18.6   10  50.0
   scan link, chain head                         3     0.3      3       0             -             -     0     0    nan    nan   nan  nan   nan
   total                                     11275  1127.5; 12 cells on no timed hold path

Slack is the worst and median over the class's cells in ps, *without* is
the same with the hold cells' delay taken off, and the next two columns
count the cells whose path would then miss by sign-off's bar (0 ps) and
by the flow's repair margin (15 ps). The last five columns are medians in
ps: nominal skew (capture minus launch), clock path spread, CRPR credit,
uncertainty and hold time. ``nan`` marks input paths, which have no
launch clock pin. *Chained* counts cells that follow another hold cell.

The scan links hold 6,738 of the 11,275 cells. On a link inside one leaf
the nominal skew is 0.0 ps and CRPR gives back 15.6 of the 16.2 ps of
spread, so the requirement is about 18 ps against a data path of about
36 ps: not one of the 1,831 cells is needed at sign-off's bar, and 1,714
are needed at the flow's 15 ps margin. Between two leaves the median skew
is 0.4 ps, the spread 16.8 ps and the credit 11.2 ps. Only 311 of those
4,036 cells guard a link that would miss at 0 ps, and 3,680 one that
would miss at 15 ps. The margin and the order of the links put the cells
there, not the specification's uncertainty and OCV.

The timer takes off the pessimism of the shared clock path in both the
flow's stages and sign-off. Both are OpenSTA in its default on-chip
variation analysis, which removes it; sign-off's scripts set it
explicitly. The census's report of one link (``u_ring/frame[70]`` to
``u_ring/frame[69]``, FF) shows the line, and sign-off's own FF hold
report of release 1.4 (``g_bank[5].u_bank/entry_valid[31]``, slack 10.62
ps) shows ``-0.0020 clock reconvergence pessimism``:

.. code-block:: text

    -12.23   91.88   clock reconvergence pessimism
             15.14   slack (MET)

The receive capture pads, the ``tx_in`` cells and the SRAM inputs keep
their cells. Every ``tx_in`` cell is needed at 0 ps, with a minimum input
delay of 0 and the rank clocked near the mean. The capture pads were
sized by the tree stage for shift-mode hold, which this functional-mode
census does not time. The SRAM inputs carry the macros' 50 ps hold time.

The hold cells on scan links drew 0.194 mW at the workload in release
1.4's sign-off (the power check's per-instance table, TT), of 90.264 mW,
so the power that the step can save is small: 0.19 mW less what the
repair puts back and what the longer wires on the QN nets cost.

Targets of the step
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Target of release 1.5
   * - Hold cells on scan links
     - 6,738
     - at most 3,369 (half), planned under 1,000
   * - Placed cells
     - 91,551
     - at most 86,400 (``signoff/fea_hold_recovery.toml``)
   * - Cell area
     - 12,988 um2
     - at most 12,480 um2
   * - Sign-off power at the workload
     - 90.264 mW
     - at most 90.2 mW
   * - Every target of release 1.4
     - met
     - met

Plan
----

The step (``eco/hold_recovery/``) works on release 1.4's final database
and changes no file of ``rtl/``, of the main flow or of the earlier ECO
steps. The plan below is the one after review (rows H1 to H5 of the
review table).

#. Restitch (``restitch.tcl``). The 24 chains are walked as they are,
   from ``scan_in`` through SI and QN to ``scan_out``, and grouped by
   clock and edge as they were stitched. The flops of each group are dealt
   to the group's chains by clock leaf (the cell that drives a flop's
   clock net), leaves taken west to east, each chain filled to its
   present length. Inside a chain the leaves come in order of falling
   mean clock arrival at FF on the step's own extraction, and leaves
   whose arrivals lie within 10 ps of the latest one left are taken
   nearest first, so that links stay short. The flops of a leaf come in
   order of falling arrival. Each link then launches from a flop whose
   clock arrives no earlier than its capture flop's, give or take the
   window, which costs no hold cell: at FF a link's data path takes at
   least about 36 ps from the clock pin, against 10 ps of uncertainty,
   about 7 ps of hold time and a few ps of OCV below the leaves' common
   buffer. If a chain would end on a synchronizer's first stage, the last
   other flop moves to its end, as in the flow's stitch. The first flop's
   SI takes the net ahead of the old first flop with only the hold cells
   taken off (the scan-in buffer and its wire buffers stay), each body
   link joins QN to SI directly, and the first cell ahead of
   ``scan_out`` moves to the new last flop's QN. Every buffer or hold
   cell that this leaves without a load is removed, and every net whose
   pins changed loses its wires.
#. Route (``route_restitch.tcl``). The changed nets are routed globally
   with every cell in place, then in detail with every other wire kept,
   with the DRT-1231 retry of the earlier ECO steps.
#. Repair (``repair.tcl``). On the step's own extraction of the routed
   database, with the flow's constraints and the scan inputs' hold timed
   from their chain's mean clock arrival as the flow's ECO stage times
   them, and with every placed cell locked, the step repairs slew against
   the slew stage's 280 ps, then setup, then hold. A new link hangs on
   the launching flop's functional QN net, so slew and setup come first.
   The hold margin is derived below from the step's timing against
   sign-off's, not the flow's 15 ps. Only the new cells are legalized,
   and only the nets whose pins changed lose their wires.
#. Route (``route_repair.tcl``) as in step 2.
#. Finish (``finish.tcl``). Fill, write ``final/6_final.odb``, extract,
   report hold at SS, TT and FF and setup at SS, and fail on any net over
   280 ps, any pin over its Liberty slew limit or any output edge over
   100 ps.

The leaf order does not guarantee hold: a link whose clock paths share
little of the tree can miss by a few ps on OCV alone (review row H4), and
the repair pads those. The receive capture pads, the feedthrough rank's
input paths and the SRAM write-data paths keep their cells. Hold cells
that a restitched link shares with functional loads stay unless no load
is left.
