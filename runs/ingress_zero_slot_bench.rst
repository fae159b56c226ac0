Top: the bench and the reference model on the zero-slot rule
============================================================

Since the zero-slot rule of DR-20, a beat with ``ig_slots`` zero still sets
``STATUS.ingress_error`` and carries no slot, but its ``ig_last`` ends the
peer's transaction with its ``ig_close``. A transaction that ends while the
window holds no data slot is not counted, and a window that such a beat
ends is closed as an idle close closes it (Interface, sections Ingress,
Windows and Ordering). The testbench and the reference model still dropped
such beats whole, so the windows and workload runs failed on the RTL and
the ordering run no longer tested what it named (DR-38).

Cause
-----

The bench's ingress model returned before a zero-slot beat reached the
peer's transaction, and its receiver decided window ends at a slot's
``first`` and ``last`` flags. A transaction ending on a beat without a slot
has no slot to carry the flag, so the receiver could neither count it nor
see its close. The idle close was timed from a transaction's end, where the
interface times it from the peer's last accepted beat with a slot.

In the workload's order case, peer 60's zero-slot beat comes 257 cycles
after its slot beat, after its idle close is owed, so it is not counted. It
still writes the peer's state, and the event search leaves out a peer that
a write in flight touches, so its close asked two cycles late instead of
one, and peer 61's asked alone first.

Change
------

The ingress model ends the transaction at a zero-slot ``ig_last``, or
makes a transaction of that beat alone, taken or dropped by the peer's
enable state at that beat. Each transaction records its end, its
``ig_close``, the peer's last beat with a slot and the peer's next beat with
a slot. The receiver judges transaction ends in stream order. An end counts
while the window holds a slot, and it must close the window with
``ig_close``, at the 16th counted transaction, or where the peer stays at a
boundary across a whole multiple of 256 cycles after its last beat with a
slot (8 cycles either way). A window that goes on past such an end fails at
the next slot. A window end at a slot of kind last or at a tag must have
such a reason at the end of its last slot's transaction or of a zero-slot
transaction after it.

A close asked for by a zero-slot beat marks the last slot as kind last only
while that slot is in the peer's unpublished row, and otherwise takes a
marker row, so that the window ends at its tag (DR-40). The receiver expects
kind last when the window's last slot is in half 0 and came less than 120
cycles before the closing beat, and the tag when that slot is in half 1 or
came more than 136 cycles before it (``HALF_ROW_WAIT`` of 128, with the same
slack). A close by ``ig_close`` on a beat with a slot must still end at kind
last.

The cases now follow the rule:

- Windows run: peer 5's zero-slot beat with ``ig_last`` and ``ig_close``
  after two slots ends its transaction and window 0 there, and the slot
  that the driver sends after it is a transaction of its own. A new
  directed case runs peers 0 to 3 at once, each from an even slot count.
  Peer 0 sends ``ig_close`` on zero-slot beats after 1 to 4 slots, back to
  back and in an empty window. Peer 1 sends a 16th transaction without a
  slot, with and without ``ig_close``, and a 16th that ends on one. Peer 2
  closes 90 and 180 cycles after a lone even slot, and sends ``ig_last``
  without a slot 200 and 270 cycles after the last slot, where the idle
  close must and must not follow. Peer 3 ends transactions on zero-slot
  beats without ``ig_close`` and sends zero-slot beats without
  ``ig_last``. The case checks that 6 closes end at kind last, 6 at the tag
  and 2 zero-slot transactions are ignored.
- Ordering run: the 320 beats that must not hold off the idle close carry
  no ``ig_last``, and a case of its own sends 40 zero-slot last beats on
  each of peers 2 and 3, the 15th or 14th of which is the window's 16th
  transaction, and the rest fall in the empty window.
- Workload run: peer 61 ends its transaction two cycles after peer 60, so
  both closes ask in the same cycle again.

The reference model ends a transaction at a zero-slot ``ig_last`` and counts
it in a window that holds a slot. Its idle close comes at whole multiples of
256 cycles after the last beat with a slot. An idle, disable or zero-slot
close marks the window's last slot only while it is staged in half 0 and was
accepted less than 128 cycles before, and otherwise the window ends at its
tag behind any earlier window that does. The disable counterexample (a
second window closed while the first waits for its tag) now offers a
one-slot transaction, and a new test gives the two-slot case, in which both
windows end at their tags in order.

Commands
--------

::

  make bench-seeds BENCH_JOBS=4
  signoff run signoff/trelleborg_lee.toml --only bench --out build/signoff_bench -j 4
  signoff run signoff/tlee_part.toml --only bench --out build/signoff_bench_part -j 4
  make bench-patched PATCH=zero_close_lost
  make bench-patched PATCH=zero_slot_dropped
  make ci-units
  python3 -m pytest model/tests
  make model

The run times below are of each run alone, one after another, with the
plusargs of the design description and ``+period_ns=0.709``.

The model copy was made and tested with::

  mkdir -p build/model_drop/tests
  cp -r model build/model_drop/ && cp -r tests/cases build/model_drop/tests/
  patch -p1 -d build/model_drop < tests/cases/model_zero_slot_dropped.patch
  cd build/model_drop && python3 -m pytest model/tests

Results
-------

.. list-table:: Sign-off runs, one at a time on a loaded machine
   :header-rows: 1

   * - Run
     - Before (615236c)
     - After
     - Cycles before
     - Cycles after
   * - ``+test=workload +seed=1``
     - fail, order case
     - pass, 1000 beats per 1000 cycles
     - 57,524
     - 57,524
   * - ``+test=windows +seed=1``
     - fail, peer 5
     - pass
     - 25,826
     - 16,978
   * - ``+test=credits +seed=1``
     - pass
     - pass
     - 13,612
     - 13,612
   * - ``+test=resets +seed=1``
     - pass
     - pass
     - 24,078
     - 24,078
   * - ``+test=ordering +seed=2``
     - pass
     - pass
     - 8,983
     - 9,134
   * - ``+test=crossings +seed=2``
     - pass
     - pass
     - 18,895
     - 18,895
   * - sum of run times
     - 25.4 s
     - 27.0 s
     - 148,918
     - 140,221

The windows run's cycles before include the drain waits of its failure.
It took 15,578 cycles when it last passed, so the directed case adds about
1,400, and the six runs take 1.1% more cycles than the 138,670 of the
passing bench at 525bed0. The machine's load was 10 to 19, so the times
vary by a few seconds between repeats.

The bench check of the sign-off command passed at both levels::

  PASS  bench        10 of 10 items passed, 156 s
  figures: bench_beats_per_kcycle=1000 bench_slot_interval=2 bench_steady_start_ns=80083 bench_steady_end_ns=87173

with ``rtl_simulation_s`` at 27.1 s for the top (38.1 s before, with the two
failing runs), and ``9 of 9 items passed`` for the partition, whose bench is
the same.

``make bench-seeds`` passed 59 of 60 runs. The order case gave ``tags left
in the order 60 61`` and the windows run's directed case ``6 at a slot of
kind last, 6 at the tag, 2 such beats ignored`` at every seed. The one
failure is the design's lost beat of the workload's steady state, listed
under ``bench-seeds`` in the pending list, which now falls at seed 4 alone::

  failed: workload seed 4: [87155.598 ns] ERROR sustained rate 999 beats per 1000 cycles is below 1000
  59 of 60 runs passed, 64 s on 4 jobs, 246 s of runs

Broken copies
-------------

``make bench-patched PATCH=zero_close_lost`` builds the bench on a copy of
the RTL in the build folder whose owed close from a zero-slot beat is never
set (the copy of DR-37). Its windows and ordering runs fail, and the other
four pass, since none of them closes a window by a zero-slot beat. The windows run reports 13
errors, among them::

  [9981.657 ns] ERROR peer 5: window 0 goes on after transaction 2, which carries ig_close
  [11462.049 ns] ERROR peer 0: window 18 goes on after transaction 1, which carries ig_close
  [11484.737 ns] ERROR peer 1: window 4 goes on after its 16th transaction
  [7079.720 ns] ERROR peer 2: window 1 goes on after its 16th transaction

The last line is from the ordering run. No assertion of the RTL fires on
the copy, as DR-37 found.

``make bench-patched PATCH=zero_slot_dropped`` takes the ingress back to
its state before DR-20, in which a zero-slot beat is dropped with its
``ig_last``. The same two runs fail, the windows run with 15 errors and
the ordering run with the same line as above. The workload's order case
passes there too, but only because peer 60's close then asks alone a
cycle before peer 61's.

The reference model's 51 tests pass. On the copy of the model that drops
zero-slot last beats (``tests/cases/model_zero_slot_dropped.patch``), 6 of
them fail: the close after two slots, both closes of an unpublished slot,
the 16th transaction without a slot, and two of the idle cases. The others
pass on both, because they test what the two rules share (ignored
transactions in an empty window, beats without ``ig_last``, random traffic
checked only by a standard receiver). ``make model`` passes both protocol
models, and each of the 11 broken variants fails as before.

The bench's own fault switches still fail the windows run with the new
receiver. ``+fault=kind``, which turns a slot of kind last into data, is now
caught at that slot::

  [10023.488 ns] ERROR peer 0: window 3 goes on past the last slot of its closing transaction 1

``+fault=extra``, ``tag`` and ``cipher`` fail as before.

Other sizes
-----------

The units step of CI (``make ci-units``, 17 minutes on 4 threads) passed.
At 5 units both runs pass, and at 6 units the workload passes. The listed
misses fail as listed: the windows run at
4 and 6 units misses 4 and 2 lone-close targets, with no other error, and
the workload run at 4 units gives 460 beats per 1000 cycles against 500.
The pending list gave 470 for that run with the bench before this change,
whose traffic after the order case differs by the cycle that the case now
takes. The lost cycles at 460 were not traced. Survivor 11 is still caught
at 6 units. The directed case gives 6, 6 and 2 at 4, 5 and 6 units as at 7.

Not run
-------

Gate-level runs, coverage and mutants on the new bench, and a trace of the
4-unit workload's lost cycles.

The receiver's end kind for a zero-slot close rests on the specification's
row rule, which the interface leaves free: kind last only in the
unpublished row, which is published after 128 quiet cycles. A close that
the event search defers by more than the 8 cycles of slack near that mark
would be judged wrongly. No case of the bench comes near it, since the
directed closes come 90 and 180 cycles after their slot.
