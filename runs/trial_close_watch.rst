Top: trial of a close watch in the packer
=========================================

The packer's close start has no bound while other peers send (the marker
closes that wait for other peers' traffic). A trial on branch ``pack21`` (RTL at 2b4e59a, its specification at
613acbf; not merged) adds a close watch. A close is due once it waits for
nothing of its own peer. One due close is watched at a time, in turn, and
a close watched for 64 cycles is held until it starts. While it is held the
round robin starts at its peer and the other peers' closes on its pair (at
4 and 5 units, on both pairs) are masked in the eligibility registers, so
no gate is added between them and the pick. Assertions ``hold_bounded`` and
``close_wait_bounded`` bound the hold and the whole wait.

.. list-table:: Close start bound of the trial, in cycles with a credit
   :header-rows: 1

   * - Units
     - ``HOLD_LIMIT``
     - ``CLOSE_LIMIT``
   * - 7
     - 42
     - 6,912
   * - 6
     - 62
     - 8,192
   * - 5
     - 22
     - 5,632
   * - 4
     - 37
     - 6,592

The four preemptions of a hold that the bound allows are checked by the
assertion and not proved. Both assertions fired on a copy whose held peer
is kept ineligible (at 884a548 with the due flags registered, not at
2b4e59a itself).

Bench
-----

``make bench-seeds`` on the trial's RTL: 64 of 70 runs pass, as on main,
with no assertion firing, but the failing seeds differ (seed 6 fails there
and passes on main). Lost beats in 9,996 cycles over seeds 1 to 10: peers in
turn 3, three-beat windows 10 and random 2, against 3, 15 and 0 on main, so
the trial does not mend the rate. Traces of the lost cycles put them where a
pair has no data candidate and no tag may issue (a tag in the cycle before,
or two cycles of the same pair in a row at calendar cycles 13 and 14, 27 and
0): staging is full, most of that pair's rows are last rows waiting for
their peer's next window, and about ten closes of the other pair wait for
``close_ok``. Giving closes way over plain beats lost more (9,990 and 9,991
beats), so no change to the rate was kept.

The closes run (bench of a271194 on the trial's RTL, seeds 1 to 10):

.. list-table:: Worst wait from a window's end to its tag, cycles (limit 1,000)
   :header-rows: 1

   * - Units
     - Main, 38cba83
     - Trial
   * - 4
     - 891 to 1,200 (7 seeds over)
     - 891 to 1,069 (4 seeds over)
   * - 5
     - 850 to 1,225 (4 seeds over)
     - 823 to 1,051 (2 seeds over)
   * - 6
     - 816 to 1,074 (2 seeds over)
     - 786 to 975
   * - 7
     - 703 to 853
     - 709 to 835

The waits over the limit are windows ended by ``ig_close``, most of whose
wait is the packer's deferral for the peer's next row, which the trial does
not change.

Layout
------

Synthesis gives 107,538 cells and 27,470 flops (106,584 and 27,317 on
main); its estimate missed the clock by 22 ps on the watch's rotation. The
trial layout (the flow of ad22535 unchanged, 6 threads, its own build
folder, the partition's layout copied from main's) ran in 10 minutes:

.. list-table:: Functional setup at SS and hold at FF in the flow, ps
   :header-rows: 1

   * - Stage
     - Trial setup
     - Trial hold
     - Main setup
   * - groute
     - -57.6
     - +2.8
     - -84.2
   * - route
     - -56.1
     - +4.9
     - -60.8
   * - eco
     - -3.4
     - +8.0
     - -21.0
   * - eco5
     - -1.2
     - +8.5
     - +0.4

The flow's last miss is on the ingress data inputs (``ig_data[112]`` into
``u_ingress.port_data[112]``), which the fifth round cannot swap, since
their start is a port. Sign-off's timing on that layout (``signoff run
--out``, stopped after the slack check) read -11.8 ps at SS there, with 108
endpoints missing, while the same group read +37.8 ps on main's layout. The
rest of its checks up to slack passed. An earlier trial of the first form
of the rule (a three-bit age per peer, 54745fe; 109,322 cells) stalled at
-36.5 ps on ``u_packer.lookup_peer`` into ``u_packer.beat_q``.

Not done: the ingress data inputs' placement on the trial layout, the
trial's remaining sign-off checks, its mutants, and the Interface's close
bound paragraph, which follows the RTL.

The trial's changes to ``rtl/tlee_packer.sv`` and ``doc/spec.rst`` are kept
as ``runs/trial_close_watch.patch``, written by ``git diff main...pack21``
at 613acbf (apply with ``git apply``).
