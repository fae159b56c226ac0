Design review
=============

The architecture plan was reviewed before design work by reading and
arithmetic. DR-1 to DR-9 are the findings of that review, and the plan was
fixed for them. A second reading of the plan found DR-10 to DR-15, which the
specification fixes where it departs from the plan. Every row gives the case
that fails without the fix.

The cover column names the testbench runs (``+test=NAME`` of
``tb/tlee_tb.sv``), the unit benches, the assertions and the runs that cover a
finding. Results are kept in ``runs/`` and in the README, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - At 7 units a slot that enters partition 0 in cycle 0 is back at unit 0
       for round 8 in cycle 14, an even cycle in which pair {0,1} also takes
       a new slot. Only half of the ring positions can be used, which gives
       0.5 beat per cycle.
     - serious
     - A partition takes a slot only when unit 0's ring position is free, by
       a fixed issue calendar (28 cycles at 7 units). The ring keeps 2 x
       ``UNITS`` stages with no return register, because a return register
       gives 33 cycles at 4 units.
     - Assertions ``new_meets_returning`` (``tlee_ring``) and
       ``one_pair_per_beat`` (``tlee_packer``). ``+test=workload`` (64 peers,
       10,000 cycles, one beat per cycle). Partition unit bench at each
       ``UNITS`` from 4 to 7. ``make ring-bound``: slot to ciphertext within
       32 cycles at every partition's ports over every bench run.
   * - DR-2
     - A window of five one-slot transactions. Its slots 5 to 7 issue before
       the fifth transaction, which carries ``ig_close``, is staged, so their
       lanes never learn that the window ended. The tag waits forever or is
       wrong.
     - serious
     - Lanes flush lazily. A lane's partial leaves when the peer's next slot
       reaches that partition, and the close sequence sends such a slot to
       every partition within three cycles (next window's data or a flush
       slot).
     - The bench's receiver checks every tag. ``+test=windows``: windows of
       1, 2, 3 and 5 data slots, a one-slot 16th transaction, late closes and
       a peer that stops after a close. ``+test=workload``: 64 peers with
       random closes. Assertion ``partials_complete`` (``tlee_final``).
       ``+test=ordering``: a 16th transaction that also carries
       ``ig_close``, ``ig_close`` before ``ig_last``, and beats against the
       idle close.
   * - DR-3
     - A tag or a one-slot transaction leaves a peer's position odd, and its
       next two-slot transaction then needs partitions 1 and 2, which no
       cycle serves. Sent alone, a stream of 2-slot transactions drops to
       64% and one of 1-slot transactions to 50%.
     - serious
     - Slot parity is fixed at ingress. Staging holds two banks by parity
       (128 slots each), and a beat carries slots 2m and 2m+1 of one peer,
       or one of them, across transaction and window boundaries.
     - Assertions ``one_pair_per_beat`` and ``data_fits_pair``
       (``tlee_packer``) and ``staging_row_hazard`` (``tlee_staging``).
       ``+test=windows``: one-slot transactions only and windows of 1 to 9
       slots; the bench checks that a peer's data slots alternate halves.
   * - DR-4
     - One peer issues in cycle t on {0,1} and in t+1 on {2,3}. The second
       ``ctr_mem`` read sees the count from before the first update, so two
       beats get the same counter block and the keystream is reused.
     - serious
     - ``ctr_mem`` read data is forwarded from the updates in flight,
       matched by peer. Slot parity and the eligibility counts are kept in
       flops.
     - Assertions ``counter_fresh`` and ``counter_in_beat``
       (``tlee_ctrblk``). ``+test=windows``: one peer alone sends 200
       back-to-back 2-beat transactions, and every ciphertext is checked.
   * - DR-5
     - A key write for a disabled peer gets one empty issue cycle, which
       frees one pair only. The bubble and the write meet in at most one
       partition, and elsewhere a unit's macro is written in a cycle in which
       it reads a live peer's key.
     - serious
     - The packer leaves one empty issue cycle in each pair for every write.
       A partition holds the write until no slot enters the target unit (or
       reads ``acc_mem``), and the sequencer acknowledges when all four are
       done.
     - Assertion ``load_overrun`` (``tlee_part``). ``+test=workload`` loads
       K0 to K14, the IV and H to H^4 of peer 63 while the other 63 run at
       full rate. Partition unit bench loads a peer during traffic.
   * - DR-6
     - ``rst_n`` falls after peer 3 has issued 6 slots of a window. The flops
       are cleared but ``ctr_mem``, ``acc_mem`` and ``mask_mem`` keep their
       words, so the next window counts blocks the receiver never saw or
       reuses counters. The credit count overflows the link buffer or loses
       about 40 credits.
     - serious
     - ``rst_n`` disables every peer and clears the credit count, and the
       port controller re-advertises after ``ig_ready`` rises. Firmware loads
       a fresh IV before it enables a peer again. Enable restarts the window
       sequence, clears the lanes and primes the mask.
     - Fabric unit bench: rst_n alone, hresetn alone and both resets in each
       cycle of a command, and an access in the first cycle after each reset.
       ``+test=resets``: each reset alone and both in mid-traffic, at their
       minimum length from a random start, and in each cycle of a command's
       crossing. ``+test=crossings``: ``rst_n`` alone at its minimum length
       in each cycle of an enable's crossing and of the status copy, with an
       ingress beat in the first cycle of ``ig_ready``.
   * - DR-7
     - Peer 9 is disabled with an open window of three transactions and
       given a new key and H. The H^4 write overwrites the lane partials and
       ``mask_mem`` keeps the old mask. If the transaction layer keeps sending
       peer 9, staging fills, ``ig_ready`` falls for all peers and the idle
       state never comes.
     - serious
     - Disable lets the staged slots leave, closes the window with a tag,
       drops later beats (counted) and sets the idle bit. Enable primes the
       mask with the new key and clears the lanes. The transaction layer
       stops a peer before firmware disables it.
     - Fabric unit bench: enable waits for idle. ``+test=workload`` re-keys
       a peer with an open window while the others run. Message model
       (``make model``).
   * - DR-8
     - Issue to egress takes about 45 cycles and the credit return about 3.
       With 16 credits the block sends 16/48 = 0.33 beat per cycle.
     - moderate
     - The loop is derived (44 + 2 + 3 = 49) and the specification requires
       the port controller to advertise at least 49 credits.
     - ``+test=workload`` grants exactly 49 credits and requires one beat per
       cycle, then checks 48/49 with one credit fewer.
   * - DR-9
     - Table S-boxes take 850 to 1,000 cells each, so a round unit is about
       15,000 cells and a 7-unit partition about 130,000, over the 110,000
       synthesized cells that sign-off fits. Hold buffers on the macro inputs
       were not counted.
     - moderate
     - One round unit and one GHASH lane are synthesized first, and their
       cells and depth at SS choose the S-box structure and the multiplier's
       split. Hold buffers are in the cell budget. ``UNITS`` is set at the
       first full synthesis.
     - Trial syntheses and the first full synthesis, recorded in ``runs/``.
   * - DR-10
     - Lanes taken by stream position. Window A ends at position 3 and its
       tag takes 7, so window B's blocks B1 to B4 take 4, 5, 6 and 8. Lane 0
       computes B1 H^4 + B4 although B4 is three blocks after B1, and S is
       B1 H^6 + B2 H^5 + B3 H^4 + B4 H^2 + L H instead of B1 H^5 + B2 H^4 +
       B3 H^3 + B4 H^2 + L H. A standard receiver rejects the tag.
     - serious
     - Data slot j of window W goes to partition (j + s_W) mod 4. Tag, flush
       and mask beats are whole beats and change neither the lane index nor
       the slot parity.
     - The bench and the reference model compute tags from the GCM
       definition, not from lanes. The model's tests show the
       position-based lanes failing and the data-index lanes passing.
       ``+test=windows`` and ``+test=workload`` put data of a window before
       and after the previous window's tag.
   * - DR-11
     - A window whose tag falls on an odd position never sends it. A tag at
       position 11 shares beat {10, 11} with the flush of slot 10, whose
       partial S needs.
     - serious
     - The tag is a beat of its own (tag in half 0, half 1 empty). It issues
       after F1 and F2, once S will be ready at egress.
     - ``+test=windows`` ends windows at both parities and all four
       rotations. Assertion ``tag_wait_bounded`` (``tlee_packer``).
   * - DR-12
     - The plan held nowhere the partials and S of windows being closed. A
       peer's flushing slots could come a round-robin turn apart, which
       leaves about 6,100 bits to hold at the peak close rate.
     - serious
     - The close sequence reserves F1 and F2 on the next cycles that serve
       the other pair and then the same pair. All partials of a close return
       within three cycles and are combined in the finalization pipeline. A
       short in-order S queue covers the tag wait. A peer has at most one
       closing window, and one close may start every ``CLOSE_GAP`` cycles
       (DR-25).
     - ``+test=workload`` closes windows at one every 4 cycles. Assertions
       ``reserved_cycles_used``, ``close_limit`` and ``tag_queue_bound``
       (``tlee_packer``), ``partials_complete`` (``tlee_final``), ``s_in_time``
       and ``s_room`` (``tlee_egress``).
   * - DR-13
     - With ring occupancy alone deciding issue, both rings are empty after
       reset and one pair can take up to 14 beats back to back. That
       overflows the one-entry write buffer of ``acc_mem``.
     - serious
     - A fixed issue calendar, in which each cycle serves one pair.
     - Assertions ``buffer_overflow`` and ``peer_one_cycle_apart``
       (``tlee_ghash_lane``). ``+test=workload`` from reset with every peer
       staged.
   * - DR-14
     - ``hresetn`` during a key load cleared the load buffer and the command
       that the core side was about to copy, so zeros could be written into
       a live peer's round key.
     - serious
     - ``LOAD`` and ``CMD`` are not cleared by ``hresetn``. The slave reports
       busy until the core side's handshake is idle.
     - Fabric unit bench: hresetn alone and both resets in each cycle of a
       command. Assertion ``held_fields`` (``tlee_cmd_cross``).
       ``+test=crossings``: ``hresetn`` alone under an enable held busy,
       which reads busy in the first access after the reset and completes.
   * - DR-15
     - A peer disabled in mid-transaction had that transaction cut short and
       still authenticated, so the receiver accepts part of a transaction as
       whole.
     - serious
     - Enable and disable take effect at the peer's transaction boundaries.
       A transaction is accepted whole or dropped whole.
     - ``+test=workload`` disables a peer in mid-transaction and enables one
       in the middle of a dropped transaction. At its end every peer holds a
       transaction open past the idle time while its disable is written,
       and must read as enabled until its last beat.
   * - DR-16
     - Tag and mask beats were allowed in one cycle of every four only, and
       reserved F1 and F2 beats come first. With closes at one every 4
       cycles, the close at cycle 26 has F2 at 29, a tag cycle, so 7 closes
       in 28 cycles get 6 tag cycles.
     - moderate
     - The phase rule is gone. Tag and mask beats go on either pair. A mask
       beat issues at least ``TAG_GAP`` cycles after a tag or mask beat, and
       so does a tag below 7 units.
     - ``+test=workload`` measures the rate at one close every 4 cycles.
   * - DR-17
     - An enable that the core had applied was carried out again after
       ``rst_n``, from the held command. The peer restarted at w = 0 under
       the same IV and key, so counter blocks and J0 were used twice.
     - serious
     - An enable takes effect only if the peer's IV was loaded after its last
       enable and after the last ``rst_n``.
     - Fabric unit bench (enable with and without a fresh IV, seen to fail
       with the check removed). ``+test=resets`` sweeps ``rst_n`` across
       every cycle of a command. ``+test=crossings`` puts ``rst_n`` in each
       cycle of an enable written after a fresh IV, and the peer must stay
       disabled (seen to fail with the check removed).
   * - DR-18
     - The close span was fixed at 3 cycles. At 4 units the close at cycle 4
       has F1 at 6 and F2 at 9, and at 6 units F2 comes 4 cycles after the
       last beat, so the last partial misses the finalization frame.
     - moderate
     - The close span and the close gap are derived from the calendar for
       each ``UNITS``.
     - Assertion ``partials_complete`` (``tlee_final``). Top at ``UNITS``
       below 7 not yet simulated.
   * - DR-19
     - A peer disabled and enabled again without a new IV restarted at w = 0
       and reused {IV, 2}.
     - moderate
     - As DR-17: the enable has no effect without a fresh IV.
     - As DR-17.
   * - DR-20
     - A beat with ``ig_slots`` zero was dropped with its ``ig_last``. A
       transaction layer that ended transactions that way made one endless
       transaction, so the window never closed and its 17-bit count wrapped
       past 2^17 slots.
     - moderate
     - A zero-slot beat still carries no slot, but its ``ig_last`` ends the
       transaction, with its ``ig_close``, and the transaction counts if the
       window holds a slot. A window that it ends is closed through the
       idle close's owed flag and event, without a new slot, and may end at
       its tag. A window then holds at most 16 transactions and, within the
       4,096-slot bound, 65,536 slots. Only a transaction past that bound,
       which the block does not check, can still wrap the count. The fix was
       reviewed in the round of DR-37 to DR-42.
     - Assertions ``empty_window_uncounted``, ``open_window_counted`` and
       ``zero_last_ends`` (``tlee_ingress``) and ``window_slots_bounded``
       (``tlee_ctrblk``). The zero-slot cases of ``+test=windows``,
       ``+test=ordering`` and ``+test=workload`` and the reference model's
       tests, as DR-38 gives them.
   * - DR-21
     - AMBA asks a slave to drive HREADYOUT high during reset, and the
       slave drives it low.
     - minor
     - Kept. The requirements let no port accept a transfer while the logic
       behind it is in reset, which includes the synchronizer's cycles after
       ``hresetn`` rises. The integration notes state it.
     - ``+test=resets`` and the fabric unit bench check an access in the
       first cycle after ``hresetn``. ``+test=crossings`` writes ``CMD`` in
       that cycle. ``+test=resets`` also addresses a ``CMD`` write to the
       slave in reset behind another slave's data phase, which must start
       nothing.
   * - DR-22
     - The ``hresetn`` row said every register but LOAD and CMD is cleared,
       yet busy must stay set, and the copied registers read zero until the
       first status copy.
     - minor
     - The interface now keeps the handshake and busy through ``hresetn`` and
       states what the copied registers read.
     - Fabric unit bench: hresetn alone in each cycle of a command.
       ``+test=crossings``: busy in the first access after ``hresetn`` under
       a command, and the copied registers right within 20 ``hclk`` cycles
       of ``hresetn`` in each cycle of the status copy.
   * - DR-23
     - The pipeline table did not add up to 44, ``hpow_mem1`` was shown
       without the S it held, and the throughput text spoke of every slot
       filled next to a half-empty tag beat.
     - minor
     - The specification's tables follow the RTL.
     - Document change only.
   * - DR-24
     - The S write of a close and the tag's S read could fall in one cycle
       on the single-port memory.
     - minor
     - S no longer goes to the memory. It waits at egress in a queue in
       close order, and ``mask_mem`` holds masks only.
     - Assertions ``held_mask_free`` and ``held_mask_not_read``
       (``tlee_egress``), which replaced ``one_mask_access`` when the mask
       write got its buffer (DR-30).
   * - DR-25
     - The change to a close every 3 cycles (two collection sides loaded
       again in their last product cycle, ``CLOSE_GAP`` derived per
       ``UNITS``), the rule that holds ready tags back for up to
       ``TAG_HOLD`` cycles, finalization's multiplier with its operands
       registered as Karatsuba pieces, the spine's stage counts, the five
       core reset synchronizers, the registered credit input and the scan
       chains through the partitions change the architecture. They were
       reviewed as the earlier changes were. DR-26 to DR-29 are the findings.
     - none
     - None needed beyond DR-26 to DR-29.
     - Assertions ``load_after_reads``, ``weight4_before_read``,
       ``sum_free_at_load`` and ``records_bounded`` (``tlee_final``),
       ``tag_wait_bounded`` and ``close_ok_copied`` (``tlee_packer``).
       ``+test=workload``, ``+test=windows``.
   * - DR-26
     - The close sequence as written flushed the lane of weight 4 on F2 when
       the last data slot is in half 0 and F2 comes 3 cycles after the last
       beat (closes at calendar cycles 12, 13, 26 and 27). That partial
       reaches the top at t + 47, one cycle after its operand must be
       loaded, so S would lose the ``X_a H^5`` term.
     - moderate
     - The specification now states what the RTL does: half 1 of such a last
       beat flushes its lane or restarts it with the next window's first
       slot, so the partial of weight 4 leaves on the last beat or on F1,
       and F1 and F2 flush only lanes that still hold a partial. The bound
       is stated as the cycle before the operand is loaded.
     - Assertion ``weight4_before_read`` (``tlee_final``).
       ``+test=windows``, case "peer 3 alone: lone closes with the last
       slot in half 0, then in half 1, at calendar cycles 12, 13, 26 and
       27" (``lone_close_sweep``). Since F2 was dropped, the bench takes the
       calendar phase from a close whose F1 leaves 2 cycles after its last
       beat (13 or 27). It counts the closes with only their own row staged,
       for each half of the last slot at each of the four cycles, and fails
       if one of the eight is not met.
   * - DR-27
     - ``TAG_HOLD`` was counted from a tag's readiness in the specification
       and from the later of its readiness and the previous tag's issue in
       the RTL, so a model built from the specification would issue some
       tags earlier than the block.
     - minor
     - The specification now gives the RTL's count.
     - ``+test=workload`` (every tag checked).
   * - DR-28
     - The specification stopped closes only on a full S queue. The RTL also
       stops them while the tag queue holds ``TAG_QUEUE`` (8) closes and
       while ``S_QUEUE`` - 2 closes are between issue and egress, and it
       counts ``TAG_WAIT`` from the close's last beat rather than from F2.
     - minor
     - The specification now states both limits and the start of
       ``TAG_WAIT``.
     - Assertions ``tag_queue_bound`` and ``tag_wait_bounded``
       (``tlee_packer``), ``s_in_time`` and ``s_room`` (``tlee_egress``).
   * - DR-29
     - The five reset synchronizers were said to differ by at most one
       cycle, but their constraint allows a full period from the pin to each
       of them, so an edge can resolve two cycles apart.
     - minor
     - The claim is now two cycles, and the reasoning is given for two:
       every boundary between regions is registered and nothing is sent in
       the 64 cycles of initialization, so the resets need only overlap,
       which a synchronized reset of three cycles gives.
     - ``+test=resets``, ``+test=crossings`` (resets at their minimum
       length from a random start).
   * - DR-30
     - A close reserves F1 only: the window's slots in its last beat send
       their updated partials with a fourth emission code, ``mask_mem``
       writes through a one-entry buffer so that tag and mask beats may
       issue two cycles apart, the tag queue holds 16 closes, and an urgent
       tag gives way once to the other pair's short cycle. This changes the
       architecture, so it was reviewed as the earlier changes were. DR-31
       to DR-36 are the findings.
     - none
     - None needed beyond DR-31 to DR-36.
     - Assertions ``close_emptied``, ``last_beat_emptied`` and
       ``one_emission_per_slot`` (``tlee_packer``), ``weight4_before_read``
       and ``partials_complete`` (``tlee_final``), ``held_mask_free`` and
       ``held_mask_not_read`` (``tlee_egress``). ``+test=workload`` (1000
       beats per 1000 cycles at seed 1), ``+test=windows``. Partition unit
       bench, all four emission codes.
   * - DR-31
     - As written, the specification let a restart or a flush emit a lane's
       old partial whenever the peer's next slot reached it. The last beat's
       lanes keep their updated partial in ``acc_mem`` after sending it, so
       a later restart (a straddle beat, data in F1, or the flush beats of a
       window that ends at its tag) would send it again into another close.
     - serious
     - The RTL already keeps a state per peer and lane (clean, open, closing
       and unsent) and emits the old partial only from the last state, and
       the close's record lists the lanes that the window used. The
       specification now states both.
     - Assertions ``one_emission_per_slot`` and ``partials_complete``.
       ``+test=windows`` (windows of 1 to 16 slots, straddle beats, idle
       closes). The three cases of the finding are not yet directed cases
       of their own.
   * - DR-32
     - The partition's port table in the integration notes still gave the
       old meaning of ``slot_emit`` and ``slot_emit_h4``, and the models
       still reserved F2.
     - moderate
     - The port table gives the four codes. The models were brought to the
       new sequence (see the Models document).
     - Partition unit bench (each code drawn and checked, and code 01 after
       each lane operation).
   * - DR-33
     - The specification said that at fewer units each pair enters at most
       once every slot interval, which no calendar of those sizes can do,
       and gave F1's distance only for 7 units.
     - moderate
     - The specification gives the close timing of each size, from the
       calendar function, and says that at 4 and 6 units a pair enters in
       two adjacent cycles once a period.
     - Document change only. The rate at 4 to 6 units was not run again
       after the change.
   * - DR-34
     - The last beat was said to hold the lanes of weight 1 and 2, which is
       wrong when the last slot is in half 0 (weight 1 and 4), so a reader
       would apply H^4 to weight 2 on F1.
     - minor
     - The specification gives the weights of the last beat for each half
       and says that a partial takes H^4 exactly at weights 3 and 4, as the
       RTL does.
     - ``+test=windows`` (last slot in both halves, every tag checked).
   * - DR-35
     - The urgent tag's deferral can hand its cycle to a close, whose F1
       then takes the short pair's cycle, so the tag issues two cycles late
       on the well-supplied pair.
     - minor
     - None. It costs no more than a deferral, and the workload run meets
       its rate at seed 1. At seeds 5 and 6 one cycle in 10,000 is lost
       through the same deferral rule (``runs/close_f1.rst``).
     - ``+test=workload``; assertion ``tag_wait_bounded``.
   * - DR-36
     - Numbers that verification needs were missing: ``TAG_WAIT``,
       ``PARTIAL_CYCLE``, ``RECORD_CYCLE``, ``FRAME_CYCLE`` and
       ``HALF_ROW_WAIT``.
     - minor
     - The specification gives them.
     - Document change only.
   * - DR-37
     - The new assertions do not see a missing close. In a copy of
       ``tlee_ingress`` whose owed close from a zero-slot beat is never set,
       peer 11 sends a one-slot transaction and then 17 zero-slot last
       beats, and its window stays open with 18 transactions. Zero-slot
       closes with ``ig_close`` are lost the same way. None of the four new
       assertions fires, and ``+test=windows`` passes on that copy while it
       fails on the RTL. ``zero_close_owed`` holds by construction while
       ``b_counted`` asks for an open window, since ``owed_next`` contains
       the term that it checks, and ``zero_last_ends`` restates the
       assignments of ``b_next``.
     - moderate
     - Check the outcome. An open window at a transaction boundary with no
       close owed has counted at least one transaction (``win_open &&
       !in_txn && !owed |-> txn_count != 0`` for each peer). Bound to
       ``tlee_ingress`` in simulation, this fired at once on the copy above
       and held on the six sign-off runs and the directed runs of DR-38.
     - Assertion ``open_window_counted`` (``tlee_ingress``), in place of
       ``zero_close_owed``. In a directed run of the ingress alone it fired
       on the copy above, for the 16th transaction and for ``ig_close``,
       and held on the RTL. It held on the six sign-off runs, of which
       windows and workload still fail as DR-38 gives. Closed.
   * - DR-38
     - The testbench and the reference model still drop a zero-slot beat
       whole, although the requirements put the model before the RTL. In
       ``+test=windows`` the RTL ends peer 5's window 0 at a zero-slot
       ``ig_last`` with ``ig_close``, the bench continues the transaction,
       and every later slot of the peer fails to decrypt. In
       ``+test=ordering`` the case of beats without a slot that must not
       hold off the idle close now closes peer 0's window as its 16th
       transaction, 14 cycles after the first of its 320 zero-slot last
       beats. The run still passes, so the case no longer tells the idle
       close from the close by count. In ``+test=workload`` the zero-slot
       beat of peer 60 at 39,180 ns is not counted, since the idle close is
       already owed. It only writes the
       peer's unchanged state, and that write keeps the event search off
       the peer for a second cycle. The run record gives the transaction
       count as the cause. The bench also times the idle close from a
       transaction's end. A zero-slot last beat 255 cycles after its
       transaction's slot beat has the close owed 3 cycles after it, and
       one cycle later it would wait 256 cycles more.
     - moderate
     - The reference model and the bench's ingress model and receiver
       follow the interface's rule, written by someone other than the RTL's
       author, and the failing runs stay in until then. The workload case
       allows for the cycle of the new write. The ordering case tests the
       idle close with zero-slot beats that carry no ``ig_last``, and a case
       of its own sends them with ``ig_last`` for the 16th transaction.
       A directed case closes windows by zero-slot beats after even and odd
       slot counts, back to back, with the last slot private and published.
       The run record's cause of the workload failure is corrected.
     - Fixed. ``+test=windows`` closes windows by zero-slot beats on peers 0
       to 3 (6 ending at kind last, 6 at the tag, 2 beats ignored in an
       empty window), and its receiver fails a window that goes on after
       such a close. ``+test=ordering`` has both cases, and the workload's
       order case passes at seeds 1 to 10. The reference model's tests of
       the rule fail on a copy of the model that drops zero-slot last beats.
       The windows and ordering runs fail on the copy of DR-37 (``make
       bench-patched``). Run record "Top: the bench and the reference model
       on the zero-slot rule".
   * - DR-39
     - The change has no layout timing. Its synthesis puts the ingress's
       decision stage (``cand``) at +8.9 ps with ideal clocks and no wire
       load, down from +140.6 ps. Before the change the ingress already read
       -34.5 ps after the clock tree (run record "Top: the credit return's
       second register and repair at placement"). The unit thus has little
       room for the wires and clock skew that placement adds, and a path at
       +8.9 ps before them is likely to miss. It is not shown to fail,
       because no layout has been run since, and the README's timing and
       sign-off figures are those of 3dbaac7.
     - moderate
     - Run the top's layout on the change before it is taken as done. If
       the decision stage misses, give the parity and staging data selects a
       copy of the forward select ``in_from_beat`` of their own, as
       ``wb_forward`` already copies ``wb_state``.
     - A layout trial of the change missed setup by 92.0 ps after the
       repair at placement (``ig_valid`` to ``u_ingress.ig_ready``) and by
       60.5 ps after the first repair round on the routed wires. Its worst
       path was the ready flag's, placed 460 um from its pin, and the
       decision stage lost about 130 ps in synthesis where the parity net
       also selected the staging data. Fixed at ad16141 and 43ed0b4: the
       staging data takes the parity through copies of the forward
       selects, the ready flag's total saturates each pool's count at 5,
       its two 64-peer terms select last and the two-row risk is
       registered, and the flow holds the flag and its gates from
       ``ig_valid`` at the pin. Four assertions, each seen to fail on a
       broken copy in ``tests/cases``. Status and figures in the run record
       "Top: a zero-slot last beat ends its transaction", section Timing
       work.
   * - DR-40
     - The specification says that a close asked for by a last beat without
       a slot marks the window's last slot as kind last while it is still
       staged, and that such a beat takes no staging row. The RTL marks the
       slot only while it is in the peer's unpublished row. In a directed
       run of the ingress, peer 9 sends a two-slot beat without ``ig_last``
       at an even slot count, which publishes its row, and then a zero-slot
       last beat with ``ig_close``. The close takes a marker row with
       ``close_before``, and the window ends at its tag while its last slot
       is still staged. The sentence was already inexact for idle and
       disable closes, but a zero-slot close makes the case common, and 28
       windows of the directed bench run of DR-38 ended at their tags.
     - minor
     - The specification (section Close sequence) and the Models document
       (section Decisions) state that a close marks the last slot only in
       the unpublished row, and otherwise takes a marker row and ends the
       window at its tag. The window model's ``end_window`` is checked
       against that.
     - Document change, checked against the beat and event paths of
       ``tlee_ingress`` by reading. Closed for the documents. The window
       model's ``end_window`` is not yet checked against it.
   * - DR-41
     - The specification calls the result of a transaction past 4,096 slots
       a wrapped count, but it reuses keystream. A transaction layer that
       loses one ``ig_last`` and sends 131,073 slots in one transaction
       gives slot 131,072 of the window the counter value 1, which is J0, so
       that slot is encrypted with the window's tag mask. Slot 131,073 takes
       counter value 2, the keystream of slot 1. Only a simulation assertion
       reports it.
     - minor
     - The interface states that counter blocks repeat from slot 131,072 of
       a window when the bound is broken. A sticky status bit, set where
       ``window_slots_bounded`` fires, would let firmware see the fault. It
       was not added, because it would be a new register after freeze with
       no failing test behind it.
     - Document change only. Closed.
   * - DR-42
     - Neither the interface nor the integration notes (section Transaction
       layer) say whether the transaction layer may send a beat with
       ``ig_slots`` zero. A transaction layer that ends every transaction
       that way, which DR-20 now supports, sets
       ``STATUS.ingress_error`` in its first transaction and again after
       every clear-errors command. Firmware cannot tell a fault from normal
       use, and a testbench cannot tell whether its random traffic may
       contain such beats.
     - minor
     - The interface states whether zero-slot beats are allowed. If they
       are, ``ingress_error`` is described as a record that one was seen,
       and the integration notes say how a transaction layer may end a
       transaction with one.
     - The interface allows them, with or without ``ig_last``, and gives
       ``ingress_error`` as that record. Closed for the interface, and open
       for the integration notes (section Transaction layer).
   * - DR-43
     - At 7 units a close is held on pair {0,1}, having been watched through
       a 64-cycle credit stall (before the hold, a close-first cycle would
       have started it). The tag queue holds 13 closes with a ready head.
       Fourteen peers close two-slot windows whose last beat goes to {2,3},
       so their F1 beats are their only beats on {0,1}, and no other peer
       has a beat for {0,1}. Single rows of other peers reach {2,3} in the
       cycle after each F1. With closes on {2,3} at calendar cycles 1, 5,
       9, 14, 18, 22 and 26, each close raises the queue to 14, which makes
       the head tag urgent. The tag gives way once in the next {2,3} cycle,
       because {0,1} had only the F1 in its last cycle, and a single row
       issues there. The tag then takes the next {0,1} cycle, which is the
       first in which the held close may start (4, 8, 12, 17, 21 and 25).
       Every other {0,1} cycle is an F1 beat, and cycle 0 is inside the
       gap of the close at 26. Each tag brings the queue back to 13, so the
       pattern repeats every 28 cycles. The held close loses six cycles a
       period, where the bound allows four in all, and waits as long as
       the other peers' closes and single rows last (about 200 cycles with
       64 peers, against ``HOLD_LIMIT`` = 42). ``hold_bounded`` fails, and
       ``CLOSE_LIMIT`` in both documents no longer follows. The RTL behaves
       the same way (``tag_urgent`` from ``tq_count``, ``tag_defer`` from
       ``pair_starved``, and ``close_first`` is off while ``hold_valid``
       is set).
     - moderate
     - At 6 and 7 units, while a close is held, an urgent tag neither gives
       way nor takes a cycle of the held pair in which the held close may
       start (Specification, sections Closes and Issue calendar; assertion
       ``held_cycle_barred``). ``HOLD_LIMIT`` keeps its four preemptions,
       which are not derived, and the tag wait bound is unchanged. Closed.
     - ``make bench-dr43``: the packer alone in this traffic at 7 and 6
       units. Before the fix the held close waited 115 cycles with a credit
       at 7 units (limit 42) and 70 at 6 units (limit 62), and
       ``hold_bounded`` fired. After it, the close starts in the first
       cycle with a credit at both sizes.
   * - DR-44
     - Item 2 of the issue order lets an urgent tag give way when the other
       pair "had no data beat or close of item 5 in its last cycle", and
       item 6 counts serving cycles that "have had no data beat or close of
       item 5". The RTL counts candidates, not issues (``pair_starved`` and
       ``starved_run`` from ``credit_any``). Suppose {2,3}'s last cycle
       carried a reserved F1 beat while another peer had a plain beat ready
       for {2,3}, and in the next {0,1} cycle the head tag is urgent and
       {0,1} has a candidate. Read as written, nothing of item 5 issued on
       {2,3}, so the tag gives way. The RTL issues it, so a model built from
       the specification issues some tags and spare closes in other cycles
       than the block.
     - minor
     - Both items now say that the pair had no candidate for item 5 in
       that cycle, whatever issued. Closed.
     - Document change only.
   * - DR-45
     - The memory table gives ``mask_mem`` one read and one write per tag or
       mask beat, while section Close sequence and ``tlee_egress`` give a
       read to tags only. With a tag at cycle c - 2 and a mask beat at c, a
       mask read at c + 42 as in the table would hold the tag's write, and
       a tag at c + 1, which the buffer rule allows, would read at c + 43
       while the write is still held. A model built from the table reports
       a ``held_mask_unread`` failure that the block does not have.
     - minor
     - The table gives one read per tag beat, one write per tag or mask
       beat and the one-entry write buffer. Closed.
     - Document change only.
   * - DR-46
     - At 7 units, in the peers-in-turn arrival order of the peak workload,
       three tags issue back to back and a data beat follows. In the next
       serving cycle with no data candidate a tag is ready, but the
       one-entry mask write buffer rule of DR-43 bars it, because its read
       would meet a held write and a new one. The cycle stays empty and one
       beat in 9,996 cycles is lost (999 beats per 1000 cycles) when the
       traffic starts at calendar phases 38 and 93 (``make bench-phases``
       on cf8fede). The conclusion of DR-43 that a second entry is never needed
       does not hold for this case.
     - moderate
     - ``mask_mem``'s write buffer in ``tlee_egress`` takes a second entry,
       and at 7 units a tag is barred only when its read would meet both a
       full buffer and a new write. The packer counts the buffer's entries a
       cycle ahead (``writes_held``). Assertions ``held_mask_free``,
       ``held_mask_not_read`` and ``held_count_bounded``. RTL e1d364d.
     - ``make bench-phases`` (four arrival orders at start phases 0 to 99);
       ``make ci-units`` runs the turns order at phases 36 to 40 and 91 to
       95 on ``rtl/`` and on ``tests/cases/mask_buffer_one_entry.patch``,
       which must lose a beat; ``make bench-turns``, the packer alone in
       this case at 7 units, which fails on that patch with the tag's cycle
       empty.

The review of these changes checked and found sound the GHASH algebra for
windows of 1 to 16 slots at every rotation (1,280 random cases against a
direct GHASH), finalization's timeline at 7 units in all 28 calendar phases,
the queue bounds, starvation and deadlock of tags, masks and closes, the
spine's equal round trips and issue order, the key-load acknowledge, the
region boundaries at a reset skew of up to two cycles, the credit loop
(48 cycles then, 49 since the credit return took a second register) and
the scan chains' clock domains. It ran no simulation of the RTL and did
not check timing after the changes.

The first review also checked, and found sound, the GHASH combination
exponents, J0 and the data counters, the mapping of round keys to units and
words, the single-port use of ``mask_mem`` and ``hpow_mem`` at one close
every 4 cycles, the two outlines, the AES stage, the SRAM read path and the
IR share-out. It did not examine window sequence wrap, which the Interface
document now defines.

The specification's changes to the plan (DR-10 to DR-15) change the
architecture, so the specification was reviewed in the same way, by reading
and arithmetic with concrete cases, by a reviewer who had no part in it and
read only the requirements, the specification and the interface. DR-16 to
DR-24 are its findings. It checked and found sound the 7-unit calendar (no
collision at 4 to 7 units), the spacing of one peer's slots in one partition,
the ``acc_mem`` port and its write buffer, the lane rotation and straddle
beats for windows of 1 to 5 slots, the GCM algebra (200 random cases against
a standard implementation), the credit loop and the memory count.

The review of the F1-only close (DR-30) read the requirements, the
specification and the interface, and no RTL or testbench. It checked and
found sound the weights and powers of H for windows of 1 to 6 slots with the
last slot in either half at every rotation, split half beats and straddle
beats, the timing of the partial of weight 4 in all 28 calendar phases at 7
units, finalization's two sides at closes 3 apart, F1 with and without data,
``mask_mem`` at a tag gap of 2 at every size, the bounds of tag waits and of
the tag and S queues, and the credit loop and the 32-cycle bound, which the
change leaves alone. It ran no simulation.

The review of the zero-slot rule (DR-20) read the requirements, the
interface (sections Ingress, Windows, Ordering and Peer enable), the
specification (section Close sequence), the changes to ``tlee_ingress`` and
``tlee_ctrblk``, and the run record "Top: a zero-slot last beat ends its
transaction". DR-37 to DR-42 are its findings. It worked through cycle by
cycle, and then simulated, a zero-slot last beat with and without
``ig_close``, as the 16th transaction, at the end of a transaction begun
with slots, as a transaction of its own, on a disabled peer, on a peer
disabled inside an enabled transaction, in an empty window, after an idle
close still owed and after one already done, and several back to back. It
found the rule and the RTL sound in each. Every window keeps a data slot and
at most 16 transactions. A slot beat of the same peer 0 to 4 cycles behind a
closing zero-slot beat ends the window ahead of its own slots, through the
forwarded owed flag, or finds the window already closed by the event. The
idle close's new timing after a long transaction, the reset of the new
registers, the 17-bit count (exact to 131,070 slots, against at most 65,536
within the interface's bound) and the order of tags and data at egress were
also found sound. The simulations, none of them kept, were the six sign-off
runs on the RTL (windows and workload fail as recorded, the others pass, and
no assertion fires), the four-state run, a directed run of the ingress
alone, and the copy of the bench of DR-38. The review ran no synthesis,
layout, gate-level run, coverage or mutants, and did not run the protocol
models or the reference model's tests again.

The review of the close watch and hold, of back-to-back tags at 7 units
through the mask write buffer and of close-first cycles read the
requirements, the specification and the interface, and then the packer and
egress RTL to test its findings against them. DR-43 to DR-45 are its
findings. It worked the cases by hand, cycle by cycle. The buffer rule was
found exact. A write is held in a tag's read cycle only if it comes from a
tag or mask beat three cycles before the tag and is kept by a read in the
cycle before or by a write already held. Because no tag issues into such a
cycle, a read never meets a held write and a second entry is never needed.
This holds at every calendar phase, since tags and mask beats take either
pair. At most three tags issue back to back, a write is held for at most
three cycles, and a peer's next tag reads its mask at least 18 cycles after
the write. The tag wait bound was found
to hold with close-first cycles. A close-first cycle always starts a close,
because its candidate cannot leave in the cycle between, so with the F1
beats and the one deferral an urgent tag issues within five cycles of
becoming urgent, against eight allowed, also at the turnovers 13 to 14 and
27 to 0. The interface's close-to-tag figures (447, 480, 463 and 513
cycles) follow from it. The review also checked the arithmetic of
``HOLD_LIMIT`` and ``CLOSE_LIMIT`` at every size, a case of D = 8 at 7
units (a close at cycle 10 before the hold and closes on the other pair at
13 and 16 leave cycle 19 as the first free one), a watch's turn in the RTL
(at most 64 + ``HOLD_LIMIT`` + 2 cycles), and that close-first cycles leave
plain beats the cycles between closes, so no data, tag or mask beat is
starved by them. It did not find D at 4 to 6 units, or count the
preemptions of a hold by holes, mask beats and tags urgent by count at those
sizes, and it did not check the closes stopped by a full tag or S queue
during a hold. It ran no simulation, synthesis or layout.
Its conclusion that a second entry is never needed was wrong: three
back-to-back tags followed by a data beat make a serving cycle whose ready
tag the one-entry rule bars, which DR-46 records.

The review of the two-entry mask write buffer (RTL e1d364d) read the
requirements, the specification, the interface and the packer and egress
RTL, and ran simulations that were not kept. It found no functional fault.
A checker bound to the bench compared the packer's count of held writes
with egress's over 1.68 million cycles of sign-off's runs and the phase
runs and found them equal; the buffer held at most two entries, no write
was lost, and below 7 units it held at most one. Its own egress bench
caught three mutants of the buffer. Reset, scan and four-state starts were
found sound. It found that the restored one-entry rule passes sign-off's
eight bench runs and the packer bench's three plans and is caught only by
the phase runs, which ``make ci-units`` now runs at the phases where it
loses a beat; that the packer bench's model of the buffer still had one
entry, which now has two and drives this finding's tags (``make
bench-turns``); that a comment of ``TAG_GAP`` in ``tlee_pkg`` still names a one-entry
buffer; and that ``held_mask_not_read`` does not cover a same-peer write in
the line stage two cycles back. The last two stay open (README, list of
weaknesses). It ran no timing, no four-state run of the whole bench, and
no seed other than 1 for the phase runs.
