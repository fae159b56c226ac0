Specification
=============

trelleborg-lee is the transmit AES-256-GCM engine of one scale-up port. It
packs transactions from up to 64 peers into a 256-bit flit stream, one peer per
beat, encrypts each 128-bit slot in counter mode under that peer's key, folds
the ciphertext into per-peer GHASH lanes, and closes each peer's window of up
to 16 transactions with a tag. What is seen at the ports and registers is
defined in the interface document. This document describes how the block does
it, with its pipeline, memories, floorplan, clocks and budgets.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - top
     - ``trelleborg_lee``
     - one
   * - partition (hardened)
     - ``tlee_part``
     - ``u_part0`` to ``u_part3``, north to south, all R0

The top holds the ingress and staging, the packer, counter-block formation,
the spine, tag finalization, the egress, the AHB-Lite slave with its register
file, the crossing to the core clock and the key-load sequencer. Each
partition holds a folded AES-256 keystream ring of ``UNITS`` round units, the
keystream XOR and one GHASH lane. ``UNITS`` and every derived constant are in
``tlee_pkg``; no instance overrides a parameter.

.. list-table:: Size parameter
   :header-rows: 1

   * - ``UNITS``
     - Slot interval per partition
     - Beats per cycle
   * - 7
     - 2
     - 1
   * - 5, 6
     - 3
     - 2/3
   * - 4
     - 4
     - 1/2

Slot streams and lanes
----------------------

Each peer's accepted slots are numbered k = 0, 1, 2, ... in order (data
slots only). The numbering runs on across a disable and an enable, and
``rst_n`` restarts it. Slot k has parity k mod 2: even slots go to staging bank 0
and travel in half 0 of a beat, odd slots to bank 1 and half 1. A beat carries
slots 2m and 2m+1 of one peer, or one of them with the other half empty.

Partition r is lane r of a four-way aggregated GHASH. Within window W, data
slot j (j = 0 .. n-1) goes to partition ``(j + s_W) mod 4``, where the
rotation ``s_W`` is fixed when the window's first slot is issued: its parity
equals that slot's parity, and its pair is the pair that serves that beat.
Both halves of a beat therefore go to the two partitions of one pair
({0,1} or {2,3}), and a window's beats alternate between the pairs. Because
lanes follow the data index j and not the slot's place in the stream, tag and
flush beats between a window's beats leave its lanes untouched, and every lane
step is one multiplication by H^4.

Each lane keeps, per peer, X = X * H^4 xor C in ``acc_mem``. The lane whose last
block is j_last (1-based) has weight ``H^(n + 1 - j_last)``, which is H for the
window's last block and H^4 for the fourth from last. The tag needs

   ``S = (X_a H^4 xor X_b H^3 xor X_c H^2 xor X_d H xor L) H``

where L is ``{64'd0, 64'(128 n)}``. The partition multiplies the lanes of
weight 4 and 3 by H^4 when it emits them (Y_a and Y_b), so the top computes

   ``S = (Y_a xor L) H xor Y_b xor X_c H^3 xor X_d H^2``

with three products, taking H, H^2 and H^3 from ``hpow_mem0/1``. Windows of
fewer than four slots have fewer lanes.

Close sequence
~~~~~~~~~~~~~~

Lanes flush lazily: a lane's partial leaves the partition when the peer's next
slot reaches that partition, whichever window that slot belongs to, or with
the window's last beat. The packer marks each slot's lane operation: step,
restart (first slot of a window in that lane), or clear (a flush slot), and
what the slot emits, as two flags. For each peer and lane it keeps whether
the lane is clean, holds the open window's partial, or holds a partial of the
closing window that has not been sent. Only a restart or a flush of a lane in
the last state emits the old partial, and the close's record lists the lanes
that the window used, so a lane whose partial has left is never sent again.

.. list-table:: Emission flags of a slot
   :header-rows: 1

   * - ``emit``
     - ``emit_h4``
     - Partial sent to the top
   * - 0
     - 0
     - none
   * - 1
     - 0
     - the partial held before this slot
   * - 1
     - 1
     - the partial held before this slot, times H^4
   * - 0
     - 1
     - the partial after this slot's own step, restart or clear (a slot
       with no lane operation sends nothing)

When the beat that holds a window's last data slot issues in cycle t on pair
P, the window's slots in that beat emit their updated partials, which need no
H^4: the lane of weight 1, and that of weight 2 when the last slot is in half
1. If the last data slot is in half 0, half 1 of the last beat carries either
the next window's first slot, which restarts its lane and emits the old
partial times H^4 (weight 4), or a flush slot for that lane. A half that the last beat leaves empty while its
lane holds a partial of the window carries a flush slot. Every lane of pair P
is then clean.

The packer commits the same peer to the next cycle that serves the other pair
(F1), whose two lanes hold the rest of the window's partials. A partial
leaves with H^4 exactly when its weight is 3 or 4. A half of F1
carries the next window's data if that slot is staged, fits the partition, is
not the next window's last slot and a credit is held. Otherwise it is a flush
slot if its lane still holds a partial of the closing window, and empty if
not. A beat with flush slots only is not sent at egress, and a credit taken
for it is returned.

This order puts the partial of weight 4 (the lane whose last block lies three
positions before the window's end) on the last beat or on F1. It reaches the
top by ``PARTIAL_CYCLE`` + ``CLOSE_SPAN`` - 1, the cycle before its product's
operand is loaded (assertion ``weight4_before_read``).

At 7 units F1 follows the last beat by one cycle, or by two when the
calendar's turnover gives pair P two cycles in a row. The close span
``CLOSE_SPAN`` runs from t to the next cycle after F1 that serves P again,
at worst over the calendar, and finalization collects over it. The table
gives these figures for each size, from the calendar function in
``tlee_pkg``.

.. list-table:: Close timing by size, in cycles
   :header-rows: 1

   * - ``UNITS``
     - F1 after the last beat, at most
     - ``CLOSE_SPAN``
     - ``CLOSE_GAP``
     - ``TAG_WAIT``
   * - 7
     - 2
     - 3
     - 3
     - 18
   * - 6
     - 3
     - 4
     - 4
     - 19
   * - 5
     - 2
     - 3
     - 3
     - 18
   * - 4
     - 3
     - 5
     - 4
     - 20

Closes
start at least ``CLOSE_GAP`` cycles apart (3 at 7 units, derived under
Finalization). No close starts while another close's F1 is pending, while
the tag queue already holds ``TAG_QUEUE`` (16) closes whose tags have not
issued, or while ``S_QUEUE`` - 2 (30) closes are counted from their issue to
their tag at egress. The peak workload closes a window every 4 cycles, so a
close that is deferred by a cycle can catch up. The packer starts a close
when the peer has another row staged after the last one, so that F1 carries
data. With only the last row staged, the close waits for the peer's next row.
It starts without one when the peer is disabled and settled, as a spare
close, or once the peer's quiet flag (``HALF_ROW_WAIT``, 128 cycles) has
stood through seven ends of the packer's 64-cycle epoch, which makes the
close eligible 386 to 450 cycles after the flag rises. A deferred close holds
back only its own peer, except while it is held as below.

A close is due once it waits for nothing of its own peer: its head row ends
the window and a row is staged behind it, the quiet or disabled condition
above holds, or the head row is a marker row. The round robin can pass a due
close in every cycle in which no close may start. One due close is
therefore watched at a time, and the watch moves on in turn to the next due
peer above when that close starts or is no longer due. A close watched for
64 cycles is held until it starts. While it is held, the round robin starts
at its peer and no other peer is eligible to close on its pair (on either
pair for a marker row). At 4 and 5
units no other peer is eligible to close at all, because there closes on
the other pair, each ``CLOSE_GAP`` after the last, can fall just before
every cycle of the held pair. At 6 and 7 units they cannot.

Let D be the longest that the closes before a hold and, at 6 and 7 units,
the closes on the other pair can keep the held pair's cycles from starting a
close, found from the calendar. In a cycle of the held pair in which the
held close may start, the reserved F1 beats of item 1 cannot issue, because
no close may start while one is pending, and the round robin of item 5
starts at the held peer. Only a tag, hole or mask beat can take such a
cycle, and each adds at most D. At 6 and 7 units an urgent tag does not take
it, and does not give way to the other pair while a close is held (section
Issue calendar). Otherwise the other pair's closes could keep the tag queue
at 14 closes, so that a tag urgent by its count took the held pair's open
cycle again after each of them, for as long as those closes went on. Holes
and mask beats come from firmware commands, which the key-load sequencer
carries out one at a time. At 4 and 5 units no close but the held one starts
during a hold, and tags still take such cycles, because barring them there
lowered the rate at 4 units. The bound allows four of these preemptions, a
figure that is not derived from the rules. A hold thus lasts at most
``HOLD_LIMIT`` = 5 D + 2 cycles with a credit (assertion ``hold_bounded``).
A due close is watched after at most 63 other watches, each of which may
begin a cycle late, so it starts within ``CLOSE_LIMIT`` = 64 (64 +
``HOLD_LIMIT`` + 2) cycles with a credit, whatever the other peers send
(assertion ``close_wait_bounded``).

.. list-table:: Close start bound by size, in cycles with a credit
   :header-rows: 1

   * - ``UNITS``
     - D
     - ``HOLD_LIMIT``
     - ``CLOSE_LIMIT``
   * - 7
     - 8
     - 42
     - 6,912
   * - 6
     - 12
     - 62
     - 8,192
   * - 5
     - 4
     - 22
     - 5,632
   * - 4
     - 7
     - 37
     - 6,592

The ingress raises the closes of the idle timer and of disables, and the
events of its own staging rows, one a cycle for a peer that no write in
flight touches. It chooses among the asking peers round robin, taking the
first above the peer it chose last and else the lowest. After a core reset
the search starts above peer 0.

A last beat without a slot takes no staging row, but it ends its
transaction in the peer's state as any last beat does, and the transaction
is counted if the open window holds a slot. When that beat ends the window,
it sets the peer's owed close, the flag that the idle timer sets. The idle
close's event then closes the window, and a beat of the peer that comes
first ends the window ahead of its own slots, as after an idle close. The
decision stage gains only the forwarding of that flag and the count's enable,
and the close takes no path of its own.

Every ``ig_last`` thus ends a transaction, and a window holds at most 16.
Within the interface's bound of 4,096 slots a transaction, a window holds at
most 65,536 slots. The 17-bit slot count in ``ctr_mem`` gives data slot n the
counter value n + 1, so it is exact up to 131,070 slots. The block does not
check the 4,096-slot bound. A transaction layer that breaks it, for example
by never sending ``ig_last``, can still carry a window past 131,070 slots,
whose counter blocks then repeat (Interface, section Windows). Assertion
``window_slots_bounded`` (``tlee_ctrblk``) flags a window past 65,536 slots
in simulation.

The tag beat carries the tag in half 0 and nothing in half 1. It may issue,
on either pair, from ``TAG_WAIT`` + 1 cycles after its close's last beat, so
that S is ready when it reaches egress. S waits at egress in a queue of ``S_QUEUE`` entries, in
close order, which is the order in which tags issue. In the ring the tag
slot encrypts ``J0`` of the peer's next window, whose keystream is that
window's tag mask. The tag reads its own mask from ``mask_mem`` two cycles
before egress and writes the next one at egress. A write that meets a read,
or finds older writes waiting, waits in a two-entry buffer, and the oldest
entry leaves in each cycle without a read. A mask beat issues at least
``TAG_GAP`` (2) cycles after a tag or mask beat, and so does a tag beat
below 7 units, where the buffer holds at most one entry. At 7 units a tag
beat may follow another at once. A tag chosen in cycle c reads its mask in
its read cycle, two cycles before egress, and a tag or mask beat chosen in
c - 2 writes in that same cycle. The packer bars the tag in c only when such
a write meets a buffer that holds two entries in the read cycle, because
the buffer could then take neither the new write nor keep its oldest entry
(assertion ``held_mask_free`` in ``tlee_egress``). To do so it counts the
buffer's entries a cycle ahead (``writes_held``). At most four tags issue
back to back, a write reaches ``mask_mem`` at most five cycles after its
beat's egress, and a peer's next tag reads its mask at least 24 cycles
after the write, so no tag reads the peer whose mask waits in the buffer
(assertion ``held_mask_not_read``). At egress the slot carries
``T = mask xor S``. A peer's first window after enable gets its mask from a
mask slot issued in its own beat before the peer's first data slot, which
also sets the peer's ``ctr_mem`` word to the window before window 0. A mask
beat is not sent at egress.

A peer holds at most one closing window. The beat with the next window's last
data slot waits until the closing window's tag has issued, and no beat ends
two windows: a row that holds one window's last slot and a one-slot next
window issues as two beats.

The ingress hands a peer's staging rows to the packer in order, but keeps
the newest row back (unpublished) while it holds only an even slot, until
the odd slot arrives, the peer has been quiet for ``HALF_ROW_WAIT`` cycles
or the peer is disabled at a transaction boundary. A row that a beat cannot
publish in its own cycle also stays back until an event publishes it.

A close that no data slot carries (an idle or disable close, or one that a
last beat without a slot asks for) marks the window's last slot as kind
last only while that slot is in the peer's unpublished row, and the row is
then published. Otherwise the close takes a marker row, flagged
``close_before``. That is the event's own empty row, or the first row of a
beat of the peer that comes before the event. The window then ends at its
tag, even if its last slot is still staged. Its lanes are flushed by a
flush beat on each pair after the previous window's tag, and the next
window's data waits for that tag.

The 128 staging rows are kept in two free pools of 64. A beat takes a row
from the fuller pool, or one from each when its peer is at an odd slot with
no unpublished row. Only an event that publishes a peer's unpublished row
leaves it in that state: the seal of a quiet or disabled peer, or the close
of a disabled peer or of a window whose close is owed. While some peer is
in that state or has such an event to come, ``ig_ready`` admits a beat only
when each pool has room for it, and otherwise when the two pools together
have.

A marker row is the second free row of a pool that keeps at least six free
rows and that the beat in the decision stage leaves alone. A marker close
that is refused while its peer has no beat in the port or beat register is
held. ``ig_ready`` then stays low, and no other peer takes a marker row,
until the held peer's window is closed. From the fourth cycle after the
refusal both registers are empty, and the held close may take the second
free row of either pool. Because it asks in every cycle and the round robin
passes each other peer at most once, it acts within 64 cycles of the first
such cycle in which a pool holds two free rows (assertion
``marker_wait_bounded``). The ingress thus serves the close within 67 cycles
of its refusal at every size, if a pool then holds two free rows. Otherwise
the close also waits for staging reads to free them.

Finalization
~~~~~~~~~~~~

Each close leaves a record (peer, last partition, lanes and slot count) in
``RECORD_CYCLE`` (7). Records wait in a queue of 16 until the close's partials
reach the top, ``PARTIAL_CYCLE`` (44) cycles after the close, over the
``CLOSE_SPAN`` + 1 cycles from its last beat. At a close every 3 cycles
at most 13 records wait.

Two collection sides take closes in turn. A side is loaded with its record,
and its partial registers are cleared, in the cycle before the close's first
partial. It then collects for ``CLOSE_SPAN`` + 1 cycles and sorts each
partial by its weight, ``((last - r) mod 4) + 1`` for partition r. The lane
of weight 4 is added into a register that starts at L, and the lanes of
weight 3, 2 and 1 go into registers of their own. A lane that the window
does not use stays zero, so windows of one to three slots need no other
case: with one slot S is ``L H xor X_d H^2``.

The three products enter the multiplier in consecutive cycles from
``FRAME_CYCLE`` (48 at 7 units), the first cycle after the longest close
span.

.. list-table:: Products of one close
   :header-rows: 1

   * - Cycle
     - Operands
     - Power read
   * - ``FRAME_CYCLE``
     - ``Y_a xor L`` and H
     - ``hpow_mem0`` (H, H^2), three cycles before
   * - ``FRAME_CYCLE`` + 1
     - ``X_c`` and H^3
     - ``hpow_mem1`` (H^3), three cycles before
   * - ``FRAME_CYCLE`` + 2
     - ``X_d`` and H^2, and ``Y_b`` starts the sum
     - held from the first read

The multiplier has two register stages. Its operands are registered with
their Karatsuba sums already formed, four levels down to 81 pieces of 8 bits,
so its first stage holds only the products of the pieces and their
recombination into the three 127-bit products of the halves. The second stage
combines and reduces them. The products are added as they leave the product
register, and S is in the egress queue by ``FINAL_S_CYCLE``, which is
``FRAME_CYCLE`` + 11. A tag may therefore issue ``TAG_WAIT`` =
``FINAL_S_CYCLE`` - ``EGRESS_LATENCY`` + 3 cycles after its close (18 at 7
units), so that S is ready two cycles before the tag reaches egress.

A side is in use from its load to its last product read, ``CLOSE_SPAN`` + 4
cycles. It may be loaded for its next close in the cycle of that last read,
which still takes the old values, so it comes back every ``CLOSE_SPAN`` + 3
cycles. With two sides and one multiplier that takes three cycles a close,

   ``CLOSE_GAP = max(3, ceil((CLOSE_SPAN + 3) / 2))``

.. list-table:: Close gap by size
   :header-rows: 1

   * - ``UNITS``
     - ``CLOSE_SPAN``
     - ``CLOSE_GAP``
   * - 7
     - 3
     - 3
   * - 6
     - 4
     - 4
   * - 5
     - 3
     - 3
   * - 4
     - 5
     - 4

At 6 and 4 units a beat issues in at most 2 of every 3 cycles, so a close
every 4 cycles is more than the peak workload needs there. The power
registers hold H, H^2 and H^3 for a close until its last product, which
shares a cycle with the next close's first power read at a close every 3
cycles. Assertions in ``tlee_final`` check that a side is loaded only when
free or in its last read cycle, that no partial of weight 4 arrives after
its product has started, that the sum is not loaded while a product is
added to it, and that the record queue never fills.

Issue calendar
~~~~~~~~~~~~~~

A partition takes a slot only when unit 0's ring position is free. The
packer follows a fixed calendar in which each cycle serves one pair, so that
no pair takes a burst of slots that its ``acc_mem`` port could not absorb. At
7 units the calendar has a period of 28 cycles: pair {0,1} takes cycles 0, 2,
.., 12, 15, 17, .. 27 and pair {2,3} takes the rest. For fewer units the
calendar follows from the same rule for that ring length (a constant
function in ``tlee_pkg``), and at 4 and 6 units a pair also enters in two
adjacent cycles once a period. The calendar stands at cycle 0 in the first
cycle after the core reset's synchronizer releases the packer. Seen from
the pins, its phase therefore depends on the cycle in which that
synchronizer takes the rising edge of ``rst_n`` (Core reset).

Each cycle the packer issues, for the pair that the cycle serves, in this
order of priority:

1. a reserved F1 beat;
2. the oldest ready tag beat, if it is urgent or if no data beat or close
   of item 5 can issue. A tag is urgent once it has waited ready at the head
   of the tag queue for ``TAG_HOLD`` (16) cycles, counted from the later of
   its becoming ready and the issue of the tag before it, or while the tag
   queue holds ``TAG_QUEUE`` - 2 (14) closes or more. An urgent tag still
   gives way once, when the next cycle serves the other pair and that pair
   had no candidate for item 5 in its last cycle, whatever issued there,
   except while a close is held at 6 or 7 units. It also gives way in every
   cycle that serves closes first and, while a close is held at 6 or 7
   units, in every cycle of the held pair in which the held close may
   start;
3. a beat for a key write's empty position;
4. a mask beat;
5. a data beat or a close of a peer, chosen round robin, whose next beat goes
   to this pair, that holds a credit and whose slots are staged. In a cycle
   that serves closes first only closes are chosen;
6. a spare close, once ``SPARE_WAIT`` (4) serving cycles in a row have had
   no candidate for item 5, whatever issued in them.

At 7 units a cycle serves closes first when a close may start in it, its
pair had a close candidate in its last cycle, no close is held, and either
the other pair had no plain data candidate in its last cycle or a ready tag
will be urgent. The close's F1 then fills the other pair's next cycle with
data, and an urgent tag does not take a cycle in which a close can start.
The packer decides this a cycle ahead, from its registers, and a close
chosen in the cycle before clears it. Assertion ``close_first_open`` checks
that a close may start in every cycle that serves closes first. While a
close is held, no cycle serves closes first, because the F1 beats and gaps
of the other pair's closes would keep the held close's pair from starting
it. At fewer units the calendar, not the order of issue, sets the rate, and
no cycle serves closes first, since an urgent tag that gave way there could
wait past the bound below. Back-to-back tags are also kept to 7 units,
because at 4 units they lowered the rate.

At 6 and 7 units, while a close is held, the packer finds a cycle ahead,
from its registers, whether the next cycle serves the held pair (either pair
for a marker row) and whether a close may start in it. Such a cycle keeps
out an urgent tag in the same register as a cycle that serves closes first
(assertion ``held_cycle_barred``). No close may start while the tag queue
holds ``TAG_QUEUE`` closes or the S queue is full, so in those cycles tags
issue as before and neither queue overflows.

The round robin of items 5 and 6 takes the first candidate above the peer
of the last beat that either item issued two or more cycles before, and else
the lowest candidate. After a core reset it starts above peer 0. While no
credit is at hand, item 5 takes only the flush beats of windows that end at
their tag, which egress does not send, in the same round robin.

A beat that is sent at egress takes a credit at issue. A ready tag gives way
to data beats and closes for a while, so that ready tags are at hand for the
cycles that no close can use. Such a cycle lies inside a close whose F1
comes after a turnover of the calendar (a close at cycle 13 leaves cycle 14
free, and one at 27 leaves cycle 0). A ready tag also goes before a spare
close, whose F1 would be a flush. Spare closes wait because under load a
pair runs short for a cycle or two, and a spare close there would spend the
other pair's next cycle on that flush. A peer's beats mostly alternate
between the pairs, so the staged rows can come to favour one pair.
The pair that runs short then has cycles with nothing but tags to issue, and
the one-time deferral of an urgent tag keeps a tag for such a cycle. Where
that pair has two cycles in a row at the calendar's turnover, it needs two
beats in them, which an F1 of the other pair's close and a tag, or two tags
back to back, can supply. A
ready tag at the head of the queue with a credit at hand therefore issues
within ``TAG_HOLD`` + ``CLOSE_SPAN`` + ``TAG_GAP`` + ``SLOT_INTERVAL`` + 1
cycles (24 at 7 units), which assertion ``tag_wait_bounded`` checks. The
last cycle is the one in which the tag gave way, or during a hold at 6 or 7
units the held pair's cycle that it leaves to the held close, whose F1 then
falls within ``CLOSE_SPAN``. A hole or mask beat that takes that cycle
instead leaves the tag the other pair's next cycles, which during a hold
carry no F1 of a later close, so the bound is the same with a hold.

A peer that issued in one of the last four cycles is not chosen for a data
beat. Without that rule a peer could send a lone slot in half 0 at 13 and
its window's last slot alone in half 1 at 14, both on pair {2,3}. The last
beat's flush of its empty half 0 would then reach that partition one cycle
after the slot, before the slot's step had reached ``acc_mem``.

Pipeline
--------

.. list-table:: Issue to egress, in cycles after the packer's choice in cycle c
   :header-rows: 1

   * - Step
     - Cycle
   * - ``ctr_mem`` and ``iv_mem`` read
     - c+4
   * - counter blocks formed, XOR with K0; slot bus leaves the top
     - c+8
   * - partition p samples the slot bus
     - c+8+d, with d = 1, 2, 3, 3 for p = 0 to 3
   * - staging read; the slot's storage is freed
     - c+35
   * - plaintext at partition p
     - c+37+d
   * - ciphertext and partials back at the top
     - c+43 (partials of a close from c+44)
   * - ``eg_*`` valid
     - c+44

Every round trip through the spine is ``SPINE_TRIP`` (5) register stages,
so beats leave in issue order, exactly ``EGRESS_LATENCY`` (44) cycles after
issue. Plaintext is read from staging so that it reaches the partition's XOR
with its keystream, ``PART_TEXT_OFFSET`` cycles after the slot.

Spine
~~~~~

The partitions lie 211.7 um apart (205.47 um of partition and a channel of
6.21 um), and no stage of the spine spans more than two of these pitches,
about 423 um. The slot and text buses run down one chain per half, with
each stage beside a partition. The chain of half 1 goes from the stage beside
``u_part1`` straight to the one beside ``u_part3``, so that ``u_part3`` is
three stages down and two up. The stages of a ciphertext or partial line are
spread evenly between its partition and the top.

.. list-table:: Register stages of the spine (``spine_down`` and ``spine_up`` in ``tlee_pkg``)
   :header-rows: 1

   * - Partition
     - Slot and text down
     - Ciphertext and partials up
     - Key load up from the south
     - Done pulse
   * - ``u_part0``
     - 1
     - 4
     - 4
     - 1
   * - ``u_part1``
     - 2
     - 3
     - 3
     - 2
   * - ``u_part2``
     - 3
     - 2
     - 2
     - 3
   * - ``u_part3``
     - 3
     - 2
     - 1
     - 4

The key-load bus enters at the south end, with a stage beside each
partition. The done pulses are collected in a register between ``u_part1``
and ``u_part2``, which no partition is more than two pitches from. A key write
waits for an empty ring position, so when it is acknowledged depends on the
lengths of both lines. The load that the fabric hands to the core is held
twice: once for the key-load bus at the south and once for ``iv_mem`` and the
hash powers at the north.

Core reset
~~~~~~~~~~

``rst_n`` enters through five two-flop synchronizers. The one near the pin
resets the ingress, packer, counter stage, finalization, egress and the
fabric's core side. Each partition has its own beside it, which also resets
the spine's registers there, so that no reset net runs the length of the
die. All five synchronizers sample the same pin. The constraints bound the
pin's path to each of them by one clock period and no tighter, so an edge
of ``rst_n`` can reach two of them in different cycles and then resolve a
cycle apart again, and their outputs differ by up to two cycles.

A unit that leaves reset up to two cycles after its neighbour is still safe.
Every boundary between the regions is registered, the last outputs of a late
unit reach an early one while it is still in reset or in the cycles after
it, and nothing is sent in the first cycles after reset, because
initialization takes 64 cycles. The regions' resets must overlap, which
needs a synchronized reset of three cycles or more. A ``rst_n`` held low for
the four ``clk`` cycles that the interface asks for is sampled low at least
three times.

Partition
~~~~~~~~~

The ring has ``UNITS`` round units of two register stages each, and no return
register, so a slot is in the ring for 28 cycles at every ``UNITS``. Round r
(1 to 14) runs in unit (r-1) mod ``UNITS`` with key word (r-1) div ``UNITS``.
Each unit reads its round key from its own ``fakeram_256x128`` at address
``{peer, word}`` every cycle. The slot bus, text bus, ciphertext bus, partial
bus and key-load bus are listed with their timing in ``tlee_part``'s port
table (integration notes).

Key writes
~~~~~~~~~~

Unit macros, ``iv_mem`` and ``acc_mem`` are read every cycle at full rate. For
each write the packer leaves one empty issue cycle in each pair, and every
partition holds the write in a one-entry register until the empty ring
position passes the target. The sequencer acknowledges a command when all four
partitions report the write done.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Name
     - Macro
     - Count
     - Word
     - Use at full rate
   * - round keys
     - ``fakeram_256x128``
     - 4 x ``UNITS``
     - K_r at ``{peer, word}``
     - one read per cycle
   * - ``acc_mem``
     - ``fakeram7_64x256``
     - 4
     - ``{H^4, X}``
     - one read and one write per slot, one-entry write buffer
   * - ``iv_mem``
     - ``fakeram7_64x256``
     - 1
     - ``{32'd0, K0, IV}``
     - one read per beat
   * - ``ctr_mem``
     - ``fakeregfile_64x64``
     - 1
     - window sequence, data slots and transactions in the window
     - one read and one write per beat, read forwarded
   * - ``hpow_mem0``, ``hpow_mem1``
     - ``fakeram7_64x256``
     - 2
     - ``{H^2, H}``, ``{128'd0, H^3}``
     - one read per close
   * - ``mask_mem``
     - ``fakeram7_64x256``
     - 1
     - ``{128'd0, mask}``
     - one read per tag beat, one write per tag or mask beat, two-entry
       write buffer
   * - staging
     - ``fakeregfile_128x64``
     - 4
     - bank 0 (even slots) and bank 1 (odd slots), 128 slots each
     - per bank one write and one read per cycle

Each macro sits behind a ``tlee_`` wrapper with a behavioural model of its
own. The SRAM figures rest on the kit's abstract views, which have typical
timing only, and are estimates.
