.. ----------------------------------------------------------------
.. bench_1.rst
.. Testbench run time
.. ----------------------------------------------------------------

=======================
bench_1: Bench Run Time
=======================

The ten bench runs took 51 to 73 s in all, over the sign-off command's aim
of 40 s, which slows gate-level simulation and mutants. A profile of the
workload run (perf on the sign-off command's own build) put 77% of the
time in the simulator's event scheduling for waits, and under a quarter in
the design and the reference model.

The APB and tick tasks waited on a condition that names the task's own
ticket. The simulator copies a task into each call site, so each copy got
a trigger of its own (413 from the APB task, 23 from the tick task, 446 in
all), and every trigger was evaluated at every time step. Both tasks now
wait on each change of the shared completion counter and test the ticket
after it, which leaves 12 triggers. The caller resumes in the same time
step as before, so stimulus and checks are unchanged, and every run's log
matches the earlier one line for line except the simulator's own time
lines.

The table gives the wall time of each run from the bench logs of
``signoff run signoff/chicory.toml --only bench -j 4``, before (signoff_eco_4)
and after the change.

===========  ==========  =========
Run          Before (s)  After (s)
===========  ==========  =========
workload     6.07        1.27
virus        5.33        1.57
mbist        5.20        1.29
resets       6.04        1.12
forwarding   2.42        0.51
credits      7.23        1.53
records      7.14        1.20
ticks        6.84        1.44
tolerance    6.34        1.74
edges        5.91        0.94
Total        58.5        12.6
===========  ==========  =========

The bench figures are unchanged (4 drops a cycle, 128-cycle slot, 7-cycle
tick, virus window 366,264 to 483,864 ns). ``--only coverage`` gave 99.4%
of lines and 98.9% of branches as before, and ``--only mutants`` caught 28
of 30 and 20 of 20 with the same two survivors. Mutants 12 and 14, which
hung before, are now caught by the bench's own watchdog. ``--only gatesim``
passed 20 of 20 runs (186 s on the synthesis netlist against 375 s). The
change was run under Verilator only.
