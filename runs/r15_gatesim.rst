r15: gate-level simulation with static pin drivers
==================================================

The testbench was restructured so that only static processes drive the
block's inputs. The function checks were then run again on the RTL, and
gatesim, power and ir on the padded tree of r14 (``build/flow_cap``).
Every one of them passed.

Cause
-----

In r13 every gate-level run failed at the first ring write, on both
netlists and from every start. The test classes drove ``ring_in`` and
the four reset pins through the virtual interface. In the gatesim build
(Verilator 5.046), the netlist gates fed only by ``ring_in`` were
computed in the settle region at time 0 and never again. One of them is
``u_ring._1105_``, the NOR2 of ``ring_in[7:6]`` that detects a header, so
no request was ever taken. The RTL registers ``ring_in`` directly, which
is why the same bench passed on the RTL.

Change
------

The classes now write only testbench variables, and static processes
apply them to the pins at the falling edges, as before:

* ``core_rst_n``, ``ring_rst_n`` and ``ring_in`` are driven by two
  ``always @(negedge ...)`` blocks in ``fea_tb_pins``. A class asks for a
  reset level, or queues the eleven bytes of a frame.
* ``rxa_rst_n`` and ``rxb_rst_n`` are driven by ``rx_quad`` in the bench
  module at the falling edge of its quad clock.
* The classes no longer wait on any clock edge. The static processes
  count rising and falling edges per domain, and the classes wait on
  these counters.

Each reset pin and each ring byte changes at the same falling edge as
before. On the RTL all ten runs print the same lines as in r13, figures
included. One draw order needed care. The length of the core reset in
``test=reset_together`` is drawn before its falling edge, because the
feedthrough's draws at that edge now come before a waiting class resumes.

After the change the ``ring_in``-only nodes are computed in the active
region as well as at settle. The active trigger vector of the gatesim
build still spans four 64-bit words, so the trigger count alone was not
the cause.

Runs
----

.. code-block:: text

   signoff run signoff/fea.toml --only lock,design,bench -j 4 --out build/signoff/gs_bench
   PASS  bench        16 of 16 items passed, 95 s
   signoff run signoff/fea.toml --only coverage -j 4 --out build/signoff/gs_coverage
   PASS  coverage     3 of 3 items passed, 123 s
   signoff run signoff/fea.toml --only mutants -j 4 --out build/signoff/gs_mutants
   PASS  mutants      2 of 2 items passed, 496 s
   signoff run signoff/fea.toml -D build=build/flow_cap --only gatesim -j 4 --out build/signoff/gs_gatesim
   PASS  gatesim      20 of 20 items passed, 675 s
   signoff run signoff/fea.toml -D build=build/flow_cap --only power -j 4 --out build/signoff/gs_power
   PASS  power        6 of 6 items passed, 503 s
   signoff run signoff/fea.toml -D build=build/flow_cap --only ir -j 4 --out build/signoff/gs_ir
   PASS  ir           2 of 2 items passed, 990 s
           drop/VDD pass 0.50386 % (at most 2), 3.53 mV at output2459 (130.005, 2.43)
           drop/VSS pass 0.64386 % (at most 2), 4.51 mV at clkbuf_leaf_1_net1_regs (77.706, 37.8)

Gatesim ran each of the ten runs on the synthesized netlist and on the
final netlist of ``build/flow_cap``, from three random starts and from
all ones (80 runs). Each of the 80 logs prints the same lines and figures
as the RTL run of the same test.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (bench before the change)
     - r15
   * - Bench runs on the RTL
     - 10 of 10 pass, 10.7 s
     - 10 of 10 pass, 10.7 s
   * - Codewords tallied, trigger latency
     - 100%, 14.514 ns
     - 100%, 14.514 ns
   * - Coverage, lines
     - 99.7% (672 of 674)
     - 99.7% (672 of 674)
   * - Coverage, branches
     - 99.7% (325 of 326)
     - 99.7% (325 of 326)
   * - Mutants caught, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Mutants caught, control logic
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
   * - Surviving mutants
     - 17, 31, 104
     - 17, 31, 104
   * - Gate-level simulation
     - fails, every run on both netlists
     - passes, 80 of 80 runs
   * - Power, TT, workload of ``test=workload``
     - not measured (the workload failed)
     - 86.78 mW, of which 70.09 mW in the SRAMs
   * - Static IR drop, VDD and VSS
     - not measured
     - 0.50% (3.53 mV) and 0.64% (4.51 mV)

The uncovered lines are the same two in ``ring_node`` (lines 247 and
248). The mutant draw and every verdict are as in r13.

What was not checked
--------------------

The r13 figures for gatesim, power and ir come from the r12 database in
``build/flow``. The r15 figures come from the padded tree in
``build/flow_cap``, whose synthesized netlist is the same file. Power
counts no glitches, since the activity comes from a simulation without
cell delays, and the SRAM figures rest on their Liberty views. No other
sign-off check was run for this record.
