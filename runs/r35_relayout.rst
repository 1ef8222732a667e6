Run r35: release 1.6 laid out again inside the frozen outline
=============================================================

Run r34's recorded sign-off failed the die area goal: its floorplan
stage had sized the core from release 1.6's synthesis, which is larger
than the one the outline was frozen on (``runs/r34_relayout.rst``,
review row Z5). The floorplan stage now takes the frozen core
(196.074 × 150.660 um) and receive strip (61.236 um) from
``flow/fea.tcl``, and the floorplan check requires the frozen die and
core on every database it reads. ``make outline-check-fails`` shows the
check rejecting a die grown as run r34's was.

Run r35 is a clone at ``544b5a7`` in ``/var/cache/fea-r35`` with
``build`` linked to a new folder. Synthesis was not run again: its stamp
(the RTL, ``flow/config.mk`` and the cells kept out) is unchanged from
run r34, whose synthesis result was copied in. Every later stage reads
``flow/fea.tcl`` and runs again. ``make build/flow/6_final.gds
THREADS=8`` started at 04:25 and was stopped in ``3_gpl``; it was
started again from there at 04:30 as ``make build/flow/6_final.gds
THREADS=14``, since run r34's three closing rounds, each a detailed route
of the whole block, took about 75 minutes each at 8 threads. The stages
``2_floorplan``, ``3_pdn`` and ``3_scan_swap`` are kept from the 8-thread
start; that they give the same database at 14 threads was not tried.
Run r35 is to be repeated at ``THREADS=14``.

.. code-block:: text

   2_floorplan  cells 74872, 10043 um2; macros 10, 4354 um2
                die 200.394 x 154.980 um, core 196.074 x 150.660 um, utilization 48.7%
                receive strip 61.236 um wide for 5214 um2 of named quad cells, 56.5% full
                feedthrough pins from x 64.40 um at a 0.096 um pitch
                FIFO column 10.4 um, bank channel 14.8 um, pairs 14.3 um apart, SRAM column at 167.4 um

The clock tree stage stopped twice. The scan order left two buffers
without a load, where run r34's had left none, and the odb delete of
them left the resizer, which had run earlier in the session, with freed
pins (``ORD-2018`` in ``repair_design``, at 04:48; the stop went unseen
for an hour). The resizer's ``remove_buffers`` then stopped on the
rewired chains' stale parasitics (``EST-0104``). With the parasitics
estimated first it removed both (``14bb162``, ``556fddf``), and the run
went on from ``4_cts`` at 06:04:

.. code-block:: text

   3_dpl     cells 78,349, area 11,444 um2, SLVT 21.3%, utilization 54.0%
   3_ports   1083 output ports with their driver more than 10 um away; 1083 last buffers and 1024 repeaters,
             the furthest 17.3 um from its pin (tx_out_data[860])
   4_cts     13802 links: 13262 inside one leaf, 171 from a leaf arriving no earlier, 369 from an earlier leaf
             2 buffers left without a load removed
             core_clk setup +12.8 ps, hold +11.4 ps (FF); path delay +26.6 ps
             cells 87,813, area 12,517 um2, SLVT 19.1%, utilization 57.6%
   4_spares  52 clusters: 870 spare cells with their tie cells; every register within 23.7 um of a cluster
   5_grt     overflow 0; core_clk setup -8.5 ps at 1 endpoint, hold +14.4 ps (FF)
             path delay -49.3 ps at 339 endpoints (the flow's own bound on the test inputs)
             cells 89,008, area 12,671 um2, SLVT 18.9%, utilization 58.2%
   5_drt     detailed routing left 0 markers (about 06:37 to 07:11 at 14 threads; run r34 took 68 min at 8)

``runs/r35_routed_5_drt.png`` is the database after detailed routing.
The one core_clk miss at global routing is left to the closing rounds,
which in run r34 turned +13.3 ps at global routing into +26.2 ps.

The first closing round, ``6_eco``, started at 07:13. The closing rounds,
the slew stage, the final stage and both sign-off runs had not run when
the session had to stop, so nothing of run r35 has been signed off. The
stamps are content hashes, so ``make signoff SIGNOFF_FLAGS=--record
RUN=r35 THREADS=14`` in the same folder resumes from ``5_drt``.

The transmit pins start at x = 64.380 um, where release 1.2's record
puts them (64.4 um), and the receive pins depend only on the core
height, so the pins should be release 1.1's. Release 1.1's LEF is not on
this machine, so that was not compared file to file. The FIFO column,
the bank pairs and the fences are still sized from the cells, and their
positions were not compared with release 1.1's.
