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
flow's stages and sign-off. Both are OpenSTA in on-chip variation
analysis, which removes it. The flow's scripts set no analysis type and
get it by default, and their stage reports carry the line (the tree
stage's ``reports/4_cts.rxclk_a.paths``, ``0.0 1631.4 clock
reconvergence pessimism``, on a path between the two clock edges, which
gets no credit). Sign-off's timing scripts set the analysis type
explicitly, and its FF hold report of release 1.4
(``g_bank[5].u_bank/entry_valid[31]``, slack 10.62 ps) shows ``-0.0020
clock reconvergence pessimism``, where the two clock paths share only
the clock input buffer. The census's own report of one link
(``u_ring/frame[70]`` to ``u_ring/frame[69]``, FF), in a session that
sets no analysis type either, gives back 12.23 ps:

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

The repair's margin
~~~~~~~~~~~~~~~~~~~

``make hold-recovery-margin`` times release 1.4 twice at FF: as the
step's repair sees it (both corners loaded, the flow's constraints, the
step's own extraction) and as sign-off does (FF alone, the functional
mode's files, sign-off's parasitics of run r29), and compares every
endpoint within 100 ps of a hold miss:

.. code-block:: text

   [stage] own minus sign-off,   0.0% point:  -6.70 ps
   [stage] own minus sign-off,  50.0% point:  +0.00 ps
   [stage] own minus sign-off,  99.9% point:  +6.70 ps
   [stage] endpoints that differ by more than 0.01 ps: 125 output ports, 1025 cell pins
   [stage] 26383 endpoints compared

The extraction is the same tool with the same rules, so the two agree at
every register and SRAM endpoint. They differ by 6.70 ps only where the
port slew ECO's constraints, which sign-off adds to each mode and the flow
does not read, move the port timing: the step is 6.70 ps pessimistic at
the feedthrough rank's 1,025 inputs and optimistic at output ports that
have 59 ps or more. The repair's margin therefore needs to cover only the
wires of its own nets, which it sees as estimates until the next route.
It is 5 ps for hold and 5 ps for setup, against the flow's 15 ps.

Trials
------

Three trials were made, all on release 1.4's database from r29's build
folder, on 8 threads.

**Trial 1** (scratch folder, restitch only, at the plan's first form).
Leaves were taken strictly by falling arrival, and the head's wire
buffers were removed with the hold cells. This run was used to debug the
script and was what the review timed: it found setup misses of up to
-49 ps on functional paths that now carried long links, and 728 ps of
slew on a head link (rows H1 and H2). The plan was changed before the
next trial.

**Trial 2** (scratch folder, every step, the plan after review). The
restitch removed 6,156 hold cells and changed 13,130 nets, and the first
route left 0 markers in 10 minutes. A first repair with the flow's 1 ns
bound on the test inputs also rebuilt part of the scan-enable tree (16
load-splitting buffers), which the earlier ECO steps avoid, so the repair
now bounds the test inputs by the shift period as the flow's ECO stage
does. The step then ended with setup +8.4 ps and hold +5.2 ps and 85,455
cells, but its sign-off run failed equivalence (2 of 6 items:
``tx_out_data[584]`` and ten registers of ``u_quad_b/g_lane[0]``'s
checker) and gate-level simulation (12 of 24). Chains 3 and 19 reached
``scan_out`` from their last flop through a repair buffer that also
drove that flop's functional loads, and the restitch moved that buffer's
input to the new last flop, taking the loads along. The tail now walks
back from ``scan_out`` while each buffer's input feeds that buffer alone
and moves only that input, and the heads and tails are found before any
link moves. Equivalence of the restitched netlist then passed (``signoff
run --only equiv``) before anything was routed.

**Trial 3** (``make eco-hold-recovery`` in r29's build folder at
``78e9b87``, 04:03 to 04:40). This is release 1.5.

.. code-block:: text

   [stage] chain 3: wire2979 serves scan_out alone behind a buffer with functional loads
   [stage] chain 19: wire2920 serves scan_out alone behind a buffer with functional loads
   [stage] release 1.4's chains: link length median 1.7 um, longest 64.6 um, 1 over 50 um, 0 over 100 um, 30173 um in all
   [stage] new chains: link length median 1.6 um, longest 132.6 um, 44 over 50 um, 11 over 100 um, 47516 um in all
   [stage] 13782 links: 13233 inside one leaf, 120 from a leaf arriving no earlier, 429 from an earlier leaf
   [stage] 6156 cells removed: 5952 hold HB4xp67_ASAP7_75t_L, 204 hold BUFx2_ASAP7_75t_L
   [stage] 13130 nets changed pins and lost their wires
   route:  13130 nets to route, 73671 keep their wires; 0 markers in 9 min 43 s; no DRT-1231
   [stage] before the repair: 38 endpoints under 5.0 ps of hold at SS or FF, 2 under 5.0 ps of setup at SS
   [stage] before the repair: 18 pins over 280 ps or their Liberty limit, 0 over their capacitance limit
   [stage] 2 cells resized
   [stage] 62 cells added: 36 HB4xp67_ASAP7_75t_L, 24 BUFx2_ASAP7_75t_SL, 1 BUFx2_ASAP7_75t_L, 1 BUFx24_ASAP7_75t_L
   route:  116 nets to route, 86747 keep their wires; 0 markers in 7 min 13 s; no DRT-1231
   [stage] after the ECO: 0 nets over 280.0 ps; 0 pins over their Liberty limit
   [stage] SS, TT and FF: edge rec_data         128 ports  worst   76.1 ps (rec_data[105])
   [stage] test inputs settle at SS 1021.6 ps after a change
   [stage] core_clk  setup WNS 6.346257 ps  hold WNS fast 5.568296 slow  9.43351 ps
   [stage] rxclk_a   setup WNS 167.586273 ps hold WNS fast 5.279222 slow 22.54208 ps
   [stage] rxclk_b   setup WNS 146.360931 ps hold WNS fast  5.25377 slow 26.629255 ps
   [stage] cells 85457, area 12372 um2, SLVT 20.5%, utilization 57.2% with macros and taps

Of the 13,782 links, 13,233 stay inside one leaf. The others step between
leaves, and the 10 ps window lets 429 of them capture a few ps after they
launch. The repair padded 36 links and slowed 18 pins over the slew limit
with 26 buffers, where the long links had loaded QN nets.

Release 1.4 against release 1.5
-------------------------------

Sign-off figures of release 1.4 (run r29) and of release 1.5's recorded
run (``make signoff-hold-recovery SIGNOFF_FLAGS=--record RUN=r33`` at
``78e9b87``, 04:41 to 05:00):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Verdict
     - SIGNOFF PASS fea_flush_edge: 29 passed
     - SIGNOFF PASS fea_hold_recovery: 29 passed
   * - Hold cells (census), on scan links
     - 11,275, 6,738
     - 5,155, 35
   * - Placed cells
     - 91,551
     - 85,457
   * - Cell area
     - 12,988.5 um2
     - 12,372.1 um2
   * - Power at the workload (TT)
     - 90.264 mW
     - 90.020 mW
   * - Logic power (internal, switching, leakage)
     - 15.413, 9.192, 1.659 mW
     - 15.302, 9.060, 1.658 mW
   * - Setup, func, SS (core_clk)
     - +9.3 ps
     - +6.3 ps
   * - Hold, func and shift, FF / TT / SS
     - +10.6 / +18.1 / +28.1 ps
     - +5.3 / +9.6 / +9.4 ps
   * - Setup, shift, SS
     - +550.8 ps
     - +546.6 ps
   * - core_clk skew and insertion, SS (clock report)
     - 52.2 ps, 275.2 to 327.4 ps
     - 56.3 ps, 275.0 to 331.3 ps
   * - Clock-pin slew, TT
     - 53.4 ps
     - 55.5 ps
   * - Capture skew, SS / FF
     - 24.9 to 32.3 / 16.2 to 21.8 ps
     - 24.7 to 32.2 / 16.2 to 21.4 ps
   * - Wire length, vias
     - 631,056 um, 907,899
     - 641,417 um, 895,785
   * - Static IR drop (sign-off)
     - 0.62% (4.37 mV)
     - 0.66% (4.61 mV)
   * - Own grid analysis
     - VDD 0.69%, VSS 1.03% at 115.0 mW
     - VDD 1.25%, VSS 1.43% at 151.0 mW
   * - SLVT share, utilization
     - 19.1%, 59.2%
     - 20.5%, 57.2%
   * - Test inputs settle, SS
     - 1,023.2 ps
     - 1,021.6 ps

Release 1.5 meets every target of release 1.4 and each target of the
step: the hold cells on scan links fall from 6,738 to 35, the cells by
6,094 and the area by 616 um2, and sign-off's power at the same workload
by 0.244 mW, more than the 0.194 mW that the removed cells drew, since
the QN nets now drive a scan input where they drove a hold cell and its
wire. The frozen check counts 62 cells added, 6,156 removed, 2 resized
to another threshold voltage of the same footprint, and 0 moved, so the
85,395 cells of release 1.4 that are not removed hold cells all kept
their place. It counts 19,442
nets with new wires: the 13,130 and 116 changed nets and the neighbours
that the router moved. The hold margin left at FF is 5.3 ps, where
release 1.4 had 10.6 ps, since the repair now stops at 5 ps instead of
15, and setup fell from 9.3 to 6.3 ps where long links load functional
QN nets.

``logic`` is not among the frozen items. A probe run of the frozen check
with it added (``signoff run --only frozen`` on release 1.5's database)
failed with ``12550 changes: g_bank[0].u_bank.addr_1[0] (its cell or an
input differs)``: every flop whose scan input moved counts as a changed
register, since the check allows sizes, buffers, inverter pairs, clones
and swaps of like pins only. Equivalence with release 1.4's patched
copy's netlist, which holds ``scan_en`` and ``test_mode`` low, judges the
function instead, and the scan shift simulation judges the chains.

The census of release 1.5 (``make hold-recovery-census`` in the
recorded run, on the parasitics of that run):

.. code-block:: text

   class                                     cells     um2  trees chained         slack       without    <0   <15   skew spread  crpr  unc  hold
   tx_in into the feedthrough rank            2051   209.4   2050       1   20.6/  34.3  -49.7/ -36.1  2051  2051    nan    nan   nan   10   6.0
   functional, through logic                  1440   146.9   1204      77   22.5/  61.8  -33.6/  14.0   317   744    1.8   26.0  20.4   10  50.0
   receive capture pad                        1280   113.2    640     640  129.1/ 142.1   84.0/  93.6     0     0    nan    nan   nan   10  11.8
   SRAM write data                             318    32.5    318       0   30.0/  69.4  -30.4/   6.3   122   220    9.4   26.1  20.2   10  50.0
   scan link, two leaves                        27     2.8     27       0   20.8/  39.1  -20.4/   0.5    13    27    6.6   25.9   5.0   10   6.8
   SRAM input shared with functional loads      18     1.8      8       4   45.0/  52.3  -38.1/ -11.1    13    16   11.6   26.4  20.5   10  50.0
   SRAM address and control                     11     1.1     11       0   34.5/  61.3  -33.6/ -12.6    10    11   10.4   25.4  18.5   10  50.0
   scan link shared with functional loads        8     0.8      4       0   39.7/  43.8   -3.6/   0.8     4     8    1.4   26.1   4.8   10   6.6
   functional, flop input                        2     0.2      2       0   49.6/  50.1   14.0/  14.1     0     2    0.3   19.6  18.9   10   6.3
   total                                      5155   508.6; 14 cells on no timed hold path

The 868 cells that release 1.4 shared between a scan link and functional
loads lost their scan input, and those that still pad a functional load
stayed, as the plan says. The class of functional paths through logic
therefore grew from 862 to 1,440 cells, and only 317 of them guard a path
that would miss at 0 ps. Those cells were put there by the flow's 15 ps
margin too, and removing them would be a hold recovery on functional
paths, which this step did not attempt.

Every own script passed beside the sign-off run: the floorplan check (24
chains, each on one clock and edge, none ending on a synchronizer's first
stage), the scan shift through all 24 chains in their new order, the
clock report, capture skew, layout report, own IR, views (each corner's
model within 0.12 ps of the flat block, LEF equal to release 1.1's) and
the settle time. The scan DEF of the new order is in the views.

Release run
-----------

Release 1.5's release run is ``make signoff SIGNOFF_FLAGS=--release
RUN=r33 THREADS=8 SIGNOFF_CORES=6 SIGNOFF_PARTS_AT_ONCE=2`` at
``d10de41``, in run r29's checkout and build folder, with the locked
limits beside the checkout as in CI, so that the lock item was judged
(``PASS lock``). Every database of releases 1.1 to 1.4 was taken from its
content stamps, and release 1.5's was the one ``make eco-hold-recovery``
had made in the same folder at ``78e9b87`` (trial 3), whose inputs no
later commit changed.

.. list-table::
   :header-rows: 1

   * - Release
     - Part
     - Verdict
     - Setup / hold WNS (ps)
   * - 1.1
     - 05:14 to 05:36
     - SIGNOFF PASS fea: 29 passed
     - +9.0 / +11.9
   * - 1.2
     - 05:14 to 05:43
     - SIGNOFF PASS fea_port_slew: 30 passed
     - +9.3 / +10.5
   * - spare step
     - 05:36 to 06:01
     - SIGNOFF PASS fea_spares: 30 passed
     - +9.3 / +10.6
   * - 1.3
     - 05:43 to 06:11
     - SIGNOFF PASS fea_metal_slew: 30 passed
     - +9.3 / +10.6
   * - 1.4
     - 06:01 to 06:24
     - SIGNOFF PASS fea_flush_edge: 30 passed
     - +9.3 / +10.6
   * - 1.5
     - 06:12 to 06:42
     - SIGNOFF PASS fea_hold_recovery: 30 passed
     - +6.3 / +5.3

``make signoff`` ran from 05:14 to 06:42 and ended with status 0. Each
verdict counts one item more than in run r29, the lock, and
``report.json`` gives ``release`` true for all six configurations. Every
figure of releases 1.1 to 1.4 equals run r29's, and release 1.5's equal
its recorded run's. Every part's own checks passed: views and views
check, floorplan check, scan shift, clock report, capture skew, layout
report and IR for each release, the settle time for releases 1.3 to 1.5,
``make sync-jitter`` for release 1.4, and the scan DEF and the census
for release 1.5.

What failed or went unchecked
-----------------------------

* The first release run, started at 05:07 with three parts at once on 5
  cores each, lost release 1.1's sign-off to the kernel's out-of-memory
  killer six minutes in (``Killed signoff run signoff/fea.toml``), while
  a probe run of the frozen check and the census also ran. It was stopped
  and started again with two parts at once; ``SIGNOFF_PARTS_AT_ONCE`` was
  added to the Makefile for that. With two parts, used memory stayed at
  or under 24 GB of 47 GB.
* Trial 2's sign-off failed equivalence and gate-level simulation on two
  chains (see the trials); only trial 3 is release 1.5.
* The census times the functional mode only, so the receive capture
  pads, which the tree stage sized for shift-mode hold, show 84 ps or
  more without their cells there and were kept by the plan, not by this
  table.
* The own grid analysis read 151.0 mW on release 1.5 against 115.0 mW on
  release 1.4. It sets activity without vectors and leaves ``scan_en``
  free, so the scan paths' new order enters its functional estimate.
  Sign-off's power at the workload fell. The script was not changed,
  since the earlier releases' figures rest on it.
* The 578 hold cells that release 1.4's shared trees keep on functional
  paths, and the other functional cells that only the flow's 15 ps
  margin put in, were not recovered.
* The scan DEF is written from the database and read back by no pattern
  tool here; the scan shift simulation traces the chains independently.
* ``signoff help closing`` was read again for this session; its new line
  on timing views, one corner a session, is what ``flow/views.mk``
  already does.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at
``7ebbbfa`` (19 minutes) and at ``4b6af19`` (20 minutes, beside release
1.5's part of the release run), with ``make hold-recovery-ci``, ``make
trace-drop`` and ``make trace-drop-fails`` in it. The commits after
``4b6af19`` change only the README, the release notes and the run
records.
