RTL freeze
==========

The RTL is frozen at commit 6196125. The files under ``rtl/`` have not
changed since. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and CI runs the sign-off
command's coverage check with the bench.

State of the RTL at freeze
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State at commit 6196125
   * - Bench, six runs on the RTL
     - windows, credits, resets, ordering and crossings pass; workload fails
       only on its rate, 967 beats per 1000 cycles against 1000
   * - Gate-level runs on both partition netlists, four starts each
     - 20 of 24 pass; the four workload runs fail only on the rate
       (``runs/gatesim_rate.rst``)
   * - Coverage
     - 99.9% of lines and 99.5% of branches on the RTL before the second
       timing round (commit f19c361), counted by the sign-off command on a
       copy of the design description without the workload run
       (``runs/coverage.rst``); not counted again at freeze, and the
       command itself judges no coverage while the workload run fails
   * - Mutants
     - not drawn, because the workload run fails
   * - Equivalence of the synthesized and the routed netlists
     - proven at both levels
   * - Cells, synthesized
     - partition 41,353; top 108,292
   * - Review
     - DR-1 to DR-29, with DR-20 open (a zero-slot beat with ``ig_last``)
       and a directed windows case for DR-26 not yet in the bench at
       freeze (added to the testbench in cd41c9b)

The last changes before freeze, each with its reason: the close every 3
cycles (the workload's rate, ``runs/close_rate.rst``), two rounds of timing
changes (``runs/top_timing_rtl.rst`` and ``runs/top_timing_rtl2.rst``), the
assertions that wait for the first reset (gate-level runs from a random
start, ``runs/gatesim_rate.rst``), and the round-robin picks as OR trees (a
19-gate chain after the top's clock tree, ``runs/trelleborg_lee_route.rst``).

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 9ba6213
     - The partition's assertions stop while ``scan_en`` is high and start
       again with the next reset; the synthesized netlists of both levels
       are unchanged byte for byte.
     - The gate-level crossings run on the top's final netlist stopped on
       ``load_overrun`` during its scan pass
       (``runs/signoff_trelleborg_lee.rst``).
   * - 189dee1
     - A close reserves F1 only: the last beat's slots send their updated
       lane partials (a fourth emission code in the partition's GHASH
       lane), ``mask_mem`` writes through a one-entry buffer so that tag
       and mask beats issue two cycles apart, the tag queue holds 16
       closes, and an urgent tag gives way once to the other pair's short
       cycle. Ingress drops the prefetch of a close's third row.
     - The workload run failed its rate check at 967 beats per 1000 cycles
       (``runs/close_rate.rst``); it gives 1000 at seed 1 after the change
       (``runs/close_f1.rst``).
   * - 9c04e38
     - Assertion ``held_mask_not_read`` (``tlee_egress``) also covers the
       cycle in which a mask write is held back; the netlists do not change.
     - A reading of the egress during the models' update found that the
       assertion checked only the cycle after the write was buffered.
   * - 07fef48
     - The credit return takes a second register (``credit_near``) by the
       packer, so a credit seen in cycle t is taken at the earliest in
       t + 2 and the credit loop is 49 cycles (``MIN_CREDITS``). The
       interface, the testbench's link and credit models and the reference
       model follow.
     - The top's timing at placement and after the clock tree missed on
       the credit register at its pin to the packer's issue choice 500 um
       south: -157.0 ps after the clock tree and -71.3 ps after a repair at
       placement (``runs/trelleborg_lee_credit_stage.rst``).
   * - d13da25
     - ``UNITS`` in the package may be given by the define ``TLEE_UNITS``,
       7 without it, so that a bench can elaborate the design at the
       smaller sizes that the specification accepts. The synthesized
       netlists of both levels are unchanged byte for byte.
     - Mutant survivor 11 of the top's sign-off draw (the forward of
       ``hist_value`` for a beat of the same peer three cycles back) is
       reached only at 6 units, where the workload run catches it
       (``runs/bench_units.rst``); the sign-off configuration runs a bench
       at another size only through a define.
   * - a9c69b9
     - A zero-slot last beat ends its transaction in the ingress and counts
       it if the window holds a slot. A window that it ends sets the
       peer's owed close, and the idle close's event closes it. Three
       assertions for the rule in ``tlee_ingress`` and one on a window's
       slot count in ``tlee_ctrblk``. The synthesized top has 106,715 cells
       (107,093 before).
     - Review finding DR-20: a zero-slot beat was dropped with its
       ``ig_last``, so a transaction layer that ended transactions that way
       made one window that never closed, whose 17-bit slot count wraps
       (run record "Top: a zero-slot last beat ends its transaction").
   * - d56872b
     - Assertion ``open_window_counted`` in ``tlee_ingress`` takes the
       place of ``zero_close_owed``. For each peer, an open window at a
       transaction boundary with no close owed must have counted a
       transaction. The synthesized top keeps 106,715 cells and 26,982
       flops, and the equivalence checker proved it equal to the RTL.
     - Review finding DR-37: ``zero_close_owed`` held by construction, so
       no assertion saw a zero-slot close that was never owed. A directed
       run of the ingress alone in the simulator, not kept in the project,
       sends peer 11 a one-slot transaction and 17 zero-slot last beats,
       and peers 12 and 13 a zero-slot last beat with ``ig_close`` after
       their slots. On a copy of the RTL whose zero-slot beat never sets
       the owed close, the assertion fired for all three peers (first for
       peer 11, 4 cycles after the last beat of its 16th transaction was
       accepted). It held on the RTL, and on the six sign-off bench runs,
       of which windows and workload still fail on the bench's old rule.
   * - ad16141
     - In ``tlee_ingress``: copies of the two forward selects pick the
       parity for the staging data; the ready flag's total takes each
       pool's count saturated at 5; the event's marker row and the two-row
       risk select among precomputed thresholds last; the two-row risk is
       registered from the arrays' next values. Four assertions
       (``data_selects_copied``, ``totals_saturated``, ``rooms_as_pending``,
       ``risk_registered``), each seen to fail on a broken copy in
       ``tests/cases``. The synthesized top has 106,271 cells and 26,985 flops, and the
       equivalence checker proved it equal to the RTL.
     - Review finding DR-39 and the layout trial of a9c69b9: setup missed
       by 92.0 ps after repair at placement on ``ig_valid`` to the ready
       flag, and the decision stage's synthesis estimate fell to -23.5 ps
       (run record "Top: a zero-slot last beat ends its transaction",
       section Timing work).
   * - 38cba83
     - In ``tlee_ingress``: a peer with an owed close counts in the two-row
       risk (93b09e8); a marker close that is refused with its peer clear
       of the beat registers is held, ``ig_ready`` stays low and no other
       peer takes a marker row until it acts, and once drained it may take
       the second free row of either pool (06cd96d). In ``tlee_packer``: a
       close with only its last row staged waits for the peer's next row,
       to a bound, and a spare close waits for four starved serving cycles
       (e2c3df1). In ``tlee_status_cross`` and ``tlee_cmd_cross``: the
       assertions ``held_snapshot`` and ``held_fields`` are held off in
       scan shift and the cycle after (c384a60, 1e0d41e). New assertions
       ``two_row_beat_counted``, ``marker_wait_bounded`` and
       ``marker_hold_peer``, the first two seen to fail on broken copies.
       The synthesized top has 106,584 cells and 27,317 flops.
     - The staging overflow, the marker closes, the rate by arrival order
       and the status assertion, and the bench's tests of the four faults, each of which
       fails on 4a2e703: ``row_from_empty_pool`` in the windows run (item
       1), no tag 1,265 cycles after the last beat while 24 peers send
       (item 2), 881 beats per 1000 cycles in the three-beat windows order
       (item 3), and ``held_fields`` and ``held_snapshot`` in the new scan
       run (item 4).
   * - 3d45cef
     - In ``tlee_packer``: one due close is watched at a time, in turn, and
       one watched for 64 cycles is held until it starts, with the round
       robin starting at its peer and other peers' closes masked in the
       eligibility registers (884a548, 2b4e59a). New assertions
       ``hold_bounded`` and ``close_wait_bounded``, both seen to fail on a
       copy whose held peer is kept ineligible. The synthesized top has
       107,551 cells and 27,470 flops.
     - The closes run: a tag whose close waited for other peers' traffic
       (up to 1,225 cycles at 5 units) and no stated bound on a close's
       start (Interface, section Latency and credits).
   * - 2697080
     - In ``tlee_packer``: at 7 units a tag may follow a tag at once unless
       egress's mask write buffer would still hold a write in its read
       cycle (``write_held``), and a cycle serves closes first when a close
       may start, its pair had a close candidate, no close is held and the
       other pair had no plain candidate or a tag will be urgent (83acd03,
       1c6a70c). In ``tlee_egress``: assertion ``held_mask_unread``; in
       ``tlee_packer``: ``close_first_open``. The synthesized top has
       107,775 cells and 27,486 flops.
     - ``make bench-seeds``: the workload run one beat short of 1000 in
       9,996 cycles at 6 of the seeds 1 to 10 (74 of 80 runs passed).
       Backed out at 7386786, since its layout missed setup by 32.9 ps.
   * - 8af15e5
     - The rules of 2697080 again, and in ``tlee_packer`` at 6 and 7 units,
       while a close is held, an urgent tag neither gives way nor takes a
       cycle of the held pair in which the held close may start (assertion
       ``held_cycle_barred``). The synthesized top has 107,319 cells and
       27,486 flops.
     - ``make bench-seeds`` as for 2697080, and design review finding
       DR-43, whose traffic ``make bench-dr43`` drives: on 3d45cef the held
       close waited 115 cycles with a credit at 7 units (limit 42) and 70 at
       6 units (limit 62).
   * - cf8fede
     - In ``tlee_egress``: the one-entry mask write buffer keeps its write
       through a read that brings no new write. In ``tlee_packer``: at 7
       units a tag is barred only when its read would meet both a held write
       and a new one; assertion ``held_mask_unread`` gives way to
       ``held_mask_free``.
     - A report on the rate at 7 units: the peers-in-turn workload lost a
       beat in 20 of 140 runs of 10,000 cycles on a0c8004, where a ready tag
       was barred by a held write that its read would not disturb.
   * - e1d364d
     - In ``tlee_egress``: the mask write buffer takes a second entry, and
       the oldest entry leaves in each cycle without a read; assertions
       ``held_mask_free``, ``held_mask_not_read`` (both entries) and
       ``held_count_bounded``. In ``tlee_packer``: ``writes_held`` counts
       the entries a cycle ahead, and at 7 units a tag is barred only when
       its read would meet a full buffer and a new write. The synthesized
       partition has 41,575 cells and the top 107,984.
     - ``make bench-phases`` on cf8fede: the turns order lost one beat in
       9,996 cycles at start phases 38 and 93 of 0 to 99 (398 of 400 runs
       passed), after three back-to-back tags and a data beat (design
       review finding DR-46).
