Bench coverage and added runs
=============================

The top-level testbench was measured for line and branch coverage of the RTL
in Verilator 5.046, built with ``--binary --timing --coverage-line
--x-initial unique --x-assign unique`` from the bench's file list. Each entry
of the bench's plusargs ran once with ``+period_ns=0.709`` last, and the
runs were merged and annotated with ``verilator_coverage``. The points were
then counted by module, with the instances of a module taken as one, and
each arm of an ``if`` or ``?:`` and each case item is a branch. Sign-off's own coverage check was also run on a copy of the design
description without the workload run, because it judges nothing while that
run fails.

Coverage
--------

The bench had four runs (workload, windows, credits, resets) and now has
six. Line coverage was already above the bar of 90%, and the added runs
leave it unchanged. The branch count rose by one point in the ingress.

.. list-table:: Points by module, four runs and six runs
   :header-rows: 1

   * - Module
     - Lines, four runs
     - Lines, six runs
     - Branches, four runs
     - Branches, six runs
   * - ``tlee_keyload``
     - 11 of 12
     - 11 of 12
     - 34 of 35
     - 34 of 35
   * - ``tlee_packer``
     - 77 of 77
     - 77 of 77
     - 160 of 162
     - 160 of 162
   * - ``tlee_ingress``
     - 61 of 61
     - 61 of 61
     - 152 of 153
     - 153 of 153
   * - ``tlee_ctrblk``
     - 29 of 29
     - 29 of 29
     - 57 of 57
     - 57 of 57
   * - ``tlee_final``
     - 28 of 28
     - 28 of 28
     - 51 of 51
     - 51 of 51
   * - ``tlee_egress``
     - 18 of 18
     - 18 of 18
     - 35 of 35
     - 35 of 35
   * - ``tlee_ghash_lane``
     - 36 of 36
     - 36 of 36
     - 32 of 32
     - 32 of 32
   * - ``tlee_ahb``
     - 18 of 18
     - 18 of 18
     - 24 of 24
     - 24 of 24
   * - ``tlee_spine``
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - ``tlee_status_cross``
     - 12 of 12
     - 12 of 12
     - 18 of 18
     - 18 of 18
   * - ``tlee_cmd_cross``
     - 9 of 9
     - 9 of 9
     - 9 of 9
     - 9 of 9
   * - ``tlee_part``, ``tlee_ring``, ``tlee_round_unit``
     - 13 of 13
     - 13 of 13
     - 14 of 14
     - 14 of 14
   * - ``tlee_gf_mult``, ``tlee_sbox``, ``tlee_mixcolumns``, ``tlee_sync``
     - 14 of 14
     - 14 of 14
     - none
     - none
   * - All
     - 346 of 347 (99.7%)
     - 346 of 347 (99.7%)
     - 606 of 610 (99.3%)
     - 607 of 610 (99.5%)

The count above is of Verilator's points. Sign-off counts by source line and
leaves out code that constants switch off. On the five passing runs it
gave the figures below, first before the step of the ordering run that sends
beats with no slot and then with it::

  lines pass 99.705 % (at least 90), 1690 of 1695 covered
  branches pass 99.179 % (at least 90), 604 of 609 covered

  lines pass 99.882 % (at least 90), 1693 of 1695 covered
  branches pass 99.507 % (at least 90), 606 of 609 covered

The partition's configuration counts the partition's modules only, which
are all at 100% in both columns. Sign-off listed no module of this RTL as one
to hold to toggles.

Not reached
-----------

.. list-table::
   :header-rows: 1

   * - Place
     - Point
     - Why it is not reached
   * - ``tlee_keyload``, ``default`` of the state ``case``
     - case item
     - The state has four codes in two bits and every one is named.
   * - ``tlee_packer``, ``if (serves)``
     - else
     - At 7 units every cycle of the calendar serves a pair. Only at fewer
       units do some cycles serve none.
   * - ``tlee_packer``, last ``else if (i_pick == PICK_MASK)``
     - implicit else
     - The issue register is valid only with a pick, and every pick has its
       own arm.
   * - ``tlee_ingress``, ``if (b_st.private_flags.odd)`` under a close owed
       at a beat
     - if
     - The arm needs a private row that holds both of its slots when an
       idle close falls due, and such a row is published at the next free
       event cycle. Both counts above show it reached only at time zero,
       from the random start state of the resets and crossings runs before
       reset acts. Sign-off's count does not.

Runs
----

.. list-table:: Bench runs, with the wall times of sign-off's bench check
   :header-rows: 1

   * - Run
     - What it checks
     - Time
     - Result
   * - ``+test=workload +seed=1``
     - Peak workload on 64 peers and the sustained rate, loads of peer 63
       under traffic, re-keying, credits one short of the loop.
     - 14.5 s
     - Fails on its rate only (952 beats per 1000 cycles against 1000, and
       948 against 979 with 47 credits).
   * - ``+test=windows +seed=1``
     - Window ends, one-slot transactions, 200 back-to-back transactions of
       one peer, register reads, commands while busy.
     - 4.8 s
     - Passes.
   * - ``+test=credits +seed=1``
     - Staging full without credits, starvation and bursts, the limit of 255.
     - 2.6 s
     - Passes.
   * - ``+test=resets +seed=1``
     - Resets from a random start, each alone and both in mid-traffic,
       resets in each cycle of a key load's crossing.
     - 4.6 s
     - Passes.
   * - ``+test=ordering +seed=2``
     - Added. Requests that meet on one peer or one register.
     - 2.0 s
     - Passes.
   * - ``+test=crossings +seed=2``
     - Added. Resets in each cycle of an enable and of the status copy.
     - 3.0 s
     - Passes.
   * - All
     -
     - 31.5 s
     -

The ordering run loads four peers with INCR bursts (SEQ transfers, with
``hprot`` changing at random) and then checks the following:

- ``ig_close`` on beats before ``ig_last`` is ignored.
- A 16th transaction that also carries ``ig_close`` ends one window, and the
  next transaction starts the next.
- Beats that arrive 122 to 133 cycles after a transaction (the half-row
  wait) and 250 to 261 cycles after one (the idle close), after even and odd
  slot counts, leave every window whole and correctly tagged.
- Beats with no slot, each with ``ig_last``, sent every cycle for 320 cycles
  after a transaction, do not hold off the idle close, because a dropped
  beat is not an accepted one.
- Four peers send a transaction of 1,024 slots each at once, four times the
  staging.
- A ``LOAD`` write read back at once reads zero, as do reads of sizes other
  than a word and at byte addresses.
- ``CMD`` writes of sizes 3, 4 and 0 and at unaligned addresses start
  nothing, and the unknown target in them sets no ``cmd_error``.
- A disable of a peer that is disabled and idle completes and changes
  nothing.

The crossings run starts from a random state with both resets at their
minimum length and then checks the following:

- ``rst_n`` alone, 4 cycles long, starting 0 to 47 ``clk`` cycles after an
  enable that is written in the first cycle after ``hresetn`` and follows a
  fresh IV. Every cycle of the enable's crossing is met, and because
  ``hresetn`` restarts the status copies, every cycle of the copy is met
  too. Each time the enable must end busy, the peer must read disabled, and
  an ingress beat must be taken in the first cycle of ``ig_ready``.
- Both resets together in the first 8 cycles of the same enable.
- ``hresetn`` alone under traffic, with 0 to 17 ``hclk`` cycles more between
  one reset and the next. ``ENABLED_LO`` must be right within 20 ``hclk``
  cycles of each.
- ``hresetn`` alone under an enable held busy by a peer that holds staged
  slots for want of credits. Busy must read 1 in the first access after the
  reset and stay 1 until the credits return.
- ``rst_n`` alone under the same held enable, which must complete after
  initialization with no effect.
- A scan pass (``scan_en`` high for 8 cycles) under both resets, after which
  a peer is loaded and runs again.

The workload run still covers the loads of K1 to K14, the IV and H to H^4
while 63 peers run, and the re-keying of a peer with an open window. It
fails only on its rate, and no other check of that run reported an error.
Staging full, credit starvation and bursts are covered by the credits run
as before.

The crossings run was seen to fail on a bad input, in a copy built outside
the project. With the IV check of the enable removed from the key-load
sequencer, it failed with::

  ERROR peer 0 is enabled after rst_n 0 cycles into its enable
  ERROR ENABLED shows peer 1 as 1 right after its command

Ring bound
----------

The partition must return each slot's ciphertext within 32 cycles. The
check was first written as a checker bound into every ``tlee_part`` from the
bench, and sign-off's design check refused it::

  fail bench/inside: 1 places where the bench reaches inside the design: tb/tlee_tb.sv:122 bind tlee_part

The checker therefore stands beside the bench and is bound in by ``make
ring-bound`` only, which runs every run of the bench with it in the
simulator and judges only the checker's lines. It sees the partition's ports
alone, so it holds for the partition's netlist as well. Every run gave 30
cycles at every partition, for example in the workload run::

  RING tlee_tb.dut.u_part0.u_latency 12483 slots, at most 30 cycles
  RING tlee_tb.dut.u_part1.u_latency 9700 slots, at most 30 cycles

With the bound set to 29 in a copy, the target failed::

  ERROR tlee_tb.dut.u_part2.u_latency.check: slot of peer 0 left 30 cycles after it entered
  ring-bound: +test=ordering,+seed=2 failed

The six runs take about 40 s in the simulator.

Four-state run
--------------

``make four-state`` (``tb/four_state.mk``) runs a short bench in four states
from an unknown start. Both resets are held for their minimum length, then
the outputs are sampled half a cycle after each edge for 300 ``clk`` cycles,
while credits arrive, a beat of a disabled peer is dropped and registers are
read.

.. list-table::
   :header-rows: 1

   * - Port
     - Checked
   * - ``ig_ready``, ``eg_valid``, ``scan_out``
     - every ``clk`` cycle after ``rst_n`` rises
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every ``hclk`` cycle after ``hresetn`` rises
   * - ``eg_peer``, ``eg_kind``, ``eg_data``
     - only while ``eg_valid`` is high, because the Interface document defines
       them only for a beat
   * - ``ahb_hrdata``
     - only in a read's data phase with ``ahb_hreadyout`` high, because it is
       defined only there

It passes on the RTL. On a copy of ``tlee_egress`` with the reset of
``eg_valid`` removed it failed, with ``eg_valid is x, 1 cycles after rst_n``
and the same a cycle later, and then with the egress's own assertion
``credits_in_flight`` failing on the unknown count (the simulator's lines are
in ``tools/logs/coverage.txt``, excerpt 1).

RTL against the specification
-----------------------------

No added check found the RTL departing from the Interface document. The
workload run's rate (952 beats per 1000 cycles against one beat per cycle)
remains the one known miss.

Four requests that meet on one resource have no stated outcome in the
Interface document, and the bench takes the readings below. The Interface
document should state each of them.

- A beat with no slot is dropped, so it does not end a peer's idle time.
  The receiver model counted every beat before and now counts only beats
  with a slot, which changes none of the earlier runs. The ordering run
  checks it.
- A disable of a peer that is disabled and idle completes with no effect.
  The ordering run checks it.
- A credit returned at 255 in the cycle of an issue is kept, and no
  overflow is flagged. The credit model has always read it so.
- A clear-errors command in the cycle of a new error may leave the bit
  either way. No run exercises it.

Not run
-------

- Sign-off's coverage, mutant and gate-level checks on the full bench,
  because they wait for the workload run to pass. The partition's
  configuration, which runs the bench with the partition's netlist at
  ``u_part0``, was not run.
- A transaction of 4,096 slots, the interface's largest. One peer issues at
  most a beat every 5 cycles, so it takes over 10,000 cycles, which the
  40 s budget of the runs does not hold. The 1,024-slot transactions of the
  ordering run stand in.
- The top at fewer than 7 units, as before.
- Loads while 63 peers run in a run that passes. Loading 63 peers takes
  about 50,000 cycles, so it is left to the workload run.
- The four-state run and the ring bound on netlists.
