Protocol models
===============

Two Murphi models check the window protocol and the GHASH lane pipeline before
their RTL. The window model follows every peer's slots, flushes, partials and
tags as messages, and the lane model follows one partition's ``acc_mem``
pipeline cycle by cycle. Both are checked with Rumur, whose C output is built
with ``cc -O2 -mcx16`` and run on eight pinned threads. ``make model`` runs
them outside CI, together with one deliberately broken variant per rule that
must fail.

Each model checks ownership, data, order and deadlock. Data is abstract. A
lane value is the window it belongs to and the blocks it holds, and it is
compared with the value that the issue order gives wherever it is used.

Window model
------------

The model holds two peers, the ingress with transactions and windows, the
shared staging, the packer, four partitions' lanes, tag finalization, the
credits and a receiver per peer. Peer 0 has the full behaviour. Peer 1 runs
from reset and only competes for staging, credits, flush cycles and tags.

.. list-table::
   :header-rows: 1

   * - Part
     - Modelled as
   * - ingress
     - beats of one or two slots, ``ig_last`` and ``ig_close``, the window
       closed by ``ig_close``, by its last transaction, by the idle timer or by
       disable, enable and disable at transaction boundaries, dropped beats
   * - packer
     - slot parity, rotation fixed by a window's first slot, beats on one
       pair, priority of F1 and F2, tags, mask beats and data, one closing
       window per peer, split beats, windows ending at their tags
   * - lanes
     - per peer and partition the window and last block held, step, restart
       and clear, partials emitted at the next slot or flush
   * - finalization
     - each partial is checked for its window, its blocks and the weight that
       the packer gives it, and S is ready once every lane has arrived
   * - egress
     - credits taken at issue, beats in issue order, a receiver that checks
       data order, kinds last and tag, and which window each tag belongs to
   * - calendar
     - each cycle serves either pair, but no pair three cycles running, which
       contains the 28-cycle calendar

Deadlock is checked as bounded progress. From any state without a transaction
in progress the transaction layer may stop. From then on the link returns each
credit at once, the idle timer expires and a pending enable proceeds, and the
block must never go four cycles without a beat until it has drained.

.. list-table:: Size
   :header-rows: 1

   * - Parameter
     - Model
     - Block
   * - peers
     - 2
     - 64
   * - data slots per window (peer 0, peer 1)
     - 5, 1
     - up to 16 transactions
   * - transactions per window
     - 2
     - 16
   * - staging slots
     - 2
     - 256
   * - credits
     - 1
     - 48 or more
   * - window numbers kept
     - modulo 2
     - modulo 2^32

Five slots is the smallest window in which a lane takes a second block, so
that steps and rotation are both checked. The model leaves out:

- the 28-cycle calendar itself and the close gap of 3 cycles,
  which is replaced by the rule that no close starts while another close's
  F1 or F2 is pending (the same rule under the real calendar);
- latencies: a tag is ready once its partials have arrived, and the tag wait
  and the 44-cycle egress latency are not modelled;
- keystream, counters and key loads, which the reference model and the lane
  model cover;
- peer 1 with windows of more than one slot, commands or multi-beat
  transactions. With two-slot windows the run exceeded seven minutes.

Lane model
----------

The model holds one partition on the pair {0,1} calendar, which is the pair
{2,3} calendar shifted by 14 cycles. Every calendar position may bring a step,
a restart or a clear of either peer, with or without the H^4 product, or
may stay empty. The only guarantee taken from the packer is that a peer never
has lane operations on one partition in consecutive cycles.

.. list-table:: Pipeline, in cycles after the slot's read of ``acc_mem``
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - read of the peer's word (single port, reads have priority)
   * - 1
     - macro output registered
   * - 2
     - merge: the lane value is taken from the update stage, the result
       register, the write buffer, the word written in cycle 1, or the read
       word, newest first
   * - 3
     - multiplication by H^4 (H^4 from the read word)
   * - 4
     - update with the ciphertext, partial formed
   * - 5
     - result register, first cycle in which the word can be written

A word is written in a cycle without a read. The write buffer is written
before the result register, and an H^4 load goes last. The distance from read
to first write is odd, and at the 27 to 0 turnover this leaves at most one
word waiting, so one buffer entry is enough. An H^4 load of an idle peer is
held until the empty issue position passes the read and is then written
within 14 cycles.

.. list-table:: Size
   :header-rows: 1

   * - Parameter
     - Model
   * - peers
     - 2
   * - blocks per lane per window
     - 2
   * - window numbers kept
     - modulo 3
   * - key versions of H^4
     - 2

Two peers give every combination of matching and non-matching bypass
sources, because each source holds either the merging peer or the other one.
Three peers ran past 15 minutes and were cut.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - ``window``
     - pass
     - 12,637,046
     - 172
   * - ``lane``
     - pass
     - 6,734,520
     - 31
   * - ``window-TURNOVER_RULE``
     - one peer on a partition in consecutive cycles
     - 2,922
     - 0
   * - ``window-SPLIT_BEATS``
     - no beat for many cycles before the block drained
     - 26,375
     - 0
   * - ``window-FLUSH_HALVES``
     - no beat for many cycles before the block drained
     - 1,190,142
     - 8
   * - ``lane-TURNOVER_RULE``
     - lane value wrong when used
     - 1,249,712
     - 4
   * - ``lane-UPDATE_BYPASS``
     - lane value wrong when used
     - 1,499
     - 0
   * - ``lane-WRITTEN_BYPASS``
     - lane value wrong when used
     - 1,689
     - 0
   * - ``lane-OLDER_FIRST``
     - lane value wrong when used
     - 3,441,428
     - 10

A broken run is named after the switch it turns off. The switches are the
turnover rule, split beats, flushes beside data in F1 and F2, the update-stage
bypass, the written-word bypass, and writing the buffer before the result
register. The whole ``make model`` takes four to six minutes on eight threads.
State counts of failing runs vary from run to run, because the threads reach
the error in a different order. Lowering the progress bound to three idle
cycles, or the H^4 load bound to 13 cycles, makes the passing runs fail.

Counterexamples
---------------

Each counterexample became a test of the reference model (``test_`` names,
run by ``python3 -m pytest model/tests``) or a testbench scenario (names in
``tests/cases/protocol_counterexamples.json``), and most became both.

Same peer at the calendar turnover
  The calendar serves {2,3} in cycles 13 and 14 (and {0,1} in 27 and 0). A
  peer's last beat of window w issues in cycle 13 on {2,3}, and its next
  window's first beat is staged. F1 falls in cycle 15 and F2 in 16, so cycle
  14 is free, and the next window's first beat may go to either pair. It
  issues in cycle 14 on {2,3}. Its restart in partition 2 must emit window
  w's partial, whose last step entered the lane one cycle earlier and is
  still in the two-cycle loop, so the partial misses that block. Both models
  find it. The fix is the rule that a peer never issues on the pair that took
  its beat in the previous cycle. Tests: reference model
  ``test_same_peer_never_meets_a_partition_in_consecutive_cycles`` and the
  bench scenario ``turnover_next_window``.

Two closes in one beat
  Slots 2m and 2m+1 of a peer each end a one-slot window and are staged
  together. The beat with the next window's last slot waits for the closing
  window's tag, so a packer that sends staged pairs only whole never sends
  the beat, and the peer stops. The packer splits the beat and sends slot 2m
  alone. Tests: ``test_two_one_slot_windows_in_one_beat`` and
  ``two_closes_in_one_beat``.

Flush beside data
  A one-slot window closes from half 0 of pair P. The next window's first
  slot is odd and is staged after F1, so F2 carries it in half 1. If F2
  leaves half 0 empty, the closing window's only lane keeps its partial until
  the next window's slot 4 positions on, which is that window's last slot and
  waits for the tag. Every half of F1 and F2 that carries no data is a flush
  slot. Tests: ``test_reserved_beat_flushes_the_half_without_data`` and
  ``flush_beside_data``.

Second window ending at its tag
  A first version ended every idle or disable close at the tag. A window
  ended by the idle timer waits for its tag with no credit, the peer sends
  another transaction and is disabled, and a second window of the same peer
  then waits to end at its tag. The close now marks the window's last slot as
  kind last while it is staged. Tests:
  ``test_idle_close_then_disable_keeps_one_window_ending_at_its_tag`` and
  ``second_window_ending_at_tag``.

Lane bypasses and write order
  Without the update-stage bypass, a peer's slots two cycles apart lose the
  first block. Without the written-word bypass, a restart in cycle 2 and a
  step in cycle 6 fail, because the restart's word is written in cycle 7,
  after the step's read in cycle 6, and no register holds it at the merge in
  cycle 8. If the result register is written before the buffer, a peer's
  older buffered word reaches ``acc_mem`` after its newer one across the 27 to
  0 turnover. Bench scenarios: ``two_cycle_loop``,
  ``same_peer_four_cycles_apart`` and ``write_buffer_order``.

Decisions
---------

The specification left these open, and the models assume them:

- A peer never issues on the pair that took its beat in the previous cycle.
- The packer may send one slot of a staged pair when the other is held.
- F1 and F2 put data in a half only if its slot is staged, fits that
  partition, is not the next window's last slot and a credit is held. Every
  other half is a flush slot.
- An idle or disable close marks the window's last slot as kind last while it
  is staged. Otherwise the window ends at its tag, with one flush beat on the
  current pair and one in the next cycle that serves the other pair, counted
  as a close. A peer has at most one window waiting to end at its tag.
- No close starts while another close's F1 or F2 is pending.
- An enable waits until the peer is idle, and slot numbering restarts at 0.
- The lane pipeline, its bypass order and its write order are as in the
  pipeline table above.
