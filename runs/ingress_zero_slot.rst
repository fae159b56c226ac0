Top: a zero-slot last beat ends its transaction
===============================================

Review finding DR-20 showed that a beat with ``ig_slots`` zero was dropped
with its ``ig_last``. A transaction layer that ended its transactions with
such beats made one transaction that never ended, so the peer's window
never closed and its 17-bit slot count wrapped. The interface now lets that
``ig_last`` end the transaction, with its ``ig_close``, and a window that it
ends is closed as an idle close closes it (Interface, sections Ingress and
Windows).

Change
------

The ingress writes the peer's state for a zero-slot last beat as for any
beat, but takes no staging row. The transaction is counted if the window
holds a slot. If it ends the window, the write sets the peer's owed close,
the flag of the idle timer, and the idle close's event closes the window. A
beat of the peer that comes first ends the window before its own row, as
after an idle close. Four assertions were added: ``empty_window_uncounted``,
``zero_close_owed`` and ``zero_last_ends`` in ``tlee_ingress``, and
``window_slots_bounded`` in ``tlee_ctrblk``, which flags a window past 65,536
slots. Each was seen to fail on a broken copy of the RTL. Review finding
DR-37 later replaced ``zero_close_owed``, which holds by construction, with
``open_window_counted`` (run record "RTL freeze").

A directed simulation of the ingress alone, not kept in the project, passed its
30 checks on the new RTL, and 16 of them failed on the old one: a close by
``ig_close`` and by the 16th transaction on a zero-slot beat, with and
without a private row, a slot beat right behind the closing beat, a
disabled peer, and an empty window that must not change.

Bench runs
----------

The six runs of the sign-off bench, before at 8b56e72 and after at a9c69b9:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=workload +seed=1``
     - pass, 1000 beats per 1000 cycles
     - fail, on the order check of the idle closes of peers 60 and 61
   * - ``+test=windows +seed=1``
     - pass
     - fail, on peer 5's case of ``ig_slots`` = 0 with ``ig_last``
   * - ``+test=credits +seed=1``
     - pass
     - pass
   * - ``+test=resets +seed=1``
     - pass
     - pass
   * - ``+test=ordering +seed=2``
     - pass
     - pass
   * - ``+test=crossings +seed=2``
     - pass
     - pass

The two failures follow from the new rule, and the bench is left as it
stands until its cases follow the interface::

   [39231.452 ns] ERROR ingress round robin after a core reset: tags left in the order 61 60, expected 60 61
   [5294.458 ns] ERROR peer 5: tag ends window 0 inside a transaction

The partition's sign-off bench runs the same bench on the same RTL, and
failed the same two runs with the same lines.

The windows case sends a zero-slot beat with ``ig_last`` and ``ig_close`` as
the second beat of a three-slot transaction. The RTL now ends the
transaction and window 0 there, at its tag, since the window's last slot had
already been published. The bench still continues the transaction, so its
window count falls behind and every later slot of peer 5 fails to decrypt.

The workload case sends a zero-slot beat of peer 60 so that peer 60's idle
close is held back one cycle and asks together with peer 61's. The beat at
39,180 ns is not counted, because peer 60's idle close is already owed, so
the transaction count does not change. The beat still writes the peer's
state, unchanged, and that write keeps the event search off the peer for a
second cycle. With debug prints in a copy of the RTL, peer 61 asked alone at
39,181 ns and was chosen first, where before both asked in that cycle and
the round robin took peer 60. The bench's cases were brought to the rule
afterwards (run record "Top: the bench and the reference model on the
zero-slot rule").

A copy of the bench whose ingress model ends a transaction at a zero-slot
``ig_last``, and lets a window so closed end at its tag, passed the windows
run with every ciphertext and tag checked, and the credits, resets,
ordering and crossings runs. Its workload run failed only on the same order
check. The copy is not part of the project.

The reference model's 37 tests and both protocol models (``make model``,
each broken variant failing as it must) pass, with the model unchanged.

Synthesis
---------

.. list-table:: Top, ``make synth-top``
   :header-rows: 1

   * - Figure
     - 3dbaac7
     - a9c69b9
   * - Cells
     - 107,093
     - 106,715
   * - Flops
     - 26,981
     - 26,982
   * - Worst slack, synthesis estimate
     - -308.0 ps
     - -131.1 ps
   * - Total negative slack, synthesis estimate
     - -56,889 ps
     - -11,003 ps

The equivalence checker proved the new netlist equal to the RTL.

The ingress's own endpoints were also timed on both netlists with ideal
clocks and no wire load. The worst decision-stage endpoint (``cand``) went
from +140.6 ps to +8.9 ps, ``wb_state`` from +172.8 ps to +48.0 ps and
``stage_write_row`` from +210.5 ps to +84.9 ps. The new path starts at the
forward select ``in_from_beat`` and runs through the peer's parity, whose
net in this netlist also selects the staging data (131 loads after one
inverter). The new logic is not on it, and paths from ``wb_owe`` and
``in_owed`` keep +166.1 ps and +182.8 ps. The layout was not run again, so
the effect after placement is not known. Before this change the ingress
held the fourth worst group of the top's endpoints after the clock tree
(run record "Top: the credit return's second register and repair at
placement").

Not run: the layout flow, gate-level runs, coverage and mutants on the new
RTL.

Layout trial
------------

The top's synthesis of this branch (106,715 cells) ran through the top's
flow of edba81b as a trial, by hand into a folder of its own, with the
partition's layout unchanged. It was stopped during the second repair
round on the routed wires, to give memory to the top's whole sign-off run
beside it. The functional mode's setup, as the flow reads it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Before this change (edba81b)
     - With this change
   * - placement, before and after its repair
     - -230.1 ps, -10.1 ps
     - -309.5 ps, -92.0 ps (``ig_valid`` to ``u_ingress.ig_ready``)
   * - after the clock tree
     - -71.3 ps, TNS -9,303 ps
     - -154.5 ps, TNS -17,354 ps
   * - global route
     - -58.8 ps, TNS -293 ps
     - -105.6 ps, TNS -39,927 ps
   * - after routing
     - -64.0 ps, TNS -625 ps
     - -109.4 ps, TNS -25,917 ps
   * - after the first repair round
     - -4.9 ps, TNS -9.3 ps
     - -60.5 ps, TNS -22,639 ps

The ingress's decision stage, which the change made deeper (DR-39), misses
by up to 92 ps after repair at placement, and the rounds on the routed
wires do not close it. The change needs timing work in the RTL before it
can be laid out, for example the copy of the forward select that DR-39
proposes.
