Top: the workload's arrival orders at every start phase
=======================================================

Before cf8fede the packer refused a ready tag at 7 units whenever egress's
one-entry mask write buffer held a write in the tag's read cycle, even when
no new write arrived then. That rule is kept as
``tests/cases/held_write_read_barred.patch``. ``make bench-seeds`` never lost
a beat to it at seeds 1 to 50, because the steady traffic starts after
enables that follow the fabric clock, whose period is 2.014 core cycles.
With a wait of 0 to 27 cycles before the enables, seed 1 started the traffic
only in odd cycles of the issue calendar (modulo 14, which is as far as the
bench can tell the calendar's phase from the ports).

With ``+phase=N`` an ``+order`` run of the workload now drains every peer,
waits N cycles and starts the order from drained peers. At seed 1 the
traffic then starts at calendar cycle (6 + N) modulo 14, which the run
prints. The new ``pairs`` order is the peak workload with the peers in
turn: one-beat transactions of both slots, a close on every third beat of a
peer, a close every 4 cycles over the block. The existing ``turns`` order
differs from it. Its transactions have 1 to 4 slots, those of 3 and 4 slots
take two beats, some beats carry one slot, and a window closes on whichever
beat ends its sixth slot. Each order also prints the fewest beats in any
1000 cycles in a row. The runs::

  make bench-phases-patched
  make bench-phases

Each runs the four orders alone at seed 1 and phases 0 to 99, 400 runs of
about 7 s, in 11 minutes on 4 jobs. Lines of the two summaries::

  workload-pairs: 86 of 100 runs passed, lowest rate 999 beats per 1000 cycles, fewest beats in 1000 cycles in a row 999
  workload-pairs failed at seed:phase 1:6 1:9 1:20 1:23 1:34 1:37 1:48 1:51 1:62 1:65 1:76 1:79 1:90 1:93
  bench-phases-patched: held_write_read_barred caught

  workload-turns: 98 of 100 runs passed, lowest rate 999 beats per 1000 cycles, fewest beats in 1000 cycles in a row 999
  workload-turns failed at seed:phase 1:38 1:93
  398 of 400 runs passed, 649 s on 4 jobs, 2580 s of runs

.. list-table:: Runs that lost a beat, seed 1, phases 0 to 99
   :header-rows: 1

   * - Order
     - Old rule (patch)
     - cf8fede
   * - turns
     - 2 (phases 48, 72)
     - 2 (phases 38, 93)
   * - windows
     - 0
     - 0
   * - random
     - 4 (phases 27, 65, 92, 93)
     - 0
   * - pairs
     - 14 (every phase of 6 or 9 modulo 14)
     - 0

Every failing run lost one beat in 9,996 cycles, except the pairs runs at
phases of 9 modulo 14 on the old rule, which lost two, more than 1000 cycles
apart. The pairs runs that failed started at calendar cycles 12 (one beat)
and 1 (two beats). No run failed on any other check. At these phases the fix
removes every loss in the pairs and random orders, and ``make bench-phases``
still fails on the turns order.

Both remaining losses were traced with debug prints on the packer in a copy
of the bench outside the repository. They end in the same state. Three tags
issue back to back and a data beat follows. In the next cycle the pair that
it serves has no data candidate, and the ready tag at the head of the queue
is refused, because its read of ``mask_mem`` would meet both the write held
in the buffer and the write of the tag two cycles before. That is the case
that would need a second buffer entry (assertion ``held_mask_free``), so the
cycle issues nothing.

.. list-table:: Packer state in the lost cycle, cf8fede, turns order
   :header-rows: 1

   * - Phase
     - Calendar cycle
     - Picks of the 4 cycles before
     - Tag queue
   * - 38
     - 18 (pair {2,3})
     - tag, tag, tag, data
     - 10
   * - 93
     - 4 (pair {0,1})
     - tag, tag, tag, data
     - 11

The write buffer took a second entry at e1d364d. Its oldest entry leaves
in each cycle without a read, and at 7 units the packer bars a tag only when
its read would meet a full buffer and a new write. ``make bench-phases``
then passed every run (8 jobs, 9 minutes)::

  workload-turns: 100 of 100 runs passed, lowest rate 1000 beats per 1000 cycles, fewest beats in 1000 cycles in a row 1000
  workload-windows: 100 of 100 runs passed, lowest rate 1000 beats per 1000 cycles, fewest beats in 1000 cycles in a row 1000
  workload-random: 100 of 100 runs passed, lowest rate 1000 beats per 1000 cycles, fewest beats in 1000 cycles in a row 1000
  workload-pairs: 100 of 100 runs passed, lowest rate 1000 beats per 1000 cycles, fewest beats in 1000 cycles in a row 1000
  400 of 400 runs passed, 336 s on 8 jobs, 2662 s of runs

``tests/cases/held_write_read_barred.patch`` now takes that RTL back to the
rule before cf8fede, and ``tests/cases/mask_buffer_one_entry.patch`` to the
one-entry buffer of cf8fede.

Not run: other seeds, phases past 99, and the orders at other sizes. The
bench measures each order over 9,996 cycles from 1000 cycles after its
start, not over ten spans of 1000 cycles from 600 cycles after it.
