r23: a clean make signoff, SRAM hold margin in the ECO, models with the output wire
===================================================================================

A clean checkout of ``75870bd`` with an empty build folder (a link to a
folder under /var/cache) ran ``make route`` (8 threads) from 23:57 to
01:28. The checkout was then brought to ``367d2b7``, which changes the
ECO stage only (flow/6_eco.tcl), and ran ``make final`` (01:28 to
03:49), then ``make signoff SIGNOFF_FLAGS=--record`` at ``f6d6e66``
(03:49 to 04:35) and ``make signoff SIGNOFF_FLAGS=--release RUN=r23`` at
``eb66418`` (04:35 to 05:22). Every stage up to ``5_drt`` has the same
inputs by content in these commits, and each later make found every
stage before it up to date, so this is one ``make signoff`` of the
current flow from an empty build folder, run in steps.

.. image:: r23_routed.png

Changes since r21
-----------------

- **SRAM write-data hold margin (flow/6_eco.tcl).** Each ECO round
  repairs on the routed wires and then routes the whole block again. In
  r21 that moved the hold slack at SRAM write data by up to 24.4 ps:
  bank 7's ``wdata_in[30]`` had +17.0 ps after round 2's repair (probe
  of the repair on r21's round-1 database) and -7.3 ps on round 2's
  wires, because the inverter ahead of its XNOR lost a 17.0 fF detour of
  round 1's route (3.0 fF after the reroute; the inverter's slew went
  from 102.5 to 20.1 ps). All seven misses after round 1 and all three
  after round 2 were SRAM write data. The repair now sees 20 ps more hold
  uncertainty at the 18 SRAM clock pins (35 ps margin there; the
  endpoints are counted without it), and keeps 15 ps of setup for the
  reroute. Tried on r21's round-1 database up to the repair: every SRAM
  write-data endpoint at 35.2 ps or more, worst setup 35.7 ps (49.1 ps
  before), 595 hold buffers.
- **Output arcs of the models (flow/views/liberty.tcl).**
  ``write_timing_model`` gives a clocked output the table of its output
  buffer alone and leaves out the wire to the pin. Each clocked output
  arc is now timed on the flat block at every load of its table (delay
  from the clock pin's edge and slew at the pin, no derate), with the
  loads shifted by the pin's capacitance, which a top adds. On r21's
  database the views check then passes at every corner (outputs within
  0.70, 0.42 and 0.20 ps at SS, TT and FF); the r21 models were up to
  35.7 ps early. The check's output rule is now 2 ps either way, and
  ``make views-check-fails`` also rejects a clock-to-output made 5 ps
  later.
- **make signoff** runs the own scripts, views and views check beside
  the sign-off run, each into its own log (15.5 minutes for all of them
  on r21's database, against about an hour one after another).

Stages
------

Times on 8 threads, beside other work of the session on the same machine.

.. code-block:: text

   synthesis to 3_dpl   23:57 to 00:10    4_cts 00:20    5_grt 00:40    5_drt 01:28
   6_eco   01:28 to 02:38 (70 minutes)
           [stage] before the ECO: 0 setup and 6 hold endpoints miss
           [stage] 786 loads share a tie cell
           [stage] 343 pins over their slew or capacitance limit
           [stage] clock buffer clkbuf_leaf_1_g_bank[2].u_bank/gclk (BUFx8, 62.0 ps at its sinks) takes BUFx12
           [stage] 2233 cells new, resized or moved
           [stage] detailed routing left 0 markers
           [stage] after the ECO: 1 setup and 0 hold endpoints miss
           core_clk setup WNS -3.7 ps (bank 1's read data through five hold buffers into its SRAM's wdata_in[55])
   6_eco2  02:38 to 03:45 (67 minutes)
           [stage] 8 pins over their slew or capacitance limit
           setup repair: WNS -33.7 ps with its 10 ps margin, to +11.1 ps by 6 cells to SLVT
           [stage] 1030 cells new, resized or moved (133 hold buffers)
           [stage] detailed routing left 0 markers
           [stage] after the ECO: 0 setup and 0 hold endpoints miss
           [stage] test inputs settle at SS after 1034.4 ps at u_quad_a/g_lane[1].u_cap/rise_q[25]$_DFF_P_/SE
   6_final 03:49  core_clk setup WNS +9.8 ps (SS), hold WNS +13.5 ps (FF); rxclk_a +166.7 / +14.0;
                  rxclk_b +145.0 / +13.8; ring_clk +4328.8 / +14.9
                  cells 88,599, area 12,595 um2, SLVT 19.8%, utilization 57.9%
                  (the flow's own 1 ns bound on the test inputs: -89.4 ps at 912 pins; no sign-off mode times it)

Compared with r21, the SRAM margin cost the first round 664 more changed
cells, and its reroute left one setup miss of 3.7 ps on a path that the
hold repair had filled with five HB4xp67 cells; the second round's setup
repair closed it by threshold swaps, and neither round's reroute left a
hold miss.

Sign-off
--------

The recorded run, inside ``make signoff SIGNOFF_FLAGS=--record`` (8
cores, 45 minutes, the own checks and views beside it):

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, crossings, coverage, bench (17 of 17),
         lvs, parasitics, corners, macros, power, ir, gatesim (22 of 22), routing, drc, mutants,
         rtl, exceptions, clocks (28 of 28), constrained, sdc, goals
   FAIL  electrical   9 of 13 items passed
         fail slew/func/TT: 8 pins over; worst u_quad_a/g_lane[0].u_cap/word[122]$_DFF_P_/SE 0.3219 ns (at most 0.32)
         fail slew/func/FF: 24 pins over; worst u_quad_a/g_lane[0].u_cap/word[122]$_DFF_P_/SE 0.3416 ns (at most 0.32)
         fail slew/shift/TT, slew/shift/FF: the same pins
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row fea:slack: remove the row
   N/A   lock, frozen, antenna, rebuilt, levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
         drc: the deck ran on 68 of the die's 336 windows; 75905 markers lie in 15 rules that
              stock blocks break too, and are not judged
   figures: bench_codewords_tallied_pct=100 bench_trigger_latency_ns=14.514 synth_cells=72031
            die_area_um2=31057 core_area_um2=29541 cell_area_um2=12595 wire_length_um=6.2234e+05
            power_mw=88.236 period_ns=1 setup_slack_ns=0.009837 hold_slack_ns=0.013481
            timed_endpoints=59166 exceptions=28 excepted_endpoints=1980 max_delays_ns=1
   SIGNOFF FAIL fea (not signed off): 25 passed; failed: slack, electrical; not applicable: lock,
            frozen, antenna, rebuilt, levels, faults, record

Every setup and hold check met in both modes at SS, TT and FF, so
``signoff/pending`` lost its slack row and took an electrical row, and
``signoff run signoff/fea.toml --only slack,electrical`` on the same
database gave:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed      (the pins above, under the pending row)
   PASS  slack        36 of 36 items passed
   figures: period_ns=1 setup_slack_ns=0.009837 hold_slack_ns=0.013481

The slew miss is one net: ``wire16804`` (BUFx24) drives 59 loads of quad
A's lane 0 scan enable (capture words, PRBS history and errors, and four
buffers), 76 fF of pins and wire at SS and 92 fF at FF; its slew is
0.314 ns at SS and grows towards FF, where the pins are larger. Round 2
found 8 pins over a limit before its repair and repaired slew with a 25%
margin at SS and FF on round 1's wires; the net's slew passed the limit
on round 2's own reroute.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release RUN=r23`` at ``eb66418`` on the
same database (8 cores, 04:35 to 05:22, every stage found up to date):

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, bench (17 of 17), crossings, coverage,
         lvs, parasitics, slack (36 of 36), corners, macros, power, ir, gatesim (22 of 22), routing,
         drc, mutants, rtl, exceptions, clocks (28 of 28), constrained, sdc, goals
   FAIL  electrical   9 of 13 items passed      (the pins above; open items fail under --release)
   PASS  record       17 of 17 items passed
   N/A   lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fea (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults

Its own checks, views and views check beside it passed again, each with
the figures below. Sign-off's ir check gave VDD 5.00 mV (0.71%) and VSS
4.24 mV (0.61%) of 0.7 V at 88.2 mW (TT, workload activity).

Project's own scripts on the final database
-------------------------------------------

Beside the sign-off run, in ``make signoff``:

.. code-block:: text

   floorplan check: all rules passed (floorplan and placed stages)
   SCAN SHIFT PASS: 24 chains (735 bits through each, 181 s)
   CLOCK REPORT PASS
   SS  core_clk  5708 flops 18 SRAM  274.5 to 329.2 ps, skew 54.7   SRAM pins 279.5 to 328.3
   FF  core_clk                      161.5 to 204.7 ps, skew 43.2   SRAM pins 166.0 to 189.2
   SS  rxclk_a / rxclk_b             skew 28.2 / 36.4, capture insertion 197.8 / 196.1 (bound 257)
   TT  clock-pin slew                worst 51.7 (core_clk), 49.5, 51.7, 42.0 ps (limit 60)
   CAPTURE SKEW PASS                 per lane 24.3 to 31.1 ps at SS, 16.3 to 20.4 ps at FF (limit 50)
   LAYOUT REPORT PASS                88,599 cells, SLVT 19.8%, utilization 57.9%, die 31,057 um2
   make ir IR_STAGE=6_final          VDD 5.13 mV (0.73%), VSS 7.23 mV (1.03%) at 113.0 mW (the flow's own activity)

The views step of that ``make signoff`` stopped at the capture table:
its default run name, ``make signoff``, was passed unquoted, so the rule
ran the ``signoff`` command with the table's settings as arguments
(fixed in ``22bab46``). ``make views views-check RUN=r23`` then ran by
hand on the same database:

.. code-block:: text

   views check (layout): every rule passed      (2,895 signal pins; M8 and M9 supply pins; obstructions M1 to M7)
   pass: SS model agrees with the flat block (2314 input and 1163 output port edges; setup and hold
         within 1.0 ps, largest 0.00 ps; clock-to-output within 2.0 ps, largest 0.71 ps)
   pass: TT model agrees ... largest 0.49 ps
   pass: FF model agrees ... largest 0.20 ps
   note: SS output hold in the model is later than in the flat block by up to 25.7 ps, since the
         model holds the late clock-to-output alone (TT 18.4 ps, FF 14.0 ps)

``make views-check-fails`` on these views rejected all three bad inputs:
the LEF with ``tx_in_data[512]`` moved 0.5 um, the SS model with one
setup arc of ``rxa_data[100]`` 20 ps longer, and the FF model with the
rising clock-to-output of ``tx_out_data[858]`` 5 ps later at every load
(``largest 4.99 ps``). A first try was stopped at its third case, which
shares its work files with the views check of the release run that had
just started beside it, and was run again once that check had ended.

The models' output slew at ``tx_out_data``: up to 447.6 ps at SS and
376.5 ps at FF into 10 fF (``tx_out_data[858]``), 335.2 ps at SS into
the table's smallest load. Sign-off holds 0.32 ns at cell pins and sets
no limit at ports; the rank's BUFx2 output buffers drive up to 153 um to
these pins.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r19 (r14 database)
     - r21
     - r23
   * - Func setup, SS
     - -12.4 ps (rank)
     - -18.7 ps, 2 endpoints (rank)
     - +45.2 ps
     - +9.8 ps
   * - Hold, func and shift, FF
     - -1.5 ps (SRAM write data)
     - -14.6 ps, 2 endpoints (SRAM write data)
     - -7.3 ps, 3 endpoints (SRAM write data)
     - +13.5 ps
   * - Slew over 0.32 ns
     - up to 0.364 ns, 5 to 32 pins
     - 0.357 ns, 5 to 13 pins
     - none
     - 0.3416 ns at FF, 24 pins of one scan-enable net
   * - core_clk insertion and skew, SS
     - 369.8 ps insertion
     - 370.6 ps, 118.3 ps
     - 328.4 ps, 54.0 ps
     - 329.2 ps, 54.7 ps
   * - Per-lane capture skew, SS
     - 86 to 101 ps on A0 to A3 (r08 layout)
     - 40.0 to 45.4 ps
     - 24.6 to 33.0 ps
     - 24.3 to 31.1 ps
   * - Models against the flat block, outputs
     - not built
     - within 17.4 ps early (r14)
     - up to 35.7 ps early (check failed)
     - within 0.71 ps
   * - Cells routed
     - 
     - 
     - 87,934
     - 88,599

What is left
------------

- The slew on quad A's lane 0 scan-enable net. The ECO's slew repair
  judges SS and FF before its reroute; the next step is to split or
  rebuffer nets within a margin of the limit at TT and FF as well, or to
  repair slew once more on the rerouted wires of the last round with an
  incremental route of those nets alone.
- The ``tx_out_data`` pin slew (up to 447.6 ps at SS into 10 fF): larger
  output buffers for the rank, or buffers nearer the south pins where the
  banks leave room.
- The hold repair added five HB4xp67 cells to one bank read-modify-write
  path, which cost round 1 a 3.7 ps setup miss; round 2 closed it with
  threshold swaps, and the final setup slack is 9.8 ps.
