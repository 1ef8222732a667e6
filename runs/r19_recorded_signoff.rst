r19: whole recorded sign-off of the r14 database
================================================

``signoff run signoff/fea.toml -D build=build/flow_cap -j 6 --record``
on the padded tree of r14, with the testbench of run r16 (static pin
drivers, eleven tests). The database was made by the scripts of commit
``a697a82`` with one ECO round, so it is not what ``make`` builds today.
It is the best routed database until a run of the current flow reaches
sign-off, and this is the run that wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1995 s
   PASS  power        6 of 6 items passed, 798 s
   PASS  ir           2 of 2 items passed, 1130 s
   OPEN  electrical   9 of 13 items passed, 661 s
         fail slew/func/SS: 5 pins over; worst input1644/A 0.3571 ns (at most 0.32), hold16011/Y 0.3539 ns
         fail slew/func/FF: 13 pins over; worst clone3496/A 0.3345 ns (at most 0.32), clone3471/A 0.3338 ns
   OPEN  slack        33 of 36 items passed, 666 s
         fail setup/func/SS: -0.018728 ns, tx_in_data[967] to u_ft/out_data[967]$_DFF_P_/D; 2 of 28396 endpoints miss
         fail hold/func/FF: -0.014551 ns, g_bank[5].u_bank/rd_data[55]$_DFF_P_/QN to g_bank[5].u_bank/u_ram/u_mem/wdata_in[55]; 2 of 28332 endpoints miss
         fail hold/shift/FF: -0.014551 ns, the same path; 31 of 28356 endpoints miss
   PASS  clocks       28 of 28 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row fea:record: remove the row
   SIGNOFF FAIL fea (not signed off): 26 passed; failed: record; open: slack, electrical

Gate-level simulation now runs every test on both netlists from the
three random starts and from all ones (22 items), and power (86.8 mW at
TT) and static IR drop (0.50% on VDD, 0.64% on VSS) come from the
workload's activity. Every failure left is one that r17 and r18 traced
to the unheld feedthrough band (the rank's setup, the slew at its hold
cell and input buffer) or to SRAM clock buffers added after routing (the
hold at bank 5's write data). The record check failed only because
``fea:record`` was still listed as pending, and that row is now gone.

The project's own scripts on the same database: layout report PASS
(88,967 cells, SLVT 19.6%, utilization 57.7%), capture skew PASS, clock
report FAIL (core_clk insertion 370.6 ps and skew 118.3 ps at SS, at the
SRAM clock pins).
