Top: close every 3 cycles and ready tags held back
==================================================

The workload run of the top-level testbench gave 952 beats per 1000 cycles
against 1000. Its windows are three data beats and a tag beat, and its closes
come at one every 4 cycles block-wide, which was also the close limit, so a
close deferred by one cycle was lost for good. This record covers the change
to a close every 3 cycles, the issue rule for ready tags that followed from
counting the lost cycles, and two timing paths that the top's clock tree run
had shown in the packer and in finalization.

Finalization already formed S from three products when this work began: the
packer set ``emit_h4`` on the emitting slots of both lanes of weight 3 and 4,
and the partition applies H^4 to every partial that carries the flag, so the
partition needed no change. Its netlist, synthesized with the new package,
is identical byte for byte to the one from before. The reference model still applied H^4 to the lane
of weight 4 alone and finalized with four products. It now follows the RTL,
and a new test matches it with a standard AES-GCM for windows of 1 to 16
slots at every rotation (33 model tests pass, and 9 fail when the model
applies H^4 to weight 4 alone).

Close gap
---------

A collection side of finalization is in use from its load, in the cycle
before the first partial, to the last product read, ``CLOSE_SPAN`` + 4
cycles. A copy with ``CLOSE_GAP`` 3 had stopped on ``load_while_free``,
because at 7 units two sides then come back after 6 cycles, in the side's
last read cycle. That read takes the register values from before the load, so
the side may be loaded in that cycle. The assertion now allows exactly that
case, and ``CLOSE_GAP`` is derived in ``tlee_pkg`` as the larger of 3 (one
product a cycle) and ``ceil((CLOSE_SPAN + 3) / 2)``: 3 at 5 and 7 units, 4 at
4 and 6 units. Two sides are enough, so no third side was added. New
assertions check that no partial of weight 4 arrives after its product has
started, that the sum is not loaded while a product is added to it, and that
the queue of close records never fills.

With the gap alone the workload rose to 955. An instrumented copy of the
packer counted the cycles without a sent beat in the steady state (10,098
cycles of the workload run, seed 1):

.. list-table:: Lost cycles by cause
   :header-rows: 1

   * - Cause
     - Before
     - Close gap 3
     - Tags held back
   * - no beat, a close chosen the cycle before
     - 137
     - 135
     - 87
   * - no beat, close gap or reserved F1 or F2
     - 69
     - 62
     - 0
   * - no beat, other close limits
     - 13
     - 0
     - 0
   * - flush F2 of a spare close
     - 262
     - 258
     - 247
   * - sum
     - 481
     - 455
     - 334

Every empty cycle after the gap change fell on calendar cycle 0 or 14. A
close at cycle 12 or 13 (26 or 27) has its F1 and F2 on both sides of the
calendar's turnover, which leaves cycle 14 (0) free, and no other close can
start there. Only a tag can use it, but tags issued as soon as they were
ready, so none was ready at the free cycle.

Ready tags
----------

A ready tag now gives way to data beats and closes for up to ``TAG_HOLD``
(16) cycles, or until the tag queue holds ``TAG_QUEUE`` - 2 closes. Ready tags
are then at hand for the free cycles and take the place of spare closes,
whose F2 is a flush. The figure rose to 967. The empty cycles left are again
at cycles 0 and 14, where a tag was ready but had issued in one of the two
cycles before, inside ``TAG_GAP``.

Two variants were tried and not taken. Urgency at ``TAG_QUEUE`` - 1 gave 968
and 953 with 47 credits, against 967 and 958. Holding even urgent tags back
in the two cycles before a free cycle gave 913: the tag queue filled, closes
stopped, and ``tag_wait_bounded`` failed in the random phase.

The flush F2 beats of spare closes are the larger part of what is left. They
come from staging, which holds too few rows for every peer to have its next
window's first two rows staged when it closes (``ig_ready`` was low in 1,732
of the 10,000 steady cycles). The staging size is fixed by the requirements,
so the rate stays open.

Timing
------

``issued_hot`` to ``i_close`` ran through the round robin's index and a
64-to-1 select of the chosen peer's kind. The kind of the choice is now found
beside the index, in two levels of eight, and ``close_ok`` selects last.
``close_ok`` itself masked three vectors of 64 from one gate, and each group
of eight peers now takes it from its own register copies.

``operand_a`` to ``u_mult.middle_q`` held the four Karatsuba levels of operand
sums and their fan-out. Finalization now has its own multiplier, with the
operands registered as 81 pieces of 8 bits with their sums already formed,
and the operand registers are clock gated. The partition's ``tlee_gf_mult``
is unchanged.

The synthesis figures below are the quick report of the same script and
constraints, with ideal clocks (the lines are in
``tools/logs/close_rate.txt``, excerpts 1 and 2; the named paths come from a
copy of the script with path reports added).

.. list-table:: Synthesis of the top
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - SLVT
     - Worst slack
     - Total negative slack
   * - Before
     - 102,780
     - 24,590
     - 11.1%
     - -147.6 ps
     - -30,384 ps
   * - After
     - 103,203
     - 25,651
     - 8.3%
     - -142.9 ps
     - -22,953 ps

.. list-table:: Named paths, slack at synthesis
   :header-rows: 1

   * - Path
     - Before
     - After
   * - worst into ``u_packer.i_close``
     - -96.7 ps (from ``i_valid``)
     - +82.7 ps (from ``issued_hot``)
   * - ``issued_hot`` to ``i_close``
     - -10.6 ps
     - +82.7 ps or more
   * - operand register to ``middle_q``
     - +5.1 ps
     - +66.7 ps
   * - operand register to ``low_q``
     - -14.5 ps
     - +40.8 ps

The worst path of the top is now in the ingress (``now`` to ``in_owed``). The
1,040 extra flops of the operand pieces are offset by the clock gate, which
removed the enable of every operand register. The top was proved equal to
its RTL from both resets in 51 s (excerpt 3).

Results
-------

.. list-table:: Top-level testbench in Verilator, beats per 1000 cycles
   :header-rows: 1

   * - Run
     - Before
     - Close gap 3
     - After
   * - workload, seed 1
     - 952, 948 with 47 credits
     - 955, 946
     - 967, 958
   * - workload, seed 2
     - 952, 942
     -
     - 965, 955
   * - workload, seed 3
     - 954, 943
     -
     - 964, 950
   * - windows, credits, resets
     - pass
     - pass
     - pass

The workload run still fails on its two rate checks, with no data or tag
error, at every seed::

  FIGURE beats_per_kcycle 967
  [50063.554 ns] ERROR sustained rate 967 beats per 1000 cycles is below 1000
  [52333.063 ns] ERROR with 47 credits the rate is 958 beats per 1000 cycles, expected 979

The unit benches of the top, the partition (7 units), the fabric and the GF
multiplier pass.

With ``UNITS`` set to 4, 5 and 6 in a copy of the package, the windows,
credits and resets runs pass and the workload run has no data or tag error
and no failed assertion. Its rate checks fail there as before, since the
bench asks for the full rate.

.. list-table:: Workload at other sizes, seed 1, beats per 1000 cycles
   :header-rows: 1

   * - ``UNITS``
     - Ideal
     - Earlier record (simulator)
     - After (Verilator)
   * - 6
     - 666
     - 594
     - 650
   * - 5
     - 666
     - 591
     - 579
   * - 4
     - 500
     - 306
     - 414

At 5 units the figure fell by 12. The same copy without the tag rule gives
591, so holding ready tags back costs beats there. The 5-unit calendar has no
free cycle inside a close, and a ``TAG_HOLD`` derived from the calendar would
avoid the loss. It was not made, since 5 units is not the planned size.

Not run: the simulator, gate-level simulation, coverage and mutants, and
placement and the clock tree of the top, so the two named paths were not
measured after the tree, where they missed by 131 and 161 ps.
