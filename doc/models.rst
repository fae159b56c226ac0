Protocol models
===============

Two Murphi models check the window protocol and the GHASH lane pipeline before
their RTL. The window model follows every peer's slots, flushes, partials and
tags as messages, and the lane model follows one partition's ``acc_mem``
pipeline cycle by cycle. Both are checked with Rumur, whose C output is built
with ``cc -O2 -mcx16`` and run on four pinned threads. ``make model`` runs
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
       pair, priority of F1, tags, mask beats and data, one closing window
       per peer, split beats, windows ending at their tags
   * - lanes
     - per peer and partition the window and last block held, step, restart
       and clear, partials sent updated by the last beat, or held by the
       next slot or a flush, with H^4 where the packer applies it
   * - finalization
     - each partial is checked for its window, its blocks, its power of H
       and the weight that the packer gives it, every partial of a close
       must have been sent by its F1 beat, and S is ready once every lane
       has arrived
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
     - 49 or more
   * - window numbers kept
     - modulo 2
     - modulo 2^32

Five slots is the smallest window in which a lane takes a second block, so
that steps and rotation are both checked. It also ends in half 0, so the
last beat's empty half and a lane of weight 4 on the last beat's pair are
both reached. The model leaves out:

- the 28-cycle calendar itself and the close gap of 3 cycles, which is
  replaced by the rule that no close starts while another close's F1 is
  pending;
- latencies: a tag is ready once its partials have arrived and its F1 has
  issued, and the tag wait and the 44-cycle egress latency are not
  modelled. Because ``TAG_WAIT`` + 1 is 19 cycles and F1 comes at most two
  cycles after the last beat, a tag never goes before its F1 in the block;
- when the packer starts a close. The model lets any close start once its
  last slot can issue, with or without a row behind it, so normal and spare
  closes are both covered;
- the tag queue of ``TAG_QUEUE`` closes, ``TAG_HOLD`` and the urgent tag's
  deferral. A ready tag goes before masks and data;
- ``mask_mem``, its write buffer and ``TAG_GAP``, because the model has no
  egress timing;
- keystream, counters and key loads, which the reference model and the lane
  model cover;
- peer 1 with windows of more than one slot, commands or multi-beat
  transactions. With two-slot windows the run had passed 28 million states
  in 335 s with its queue still growing, and was stopped.

Lane model
----------

The model holds one partition on the pair {0,1} calendar, which is the pair
{2,3} calendar shifted by 14 cycles. Every calendar position may bring a step,
a restart or a clear of either peer, or may stay empty. A restart or clear of
a lane that holds a partial sends that partial, with or without H^4. A step,
or a restart of a clean lane, may send its updated partial (``emit`` 0 and
``emit_h4`` 1), after which the lane is clean, as it is after the last beat.
The partial sent is checked against the one that the flags select. The only
guarantee taken from the packer is that a peer never has lane operations on
one partition in consecutive cycles.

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
     - update with the ciphertext, partial formed from the merged word, its
       product or the updated word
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
Three peers ran past 15 minutes and were cut. Because a step may end a lane
with its updated partial, the state space is about three times what it is
without that code.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``window``
     - pass
     - 7,007,362
     - 25,506,306
     - 127
   * - ``lane``
     - pass
     - 21,903,336
     - 74,452,680
     - 137
   * - ``window-TURNOVER_RULE``
     - one peer on a partition in consecutive cycles
     - 1,525
     - 2,835
     - 0
   * - ``window-SPLIT_BEATS``
     - no beat for many cycles before the block drained
     - 5,725
     - 11,256
     - 0
   * - ``window-FLUSH_HALVES``
     - partial left after F1
     - 33,490
     - 74,796
     - 0
   * - ``window-LAST_BEAT_EMITS``
     - partial left after F1
     - 317
     - 558
     - 0
   * - ``window-EMPTY_HALF_FLUSH``
     - partial left after F1
     - 40,858
     - 97,456
     - 1
   * - ``window-UPDATED_WITHOUT_H4``
     - partial with the wrong power of H
     - 38
     - 52
     - 0
   * - ``lane-TURNOVER_RULE``
     - lane value wrong when used
     - 6,947,626
     - 18,166,749
     - 36
   * - ``lane-UPDATE_BYPASS``
     - lane value wrong when used
     - 416
     - 474
     - 0
   * - ``lane-WRITTEN_BYPASS``
     - lane value wrong when used
     - 6,099
     - 7,362
     - 0
   * - ``lane-OLDER_FIRST``
     - lane value wrong when used
     - 9,757,845
     - 26,098,473
     - 51
   * - ``lane-UPDATED_PARTIAL``
     - partial sent is not the one its flags select
     - 56
     - 63
     - 0

A broken run is named after the switch it turns off. The switches are the
turnover rule, split beats, flushes beside data in F1, the updated partials
of the last beat, the flush of the last beat's empty half, the updated
partial sent without H^4, the update-stage bypass, the written-word bypass,
writing the buffer before the result register, and the lane's selection of
the updated partial. With ``LAST_BEAT_EMITS`` off, the last beat keeps its
lanes for a flush beat on its own pair after F1, which no close reserves,
and with ``UPDATED_PARTIAL`` off the lane sends the held partial times H^4
for ``emit_h4`` alone. The whole ``make model`` takes about eight and a half
minutes on four threads. State counts of failing runs vary from run to run,
because the threads reach the error in a different order. Lowering the
progress bound to three idle cycles, or the H^4 load bound to 13 cycles,
makes the passing runs fail.

Counterexamples
---------------

Each counterexample became a test of the reference model (``test_`` names,
run by ``python3 -m pytest model/tests``) or a testbench scenario (names in
``tests/cases/protocol_counterexamples.json``), and most became both. The
reference model raises an error when a close still has a partial to send
after its F1 beat.

Same peer at the calendar turnover
  The calendar serves {2,3} in cycles 13 and 14 (and {0,1} in 27 and 0). A
  peer's slot 0 of a two-slot window leaves alone in half 0 in cycle 13, on
  partition 2, and the window's last slot is staged for cycle 14. Without
  the turnover rule the last beat issues in cycle 14 with the last slot in
  half 1, and its empty half 0 flushes partition 2. That flush sends the
  partial one cycle after the lane took slot 0, while slot 0 is still in the
  two-cycle loop, so the lane value is wrong. The flush beat of a window
  that ends at its tag would fail in the same way one cycle after the
  window's last beat on the same pair. The last beat leaves its pair's lanes
  clean, so a next window's first beat in cycle 14 restarts a clean lane
  and sends nothing. The fix is the rule that a peer never issues
  on the pair that took its beat in the previous cycle. Tests: reference
  model ``test_last_beat_at_the_turnover`` and
  ``test_same_peer_never_meets_a_partition_in_consecutive_cycles``. The
  testbench scenario ``turnover_next_window`` runs windows back to back
  through the turnover but sends no lone slot 0 in cycle 13.

Two closes in one beat
  Slots 2m and 2m+1 of a peer each end a one-slot window and are staged
  together. The beat with the next window's last slot waits for the closing
  window's tag, so a packer that sends staged pairs only whole never sends
  the beat, and the peer stops. The packer splits the beat and sends slot 2m
  alone. Tests: ``test_two_one_slot_windows_in_one_beat`` and
  ``two_closes_in_one_beat``.

Flush beside data
  A four-slot window ends in half 1 of pair P, so its lanes of weight 3 and
  4 lie on the other pair. The next window's first slot goes in half 0 of
  F1, and its second slot is that window's last and waits for the tag. If
  F1 leaves half 1 empty, the lane of weight 3 keeps its partial until that
  last slot, and finalization has no partial from it in its close span.
  Every half of F1 that carries no data is a flush slot. Test:
  ``test_reserved_beat_flushes_the_half_without_data``. The testbench
  scenario ``flush_beside_data`` was written for a second reserved beat,
  which the block does not have.

Empty half of the last beat
  A half that the last beat leaves empty can hold a lane of the window. A
  five-slot window ends in half 0 with its lane of weight 4 in half 1, and a
  two-slot window whose slot 0 left alone ends in half 1 with its lane of
  weight 2 in half 0. F1 serves the other pair, so the last beat flushes
  that half. Test of the five-slot case:
  ``test_last_beat_sends_updated_partials_and_flushes_its_empty_half``.

Lanes kept by the last beat
  If the last beat does not send the updated partials of its own slots,
  their lanes keep them on pair P, which F1 does not serve, and
  finalization misses them. Test:
  ``test_lanes_left_by_the_last_beat_are_caught_at_f1``.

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

The models assume these rules, which the specification gives:

- A peer never issues on the pair that took its beat in the previous cycle.
- The packer may send one slot of a staged pair when the other is held.
- The last beat sends the updated partials of its slots of the closing
  window, and flushes a half without data whose lane holds a partial of the
  window. F1 puts data in a half only if its slot is staged, fits that
  partition, is not the next window's last slot and a credit is held. Every
  other half of F1 is a flush slot.
- A close that no data slot carries (idle, disable, or a last beat without
  a slot) marks the window's last slot as kind last only while that slot is
  in the peer's unpublished staging row. Otherwise the close takes a marker
  row and the window ends at its tag, even with its last slot still staged,
  with one flush beat on the current pair and F1 in the next cycle that
  serves the other pair, counted as a close. A peer has at most one window
  waiting to end at its tag.
- No close starts while another close's F1 is pending.
- An enable waits until the peer is idle, and slot numbering restarts at 0.
- The lane pipeline, its bypass order and its write order are as in the
  pipeline table above.

Two more were decided for the models, because the specification implies
them without stating them:

- Every partial of a close has been sent once its F1 beat has issued, since
  finalization collects only over the close span.
- No tag issues before its own close's F1, since it waits ``TAG_WAIT`` + 1
  cycles from the last beat.
