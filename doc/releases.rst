Release notes
=============

Every release of ``fea`` is the final database of one run. The installed
``signoff`` command judges it with the configuration named below, and only
SIGNOFF PASS counts. Releases 1.1 and 1.6 are laid out from synthesis by
the main flow of their commit. Releases 1.2 to 1.5 are each an ECO on the
one before it, made by the ECO chain that runs at commit ``7711c38``
(``eco/*.mk`` and the step scripts under ``eco/``), which is kept in the
tree outside the build and CI. Release 1.6 is the current
release, the newest whose verdict below is SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 10 10 36 28 16

   * - Release
     - Run
     - Database
     - Configuration
     - Verdict
   * - 1.6
     - r36, r37
     - ``build/flow``
     - ``signoff/fea_dead_lane.toml``
     - SIGNOFF PASS
   * - 1.5
     - r33
     - ``build/eco/hold_recovery/final``
     - ``signoff/fea_hold_recovery.toml``
     - SIGNOFF PASS
   * - 1.4
     - r28, r29
     - ``build/eco/flush_edge/final``
     - ``signoff/fea_flush_edge.toml``
     - SIGNOFF PASS
   * - 1.3
     - r26
     - ``build/eco/metal_slew/final``
     - ``signoff/fea_metal_slew.toml``
     - SIGNOFF PASS
   * - 1.2
     - r25
     - ``build/eco/port_slew/final``
     - ``signoff/fea_port_slew.toml``
     - SIGNOFF PASS
   * - 1.1
     - r24
     - ``build/flow`` (flow of ``bd66e74``, the same by content up to ``7711c38``)
     - ``signoff/fea.toml``
     - SIGNOFF PASS
   * - 1.0
     - r23
     - ``build/flow`` (flow of ``367d2b7``)
     - ``signoff/fea.toml``
     - withdrawn, not signed off

Release 1.6: dead-lane lock rule and FIFO loss mark, laid out from synthesis
----------------------------------------------------------------------------

Release 1.6 is run r37's database (``build/flow``): run r36's new
layout from synthesis of ``rtl/``, with the scan-enable distribution
built again as a balanced tree of buffers by the stage ``6_se_tree``
(see "Test inputs" below). The RTL holds release 1.4's flush edge of a quad
reset and fixes two errors of releases 1.1 to 1.5:

* A lane held at zero no longer locks. No word counts towards lock while
  the generator state is all zero, the lock-up state of both generators
  (*Interface of the FEA block*, "PRBS checking"). A lane at constant
  zero, from a dead transmitter or a squelched receiver, stays unlocked,
  and its flow's pairs are not tallied (`Errata`_, "A lane held at zero
  locks").
* The first word written into a flag FIFO after words were lost to it
  carries a mark, and the tally starts a new run of positions there. A
  pair joined across a loss of 17 words or a multiple of 17 is therefore
  no longer tallied (*Interface of the FEA block*, "Tally" and "Where
  requests meet"; `Errata`_, "A pair joined across a flag FIFO loss of 17
  words or a multiple").

``test=dead_lane`` and ``test=core_stop_join`` fail on release 1.5's RTL
and pass on ``rtl/`` (run r34). The bench runs them inside its ``lock``
and ``core_stop`` runs, so sign-off's bench and gate-level simulation
run them on the RTL, on the synthesis netlist and on the final netlist.
``make sync-jitter`` passed 792 of 792 runs on ``rtl/`` (run r34).

Release 1.6 is a new layout and not an ECO. An ECO needs release 1.5's
final database, which exists only at the end of the ECO chain of
``7711c38``: release 1.1's flow, then the port slew, spare, metal-only
slew, flush edge and hold recovery steps, each with a detailed route.
That takes about seven hours from an empty build folder (run r29 reached
release 1.4 in 6 h 34 min at 8 threads, and release 1.5's step adds about
an hour). A layout from synthesis takes the flow's time alone, and a
later change starts from the same place.

The flow therefore does in its own stages what the ECOs did on routed
databases:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Release
     - ECO on a routed database
     - Stage of the flow
   * - 1.2
     - last buffers at the output pins (``eco/port_slew/``)
     - ``flow/3_ports.tcl`` after detailed placement, every other cell
       locked: a last buffer at each output pin whose driver lies more
       than 10 µm away, and a repeater midway on each transmit bit.
       ``set_max_transition 100`` on every output is in
       ``constraints/fea_common.sdc``, which both modes read.
   * - 1.3
     - spare clusters (``eco/spares/``), a load split from a spare
       (``eco/metal_slew/``)
     - ``flow/4_spares.tcl`` after the clock tree stage and before
       global routing; the slew stage ``6_slew`` works in rounds, each on
       the last round's routed wires, until no net is over 280 ps, for
       at most four rounds, and a net still over after the fourth
       stops the stage
   * - 1.4
     - flush edge: an RTL patch, made in metal on spare cells (``eco/flush_edge/``)
     - in ``rtl/``
   * - 1.5
     - chains dealt out by clock leaf, hold cells removed, hold repaired
       at 5 ps on routed wires (``eco/hold_recovery/``)
     - ``flow/scan_order.tcl`` in the clock tree stage, before its hold
       repair; every hold repair works to a margin of 5 ps
       (``hold_margin`` in ``flow/fea.tcl``, 15 ps in release 1.1's flow)

The closing rounds ``6_eco`` and ``6_eco2`` take the wires off only the
nets whose pins changed and the nets of new, resized or moved cells, and
route those with every other wire in place (``flow/eco_route.tcl``,
``flow/route_changed.tcl``), each route in a session of its own. A route
that stops with DRT-1231 names the pin's net, and the next session takes
that net's wires off too. The slew stage routes its splits the same way.
The closing rounds keep the flow's 1 ns bound on the test inputs, but
their repair does not shorten the scan-enable distribution; the stage
``6_se_tree`` builds it again (see "Test inputs" below). No sign-off
mode times those inputs (*Integration notes for the FEA block*, "Test
and scan").

The tie stage ``6_ties`` (``flow/6_ties.tcl``) runs after the slew stage
and before ``6_final``. The closing rounds' repair gives each load of a
shared tie cell a tie cell of its own. The tie stage lets one tie cell
serve the loads of the tie cells of the same master within 3 µm of it,
up to four loads, removes the others and routes the changed nets the
same way as the closing rounds. Tie cells of the spare clusters and tie
cells on a port stay as they are. The scan-enable tree stage
``6_se_tree`` (``flow/6_se_tree.tcl``) follows it. The stages of the
flow after detailed routing are therefore ``6_eco``, ``6_eco2``,
``6_slew``, ``6_ties``, ``6_se_tree`` and ``6_final``. In runs r36 and
r37 the stages from detailed placement on did the following:

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Stage
     - Run r36, and run r37 from ``6_se_tree`` on
     - Cells after it
   * - ``3_dpl``
     - detailed placement
     - 78,349
   * - ``4_cts``
     - clock trees, chains dealt out by clock leaf, 2,145 hold buffers
     - 84,613
   * - ``5_grt``
     - global routing and its repair, after the spare stage ``4_spares``
       placed 870 spare cells with their tie cells
     - 85,614
   * - ``6_eco``
     - 1,778 cells new, resized or moved; 2,622 nets routed again, and
       3 scan-enable nets more after DRT-1231 at three pins, in 3 routes
     - 87,303
   * - ``6_eco2``
     - 863 cells new, resized or moved; 926 nets routed again in 1 route
     - 87,376
   * - ``6_slew``
     - round 1: ``net9686`` (299.6 ps at a load pin) split; round 2: no
       net over 280 ps at SS, TT or FF
     - 87,377
   * - ``6_ties``
     - 579 of 786 tie cells removed, their loads moved to a tie cell of
       the same master within 3 µm, at most 4 loads each; 202 nets
       routed again
     - 86,798
   * - ``6_se_tree``
     - run r37: the 588 buffers behind the port buffer of ``scan_en``
       taken off, a tree of 341 buffers on five levels built over its
       13,827 sinks; 345 nets routed again in 3 routes (DRT-1231 at two
       pins of nets it had not touched)
     - 86,551
   * - ``6_final``
     - final database and GDS (run r37)
     - 86,551

The die and core are the frozen outline: die 200.394 × 154.980 µm,
core 196.074 × 150.660 µm and receive strip 61.236 µm (``core_size``
and ``rx_width`` in ``flow/fea.tcl``), release 1.1's. The floorplan check
requires the frozen die and core on every database it reads (``make
outline-check-fails`` shows it rejecting a grown die). The floorplan
stage places the pins on that outline, and the floorplan check confirms
the edge of every pin group and the bit order of the receive and
transmit pins on the floorplan, placed and final databases. In the release run of run r37 the views check found
the LEF's size to be the die and all 2,895 signal pins of the LEF on the
database's layer and edge within 5 nm. That check compares the LEF with
release 1.6's own database only. Release 1.6's LEF was not compared with
release 1.1's (no ``cmp`` of the two was made in runs r36 and r37), so it is not
shown that every pin lies exactly where release 1.1's does.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/fea_dead_lane.toml`` judges ``build/flow/6_final.odb`` and
``6_final.gds`` against the synthesis netlist ``build/flow/1_synth.v``,
in the modes func and shift (``constraints/fea_func.sdc`` and
``constraints/fea_shift.sdc``, each reading ``constraints/fea_common.sdc``
with the output edge limit). It includes the specification's limits and
the design entries that every configuration shares. It has no frozen
check, since every cell is placed anew. Beside the specification's goals
(every codeword tallied at line rate, trigger latency at most 24 ns, die
area at most 31,058 µm²) it has three of its own:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Goal
     - Limit
     - How it was set
   * - Placed cells
     - at most 87,351
     - release 1.5's 85,457 (run r33) and 1,894 cells for the two fixes
   * - Cell area
     - at most 12,546 µm²
     - release 1.5's 12,372 µm² (run r33) and 174.1 µm² for the two fixes
   * - Sign-off power at the workload
     - at most 90.02 mW
     - release 1.5's 90.020 mW (run r33), with no allowance

The allowance is the difference of two syntheses with the same flow
settings: ``rtl/`` gives 74,882 cells and 14,308.5 µm² with the macros,
and release 1.5's RTL (that of releases 1.1 to 1.3 with release 1.4's
flush edge patch) 72,988 cells and 14,134.5 µm² (run r36; run r34 gave the same cell
counts). The power goal takes no allowance: the fixes add 1.4% to the
cell area, and run r34's layout of the same RTL, with 5,606 cells more
than release 1.5, read 89.86 mW at the workload.

.. list-table::
   :widths: 30 70

   * - Runs
     - r36 (synthesis to ``6_ties``), r37 (``6_se_tree`` and ``6_final``)
   * - Flow
     - ``flow/``, ``constraints/`` and ``rtl/`` at commit ``2a7e07e``
       (``runs/r36_release16.rst`` and ``runs/r37_se_tree.rst`` give the
       commit at which each stage ran)
   * - Recorded run
     - ``make signoff SIGNOFF_FLAGS=--record RUN=r37`` at ``2a7e07e``: ``SIGNOFF PASS fea_dead_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
   * - Release run
     - ``make signoff SIGNOFF_FLAGS=--release RUN=r37`` at ``5845645``: ``SIGNOFF PASS fea_dead_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
   * - Records
     - ``runs/r36_release16.rst``, ``runs/r37_se_tree.rst``

Figures
~~~~~~~

Every figure of release 1.6 below comes from run r37, and every figure
of release 1.5 from run r33 where the cell names no other run. Power, IR
drop and paths through the SRAMs rest on typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 16 32 28

   * - Target
     - Limit
     - Release 1.6 (run r37)
     - Release 1.5 (run r33)
   * - Sign-off
     - SIGNOFF PASS
     - **SIGNOFF PASS fea_dead_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults** in the release run at ``5845645``; the recorded run at ``2a7e07e`` passed 27
     - **SIGNOFF PASS fea_hold_recovery: 30 passed** in the release run at ``d10de41``
   * - Bench tests ``dead_lane`` and ``core_stop_join`` (inside the ``lock`` and ``core_stop`` runs), on the RTL and in gate-level simulation of both netlists
     - every run passes
     - pass: the bench's 12 runs on the RTL, and gate-level simulation's 24 runs (12 tests on each netlist, from three random starts and all ones)
     - not in release 1.5's bench; both fail on its RTL (run r34)
   * - Codewords tallied at line rate
     - 100%
     - 100%
     - 100%
   * - Trigger latency from a codeword's last bit at the pins
     - 24 ns
     - 14.5 ns
     - 14.5 ns
   * - Placed cells
     - at most 87,351
     - 86,551
     - 85,457
   * - Cell area
     - at most 12,546 µm²
     - 12,400.3 µm²
     - 12,372 µm²
   * - Sign-off power at the workload (TT)
     - at most 90.02 mW
     - 89.55 mW
     - 90.020 mW
   * - Die
     - 31,058 µm², the frozen outline
     - 200.394 × 154.980 µm (31,057 µm²) by construction; floorplan check: every rule passed on the floorplan, placed and final databases, the frozen outline among them
     - 200.394 × 154.980 µm
   * - Setup and hold, func and shift, SS/TT/FF, extracted, 5% OCV
     - 0
     - setup +13.0 ps (core_clk, func, SS), hold +1.6 ps (core_clk, func and shift, FF, at ``tx_in_data[385]`` into the feedthrough rank)
     - setup +6.3 ps (core_clk, func, SS), hold +5.3 ps (core_clk and rxclk_b, FF)
   * - Hold cells on scan links (census at FF)
     - at most 3,369, half of release 1.4's 6,738
     - 41 (33 between two leaves, 7 shared with functional loads, 1 at a chain head); 4,210 hold cells in all
     - 35; 5,155 hold cells in all
   * - Every cell pin within the slew stage's 280 ps, SS/TT/FF
     - 280 ps
     - 0 pins over at SS, TT and FF (``make port-edges``); worst slew slack against 280 ps 20.3 ps (SS). The slew stage split one net in run r36, and the tree stage's own check found its pins at most 188.8 ps
     - 0 nets over
   * - Output port edges into 10 fF, SS/TT/FF
     - 100 ps
     - worst 79.7 ps (``rec_data[68]``, SS), ``tx_out_data`` 41.9 ps
     - worst 76.1 ps (``rec_data[105]``), ``tx_out_data`` 45.7 ps
   * - Static IR drop per rail
     - 2% (14 mV)
     - 0.60% (4.20 mV, VSS) at 89.55 mW (sign-off); own grid analysis VDD 0.69%, VSS 1.03% at 113.0 mW
     - 0.66% (4.61 mV) at 90.02 mW (sign-off); own grid analysis VDD 1.25%, VSS 1.43% at 151.0 mW
   * - core_clk skew and insertion over every sink, SS
     - 80 ps, 350 ps
     - 67.5 ps, 253.8 to 321.3 ps
     - 56.3 ps, 275.0 to 331.3 ps
   * - Receive capture insertion, SS
     - 257 ps
     - 193.6 ps (A), 202.8 ps (B)
     - 199.0 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 54.8 ps
     - 55.5 ps
   * - Per-lane capture skew, SS and FF
     - 50 ps
     - 27.1 to 43.7 ps at SS, 17.3 to 23.7 ps at FF (``doc/capture_table.rst``)
     - 24.7 to 32.2 ps at SS, 16.2 to 21.4 ps at FF (``doc/capture_table_hold_recovery.rst``)
   * - SLVT share, utilization
     - 32%
     - 19.5%, 57.3%
     - 20.5%, 57.2%
   * - Spare cells
     - about 1% of cells, every register within about 25 µm of a cluster
     - 52 clusters, 870 spare cells with their tie cells (1.03% of 84,613 logic cells); every register within 23.5 µm
     - 52 clusters of release 1.3 (run r26), every register within 22.8 µm
   * - Test inputs settle after a change, SS
     - one shift period (10 ns)
     - 422.1 ps (``g_bank[5].u_bank/u_gate/u_icg``, SE); the flow's 1 ns bound met at every endpoint
     - 1,021.6 ps; the 1 ns bound missed at 675 endpoints, worst -90.9 ps
   * - Own layout scripts: floorplan check (placed and final), scan shift, clock report, capture skew, layout report, IR, settle, scan DEF
     - pass
     - all pass in the release run (settle and IR report figures and judge none; their figures are in the rows above)
     - all pass
   * - Hand-off LEF and pins
     - release 1.1's
     - not compared with release 1.1's LEF (no ``cmp`` in runs r36 and r37); the views check found the LEF's size and all 2,895 signal pins equal to release 1.6's database
     - equal to release 1.1's (``cmp``)
   * - Hand-off models against the flat block
     - 1 ps inputs, 2 ps outputs
     - inputs 0.00 ps, outputs 0.12 / 0.09 / 0.08 ps at SS / TT / FF
     - inputs 0.00 ps, outputs 0.12 / 0.10 / 0.08 ps at SS / TT / FF

Hold at FF is +1.6 ps at the feedthrough rank's inputs
(``tx_in_data[385]``), under the hold repair's 5 ps margin; the flow's
own timing of ``6_final`` reads +5.4 ps on that path (run r37). The flow
reads the constraints before the extracted wires, so the port budgets'
reference register is chosen on clock latencies without wires; read
again with the wires in place, the flow picks another register and
times the path at +0.6 ps on its own extraction. The flow was not
changed for it, since every stage reads that procedure.

Test inputs
~~~~~~~~~~~

After a change of ``scan_en`` or ``test_mode`` the last pin of release
1.6 settles 422.1 ps later at SS (``g_bank[5].u_bank/u_gate/u_icg``, SE),
against release 1.5's 1,021.6 ps (run r33), and the flow's own 1 ns
bound is met at every endpoint (run r37, ``make settle``).

The placement stages' design repair buffers the scan-enable
distribution as chains, each buffer driving flops and the next buffer,
and the closing rounds' timing repair does not shorten them (run r36's
figures are in ``runs/r36_release16.rst`` and ``runs/r37_se_tree.rst``).

The stage ``6_se_tree`` (``flow/6_se_tree.tcl``) takes every buffer
behind the port buffer off and builds the distribution again. It splits
the sinks by count into at most four groups along the longer side of
their box, and each group again, until a group has at most 56 sinks,
and gives each group a buffer at the mean place of what it drives, clear
of the SRAMs; a buffer in a fence joins it. Only the new cells are
legalised, and the changed nets are routed with every other wire in
place. A last session on the extracted wires stops the stage if any
test-input path misses the 1 ns bound or any pin of the tree is over
280 ps. In run r37 it replaced 588 buffers with 341 on five levels over
13,827 sinks, and the highest slew at a tree pin was 188.8 ps.

No sign-off mode times the test inputs. The integration notes ask for
one shift period (10 ns) between a change of either pin and the next
clock edge that must see it (*Integration notes for the FEA block*,
"Test and scan").

What an integrator redoes
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 has the ports and outline of releases 1.1 to 1.5. Its LEF
matches its own database (views check of run r37) but was not compared
with release 1.1's, so take release 1.6's LEF too. Everything else of
the hand-off is new, since every cell was placed and every wire routed
again:

* Take the LEF, the netlist, the GDS, the three SPEFs, the Liberty models at SS,
  TT and FF and the constraints of both modes from release 1.6's views
  (``make views``, into ``build/flow/views``). The constraints name
  internal registers as the reference pins of the port budgets, and
  those are the new netlist's.
* Load the scan DEF of release 1.6 (``make scan-def``, into
  ``build/flow/views/fea_scan.def``) into the pattern tool. The chains
  have release 1.5's ports, clocks and edges, but their lengths and order
  are the new database's, dealt out by clock leaf.
* Time the top again with the new models and SPEFs: the clock insertion
  of each clock pin, the OCV figures at the ports and the output edges are
  run r37's (*Integration notes for the FEA block*, "Clocks", "Views"
  and "Output edges").
* Take the per-lane capture skew from ``doc/capture_table.rst``, which
  ``make views`` writes from run r37's database.
* Take the IR drop and power from *Integration notes for the FEA block*,
  "Power", and the test inputs' settle time from "Test and scan": allow
  one shift period between a change of ``scan_en`` or ``test_mode`` and
  the next clock edge that must see it.
* For a later metal-only fix, use release 1.6's spare clusters
  (*Integration notes for the FEA block*, "Spare cells"): they are placed anew and are not
  release 1.3's.
* A lane held at zero now reads unlocked, and its flow's pairs count as
  unlocked, where releases 1.1 to 1.5 tallied them with lane counts of
  zero. Software that reads the lock status and the counters sees the
  difference.

Release 1.5: hold cell recovery
-------------------------------

Release 1.5 is release 1.4 with its scan chains ordered again by the
clock tree that now exists, and without the hold cells that the old
order needed. It has the function, ports, pins, outline and clock tree
of release 1.4, and every start cell but the hold cells keeps its place.

Release 1.4 held 11,275 hold cells, 6,738 of them on scan links. The
chains had been ordered in 5 um rows after global placement, before any
clock leaf existed, and each hold repair of the flow kept 15 ps of
margin on top of the specification's uncertainty and OCV. At sign-off's
own bar only 311 of the 4,036 cells between two leaves, and none of the
1,831 inside one leaf, guarded a link that would miss (run r33).

The ECO (``eco/hold_recovery/``, run by ``make eco-hold-recovery``)
deals each clock group's flops to its chains by clock leaf, and each
chain visits one leaf's flops together, from later to earlier clock
arrival, with leaves within 10 ps of each other taken nearest first.
Every chain keeps its ports, clock, edge and length. The 6,156 hold cells
that the new order leaves without a load are removed, the 13,130 nets
whose pins changed are routed again with every other wire in place, and
on the step's own extraction, with every placed cell locked, the step
repairs slew, setup and hold. That adds 62 cells (36 hold cells and 26
slew buffers) and routes 116 nets once more. The new chain order is
handed off as a scan DEF (``views/fea_scan.def``, integration notes,
"Test and scan").

.. list-table::
   :widths: 30 70

   * - Run
     - r33
   * - Scripts
     - ``eco/hold_recovery/``, commit ``78e9b87``
   * - Recorded run
     - ``make signoff-hold-recovery SIGNOFF_FLAGS=--record RUN=r33`` at ``78e9b87``: ``SIGNOFF PASS fea_hold_recovery: 29 passed``
   * - Release run
     - ``make signoff SIGNOFF_FLAGS=--release RUN=r33`` at ``d10de41``, in run r29's build folder with the locked limits beside it: ``SIGNOFF PASS fea_hold_recovery: 30 passed``, and SIGNOFF PASS for every earlier release
   * - Record
     - ``runs/r33_hold_recovery.rst``

.. list-table::
   :header-rows: 1
   :widths: 30 22 34 14

   * - Target
     - Limit
     - Result
     - Run
   * - Sign-off of release 1.5, ``signoff/fea_hold_recovery.toml``
     - SIGNOFF PASS
     - **SIGNOFF PASS fea_hold_recovery: 30 passed** in the release run at ``d10de41`` (lock judged), and 29 passed in the recorded run at ``78e9b87``
     - r33
   * - Hold cells on scan links
     - at most half of release 1.4's 6,738
     - 35 (27 between two leaves, 8 shared with functional loads); 5,155 hold cells in all, from 11,275
     - r33, ``make hold-recovery-census``
   * - Placed cells
     - at most 86,400 (the step's goal)
     - 85,457, from 91,551
     - r33
   * - Cell area
     - at most 12,480 um2 (the step's goal)
     - 12,372 um2, from 12,988 um2
     - r33
   * - Sign-off power at the workload
     - under release 1.4's 90.264 mW (goal 90.2 mW)
     - 90.020 mW, from 90.264 mW (0.244 mW less)
     - r33
   * - Setup and hold, func and shift, SS/TT/FF, extracted, 5% OCV
     - 0
     - setup +6.3 ps (core_clk, func, SS), hold +5.3 ps (core_clk and rxclk_b, FF, func and shift); release 1.4: +9.3 and +10.6 ps
     - r33
   * - Frozen against release 1.4: ports, pins, pin order, outline, placement, clock tree
     - pass
     - pass, 7 of 7 items: cells_added 62 and cells_removed 6,156 (hold cells, under ``except``), cells_moved 0, cells_resized 2 (threshold voltage, same footprint), nets_rerouted 19,442
     - r33
   * - Equivalence with release 1.4's patched copy's netlist, and with its RTL
     - pass
     - pass (equiv 6 of 6, rtl 7 of 7)
     - r33
   * - Every cell pin within the slew stage's 280 ps, SS/TT/FF
     - 280 ps
     - 0 nets over, 0 pins over their Liberty limit
     - r33, step report
   * - Output port edges into 10 fF, SS / TT / FF
     - 100 ps
     - worst 76.1 ps (``rec_data[105]``), ``tx_out_data`` 45.7 ps
     - r33, electrical check and step report
   * - Static IR drop per rail
     - 2%
     - 0.66% (4.61 mV) at 90.02 mW (sign-off); own grid analysis VDD 1.25%, VSS 1.43% at 151.0 mW, which its activity without vectors gives (record)
     - r33
   * - Own layout scripts: floorplan check, scan shift, clock report, capture skew, layout report, IR
     - pass
     - all pass: floorplan rules, 24 chains; scan shift through 24 chains in their new order; clock report core_clk skew 56.3 ps and insertion 331.3 ps at SS, capture insertion 199.0 ps, clock-pin slew 55.5 ps at TT; capture skew 24.7 to 32.2 ps at SS, 16.2 to 21.4 ps at FF; layout report 85,457 cells, SLVT 20.5%, utilization 57.2%
     - r33, ``make eco-own-checks``
   * - Test inputs settle after a change, SS
     - one shift period (10 ns)
     - 1,021.6 ps
     - r33, ``make hold-recovery-settle``
   * - Hand-off LEF
     - unchanged
     - equal to release 1.1's (``cmp``)
     - r33, ``make hold-recovery-views``
   * - Hand-off models against the flat block
     - 1 ps inputs, 2 ps outputs
     - inputs 0.00 ps, outputs 0.12 / 0.10 / 0.08 ps at SS / TT / FF
     - r33, ``make hold-recovery-views``

Release 1.4: flush edge ECO
---------------------------

Release 1.4 is a functional ECO on release 1.3 that fixes the flush edge
of a quad reset in the flag FIFOs (`Errata`_). The interface (*Interface
of the FEA block*, section "Resets") gives that flush an exact edge. A
pair whose last word reached the pins six or fewer words before the reset
acts gives no record, and a pair that ended seven or more words before it
gives its record. Release 1.4 keeps that edge for every resolution of the
FIFO's synchronizers.

The fix is a patch to a copy of the RTL (``eco/flush_edge/rtl.patch``).
The write side takes no word at the edge where its reset starts, the
write reset crosses to the read side from a register one write edge
later, and the write pointer is zeroed only one edge after that. The core
therefore reads every word that the quad wrote before its reset. The
patched copy is synthesized with the main flow's settings, and its
netlist is the reference for equivalence. The ECO (``eco/flush_edge/``)
makes the same change on release 1.3's database in metal only. Per quad,
two spare NOR2 cells take the place of two inverters, and a spare scan
flop with a spare inverter becomes the delayed reset ``wr_rst_q``. The
flop joins its quad clock at the leaf of ``wr_hold_q`` and a scan chain
of that leaf. Only the 29 rewired nets were routed again.

``make sync-jitter`` runs the bench with synchronizers that resolve a
cycle late at random and sweeps the flush edge over offsets, phases and
seeds. It fails on the RTL of releases 1.1 to 1.3 and passes on release
1.4's. The configuration ``signoff/fea_flush_edge.toml`` reads the
patched copy for the bench, mutants, equivalence and the RTL check, and
freezes release 1.3's ports, pins, pin order, outline, placement, base
layers and clock tree, with the spare cells and the two flops renamed
from them as the only exceptions.

Release 1.4 passed a recorded sign-off run (run r28). Its release run,
run r29, is a ``make signoff SIGNOFF_FLAGS=--release`` of an empty build
folder at ``73ccf2d``. It rebuilt release 1.1 from synthesis and every ECO
step after it, and gave SIGNOFF PASS for releases 1.1 to 1.4 and the spare
step, with every own script passing. Every figure of release 1.4 in that
run equals run r28's.

.. list-table::
   :widths: 30 70

   * - Run
     - r28 (database), r29 (clean rebuild and release run)
   * - Scripts
     - ``eco/flush_edge/``, commit ``303f27f``
   * - Recorded run
     - ``make signoff-flush-edge SIGNOFF_FLAGS=--record RUN=r28`` at ``303f27f``: ``SIGNOFF PASS fea_flush_edge: 29 passed``
   * - Release run
     - ``make signoff SIGNOFF_FLAGS=--release RUN=r29`` at ``73ccf2d``, from an empty build folder: ``SIGNOFF PASS fea_flush_edge: 29 passed``
   * - Record
     - ``runs/r28_flush_edge_eco.rst``, ``runs/r29_clean_rebuild.rst``

.. list-table::
   :header-rows: 1
   :widths: 30 22 34 14

   * - Target
     - Limit
     - Result
     - Run
   * - Sign-off of release 1.4, ``signoff/fea_flush_edge.toml``
     - SIGNOFF PASS
     - **SIGNOFF PASS fea_flush_edge: 29 passed** in the release run at ``73ccf2d`` and the recorded run at ``303f27f``
     - r29, r28
   * - Flush edge of a quad reset with either synchronizer a cycle late (``make sync-jitter``)
     - no record for a pair that ended six or fewer words before the reset acts, a record for seven or more
     - 752 of 752 runs pass on the patched copy (every test over 20 seeds, flush edge over both quads, offsets 5 to 8, 16 phases); release 1.3's RTL fails 27 of 256 at offsets 6 and 7 (``make sync-jitter-fails``)
     - r28
   * - Flag FIFO through random quad and core resets (``make fifo-resets``)
     - every word written before a quad reset read once, in order
     - 2,400 of 2,400 runs; the fix's first form fails 175 (stale words)
     - r28
   * - Formal proof of the flag FIFO, every synchronizer free to resolve one edge late (``make fifo-proof``)
     - all eight properties proved
     - 8 of 8 by k-induction over 32 steps in 102 s at ``d2ee299``, five covered cases reached; release 1.3's FIFO and the fix's first form rejected (``make fifo-proof-fails``)
     - r31
   * - Nets with new wires (ECO target)
     - under 1% (about 500)
     - 31: 29 rewired (4 new), 2 moved by the router's repair; 0 router markers, no DRT-1231
     - r28 and r29, frozen check and ``make flush-edge-rerouted``
   * - Frozen against release 1.3: ports, pins, pin order, outline, placement, base layers, clock tree
     - pass
     - pass, 8 of 8 items: cells_added 2 and cells_removed 2 (the two spare flops renamed ``u_fifo_?/wr_rst_q``, under ``except``), cells_moved 0, cells_resized 0
     - r28 and r29
   * - Equivalence with the patched copy's netlist, and with its RTL
     - pass
     - pass (equiv 6 of 6, rtl 7 of 7); 13,806 registers
     - r28 and r29
   * - Setup and hold, func and shift, SS/TT/FF, extracted, 5% OCV
     - 0
     - setup +9.3 ps (core_clk, func, SS), hold +10.6 ps (core_clk, FF); the new paths +642.3 ps setup and +13.4 ps hold or more
     - r28 and r29
   * - Every cell pin within the slew stage's 280 ps, SS/TT/FF
     - 280 ps
     - 0 nets over
     - r28 and r29, step report
   * - Output port edges into 10 fF, SS / TT / FF
     - 100 ps
     - worst 76.0 ps (``rec_data[105]``), ``tx_out_data`` 45.7 ps
     - r28 and r29, electrical check and step report
   * - Static IR drop per rail
     - 2%
     - 0.62% (4.37 mV) at 90.26 mW
     - r28 and r29
   * - Cells
     - about 50,000
     - 91,551 placed and routed (no cell added)
     - r28 and r29
   * - Own layout scripts: floorplan check, scan shift, clock report, capture skew, layout report, IR
     - pass
     - all pass: floorplan rules; scan shift through 24 chains, the two new flops on an rxclk_a and an rxclk_b chain; clock report core_clk skew 52.2 ps and insertion 327.4 ps at SS, capture insertion 197.9 ps, clock-pin slew 53.4 ps at TT; capture skew 24.9 to 32.3 ps at SS, 16.2 to 21.8 ps at FF; layout report 91,551 cells, SLVT 19.1%, utilization 59.2%; own IR VDD 0.69%, VSS 1.03% at 115.0 mW
     - r28 and r29, ``make eco-own-checks``
   * - Test inputs settle after a change, SS
     - one shift period (10 ns)
     - 1,023.2 ps
     - r28 and r29, ``make flush-edge-settle``
   * - Hand-off LEF
     - unchanged
     - equal to release 1.1's (``cmp``)
     - r28 and r29, ``make flush-edge-views``
   * - Hand-off models against the flat block
     - 1 ps inputs, 2 ps outputs
     - inputs 0.00 ps, outputs 0.13 / 0.10 / 0.08 ps at SS / TT / FF
     - r28 and r29, ``make flush-edge-views``

Release 1.3: spare cells and metal-only slew ECO
------------------------------------------------

Release 1.3 is release 1.2 with two ECO steps of run r26. Its database,
``build/eco/metal_slew/final``, is made by ``make eco-metal-slew`` from
release 1.2's final database through the spare step's
(``build/eco/spares/final``). The scripts are those of commit ``9e533b2``
(``eco/eco.tcl``, ``eco/spares/`` and ``eco/metal_slew/``), and the
release run was made at ``acbed75``. The record is
``runs/r26_spares_metal_eco.rst``.

The spare step places 804 spare cells and 52 tie cells in 52 clusters, and
every register lies within 22.8 µm of one. Each flag FIFO's read side and
each tally's input have a cluster beside them. The integration notes describe
the clusters in "Spare cells". The metal-only step connects a spare BUFx6f
to ``net3294`` and hands it 31 of the net's 45 loads. That mends the last
net over the slew stage's 280 ps, which read 281.2 ps at FF on the spare
database. Each step routes only what it changes and keeps every other wire
in place. The spare step gave 397 nets new wires and the metal-only step
4, against 50,275 in release 1.2's ECO.

A detailed route that keeps the wires can stop with DRT-1231 at a scan
flop's SE pin that the ECO never touched. The steps therefore route in
sessions of their own. A session that meets the error names the pin's net,
and the next one takes that net's wires off too and routes again. The main
flow's own layout scripts now run on every ECO database (``make
eco-own-checks``), and ``make eco-settle`` measures how long the test
inputs take to settle on releases 1.2 and 1.3.

The spare step's configuration, ``signoff/fea_spares.toml``, freezes
release 1.2's ports, pins, pin order, outline, clock tree, logic and
placement, with ``except = ["spare_*"]`` for the spare cells. Its
recorded run, ``make signoff-spares SIGNOFF_FLAGS=--record`` at
``9e533b2``, ended:

.. code-block:: text

   SIGNOFF PASS fea_spares: 28 passed

Release 1.3's configuration, ``signoff/fea_metal_slew.toml``, starts its
frozen check from the spare step's database and keeps the base layers as
well. Its recorded run at ``9e533b2`` passed 28 checks, and the release
run, ``make signoff-metal-slew SIGNOFF_FLAGS=--release`` at ``acbed75``,
ended:

.. code-block:: text

   SIGNOFF PASS fea_metal_slew: 29 passed

The views were built and checked beside it, and the LEF equals release
1.1's. The targets are release 1.2's and the steps' own. Every figure
below comes from run r26.

.. list-table::
   :header-rows: 1
   :widths: 28 16 44 12

   * - Target
     - Limit
     - Result
     - Run
   * - Sign-off of release 1.3, ``signoff/fea_metal_slew.toml``
     - SIGNOFF PASS
     - **SIGNOFF PASS fea_metal_slew: 29 passed** (release run at ``acbed75``, record 17 of 17); recorded run 28 passed at ``9e533b2``
     - r26
   * - Sign-off of the spare step, ``signoff/fea_spares.toml``
     - SIGNOFF PASS
     - **SIGNOFF PASS fea_spares: 28 passed** (recorded run, ``make signoff-spares SIGNOFF_FLAGS=--record`` at ``9e533b2``)
     - r26
   * - Nets with new wires, each step (ECO target)
     - under 1% (about 500)
     - spare step 397 (52 tie nets, 1 unrouted after DRT-1231, 321 whose wire lay over a new cell, 23 moved by repair); metal-only step 4 (``net3294``, its new branch, the spare's tie net, 1 moved by repair)
     - r26, frozen check and ``make eco-rerouted``
   * - Frozen, spare step against release 1.2: ports, pins, pin order, outline, clock tree, logic, placement
     - pass
     - pass, 8 of 8 items: cells_added 856, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 397; the 148 spare flops are the changes that ``except = ["spare_*"]`` allows in the clock tree and the logic
     - r26
   * - Frozen, metal-only step against the spare step: the same and base layers
     - pass
     - pass, 8 of 8 items: cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 4
     - r26
   * - Spare cells
     - about 1% of cells, every register within about 25 µm of a cluster
     - 804 spares and 52 tie cells (0.94% of 90,695 logic cells) in 52 clusters; every one of 13,804 registers within 22.8 µm
     - r26, spare step
   * - Every cell pin within the slew stage's 280 ps, SS/TT/FF
     - 280 ps
     - 0 nets over (``net3294`` 281.2 ps at FF on the spare database before the fix)
     - r26, metal-only step
   * - Output port edges into 10 fF, SS / TT / FF
     - 100 ps
     - worst of the three corners 76.0 ps (``rec_data[105]``), ``tx_out_data`` 45.7 ps
     - r26, sign-off's electrical check and the step's report
   * - Setup and hold, func and shift, SS/TT/FF, extracted, 5% OCV
     - 0
     - setup +9.3 ps (core_clk, SS), hold +10.6 ps (core_clk, FF)
     - r26
   * - Static IR drop per rail
     - 2%
     - 0.62% (4.37 mV) at 90.26 mW
     - r26
   * - Cells
     - about 50,000
     - 91,551 placed and routed (90,695 + 856 spare and tie cells)
     - r26
   * - Own layout scripts on release 1.3: floorplan check, scan shift, clock report, capture skew, layout report, IR
     - pass
     - all pass: floorplan rules; scan shift through 24 chains (148 tied spare flops on none); clock report core_clk skew 52.2 ps and insertion 327.4 ps at SS, capture insertion 197.9 ps, clock-pin slew 53.4 ps at TT; capture skew 24.9 to 32.3 ps at SS, 16.2 to 21.8 ps at FF; layout report 91,551 cells, SLVT 19.1%, utilization 59.2%; own IR VDD 0.69%, VSS 1.03% at 115.0 mW (release 1.2: all pass, the clock figures within 0.3 ps of these)
     - r26, ``make eco-own-checks``
   * - Test inputs settle after a change, SS
     - one shift period (10 ns)
     - 1,022.9 ps (release 1.2: 1,022.8 ps)
     - r26, ``make eco-settle``
   * - Hand-off LEF
     - unchanged
     - equal to release 1.1's (``cmp``)
     - r26, ``make metal-slew-views``
   * - Hand-off models against the flat block
     - 1 ps inputs, 2 ps outputs
     - inputs 0.00 ps, outputs 0.13 / 0.10 / 0.08 ps at SS / TT / FF
     - r26, ``make metal-slew-views``

Release 1.2: port slew ECO
--------------------------

Release 1.2 is run r25's database, ``build/eco/port_slew/final``, made by
``make eco-port-slew`` from release 1.1's final database with the port
slew ECO (``eco/port_slew/``). Its first two steps are the scripts of
commit ``3233b22`` and its third step those of ``44e8588``. The release run
was made at ``edd8eec``. The record is ``runs/r25_port_slew_eco.rst``.

Release 1.1 drives its output ports from the port buffers of the floorplan
stage, which the placer left beside the logic that feeds them, up to 153 um
from their pins. The wire then sets the edge at the pin. The ECO gives each
transmit bit a BUFx6f beside its pin and a BUFx4f repeater midway. Each
east port whose driver lay more than 10 um from its pin gets a BUFx4f at
the pin. That makes 2,094 new cells. The ECO routes the whole block again,
because a detailed route of the changed nets alone stopped with DRT-1231.
The third step swaps to SLVT the driver of two nets that the reroute left
over the slew stage's 280 ps. Every output port then switches within
100 ps at SS, TT and FF into 10 fF.

``signoff/fea_port_slew.toml`` adds that limit to each mode
(``set_max_transition 100 [all_outputs]`` in ``eco/port_slew/port_slew.sdc``)
and freezes release 1.1's ports, pins, pin order, outline, clock tree,
logic and placement. The entries that every configuration shares moved to
``signoff/fea.design.toml`` in this release. On release 1.1's database the
same electrical check fails at 1,054 ports. One net, ``net3294``, stayed
0.8 ps over the flow's own 280 ps at FF, under Liberty's limit, and release
1.3 mends it. Run r26 rebuilt release 1.2 with ``make eco-port-slew`` from
an empty ECO folder, and its final DEF and netlist came out byte-equal to
r25's.

The recorded run at ``44e8588`` passed 28 checks. The release run, ``make
signoff-port-slew SIGNOFF_FLAGS=--release`` at ``edd8eec``, ended:

.. code-block:: text

   SIGNOFF PASS fea_port_slew: 29 passed

The views were built and checked beside it, and the LEF equals release
1.1's. The targets are release 1.1's and the ECO's own. Every figure below
comes from run r25.

.. list-table::
   :header-rows: 1
   :widths: 28 16 44 12

   * - Target
     - Limit
     - Result
     - Run
   * - Sign-off, ``signoff/fea_port_slew.toml``
     - SIGNOFF PASS
     - **SIGNOFF PASS fea_port_slew: 29 passed** (release run, record 17 of 17); recorded run 28 passed
     - r25
   * - Output port edges into 10 fF, SS / TT / FF, every port (ECO target)
     - 100 ps
     - 76.0 / 50.2 / 37.0 ps (``rec_data[105]``); ``tx_out_data`` 45.7 / 36.1 / 31.5 ps (release 1.1: 439.0 / 387.7 / 360.8 ps)
     - r25, sign-off's electrical check and ``make port-slew-edges``
   * - Frozen against release 1.1: ports, pins, pin order, outline, clock tree, logic, placement
     - pass
     - pass, 7 of 7 items: cells_added 2,094, cells_moved 0, cells_removed 0, cells_resized 2 (the SLVT swaps), nets_rerouted 50,275
     - r25
   * - Setup and hold, func and shift, SS/TT/FF, extracted, 5% OCV
     - 0
     - setup +9.3 ps, hold +10.5 ps (release 1.1: +9.0, +11.9)
     - r25
   * - Static IR drop per rail
     - 2%
     - 0.62% (4.37 mV) at 90.3 mW
     - r25
   * - Every cell pin within the slew stage's 280 ps, SS/TT/FF
     - 280 ps
     - **missed by 0.8 ps at one net**: ``net3294`` (BUFx24, 45 loads) 280.8 ps at FF after the ECO's full reroute; two others mended by SLVT swaps; Liberty's 0.32 ns met everywhere
     - r25, step 3 and ``make port-slew-edges``
   * - Hand-off LEF
     - unchanged
     - equal to release 1.1's (``cmp``)
     - r25, ``make port-slew-views``
   * - Hand-off models against the flat block
     - 1 ps inputs, 2 ps outputs
     - inputs 0.00 ps, outputs 0.13 / 0.10 / 0.08 ps at SS / TT / FF
     - r25, ``make port-slew-views``
   * - Cells
     - about 50,000
     - 90,695 placed and routed (88,601 + 2,094 new buffers)
     - r25

Release 1.1: slew stage
-----------------------

Release 1.1 is run r24's database (``build/flow``), made by the flow of
commit ``bd66e74``. The stages up to the second ECO round are run r23's. That
run started from a clean checkout with an empty build folder and ran
``make route`` at ``75870bd`` and ``make final`` at ``367d2b7``, whose
stages have the same inputs by content as ``bd66e74``'s
(``runs/r23_clean_signoff.rst``). Run r24 then
ran ``make final`` at ``bd66e74`` (the slew stage, ``6_final`` and GDS),
``make signoff SIGNOFF_FLAGS=--record`` at ``19e4dbf`` and ``make signoff
SIGNOFF_FLAGS=--release`` at ``f7f7755``. The record is
``runs/r24_slew_stage.rst``.

Release 1.0 failed sign-off on one scan-enable net, whose slew the ECO's
``repair_design`` never saw. That repair runs on wire load models
(EST-0027), not on the routed wires. Release 1.1 adds a stage on the routed
and extracted wires, ``6_slew``, between the second ECO round and
``6_final``. It gives every net over 280 ps at SS, TT or FF a buffer for
its far loads and routes the whole block again. In run r24 it split two
nets, ``net16804`` (quad A's lane 0 scan enable) and ``net16819``.

The ECOs of releases 1.2 to 1.5 changed nothing in ``rtl/``,
``constraints/`` or the flow's stage scripts (release 1.4 patches a copy
of the RTL), so up to commit ``7711c38`` ``make final`` rebuilds release
1.1 with the same stamps. The flow of later commits builds release 1.6.
Release 1.1's RTL is the content of commit ``f580f48`` (``NUM_ORDERINGS``
= 4), and its outline, which release 1.6 keeps, is 200.394 x 154.980 um
(31,057 um2).

The recorded run passed 27 checks. ``make signoff SIGNOFF_FLAGS=--release``
ended as follows, with every own layout script and the views check passing
beside it:

.. code-block:: text

   SIGNOFF PASS fea: 28 passed

``signoff run signoff/fea.toml --release`` passed again at ``842664f``
(28 passed, run r25), after the configuration's common entries moved to
``signoff/fea.design.toml``.

The output ports of release 1.1 switch slowly. At SS into 10 fF the worst
edge is 439.0 ps on the flat block and 439.1 ps in the Liberty models
(``tx_out_data[407]``). Release 1.2 mends them.

Releases 1.2 and 1.3 keep this design, so their own tables above hold only
what their ECOs change or measure again. Every figure below comes from run
r24. All of them rest on typical-only SRAM views, so paths through the
SRAMs, power and IR drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 16 44 12

   * - Target
     - Limit
     - Result
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - **SIGNOFF PASS fea: 28 passed** (release run; recorded run 27 passed)
     - r24
   * - Codewords tallied at line rate
     - 100%
     - 100%
     - r24 (bench)
   * - Trigger latency from the last bit at the pins
     - 24 ns
     - 14.5 ns
     - r24 (bench)
   * - Setup, func and shift, SS/TT/FF, extracted, 5% OCV
     - 0
     - +9.0 ps (core_clk, SS)
     - r24
   * - Hold, func and shift, SS/TT/FF
     - 0
     - +11.9 ps (rxclk_a, FF); core_clk +13.3 ps
     - r24
   * - Slew, capacitance
     - 0.32 ns
     - pass, 13 of 13 items; every cell pin within 0.28 ns at SS, TT and FF (slew stage)
     - r24
   * - Clocks (sign-off: tree, clock-pin slew at TT, port registers)
     - pass
     - pass, 28 of 28 items
     - r24
   * - Skew and insertion over every sink, SRAM pins included, SS and FF
     - 80 ps, 350 ps
     - core_clk 55.2 ps and 329.7 ps at SS (SRAM pins 280.0 to 328.7 ps); receive and ring clocks pass
     - r24, ``make clock-report``
   * - Clock-pin slew at TT
     - 60 ps
     - 51.2 ps
     - r24, ``make clock-report``
   * - Receive capture insertion, SS
     - 257 ps (derived from the DDR window)
     - 196.9 ps (A), 197.4 ps (B)
     - r24, ``make clock-report``
   * - Per-lane capture skew, SS and FF
     - 50 ps
     - 25.9 to 35.3 ps at SS, 16.6 to 20.1 ps at FF
     - r24, ``make capture-skew``
   * - Routing, DRC, LVS
     - clean
     - router 0 markers; DRC clean beyond stock blocks' rules (68 of 336 windows); LVS clean
     - r24
   * - Gate-level simulation
     - every run passes
     - 22 of 22 items: 11 tests on both netlists from three random starts and all ones
     - r24
   * - Static IR drop per rail
     - 2% (14 mV)
     - VDD 0.71% (4.99 mV), VSS 0.61% (4.24 mV) at 88.2 mW (TT, workload activity)
     - r24
   * - Hand-off models against the flat block
     - 1 ps inputs, 2 ps outputs
     - inputs 0.00 ps, outputs 0.69 / 0.50 / 0.20 ps at SS / TT / FF
     - r24, ``make views-check``
   * - Cells
     - about 50,000 (size check 1.5 x 100,000)
     - 88,601 placed and routed
     - r24, ``make layout-report``
   * - SLVT share
     - 32%
     - 19.8%
     - r24, ``make layout-report``
   * - Utilization
     - 48% at floorplan
     - 57.9% routed with macros and taps
     - r24, ``make layout-report``
   * - Mutants caught
     - 85%, 70%
     - pass (mutants 2 of 2 items); 96.7% (29 of 30), 95.0% (19 of 20) in r16
     - r24, r16
   * - RTL coverage, lines and branches
     - 90%
     - pass (coverage 3 of 3 items)
     - r24; 99.7%, 99.7% in r19

Release 1.0 (withdrawn)
-----------------------

Release 1.0 was run r23's database, made by the flow of commit ``367d2b7``
and declared at ``ec3eb6a``. It was never signed off. Its release run
failed sign-off's electrical check on one scan-enable net, quad A's lane 0,
whose slew reached 0.3416 ns at FF against the libraries' 0.32 ns. Release
1.1 replaced it. The record is ``runs/r23_clean_signoff.rst``.

Errata
------

Flush edge at a quad reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Affects releases 1.1, 1.2 and 1.3. Fixed in release 1.4.

A receive reset flushes the quad's pipeline and flag FIFO with an exact
edge (*Interface of the FEA block*, section "Resets"). A pair whose last word
reached the pins six or fewer words before the reset acts gives no record,
and a pair that ended seven or more words before it gives its record.

In these releases the write pointer of the last word and the write side's
reset cross to the core through separate two-flop synchronizers. In a
simulation without delays, at RTL or gate level, both always arrive in the
same core cycle, so the testbench and gate-level simulation pass. In
silicon they can resolve a cycle apart. A pair that ended exactly six
words before the reset can then give a record, and a pair that ended seven
words before it can lose its record. With these releases you should not
rely on the record of a pair that ended six or seven words
before a quad reset.

The synchronizer model of ``make sync-jitter`` shows it. On these
releases' RTL the flush-edge sweep (both quads, the reset acting 5 to 8
words after a pair's last word, 16 phases of the quad clock) failed 48 of
512 runs, all at offsets 6 and 7 (run r28). One failing case at each
offset:

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 10 30 34

   * - Quad
     - Offset
     - Phase
     - Seed
     - Late synchronizer
     - Testbench line
   * - A
     - 6
     - 1412 ps
     - 1504
     - ``u_fifo_a.u_wr_rst_sync`` at 971.137 ns
     - ``ERROR: flow 0 pair 32: tallied, but the only matching pair was
       not locked throughout or lost words``
   * - B
     - 7
     - 471 ps
     - 501
     - ``u_fifo_b.g_wr_ptr_sync[0].u_sync`` at 972.137 ns
     - ``ERROR: flow 1: the pair ending 7 words before the reset is not
       tallied``

The run record ``runs/r28_flush_edge_eco.rst`` gives the full lines and
every other failure that the model found.

Records dropped at a close after a flag FIFO overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Affects the interface of releases 1.1 to 1.4. The design is unchanged,
and the interface now states its behaviour.

When a flag FIFO overflows, which the specified clocks never cause, a
flow can close a pair within four core cycles of its previous close. The
trace then drops each record of that flow that is not yet in its buffer
and counts it in DROPPED, so the stream can carry A, A, B of one flow or
miss a whole pair, with DROPPED counting one for each missing record
while ``rec_ready`` is high. The interface of these releases gave for a
full FIFO only the lost word, the overflow flag and the pair not
tallied. It now gives the dropped records as well (*Interface of the FEA
block*, "Record stream" and "Where requests meet"). ``make trace-drop``
stops the core clock at 200 seeds and checks every drop against the
DROPPED count, on ``rtl/`` and on release 1.4's copy (run r32).

A lane held at zero locks
~~~~~~~~~~~~~~~~~~~~~~~~~

Affects releases 1.1 to 1.5. Fixed in the RTL of release 1.6.

The all-zero state is the lock-up state of both generators, and no phase
of PRBS31 or PRBS13 holds 31 or 13 zeros in a row, so a lane at constant
zero (a dead transmitter or a squelched receiver) carries no pattern. In
these releases the checker seeds its state from the word without looking
at it, and from the all-zero state every zero word matches the
prediction. A lane at zero from its quad's reset reads locked from its
fourth word, and a lane that goes to zero after lock loses lock after 64
bad words and locks again three words later. Its raw error count then
stops, and the flow's pairs are tallied with lane counts of zero, so the
analyzer reports a dead lane as an error-free one. With these releases a
lane that reads locked with a raw error count that never moves must be
checked for a signal at the pins.

``test=dead_lane`` fails on these releases' RTL at its first pair
(``ERROR: flow 0 pair 8: tallied, but the model bars both pairs that
closed last, since lane 1 of quad A was not locked at word 146, having
sent zeros since the reset``, run r34).

A pair joined across a flag FIFO loss of 17 words or a multiple
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Affects releases 1.1 to 1.5. Fixed in the RTL of release 1.6.

A flag FIFO that is full loses the word, which the specified clocks never
cause. In these releases the tally sees a loss only as a position that
does not follow the previous one. When the number of lost words is a
multiple of 17, the positions stay in sequence, and the words before and
after the loss are tallied as one pair whose counts belong to no pair at
the pins. In a run that stopped ``core_clk`` 34 times, about one stop in
17 did this. ``test=core_stop_join`` fails on these releases' RTL with
``ERROR: flow 0 pair 223: tallied, but the 170 words before its position
10 (words 6198 to 6367) were lost in a full flag FIFO`` (run r34).

A ring reset can lose a domain's reload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Affects every release, including release 1.6.

A ring reset drops a request that timed out and clears the channel's busy
bit. If the domain took that request before its clock stopped, it answers
the request once its clock runs again, and the ring takes the answer as
the acknowledge of the reload that follows the ring reset. The domain
then keeps its earlier configuration while RING_STATUS shows it loaded.
This was found by working the ring reset through the RTL and shown in a
simulation that stopped quad A between taking a read and answering it
(*Interface of the FEA block*, "Resets"). The design is unchanged.
