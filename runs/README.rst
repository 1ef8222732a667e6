Runs
====

Each row is one run of the flow on the RTL of its day. The records
beside this file give the reports and what each run decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01_first_synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 14,245 (9,979 cells, 4,354 macros)
   * - r02_timing_driven_placement
     - global placement, stopped
     -
     -
     -
     -
     -
     -
   * - r03_scan_enable_bound
     - detailed placement (repair)
     - -25.1 at an SE pin
     - -7,009
     -
     - 30% at global placement
     -
     -
   * - r04_first_placement
     - detailed placement
     - +26.9 (core_clk +200.5, rx +105.9)
     - 0
     - +13.8
     - 10% at global placement
     - not routed
     - 11,604 cells, 54.0% utilization
   * - r05_orderings
     - synthesis
     -
     -
     -
     -
     -
     - 14,019 (71,113 cells, 4,354 macros)
   * - r06_power_grid
     - detailed placement (grid and static IR)
     -
     -
     -
     -
     -
     -
   * - r07_clean_placement
     - detailed placement
     - +10.3 (core_clk +201.5, rx +108.1)
     - 0
     - +14.2
     - 9.9% at global placement
     - not routed
     - 11,466 (78,487 cells), 54.1% utilization
   * - r08_clock_trees
     - clock tree synthesis
     - -4.4 (core_clk, read data into bank 3's SRAM; rx +202.6)
     - -4.4
     - +5.1
     - 0 at a trial global route of the first tree
     - not routed
     - 12,273 (85,750 cells), 56.8% utilization
   * - r10_global_route
     - global route (detailed route started)
     - -16.7 at SE pins (core_clk +2.2, rx +209.8)
     - -283.1
     - +6.1
     - 0
     - not yet routed in detail
     - 12,410 (87,391 cells), 57.3% utilization

   * - r11_capture_pads
     - clock tree synthesis (receive pin paths padded)
     - -4.4 (core_clk; rx +217.5)
     - -4.4
     - +5.1
     -
     - not routed
     - 12,277 (85,880 cells), 56.8% utilization

   * - r12_first_signoff
     - GDS, whole sign-off run (FAIL)
     - +12.5 (func, SS); shift hold -33.1
     - 0
     - +3.8 (func, FF)
     - 0
     - 0 router markers in the flow; 19,328 DRC markers at sign-off (patches lost)
     - 12,410 (87,391 cells), 57.3% utilization

   * - r13_eco_signoff
     - GDS, whole sign-off run (FAIL)
     - -12.4 (func, SS, into the rank)
     - -17.1
     - -1.5 (func, FF); shift -19.3
     - 0
     - 0 router markers, 0 DRC markers beyond stock blocks'
     - 12,525 (88,931 cells), 57.7% utilization

   * - r14_padded_route
     - GDS, partial sign-off (padded tree)
     - -18.7 (func, SS, into the rank)
     - -25.2
     - -14.6 (func, FF); shift -14.6
     - 0
     - 0 router markers at sign-off; drc not run
     - 12,522 (88,967 cells), 57.7% utilization

   * - r17_held_fences
     - global route, stopped (congestion)
     - +21.9 (core_clk at the tree stage; rx +150.1)
     - 0
     - +4.2
     - not cleared after 27 congestion iterations
     - not routed
     - 12,433 (87,858 cells), 57.4% utilization

   * - r18_band_congestion
     - global route, stopped (congestion under the band)
     - +22.4 (core_clk at the tree stage; rx +153.9)
     - 0
     - +11.7
     - 10,745 after five congestion iterations of a trial route
     - not routed
     - 12,406 (87,730 cells), 57.3% utilization

   * - r19_recorded_signoff
     - whole recorded sign-off of the r14 database (FAIL: record; open: slack, electrical)
     - -18.7 (func, SS, into the rank)
     - -25.2
     - -14.6 (func and shift, FF)
     - 0
     - 0 router markers; DRC clean beyond stock blocks' rules
     - 12,522 (88,967 cells), 57.7% utilization

   * - r20_band_route
     - detailed route; slack and electrical of sign-off before the ECO
     - met in func at every corner; the flow's scan-enable bound -39.1
     - 0 (func)
     - met in func; shift -30.4 at the first flops of scan chains
     - 0
     - 0 router markers
     - 12,416 (86,481 cells), 57.3% utilization

   * - r21_closing_eco
     - two ECO rounds with full reroutes on r20's routed database; whole recorded sign-off (OPEN: slack) and release run (FAIL: slack)
     - +45.2 (func, SS)
     - 0
     - -7.3 (func and shift, FF, bank 7's SRAM write data, 3 endpoints)
     - 0
     - 0 router markers in each round
     - 12,526 (87,934 cells), 57.7% utilization
   * - r23_clean_signoff
     - clean make signoff of the current flow: two ECO rounds with a 35 ps hold margin at the SRAM clock pins; recorded sign-off (FAIL: electrical, and slack only on its stale pending row) and release run
     - +9.8 (core_clk, SS)
     - 0
     - +13.5 (core_clk, FF)
     - 0
     - 0 router markers in each round
     - 12,595 (88,599 cells), 57.9% utilization
   * - r24_slew_stage
     - slew stage on the routed wires after r23's second ECO round (2 nets split, whole block routed again); recorded sign-off and release run, both SIGNOFF PASS; release 1.1
     - +9.0 (core_clk, SS)
     - 0
     - +11.9 (rxclk_a, FF)
     - 0
     - 0 router markers
     - 12,595 (88,601 cells), 57.9% utilization
   * - r25_port_slew_eco
     - port slew ECO on release 1.1 (last buffer at each far output pin, repeater for each transmit bit, whole block routed again, two SLVT swaps); release 1.2
     - +9.3 (core_clk, SS)
     - 0
     - +10.5 (core_clk, FF)
     - 0
     - 0 router markers
     - 12,869 (90,695 cells), 58.8% utilization
   * - r26_spares_metal_eco
     - 52 clusters of spare cells on release 1.2 (397 nets with new wires), then a metal-only ECO that moves 31 loads of ``net3294`` to a spare buffer (4 nets with new wires); release 1.3
     - +9.3 (core_clk, SS)
     - 0
     - +10.6 (core_clk, FF)
     - 0
     - 0 router markers in each step
     - 12,988 (91,551 cells with 856 spare and tie cells), 59.2% utilization
   * - r27 (in ``r28_flush_edge_eco``)
     - ``make signoff`` of commit ``7355b48`` from an empty build folder, stopped in the flow's second ECO round when its session ended; its build folder was not there in the next session, so it could not be resumed (replaced by r29); every stage report up to then equal to release 1.1's
     - +38.5 (core_clk, global route)
     - 0
     - +13.3 (core_clk, FF, global route)
     - 0
     - 0 router markers
     - 12,416 (86,481 cells before the ECO stage), 57.3% utilization
   * - r28_flush_edge_eco
     - flush edge ECO on release 1.3: eight spare cells take the patched RTL's change in metal only (29 nets rewired); release 1.4, recorded sign-off run
     - +9.3 (core_clk, SS)
     - 0
     - +10.6 (core_clk, FF)
     - 0
     - 0 router markers
     - 12,988 (91,551 cells), 59.2% utilization
   * - r29_clean_rebuild
     - ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder (flow at ``90cbbc0``, sign-off and ECO chain at ``73ccf2d``), GDS and release run of every release: SIGNOFF PASS for fea (28 passed), fea_port_slew, fea_spares, fea_metal_slew and fea_flush_edge (29 passed each), every own script passing; every figure equal to r24, r25, r26 and r28's; release 1.4's release run
     - +9.3 (core_clk, SS, release 1.4)
     - 0
     - +10.6 (core_clk, FF, release 1.4)
     - 0
     - 0 router markers
     - 12,988 (91,551 cells), 59.2% utilization (release 1.4)

   * - r33_hold_recovery
     - hold cell recovery ECO on release 1.4 (release 1.5), made by ``make eco-hold-recovery`` at ``78e9b87``: scan chains ordered by clock leaf, 6,156 hold cells removed, 62 cells added, 13,130 and 116 nets routed again (0 router markers, no DRT-1231); recorded sign-off run SIGNOFF PASS fea_hold_recovery (29 passed); release run ``make signoff SIGNOFF_FLAGS=--release`` at ``d10de41`` in r29's build folder with the lock judged: SIGNOFF PASS for fea (29 passed), fea_port_slew, fea_spares, fea_metal_slew, fea_flush_edge and fea_hold_recovery (30 passed each), every own script passing; release 1.5's release run
     - +6.3 (core_clk, SS)
     - 0
     - +5.3 (rxclk_b, FF)
     - 0
     - 0 router markers
     - 12,372 (85,457 cells), 57.2% utilization

   * - r34_relayout
     - release 1.6, a new layout from synthesis of the RTL with the dead-lane lock rule and the loss mark, ``make build/flow/6_final.gds`` at ``43871b5``, recorded sign-off at ``f1c7591``: SIGNOFF FAIL on the die area goal (31,484 um2 over 31,058), 27 passed; superseded by r35
     - +8.9 (core_clk, func, SS, sign-off)
     - 0
     - +8.6 (shift, FF, sign-off)
     - 0
     - 0 (sign-off drc)
     - 12,844 (91,063 cells), 57.9% utilization, die 201.744 x 156.060 um
   * - r35_relayout
     - release 1.6 again from the floorplan, with the frozen core and receive strip, ``make build/flow/6_final.gds THREADS=14`` at ``544b5a7``, from ``4_cts`` at ``556fddf``: detailed route with 0 markers, first closing round started; not signed off, and its build folder did not survive into the next session; superseded by r36
     - -8.5 (core_clk, SS, global route, 1 endpoint)
     - -8.5
     - +14.4 (core_clk, FF, global route)
     - 0
     - 0 router markers
     - 12,671 (89,008 cells) at global route, 58.2% utilization, die 200.394 x 154.980 um
   * - r36_release16
     - release 1.6 from synthesis with hold repair at 5 ps, closing rounds that route only their changes, slew rounds and the tie stage, ``THREADS=12``; recorded sign-off at ``d7bd982``: SIGNOFF PASS fea_dead_lane, 27 passed; release run at ``1f652f7``
     - +13.5 (core_clk, func, SS, sign-off)
     - 0
     - +1.7 (func and shift, FF, sign-off)
     - 0
     - 0 (sign-off drc)
     - 12,450 (86,798 cells), 57.4% utilization, die 200.394 x 154.980 um
   * - r37_se_tree
     - release 1.6: run r36's database from ``6_ties`` on, with the scan-enable distribution built again as a balanced tree (``6_se_tree``) and ``6_final``, ``THREADS=12``; recorded sign-off at ``2a7e07e``: SIGNOFF PASS fea_dead_lane, 27 passed; release run at ``5845645``
     - +13.0 (core_clk, func, SS, sign-off)
     - 0
     - +1.6 (func and shift, FF, sign-off)
     - 0
     - 0 (sign-off drc)
     - 12,400 (86,551 cells), 57.3% utilization, die 200.394 x 154.980 um

``r09_mutants``, ``r15_gatesim`` and ``r16_mutants`` record runs of the
testbench (mutants, and gate-level simulation, power and IR through
sign-off), and ``r30_fifo_proof`` and ``r31_fifo_induction`` the formal
proof of the flag FIFO, first by PDR (six of eight properties) and then by
k-induction (all eight), and ``r32_trace_drop`` the records dropped at a
close after a FIFO overflow. They are not flow runs and have no row above.
