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

Timing work (DR-39)
-------------------

The worst path of the layout trial above was not in the decision stage.
It ran from ``ig_valid``, whose input delay leaves 364 ps of the cycle,
through the accepted beat's AND gate and four levels of the ready flag's
threshold logic, to ``u_ingress.ig_ready``, which the placer had put 460 um
south of its pin on the north edge: 266 ps of the path were wire buffers.
The repair at placement took that miss as out of reach and stopped early,
which left the rest of the top under-repaired (TNS -6,189 ps after it,
against -85 ps at edba81b); the ingress's decision stage itself lost about
130 ps in synthesis, since the peer's parity net also selected the staging
data. The reading in the section above is corrected by this one.

The changes (RTL at ad16141, reason DR-39; flow at 43ed0b4):

- Copies of the two forward selects (``in_from_beat_data``,
  ``in_from_event_data``) pick the parity for the 256 staging data
  multiplexers, so the decision's parity net no longer carries them.
- The ready flag's total is formed from each pool's count saturated at 5,
  since no threshold exceeds 5, which takes an 8-bit carry chain off its
  path. The beats in the port and beat registers pick the thresholds, and
  the event's marker row and the two-row risk select among the results
  last. The risk (an OR over 64 peers) is registered from the values that
  the arrays take, as the event wants already are.
- The flow holds the ready flag in a box at its pin, with the gates
  between ``ig_valid`` and it, found by walking the netlist forwards from
  the port and backwards from the flag's D pin (4 or 5 gates).

Four assertions check the changes: ``data_selects_copied``,
``totals_saturated``, ``rooms_as_pending`` and ``risk_registered``. Each was
seen to fail on a copy of the RTL of ad16141 broken for it, kept in
``tests/cases`` and run with ``make bench-patched PATCH=NAME``, which
passes only if a run fails; the six runs at seed 1:

.. list-table::
   :header-rows: 1

   * - Patch
     - Broken copy
     - Runs failed, with the assertion
   * - ``data_select_copy_stale``
     - the copy of ``in_from_beat`` leaves out the zero-slot last beat
     - workload, windows and ordering, each on ``data_selects_copied``
   * - ``totals_unsaturated``
     - each count enters the total as its three low bits
     - all six, each on ``totals_saturated``
   * - ``room_event_ignored``
     - ``room_one`` ignores the event's marker row
     - workload and credits, each on ``rooms_as_pending``
   * - ``risk_without_quiet``
     - the registered risk leaves out the quiet flag
     - all six, each on ``risk_registered``

Synthesis estimates of the ingress's endpoints by group (slow corner,
ideal clocks, no wires; timed with a script that is not kept), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - a5eab17
     - a9c69b9 (zero-slot rule)
     - ad16141
   * - ``cand``
     - +114.6
     - -23.5
     - +92.1
   * - ``cand_count``
     - +137.0
     - -9.8
     - +124.6
   * - ``pool_count``
     - +123.2
     - +1.0
     - +83.1
   * - ``wb_state``
     - +147.9
     - +17.0
     - +142.8
   * - ``pub_flags``
     - +156.2
     - +118.7
     - +177.7
   * - ``in_state``
     - +120.0
     - +91.6
     - +111.2
   * - ``stage_write_data``
     - +243.2
     - +188.4
     - +179.0
   * - ``ig_ready``
     - +88.2
     - +96.2
     - +106.2
   * - ``ev_*``
     - +103.3
     - +109.4
     - +105.4

The commit message of ad16141 gives +90.6 ps for ``cand`` and +110.0 ps for
the ready flag; those are of the netlist one step before the registered
risk, and the table gives the final netlist's.

Layout trials, each the top's flow of the day by hand on the partition's
layout of a5eab17, at 8 threads; the functional mode's setup as the flow
reads it, after the repair at placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - After repair at placement
     - What limited it
   * - ready flag boxed at its pin alone
     - -160.7 ps
     - its gates from ``ig_valid`` stayed 400 um south, so the input went
       south and back
   * - and its gates from ``ig_valid`` with it
     - -55.6 ps, TNS -4,581 ps, 214 ends
     - the ready flag's threshold logic from ``pool_count`` (an 8-bit carry
       chain, -49.3 ps) now crossed the 440 um north
   * - and the saturated totals
     - -33.9 ps, TNS -2,181 ps, 179 ends
     - ``ev_hot`` to the ready flag (-2.1 ps) and the repair's pace
   * - and the late selects
     - -41.0 ps, TNS -204 ps, 35 ends
     - the two-row risk's OR over 64 peers to the ready flag
   * - and the registered risk (final)
     - -24.9 ps, TNS -725 ps, 87 ends
     - the packer's issue choice; the ready flag's paths at +1.0 ps
       (``pool_count``) and -1.5 ps (``ev_hot``)

The final trial through every stage, against the layout of edba81b:

.. list-table::
   :header-rows: 1

   * - Stage
     - edba81b
     - ad16141 and 43ed0b4
   * - after the clock tree
     - -71.3 ps, TNS -9,303 ps
     - -58.9 ps, TNS -8,152 ps
   * - global route
     - -58.8 ps, TNS -293 ps
     - -32.9 ps, TNS -47 ps
   * - after routing
     - -64.0 ps, TNS -625 ps
     - -55.2 ps, TNS -419 ps
   * - after the first repair round
     - -4.9 ps, TNS -9.3 ps
     - -5.1 ps, TNS -5.2 ps
   * - after the second
     - -2.0 ps, TNS -2.0 ps
     - -5.1 ps, TNS -9.8 ps
   * - final
     - 0.0 ps; hold +4.8 ps at FF; 145,545 cells; SLVT 23.2%
     - -3.5 ps, TNS -6.2 ps; hold +6.9 ps at FF; 145,897 cells; SLVT 19.6%

The commit message of 43ed0b4 gives TNS -9.8 ps for the first round; that
is the second round's figure. ``make gds`` at 43ed0b4 rebuilt the same
layout: its final DEF and netlist equal the trial's byte for byte.

Sign-off's timing check on that layout (``signoff run ... --only timing``
with the trial's folder as ``flow``, 3 threads; stopped after the slack
and corners checks had passed, 36 of 36 and 11 of 11, since the whole run
repeats them): setup +5.0 ps at SS in the functional mode
(``ig_data[236]`` into ``u_ingress.port_data[236]``, an input path across
the 440 um from the pins), +92.1 ps at TT, +124.7 ps at FF; hold +27.7 ps
at SS, +15.6 ps at TT and +10.3 ps at FF; the shift mode +123.5 ps at SS.
At a5eab17 setup read +16.1 ps at SS and hold +9.9 ps at FF.
