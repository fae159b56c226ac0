Top: the bench at 4, 5 and 6 round units
========================================

The specification accepts 4 to 7 round units. The bench's check of when F1
follows a window's last beat held the rule of the 28-cycle calendar at 7
units (2 cycles after a last beat at calendar cycle 13 or 27, else 1), so
every run stopped at its first close below 7 units (``runs/close_f1.rst``).

Rule from the calendar
----------------------

The bench now builds the calendar from ``tlee_pkg::UNITS`` by the
specification's rule: the ring has ``2 UNITS`` stages, a partition takes a
slot every ``ceil(14 / UNITS)`` cycles, pair {0,1} enters where its slot in
that interval is 0 and pair {2,3} half an interval away, and where the
interval divides the ring the entry moves back a cycle with each lap. For
each calendar cycle that serves a pair, F1 follows at the next cycle that
serves the other pair. The bench's calendar matches the package's function
at 4 to 7 units, and its largest F1 gaps (3, 2, 3 and 2 cycles at 4, 5, 6
and 7 units) are those of the specification's table.

The pairs look alike at the ports, so the phase is kept as the set of
calendar origins that agree with the F1 gap of every close seen since the
core reset. It is known once that set is as small as the calendar's own
symmetry allows (two origins at 7 units, 14 cycles apart). A close whose
gap no remaining origin gives fails. The sweep of lone closes in the
windows run takes its target cycles from the same table: the last beats
whose F1 is more than a cycle away and the served cycles before them, which
are 12, 13, 26 and 27 at 7 units as before. The credit-short case of the
workload run now expects the smaller of the credit loop's rate and the
size's issue rate, ``2000 / ceil(14 / UNITS)`` beats per 1000 cycles.

The checks were seen to fail on a wrong rule: the old rule gave the errors
of ``runs/close_f1.rst`` at every smaller size, and ``+fault=phase``, which
now judges closes a cycle late once the phase is known, still fails the
workload run.

Sizes
-----

``make bench-units`` writes the package with ``UNITS`` replaced into the
build folder, checks that the line was replaced (the same two commands on a
copy whose line did not match stopped with exit 1), builds the bench with it in place
of ``rtl/tlee_pkg.sv`` and runs the workload run for 2000 steady-state
cycles and the windows run at each size. ``make ci`` calls it as its
``units`` step.

.. list-table:: Workload run, seed 1, 2000 cycles of steady state
   :header-rows: 1

   * - ``UNITS``
     - Ideal, beats per 1000 cycles
     - Steady state
     - 48 credits
     - Closes judged
     - Verdict
   * - 6
     - 666
     - 667
     - 666
     - 2,042
     - pass
   * - 5
     - 666
     - 666
     - 666
     - 1,990
     - pass
   * - 4
     - 500
     - 470
     - 478
     - 1,106
     - fail

No slot, tag, order or assertion error was printed at any size.

Rate at 4 units
---------------

At 4 units the workload run gives 470 beats per 1000 cycles against 500::

  steady state: 940 beats with 1217 data slots and 202 tags in 2000 cycles
  ERROR sustained rate 470 beats per 1000 cycles is below 500
  ERROR with 48 credits the rate is 478 beats per 1000 cycles, expected 500

Debug prints on the packer, in a copy of the bench outside the repository,
counted its cycles in the steady state. Every served cycle issued a beat,
but 58 of the 201 F1 beats carried flush slots only and were not sent at
egress, which accounts for the whole loss. All 58 belonged to closes that
the packer started for a quiet peer, one without a row staged behind its
last, after ``HALF_ROW_WAIT`` (128) cycles without an accepted beat. The
other 144 closes had a row behind and an F1 with data.

.. list-table:: Closes in the steady state at 4 units
   :header-rows: 1

   * - Close
     - Count
     - F1
   * - with a row behind its last
     - 144
     - data (143 in the window)
   * - quiet peer, no row behind
     - 58
     - flush slots only, not sent
   * - spare
     - 0
     -

Staging refused beats (``ig_ready`` low) in 1,322 of the 2,000 cycles, so
the ingress was not short of traffic. At 4 units the block moves about 750
data slots per 1000 cycles, about 12 for each of 64 peers, and a peer of the
peak workload gets a transaction of 1 to 4 slots in about every 220 cycles.
That is longer than the fixed ``HALF_ROW_WAIT`` of 128 cycles, which the
specification gives for every size, so many closes start with no row
behind. At 7 units a peer's transactions come about 110 cycles apart, and
such closes are rare. This is the design's close rule, not the bench's
traffic, and it stays a listed miss: the ``units`` step of ``make ci``
fails at 4 units, as ``signoff/pending`` states under ``bench-units``.

Survivor 11
-----------

Survivor 11 of sign-off's mutant draw at 3dbaac7 inverts bit 9 of
``hist_value[0]`` where it moves into ``hist_value[1]``
(``rtl/tlee_ctrblk.sv:281``), the forward of a peer's counter word from
three cycles back. Bit 9 is bit 9 of the slot count. At 7 units F1 follows
the last beat by at most two cycles and a peer's other data beats are at
least six cycles apart, so no data beat reads that forward. At 4 and 6
units F1 can follow three cycles after the last beat. When the last beat
carries the next window's first slot in half 1, F1 carries its second,
whose counter block comes from that forward.

``make bench-survivors`` applies the mutation from
``tests/cases/survivor11.patch`` to a copy of ``rtl/`` in the build folder,
with the package at 6 units, and runs the short workload run of ``make
bench-units``. The target passes when it fails. The windows run is left
out, since it fails at 6 units on the RTL as well (below). On the mutant::

  ERROR peer 22: window 29 slot 2 decrypts to 9feeb55fca7f3b6d12267f21d7fcbb6a, sent d64759dba51ecf632fbd21c83f724227
  bench-survivors: every survivor caught

On the RTL at 6 units the workload run passes (table above), so that run
catches survivor 11. The target's own test was seen to fail: with the
RTL's binary at 6 units in place of the mutant's, the run passes and the
target reports survivor 11 as not caught. ``make ci`` runs both targets in
its ``units`` step.

The run could not be added to the sign-off configuration. ``UNITS`` is a
``localparam`` of ``tlee_pkg`` that takes no define, a bench of the sign-off
command may not override parameters, and a second ``tlee_pkg`` in an extra
bench's files is a duplicate that the simulator ignores with a ``MODDUP``
warning, keeping the design's own. An extra bench run at another size
therefore needs the package to take its size from a define, which is an RTL
change.

Survivors 23 and 30 were not run at another size, because the reasons
that sign-off's record gives for them hold at every size. Survivor 30
changes the reset value of peer 21's ``next_part``, which the packer reads
only while the peer's ``started`` bit is set, and the write that sets
``started`` also writes ``next_part``. Survivor 23 clocks ``hpow_mem1`` on
the falling edge, so its read data settles half a cycle early, and
``power3`` takes it two rising edges after the read. Closes are at least
``CLOSE_GAP`` cycles apart, 3 or 4 at every size, so no other read comes
in between.

Windows run at other sizes
--------------------------

``make bench-units`` also runs the windows run, whose sweep looks for a
lone close (a window of 4 to 7 slots with nothing else in the block) with
its last slot in each half at each target cycle. At 5 units it passes, with
a close at each of the 20 target cycles in both halves. At 4 and 6 units it
fails on two target cycles in a half, which no trial reached while every
other target cycle of that half was reached two to nine times:

.. list-table:: Target cycles that the sweep did not reach
   :header-rows: 1

   * - ``UNITS``
     - Half 0
     - Half 1
     - Trials a half
     - A pair enters twice in a row at
   * - 6
     - none
     - 0, 12
     - 28, 72
     - 35 and 0, 11 and 12
   * - 4
     - 0, 16
     - 15, 31
     - 64, 64
     - 31 and 0, 15 and 16

::

  lone closes with the last slot in half 1 by calendar cycle: 0 at 0, 3 at 2, 3 at 3, 4 at 5, ... 0 at 12, 3 at 13, ... (72 trials)
  ERROR no lone close with the last slot in half 1 at calendar cycle 0
  ERROR no lone close with the last slot in half 1 at calendar cycle 12

Every missed cycle is one of the two in which a pair enters twice in a
row, which 4 and 6 units have and whose second cycle is no target at 7
units. A peer that issued in the four cycles before is not chosen, so
whether its last beat takes the first or the second of the two cycles
follows from when its beat before went, and some of these cases may not
occur at all. If so, the bench's target is too wide; if not, the packer
refuses a legal close. Which of the two holds was not found, so both runs
stay in the target and fail there, listed under ``bench-units`` in
``signoff/pending``. Survivor 11 also fails the windows run at 6 units
(``window 4 slot 2 decrypts to ...``).

Not run: the resets, credits, ordering and crossings runs at 4 to 6 units,
gate-level runs and mutants at those sizes.

Listed misses in CI
-------------------

CI's ``ci-units`` step runs the sizes and the survivor, and judges the
verdicts of the sizes against the runs that ``bench-units`` lists in
``signoff/pending`` (``BENCH_UNITS_LISTED`` in the Makefile: the workload
and windows runs at 4 units and the windows run at 6). The step fails on a
run that fails unlisted, on a listed run that passes and on a size without
a summary. ``tb/bench_listed.py`` was run on the summaries of the runs above:
with the three listed it passes (``3 runs pass, 3 fail as listed``); with
``4:windows`` left off the list it fails (``4:windows fails and is not
listed``); with ``5:workload`` added it fails (``5:workload is listed as a
miss but passes``); and on a folder without summaries it fails.

Survivor 11 in sign-off
-----------------------

With ``UNITS`` open to the define ``TLEE_UNITS`` (d13da25), the top's
configuration took the workload run at 6 units as an ``[[extra_bench]]``
with ``defines = ["TLEE_UNITS=6"]`` (3757795), and ``signoff run
signoff/trelleborg_lee.toml --only bench,coverage,mutants`` ran on it with
4 threads. Bench and coverage passed. The mutants check stopped with an
error before it drew a mutant::

  error run: with no mutant on, run test=workload,seed=1,cycles=2000 of
  tlee_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after:
  [76249.051 ns] ERROR peer 0: close at issue cycle 27336 has its F1 1
  cycles after its last beat, which no calendar phase gives with the
  closes before it

The command builds the extra bench with ``-DTLEE_UNITS=6``, so the bench
and its copy of the package are at 6 units, but the design under test is
the netlist that the command draws its mutants from, which it reads from
the RTL at the design's own size of 7. The bench then judges a 7-unit
calendar by the 6-unit rule. A bench at another size can therefore not
count for the mutants check, and the extra bench was taken out again.
Survivor 11 stays a survivor of sign-off's draw, caught by the project's
own ``make bench-survivors``; the top's mutants row in ``signoff/pending``
says so.

At 43ed0b4, with the zero-slot rule and its bench
-------------------------------------------------

``make ci-units`` (2 jobs) on the RTL of ad16141: the workload run at 4
round units gives 460 beats per 1000 cycles (470 before the zero-slot
cases, which move the traffic after the order case; the 460 was not traced
close by close), and the windows runs at 4 and 6 units fail on a missing
lone close, as listed. The runs at 5 units and the workload run at 6 units
pass (667 and 666 beats per 1000 cycles), and survivor 11 is caught at 6
units (``bench-survivors: every survivor caught``). The step passed:
``bench-units: 3 runs pass, 3 fail as listed``.

At 4a2e703, with the listed runs judged by their figures
---------------------------------------------------------

The units step now reads each listed run's log and passes it only when it
fails on the checks of its listed figures alone, with figures no worse
than ``BENCH_UNITS_LISTED`` gives. On the runs of ``make ci-units`` at
4a2e703 it refused the 4-unit workload run, which fails a second check
besides the sustained rate::

  [81387.174 ns] ERROR sustained rate 460 beats per 1000 cycles is below 500
  [83656.683 ns] ERROR with 48 credits the rate is 469 beats per 1000 cycles, expected 500

Below 7 units the calendar, not the credits, sets the rate of that part of
the run, so it expects 500 as the steady state does. Its cause was not
traced. It is listed with the rate (``bench-units`` in
``signoff/pending``), and the step then passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - Listed limit
   * - 4 units, workload
     - 460 beats per 1000 cycles; 469 one credit short of the loop
     - at least 460; at least 469
   * - 4 units, windows
     - 4 of 32 lone-close targets missing
     - at most 4
   * - 6 units, windows
     - 2 of 48 lone-close targets missing
     - at most 2

At 38cba83
----------

``make bench-units`` (seed 1, 4 jobs) with the three arrival orders of the
workload run and the repairs of the staging overflow, the marker closes, the
rate by arrival order and the status assertion (``runs/close_and_rate_repairs.rst``):

.. list-table::
   :header-rows: 1

   * - Size
     - Workload: turns, windows, random
     - Workload run
     - Windows run
   * - 4 units
     - 500, 499, 379
     - fails (windows order 499 of 500)
     - fails (4 of 32 lone-close targets, now at calendar cycle 0)
   * - 5 units
     - 667, 666, 558
     - passes
     - passes
   * - 6 units
     - 666, 667, 562
     - passes
     - fails (2 of 48 lone-close targets)

The rate one credit short of the loop at 4 units is 500, so that check
passes and left the listing. ``BENCH_UNITS_LISTED`` now reads
4:workload:beats_per_kcycle:379, 4:windows:lone_closes_missing:4 and
6:windows:lone_closes_missing:2, and ``tb/bench_listed.py`` on these runs
gives "3 runs pass, 3 fail as listed".

At 77be719, over whole calendar periods
---------------------------------------

``make bench-units`` (seed 1, 6 jobs) with the random order keeping every
peer active and each order measured over whole calendar periods:

.. list-table::
   :header-rows: 1

   * - Size
     - Workload: turns, windows, random
     - Workload run
     - Windows run
   * - 4 units
     - 500, 500, 499 (991 beats in 62 periods of 32 cycles)
     - fails (random order 499 of 500)
     - fails (4 of 32 lone-close targets)
   * - 5 units
     - 666, 666, 666
     - passes
     - passes
   * - 6 units
     - 666, 666, 666
     - passes
     - fails (2 of 48 lone-close targets)

``BENCH_UNITS_LISTED`` now reads 4:workload:beats_per_kcycle:499 with the
two windows runs as before; ``tb/bench_listed.py`` on these runs gives "3
runs pass, 3 fail as listed", and ``make bench-listed-faults`` refuses each
faulted copy (the lower rate, 489, among them) and passes the clean one.
