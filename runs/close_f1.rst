Top: closes with F1 only, tags two cycles apart
===============================================

The workload run gave 967 beats per 1000 cycles against 1000 at the RTL
freeze (``runs/close_rate.rst``). Most lost cycles were the F2 beats of spare
closes, which carried only flush slots and were not sent at egress. A close
needed two rows staged behind its last, and staging could not hold that for
64 peers. This record covers the change that removes F2 and the three issue
rules that took the figure to 1000, with the runs that decided each step.

Cause
-----

F2 existed to flush the lanes of the last beat's own pair, whose partials
had been updated by the last beat and were still in ``acc_mem``. The
partition already forms the updated partial in the cycle that it writes it
back, so the last beat's slots can send it at once. A fourth emission code
does that (``slot_emit_h4`` without ``slot_emit``), and the lanes of weight 1
and 2 need no H^4. The partition's change is one operand of the partial
register's select. F1 still flushes the other pair, whose partials of weight
3 and 4 need H^4 from a later pass through the multiplier.

Without F2, a close needs one row behind its last, and a spare close costs
one flush beat instead of two.

Steps
-----

The runs below are the workload run of the top-level testbench in the
simulator, on a copy of the RTL with debug prints and run-time switches for
the issue rules. The lost cycles were read from the prints, cycle by cycle.

.. list-table:: Workload run, seed 1, steady state of 10,000 cycles
   :header-rows: 1

   * - Step
     - Beats per 1000 cycles
     - With 47 credits
     - Lost cycles, and what they were
   * - RTL freeze
     - 967
     - 958
     - 327, mostly F2 flush beats
   * - last beat emits updated partials, no F2
     - 999
     - 974
     - 8: seven free cycles after a close at 27 where the tag gap kept the
       ready tag out (a tag had left at 26), one spare close's F1
   * - tag gap 2 through a ``mask_mem`` write buffer
     - 999
     - 973
     - 8, all spare closes' F1: pair {2,3} had no data beat or close
       while pair {0,1} had up to 15
   * - an urgent tag gives way once to the other pair's short cycle
     - 999
     - 979
     - 1: neither pair had a candidate and no tag was ready
   * - tag queue of 16, urgent at 14
     - 1000
     - 979
     - 0

The tag gap came from the single port of ``mask_mem``: a tag reads its mask
two cycles before egress and writes the next one at egress, so a tag two
cycles after another tag or mask beat meets that write. The write now waits a
cycle in a one-entry buffer. With tag and mask beats at least two cycles
apart the buffer is always empty again before the next write, and no tag
reads the peer whose mask waits there, because a peer's tags are a whole
window apart (assertions ``held_mask_free`` and ``held_mask_not_read``).

A peer's beats mostly alternate between the pairs, so the staged rows come
to favour one pair for hundreds of cycles. The short pair then has cycles
with nothing but a tag to issue, while urgent tags were taking the other
pair's cycles. An urgent tag now gives way once when the next cycle serves
the other pair and that pair had no candidate in its last cycle. The deeper
tag queue keeps more ready tags at hand without stopping closes.

Variants that were run and not taken, seed 1 unless named:

.. list-table::
   :header-rows: 1

   * - Variant
     - Beats per 1000 cycles
   * - a tag barred only two cycles after a tag or mask (one cycle allowed)
     - 998
   * - no non-urgent tag at calendar cycles 12 and 26
     - 998
   * - no close at calendar cycles 13 and 27
     - 997
   * - closes chosen before data beats
     - 995
   * - data beats chosen before closes, always or when the other pair was short
     - 992, 999
   * - ``TAG_HOLD`` 8, 24 or 32
     - 997 to 999 over seeds 1 to 3; 24 and 32 failed ``tag_wait_bounded``
   * - the other pair counted short when it had at most one candidate
     - 999 at seeds 1, 3 and 4, 1000 at the other 9 of seeds 1 to 12

Results
-------

.. list-table:: Workload run in the simulator, final RTL (189dee1), beats per 1000 cycles
   :header-rows: 1

   * - Seed
     - Steady state
     - With 47 credits
   * - 1 to 4, 7 to 10
     - 1000
     - 979
   * - 5, 6
     - 999
     - 979

At seeds 5 and 6 one cycle of the 10,000 is lost, so the figure is 999 and
the run fails its rate check. In both the lost cycle is a spare close's F1:
an urgent tag took a cycle of the well-supplied pair because the other pair
had had one candidate in its last cycle, which the cycle before used. The
sign-off bench runs seed 1. The rate is therefore met at the seed that signs
off but not at every seed, and this stays listed as a weakness.

The credits, resets, ordering and crossings runs pass on this RTL. The
windows run passed every slot and tag check but stopped in its DR-26 case,
which found the calendar phase from F2; the case was written again from the
specification for the new sequence.

Not run in this record: the rate at ``UNITS`` 4 to 6, gate-level simulation,
coverage and mutants (those are in the sign-off runs that follow).

Runs at 4 to 6 units
--------------------

The bench's six runs were built as the sign-off command builds them, on
copies of the RTL at 569373b with ``UNITS`` set to 4, 5 and 6 in
``tlee_pkg`` (outside the repository), and run at their sign-off seeds.
Every run but the ordering run at 6 units stopped at its error limit, and
every error was one of the bench's two checks on when F1 follows a
window-closing beat, whose rule (2 cycles at calendar cycles 13 and 27,
else 1) is that of the 14-cycle calendar at 7 units::

  ERROR peer 3: close at calendar cycle 3 has its F1 2 cycles after its last beat
  ERROR peer 0: beats at 0100 cycles (bits 4 to 1) after a close, where only one F1 may be

No slot, tag or assertion error was printed before the runs stopped. The
workload run printed 464, 666 and 666 beats per 1000 cycles at 4, 5 and 6
units (slot intervals 4, 3 and 3) up to that point, which is no steady-state
figure. The rate and the remaining checks at those sizes are therefore not
judged, since the bench's F1 rule holds only at 7 units.
