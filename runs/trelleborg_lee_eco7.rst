Top: the seventh repair round and the port paths
================================================

The top's layout of the RTL of e1d364d (two-entry mask write buffer), with
the seventh repair round of 7e65bdd, ended at -1.0 ps of functional setup in
the flow (``u_ingress.ev_close_kept[46]`` into the ready flag), so CI's
``make check-layout`` failed on it. ``signoff run --only timing`` on that
layout failed setup at SS by 11.0 ps at ``ig_peer[2]`` into
``u_ingress.port_peer[2]``; 4 of 58,201 endpoints missed, 16.2 ps in all,
the others by 1.1 to 2.7 ps (the ready flag, ``two_rows_any`` and a staging
register file's write address).

Cause
-----

The flow read the same ``ig_peer[2]`` path at +18.4 ps. A session of the
router on the final database, with its own extraction and then with the
sign-off command's SPEF read in its place, split the 29 ps:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Flow
     - Flow's timer, sign-off's SPEF
     - Sign-off
   * - Reference register's late clock arrival (start of the input delay)
     - 564.9 ps
     - 574.2 ps
     - 586.3 ps
   * - Input delay to the port register's D pin
     - 237.6 ps
     - 249.8 ps
     - 249.8 ps
   * - Port register's early clock arrival
     - 484.2 ps
     - 488.8 ps
     - 488.7 ps
   * - Slack
     - +18.4 ps
     - +1.1 ps
     - -11.0 ps

Both extractions give the path's nets the same totals (the last net 19.0
and 19.2 fF, 1,534 and 1,541 ohms), but sign-off's SPEF splits it into 8
resistors against the flow's 33, and its delays on these long wires are
about 5% longer. The constraints' port budgets start at the register
nearest the mean clock arrival (``at_mean_arrival``). Sign-off times each
corner in a session of its own, so it picks the register nearest the slow
corner's mean; the flow loads both corners and picks the one nearest both
means, whose late arrival at SS is 21 ps earlier. Derates and via
resistances were checked and are the same in both: removing the derates
moved the flow's slack to +82.1 ps, and the kit's via resistances are
already on the cut layers in the flow.

Register paths have their launch and capture on the same tree and differ
between the two by 1 to 3 ps.

Rounds
------

The seventh round (``flow/top/eco7.tcl``) was changed three times, each
run by ``make gds`` with 8 threads from the sixth round's database:

.. list-table:: Flow figures at SS (functional, scan enable low) and hold at FF
   :header-rows: 1

   * - Form
     - Margins (register, port)
     - Cells changed
     - Nets routed again
     - Setup
     - Hold at FF
     - Sign-off
   * - 7e65bdd
     - 0 ps, 15 ps
     - 10
     - 92
     - -1.0 ps
     - +5.6 ps
     - setup -11.0 ps (``--only timing``)
   * - margins raised
     - 4 ps, 40 ps
     - 1,151
     - 3,374
     - -0.1 ps
     - -12.6 ps (``ig_data[241]``)
     - not run
   * - hold guard, footprint, routed pass (c8ef162)
     - 4 ps, 40 ps
     - 1,125 before routing, 33 after
     - 273
     - 0.0 ps (``make check-layout``: +1.9 ps)
     - +5.4 ps
     - ``--only slack``: PASS, setup +2.5 ps, hold +5.1 ps

With the margins raised, 416 port paths fell short of 40 ps and their
x2 to x4 buffers took the x6f size, which cut the hold paths from the
ingress data pins below zero. In the last form a port path whose register
would fall below ``port_hold_keep`` (10 ps) keeps its cells (the paths into 18 ingress data
registers kept theirs, and ``u_egress.credit_port`` was left, its hold
already below the floor), a cell that only changed its threshold keeps its wires (the kit's
threshold variants differ only in their implant layers), and after
routing a last set of passes swaps thresholds alone on the paths that
rerouting left short, so no wire changes. The top then has 146,975 cells,
21,842 um2, 16.5% of them SLVT (``make -f flow/reports.mk report-slvt``),
and detailed routing ended with no violation.

On this layout ``make -f flow/reports.mk report-port-timing`` gives the
sign-off command's port groups at SS between +3.3 ps (``ig_*`` controls)
and +209.0 ps, and ``report-flat-timing`` gives +0.2 ps of setup at SS and
+5.8 ps of hold at FF across the hierarchy.

Not done: the flow still picks its reference register with both corners
loaded and keeps its own extraction, so the gap stays and is covered by
the 40 ps port margin alone; a margin taken from the reference registers'
difference on each layout was not tried.
