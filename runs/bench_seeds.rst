Top: the bench at every seed
============================

The top's six sign-off runs were run at seeds 1 to 10, each as the sign-off
command runs it (built as it builds the bench, ``+period_ns=0.709`` last)::

  make bench-seeds BENCH_JOBS=3

The target replaces ``+seed=N`` in each run of the design description, runs
the 60 runs side by side and reads each verdict as the sign-off command
does: a clean exit, ``BENCH PASS`` as the bench's last line and no ``BENCH
FAIL`` or ``%Error``. It passes only when all 60 pass. A run that stopped
short of its last line was seen to fail there, since the six workload runs
that failed before the fix below all ended in ``BENCH FAIL``.

Order case of peers 60 and 61
-----------------------------

Before the fix, the workload run failed at seeds 2, 3, 6, 7, 9 and 10::

  ERROR bench: peers 60 and 61 did not end a cycle apart with the empty beat 257 cycles after peer 60's
  ERROR ingress round robin after a core reset: tags left in the order 61 60, expected 60 61

The case checks the ingress round robin after a core reset, which takes
the first asking peer above peer 0: peer 61's idle close must ask a cycle
after peer 60's, and a beat of peer 60 with no slot holds peer 60's close
back a cycle, so that both ask in one cycle and peer 60 goes first. The
bench added peer 60's plan after an AHB command, in mid-cycle, waited for one
rising edge and added peer 61's plan. The test process and the clock
process that drives ingress both wake at that edge, and the test process
went first, so the driver's first choice saw both plans. It picks among its
candidates at random, and the seed sets the random sequence, so peer 61
went first at six seeds of ten. Its close then asked alone a cycle earlier.

Both plans are now added at falling edges, one cycle apart. Peer 60's beat
is then offered alone at the next rising edge and peer 61's a cycle later,
whatever the order in which processes wake.

Rate at seed 8
--------------

Seed 8 gave 999 beats per 1000 cycles in the steady state, where the check
asks for 1000::

  steady state: 9999 beats with 15000 data slots and 2499 tags in 10000 cycles
  ERROR sustained rate 999 beats per 1000 cycles is below 1000

The lost cycle was found with debug prints on the packer in a copy of the
bench outside the repository, at 8b56e72. The bench's link model held two
credits for the design at the idle egress cycle, so neither the credits nor
the link lost it. The packer's cycles before it, at 7 units:

.. list-table:: Seed 8, packer issue around the lost beat
   :header-rows: 1

   * - Cycle
     - Pair
     - Issued
     - State
   * - 65,560
     - {2,3}
     - F1 of peer 17
     - one plain candidate on {2,3}, peers with rows for {0,1} 30 and for
       {2,3} 9
   * - 65,561
     - {0,1}
     - urgent tag of peer 12
     - 14 closes in the tag queue, 5 candidates on {0,1}
   * - 65,562
     - {2,3}
     - spare close of peer 29
     - no candidate with a credit, the next ready tag held by the tag gap
   * - 65,563
     - {0,1}
     - F1 of peer 29, flush slots only
     - 5 candidates on {0,1}
   * - 65,607
     - egress
     - no beat
     - 2 credits held

Staging favoured pair {0,1} three to one. The urgent tag took a cycle of
that pair, and the short pair's next cycle then had no data beat, and its
ready tag was held out by the two-cycle tag gap. The packer filled that
cycle with a spare close, whose F1 carried no data and was not sent, so the
loss moved to the next cycle of the well-supplied pair. The urgent tag's
one-time deferral did not apply, because pair {2,3} had had a candidate in
its cycle before. This is the design's issue rule and the workload is the
peak workload that the requirements name, so the bench was not changed for
it. ``runs/close_f1.rst`` found the same sequence at seeds 5 and 6 of its
RTL. The lost beat comes and goes with the traffic, which the bench's
changes move by a cycle here and there: with the order fix it fell at
seeds 2 and 8, and with every change of this branch at seeds 4 and 9. The
miss is listed in ``signoff/pending`` under ``bench-seeds``.

Results
-------

.. list-table:: Runs passed of 60
   :header-rows: 1

   * - Bench
     - Passed
     - Failed
   * - 8b56e72
     - 53
     - workload at 2, 3, 6, 7, 9, 10 (order case) and 8 (999)
   * - order case at falling edges, F1 rule from ``UNITS``
     - 58
     - workload at 2 and 8 (999)
   * - and the other changes of this branch
     - 58
     - workload at 4 and 9 (999)

The summary of ``make bench-seeds`` with every change of this branch::

  seed   workload    windows    credits     resets   ordering  crossings
     1       PASS       PASS       PASS       PASS       PASS       PASS
     2       PASS       PASS       PASS       PASS       PASS       PASS
     3       PASS       PASS       PASS       PASS       PASS       PASS
     4       FAIL       PASS       PASS       PASS       PASS       PASS
     5       PASS       PASS       PASS       PASS       PASS       PASS
     6       PASS       PASS       PASS       PASS       PASS       PASS
     7       PASS       PASS       PASS       PASS       PASS       PASS
     8       PASS       PASS       PASS       PASS       PASS       PASS
     9       FAIL       PASS       PASS       PASS       PASS       PASS
    10       PASS       PASS       PASS       PASS       PASS       PASS
  failed: workload seed 4: [87155.598 ns] ERROR sustained rate 999 beats per 1000 cycles is below 1000
  failed: workload seed 9: [87152.053 ns] ERROR sustained rate 999 beats per 1000 cycles is below 1000
  58 of 60 runs passed, 101 s on 3 jobs, 299 s of runs
  beats per 1000 cycles by seed: 1:1000 2:1000 3:1000 4:999 5:1000 6:1000 7:1000 8:1000 9:999 10:1000

The 60 runs took 102 s on 3 jobs beside other work
(299 s of runs), with each workload run between 11.5 and 14.7 s.

The lost beats at seeds 4 and 9 of the final bench were not traced cycle by
cycle. A debug copy of seed 9 built by the simulator's own build gave 1000,
because its traffic differs from that of the sign-off build.

The sign-off command's own bench check passes on the new bench at seed 1
(``runs/bench_time.rst``), and so does its coverage check (``--only
coverage``, 4 threads): 1,979 of 1,981 lines and 697 of 701 branches, as
before. Gate-level runs were not run on the new bench.

The mutant check (``--only mutants``, 4 threads, 1,174 s) gives 25 of 30
over all modules and 18 of 20 in control logic, with the survivors of the
run at 3dbaac7 (2, 11, 23, 25, 30, 96 and 98), so the new bench loses no
catch. Survivor 11 is caught at 6 round units outside the sign-off command
(``runs/bench_units.rst``).

At 43ed0b4, with the zero-slot rule and its bench
-------------------------------------------------

``make bench-seeds`` (3 jobs, beside the top's whole sign-off run) on the
RTL of ad16141 and the bench that follows the zero-slot rule: 59 of the 60
runs pass in 113 s (335 s of runs). The one failure is the workload run at
seed 4::

  failed: workload seed 4: [87155.598 ns] ERROR sustained rate 999 beats per 1000 cycles is below 1000
  59 of 60 runs passed, 113 s on 3 jobs, 335 s of runs
  beats per 1000 cycles by seed: 1:1000 2:1000 3:1000 4:999 5:1000 6:1000 7:1000 8:1000 9:1000 10:1000

Seed 9 now gives 1000, since the zero-slot cases move the random traffic
that follows them. The lost beat at seed 4 was not traced again; the
listed miss (``signoff/pending``, bench-seeds) keeps the cause found at
seed 8.

At 38cba83, with three arrival orders
-------------------------------------

The workload run measures three orders of 10,000 cycles each, and its
``FIGURE beats_per_kcycle`` is the worst of them. ``make bench-seeds`` (4
jobs, beside a sign-off run) on the RTL of 38cba83: 61 of the 70 runs pass
in 78 s (291 s of runs). Every failure is the workload run, each on one
order a few beats short::

  beats per 1000 cycles by seed, the worst arrival order: 1:942 (turns 1000, windows 1000, random 942)
  2:943 (turns 1000, windows 998, random 943) 3:945 (turns 1000, windows 999, random 945)
  4:943 (turns 1000, windows 999, random 943) 5:936 (turns 1000, windows 999, random 936)
  6:942 (turns 1000, windows 998, random 942) 7:941 (turns 1000, windows 999, random 941)
  8:945 (turns 999, windows 999, random 945) 9:937 (turns 1000, windows 996, random 937)
  10:947 (turns 999, windows 1000, random 947)

The random order does not fail the run: its rate is judged by the goal
figure and listed (``signoff/pending``, goals). The windows and turns
orders lose one to four serving cycles in 10,000 in which one pair has
nothing to issue, which was not traced further (listed, bench-seeds).

At 77be719, with every peer active in the random order
------------------------------------------------------

The random order now keeps all 64 peers active, as the peak workload does:
a peer quiet for 160 cycles goes first, and the run fails if a peer with
slots in its open window goes 256 cycles without a beat while the rate is
measured. Each order is measured over whole calendar periods (9,996 cycles
at 7 units). ``make bench-seeds`` (6 jobs) on the RTL of 38cba83: 64 of the
70 runs pass in 50 s (260 s of runs)::

  beats per 1000 cycles by seed, the worst arrival order: 1:1000 (turns 1000, windows 1000, random 1000)
  2:1000 (turns 1000, windows 1000, random 1000) 3:999 (turns 1000, windows 999, random 1000)
  4:999 (turns 1000, windows 999, random 1000) 5:999 (turns 1000, windows 999, random 1000)
  6:1000 (turns 1000, windows 1000, random 1000) 7:999 (turns 1000, windows 999, random 1000)
  8:999 (turns 999, windows 999, random 1000) 9:1000 (turns 1000, windows 1000, random 1000)
  10:999 (turns 999, windows 1000, random 1000)

The random order gives 1000 at every seed, with no window ended at its tag
in its span. The six failures are the windows and turns orders one beat
short (listed, bench-seeds). With the quiet-first pick turned off
(``+fault=quiet``, seed 1) the run fails as it must: a peer went 339
cycles without a beat (290 such peers in the span), and the rate was 941.

With the closes run of tbs21, ``make bench-seeds`` (4 jobs) runs 80 runs
and 74 pass in 69 s (267 s of runs): the six failures are those above, and
the closes run passes at every seed at 7 round units (worst wait 703 to 853
cycles against 1000). At 4, 5 and 6 units the closes run at seeds 1 to 10
(``tb/bench_seeds.py --run +test=closes``, 3 jobs) passes at 3, 6 and 8
seeds, with worst waits of 891 to 1200, 850 to 1225 and 816 to 1074 cycles
(listed, bench-closes).

Seeds 1 to 50 on the two-entry mask write buffer
------------------------------------------------

On the RTL of e1d364d, ``make bench-seeds BENCH_SEEDS=1-50 BENCH_JOBS=3``
ran the design's eight runs at each of the seeds 1 to 50 and passed 400 of
400 in 572 s (1,705 s of runs, beside the top's whole sign-off run). The
workload gives 1000 beats per 1000 cycles in all three arrival orders at
every seed.
