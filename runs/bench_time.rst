Top: time of the six bench runs
===============================

The six runs of the top's testbench took 41 s together in the last whole
sign-off run, against the sign-off command's bound of 40 s. This record
finds where the time goes and takes out core cycles that checked nothing.

Profile
-------

A profile of the workload run (``perf record``, seed 1, the bench at
8b56e72) put nearly all of the time in the design's own evaluation: the four
partitions' and the round units' sequential logic lead, and the bench's
reference model (``multiply`` and ``encrypt``) takes about 1%. The time of a
run therefore follows its core cycles. Elaboration is not part of the runs,
since the sign-off command builds the bench once for all of them.

The workload run printed its steps as they came, which gave the time of
each:

.. list-table:: Workload run at 8b56e72, seed 1, 20.5 s
   :header-rows: 1

   * - Step
     - Core cycles
     - Seconds
   * - power-up and keys of 63 peers
     - 54,900
     - 11.3
   * - order case, key load of peer 63 under traffic, warm-up
     - 5,900
     - 1.5
   * - steady state
     - 10,000
     - 3.4
   * - credit-short, random, re-key and disable cases
     - 14,700
     - 4.3

Every key command waits for ``STATUS.busy`` to clear, and the fabric copies
the status about every 16 ``hclk`` cycles, so a command takes about 48 core
cycles while nothing else runs. Those cycles check nothing but the command
itself.

Change
------

While the workload, windows, credits and ordering runs load their keys
before any traffic, the core clock now runs at a quarter of its rate. A
command then takes about 24 core cycles, and the load about twice as long in
time. The clocks are asynchronous, so the fabric side and both crossings see
just another phase relation. The runs still apply ``+period_ns`` for all of
their traffic, and the resets and crossings runs, whose cases depend on the
core clock's period, are unchanged.

Results
-------

Each run alone, one after the other, on the same loaded machine (one run at
a time, with a build of four threads beside them):

.. list-table:: Run time and core cycles, seed 1 (ordering and crossings at seed 2)
   :header-rows: 1

   * - Run
     - Before, s
     - After, s
     - Before, cycles
     - After, cycles
   * - workload
     - 19.5
     - 10.8
     - 85,476
     - 57,524
   * - windows
     - 3.9
     - 2.7
     - 19,162
     - 15,578
   * - credits
     - 4.2
     - 2.4
     - 17,196
     - 13,612
   * - resets
     - 4.7
     - 5.0
     - 24,078
     - 24,078
   * - ordering
     - 2.1
     - 1.6
     - 10,760
     - 8,983
   * - crossings
     - 3.1
     - 2.5
     - 18,895
     - 18,895
   * - sum
     - 37.5
     - 24.9
     - 175,567
     - 138,670

Every check of the runs is kept, and all six pass. The workload's steady
state, its figures and the power window are as before.

The sign-off command's bench check then ran on the new bench (``signoff run
-j 4 signoff/trelleborg_lee.toml --only bench --out build/signoff_bench``,
on the bench of 525bed0, beside other work)::

  PASS  bench        10 of 10 items passed, 136 s
  figures: bench_beats_per_kcycle=1000 bench_slot_interval=2 bench_steady_start_ns=80083 bench_steady_end_ns=87173

Its ``rtl_simulation_s``, the sum of the six runs' walltimes four at a
time, is 31.1 s, against 41.0 s in the whole run at 3dbaac7. The check of
the applied periods still reads 0.709 ns for ``clk`` and 1.428 ns for
``hclk``.

Not run: gate-level runs and mutants on the new bench, whose runs repeat
these and should shrink alike.
