Top: the packer's last lost beats at the peak workload
======================================================

On the RTL with the close watch (3d45cef) ``make bench-seeds`` passed 74 of
80 runs. The workload run lost 15 beats over seeds 1 to 10, each one a
serving cycle with nothing to issue, one beat short of 1000 in 9,996 cycles
of one order. A copy of the packer with debug prints, outside the
repository, traced all 15. Each ends in the same state: the pair that the
cycle serves has no data candidate, and its ready tag is held off by
``TAG_GAP`` because a tag issued in the cycle before. It often falls on the
calendar's turnover, where one pair has cycles 13 and 14, or 27 and 0. Two
ways lead there. An urgent tag takes a cycle in which its pair could have
started a close, often after its one-time deferral was spent on the other
pair's F1 cycle. Or the round robin picks a plain beat on the well-supplied
pair while closes could start and the other pair has no plain candidate. In
both the close whose F1 would have fed the short pair starts too late.

Seed 3, three-beat windows order:

.. list-table::
   :header-rows: 1

   * - Calendar cycle
     - Pair
     - Issued
     - State
   * - 23
     - {0,1}
     - plain beat, urgent tag deferred
     - pair {2,3}'s last cycle was an F1
   * - 24
     - {2,3}
     - urgent tag
     - 9 close candidates, a close may start
   * - 25
     - {0,1}
     - close of peer 21
     - its only candidate
   * - 26
     - {2,3}
     - F1
     -
   * - 27
     - {0,1}
     - tag
     - nothing else
   * - 0
     - {0,1}
     - nothing
     - tag gap; 27 last rows waiting on that pair

A close at 24 would have put its F1 at 25, peer 21's close at 27 and the
tag at 0.

At 7 units the packer now lets a tag follow a tag at once, unless egress's
one-entry mask write buffer would still hold a write in the tag's read
cycle, which it keeps in a register (``write_held``), and it serves closes
first in a cycle when a close may start, its pair had a close candidate,
no close is held, and the other pair had no plain candidate or a tag will
be urgent (Specification, section Issue calendar). Both rules are kept to
7 units. The flag is registered a cycle ahead. New assertions:
``close_first_open`` and ``held_mask_unread``.

.. list-table:: Lost beats over seeds 1 to 10, make bench-seeds (turns / windows / random)
   :header-rows: 1

   * - RTL
     - Lost beats
     - Runs passed
   * - 3d45cef (close watch)
     - 3 / 10 / 2
     - 74 of 80
   * - 1c6a70c (merged at 2697080)
     - 0 / 0 / 0
     - 80 of 80

Rules tried first, seeds 1 to 10 unless stated:

.. list-table::
   :header-rows: 1

   * - Rule
     - Result
   * - back-to-back tags alone
     - 0 / 7 / 1
   * - closes over plain beats when the other pair is dry
     - 5 / 15 / 4
   * - the same, and an urgent tag gives way to it
     - 4 / 14 / 2
   * - an urgent tag gives way to any close that may start
     - 141 / 387 / 84
   * - back-to-back tags and the rule above
     - 1 (windows, seed 1)
   * - back-to-back tags and a close preference decided in the cycle
     - 1 (windows, seed 10); ``hold_bounded`` fired at seed 26
   * - all three decided in the cycle
     - 0, but it adds logic in front of the pick
   * - registered flag without the urgency term
     - 0, but ``hold_bounded`` fired at seed 15
   * - registered flag, also during a hold
     - 1 (windows, seed 3, over seeds 1 to 26)
   * - both rules at every size
     - ``tag_wait_bounded`` fired at 4 and 5 units
   * - close-first at 7 units, back-to-back tags at every size
     - 4-unit windows order 496 (498 without)

The kept rule lost one beat in the random order at seed 36 of the seeds 11
to 50, run in the debug copy: pair {2,3} had no candidate at all, and the
tags at calendar cycles 11, 13 and 14 would need a second buffer entry.

At smaller sizes ``make bench-units`` gives 666 in every order at 5 and 6
units and 500, 498 and 500 at 4 (peers in turn, windows, random), the same
as 3d45cef, whose close watch lowered the 4-unit figure from 499
(BENCH_UNITS_LISTED now 498). The closes run's worst wait at 7 units over
seeds 1 to 10 is 701 to 777 cycles (709 to 835 before), and at 4 units 891
to 1,069, as before.

Synthesis of the top gives 107,775 cells (107,551 before) and misses the
clock by 16 ps in its estimate (22 ps before). The layout of this RTL
(flow of 498e624) ends at -32.9 ps of functional setup at SS: the input
ports into ``u_ingress.port_peer`` and ``port_valid``, whose registers stand
400 um south of their pins beside the peer state that they select, the
ingress ready flag, egress data, and the packer's row lookup into
``beat_q``. The layout of 3d45cef's RTL, without these two rules, met
sign-off's setup at +7.9 ps with the flow of 561037f; the paths are the same
groups, each 30 to 70 ps worse after a placement that differs by 20 to 60
um at these registers.

The rules were backed out of the design at 7386786, so that the top could
be laid out and signed off on the close watch alone, whose layout with the
same flow meets setup (functional setup 0.0 ps in the flow after its sixth
ECO round, hold +9.9 ps). They were kept on a branch until a layout of them
met timing (below).

Mend of DR-43 on the same branch
--------------------------------

A second branch (from the RTL of the rules above) bars a held close's
cycles to urgent tags: while a close is held, an urgent tag neither gives
way nor takes a cycle of the held pair in which the held close may start.
The barred cycle is found a cycle ahead from the watch registers, and a new
assertion, ``held_cycle_barred``, checks the rule. At 4 units it lowered
the workload rate from 498 to 495 and raised the 4-unit closes waits to
861 to 1,095, so it is kept to 6 and 7 units. On it ``make bench-seeds``
passes 80 of 80 runs, ``make bench-units`` gives 498 at 4 units as before,
and the closes run's worst waits are 701 to 777 cycles at 7 units and 891
to 1,069 at 4, seed for seed as without it. ``HOLD_LIMIT`` and
``CLOSE_LIMIT`` stay as they were; the four preemptions that they allow
are still not derived, and D was not derived again at 4 to 6 units.

A directed run near DR-43's traffic (a credit stall, 14 peers closing
two-slot windows, 8 peers sending lone slots, one due close during the
stall, the tag queue at 12 to 13) did not reach it: ``hold_bounded`` never
fired on the RTL without the mend in about 120 runs, and the held close
started 4 to 20 cycles after the credits came back. The run could not tell
from the ports which close was held, so it was not kept, and DR-43 has no
test. Synthesis, layout, coverage and mutants were not run on the branch's
last commit.

The RTL and specification changes of both branches, from the close watch's
RTL (3d45cef), are kept as ``runs/trial_rate_rules.patch``, written by
``git diff 3d45cef hold43 -- rtl doc/spec.rst`` (apply with ``git apply``).
The branches also carry the Interface's and the design review's text for
them.

Layout of the rules and the DR-43 fix
-------------------------------------

The rules and the fix went into the design again at 8af15e5, from the patch
above. Their layout with the flow of a26c931 (six repair rounds, input
ports timed one corner a session) read functional setup 0.0 ps in the flow
after its sixth round, at 20.6% SLVT. Sign-off's timing check on it
(``signoff run --only timing``) failed on one endpoint:

::

  fail setup/func/SS: -0.006934 ns (at least 0), u_ingress.pool_count[0][4]$_SDFF_PP0_/QN
       to u_ingress.ig_ready$_SDFF_PP0_/D; 1 of 57929 endpoints miss

The flow's timer read the same path at +18.2 ps. Sign-off's own SPEF read
in the flow's timer, one corner loaded, gave -8.0 ps, so the difference is
the extraction's: the launch clock reached the pool count 14 ps later and
the data 21 ps later than in the flow's extraction. Every path from the
pool counts into the ready flag read -8.0 to 0 ps there, and with the first
start flop swapped the next bit still read -5.7 ps. The fifth repair round
therefore gives all 14 pool count flops the super-low threshold, beside the
two flops that it already named (632d4fa). The rest of the path was
super-low already.

.. list-table:: Sign-off's timing of the rules' layout
   :header-rows: 1

   * - Flow
     - Setup, func, SS
     - Worst endpoint
     - Hold, func, FF
   * - a26c931
     - -6.9 ps
     - pool count into ``ig_ready``
     - pass
   * - 632d4fa
     - +6.4 ps
     - ``u_ingress.ev_hot[37]`` into ``ig_ready``
     - +8.3 ps

``make bench-seeds`` on the merged RTL passes 80 of 80 runs at seeds 1 to
10, and at seeds 11 to 50 (``BENCH_SEEDS=11-50``) 320 of 320, with 1000
beats per 1000 cycles in each of the three orders at every seed. The lost
beat at seed 36 above was on the rules without the DR-43 fix. ``make
bench-units`` gives 500, 498 and 500 at 4 units and 666 in every order at 5
and 6 units, and its windows runs at 4 and 6 units still find no lone close
at calendar cycle 0, as before.

DR-43 now has a test. ``make bench-dr43`` drives the packer alone at its
ports in the finding's traffic. On 3d45cef's RTL the held close waited 115
cycles with a credit at 7 units (``HOLD_LIMIT`` 42) and 70 at 6 units (62),
and ``hold_bounded`` fired. On the merged RTL it starts in the first cycle
with a credit at both sizes, and with ``tests/cases/held_cycle_open.patch``,
which opens the held cycle to urgent tags again, the run fails at 6 units
(70 cycles). At 7 units that patch alone does not bring the traffic back (18
cycles), since the other rules change the cycles that the plan relies on.
The top's mutant that never records an urgent tag's deferral, which the
top-level bench let through, is caught by the packer bench's second plan
(``make bench-deferral``) at 7, 6 and 5 units. At 4 units no tag can give
way, and that plan does not run there.

The closes run at seeds 1 to 10 on the merged RTL (``tb/bench_seeds.py``
with ``--run +test=closes`` on the bench of each size):

.. list-table:: Worst wait from a window's end to its tag, cycles (limit 1,000)
   :header-rows: 1

   * - Units
     - Worst waits over the ten seeds
     - Seeds over the limit
   * - 7
     - 701 to 777
     - none
   * - 6
     - 833 to 917
     - none
   * - 5
     - 823 to 1,051
     - 2
   * - 4
     - 891 to 1,069
     - 4

No assertion fired in these runs, ``close_wait_bounded`` and
``hold_bounded`` among them.
