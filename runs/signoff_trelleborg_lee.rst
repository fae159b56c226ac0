Sign-off run of the top
=======================

Whole runs of both levels by make signoff from a clean clone
------------------------------------------------------------

``make signoff`` ran in a fresh clone at 46ab93a with an empty build
folder and an empty ``HOME`` (8 threads, 116 minutes). It synthesized and
laid out both levels, wrote the partition's hand-off (GDS, abstract and
timing views at SS, TT and FF, one corner a session), and ran the whole
sign-off of the partition and then of the top, then the project's own
reports. Both levels ended as their last whole runs did, with the same
figures (setup +12.6 and +2.5 ps, hold +5.5 and +5.1 ps, 77.84 and
497.0 mW, 107,984 synthesized top cells)::

  SIGNOFF PASS tlee_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS trelleborg_lee: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  reports: all passed
  check_floorplan: part routed, all passed
  check_floorplan: top routed, all passed
  scan shift: 4 of 4 chains passed, 1975 cycles
  scan shift: 5 of 5 chains passed, 13913 cycles

The first two ``check_floorplan`` lines are ``make check-routed``, the
scan lines the partition's and the top's shift; ``four-state`` and
``ring-bound`` passed too, and ``make signoff`` exited with status 0. The
clone lay outside the project's folder, so the lock check found no locked
limits and read not applicable; ``signoff run --only lock`` in the
project's checkout passed at both levels (2 of 2 items each).

Third whole run, on the two-entry mask write buffer
---------------------------------------------------

The top's layout was built by ``make gds`` from the RTL of e1d364d (the
mask write buffer's second entry) with the flow of c8ef162, whose seventh
repair round gives port paths a margin of 40 ps
(``runs/trelleborg_lee_eco7.rst``). The partition's nineteenth whole run,
on the same RTL, had passed. The third whole run (``signoff run -j 8
signoff/trelleborg_lee.toml --record`` at 6d5f6fd, 83 minutes, beside
reports and bench runs of 3 to 4 threads) ended::

  SIGNOFF PASS trelleborg_lee: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Checks of the third whole run
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +2.5 ps at SS (``u_ingress.we_close`` into
       ``wb_state[12]``), +71.9 ps at TT, +112.6 ps at FF; hold +18.8 ps at
       SS, +12.0 ps at TT and +5.1 ps at FF (``u_ingress.ev_close_kept[14]``
       into ``ev_seal_kept[14]``); shift mode +116.6 ps at SS
   * - ir
     - pass: VDD 1.59% (11.1 mV), VSS 1.16%, against 1.8%
   * - power
     - pass: 497.0 mW on the workload at TT, each partition at the 77.84 mW
       of its nineteenth run
   * - bench
     - pass: 1000 beats per 1000 cycles in each of the three arrival
       orders; the runs took 43 s in all, over the 40 s that sign-off asks
       for
   * - mutants
     - pass, with the survivors of the second run: 2, 11, 23 and 30 over
       all modules, and in control logic ``line_valid`` cleared stuck at 0
       in egress and ``serves`` stuck at 0 where ``tag_deferred`` is set
   * - every other check
     - pass: size (107,984 synthesized cells against 108,000), structure,
       placement, design, crossings, equiv, coverage, grid, rtl, gatesim,
       parasitics, electrical, corners, lvs, macros, exceptions,
       constrained, clocks, sdc, routing, drc, levels and goals

The figures that changed against the second run (``runs/signoff.csv``)::

  synth_cells         107319 -> 107984
  cell_area_um2      21839.9 -> 21841.5
  setup_slack_ns    0.006374 -> 0.002535
  hold_slack_ns     0.008333 -> 0.005129
  power_mw           497.781 -> 497.044
  timed_endpoints     116470 -> 117014
  wire_length_um  2.09475e+06 -> 2.09734e+06

Whole runs on the issue rules
-----------------------------

The top's layout was built by ``make gds`` from the RTL of 8af15e5 (the
packer's issue rules at 7 units and the held cycle barred to urgent tags)
with the flow of 632d4fa, whose fifth repair round also swaps the ingress
pool counts (``runs/packer_rate_rules.rst``). The flow read functional
setup 0.0 ps and hold +8.2 ps at FF. The partition ran first (its
sixteenth whole run, ``SIGNOFF PASS``). The top's first whole run
(``signoff run -j 12 signoff/trelleborg_lee.toml --record`` at 6427386, 88
minutes) ended ``SIGNOFF FAIL trelleborg_lee (not signed off): 28 passed;
failed: mutants``::

  fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
  survivor 31 (all): rtl/tlee_packer.sv:1132: '!watch_from[p == 0 ? 0 : p - 1]'
    stuck at 0, in the logic of u_packer.watch_hot

The bench then holds a close of every peer through a credit stall in its
workload run (77ac1dd), and the partition's seventeenth run passed on it.
The top's second whole run (``signoff run -j 12
signoff/trelleborg_lee.toml --record`` at 77ac1dd, on the same layout)
ended ``SIGNOFF PASS trelleborg_lee: 29 passed``, with mutants at 26 of
30 and the other figures of the first run; the bench's runs took 43 s in
all, over the 40 s that sign-off asks for. ``make ci-units`` passed on
that bench (the three listed runs as listed, every survivor caught).

The new survivor finds a held close's peer only when it is peer 0, so a held
close of any other peer could never start. No run of the bench brought a
held close of another peer. Control logic passed with 18 of 20 (90%
against 70%), the survivors being ``line_valid`` cleared stuck at 0 in
egress and ``serves`` stuck at 0 where ``tag_deferred`` is set, which the
packer bench's deferral plan now catches (``make bench-deferral``).

.. list-table:: Checks of the first whole run on the issue rules
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +6.4 ps at SS (``u_ingress.ev_hot[37]`` into the ready
       flag), +101.3 ps at TT, +144.3 ps at FF; hold +23.5 ps at SS,
       +14.8 ps at TT and +8.3 ps at FF; shift mode +147.1 ps at SS
   * - ir
     - pass: VDD 1.588% (11.1 mV at ``u_ctrblk.u_ctr_mem``), VSS 1.108%,
       against 1.8%
   * - power
     - pass: 497.8 mW on the workload at TT, each partition at the 77.85 mW
       of its sixteenth run
   * - bench, coverage
     - pass: 1000 beats per 1000 cycles in each of the three arrival
       orders; 99.95% of lines (2,117 of 2,118) and 99.35% of branches
   * - mutants
     - fail: 25 of 30 over all modules (83.3% against 85%); 18 of 20 in
       control logic (90%)
   * - every other check
     - pass: size (107,319 synthesized cells), structure, placement,
       design, equiv, crossings, grid, parasitics, gatesim, electrical,
       corners, rtl, lvs, macros, exceptions, constrained, clocks, sdc,
       drc, routing, levels and goals

Whole runs on the close watch
-----------------------------

The top's layout was built by ``make gds`` from the RTL of 3d45cef (the
packer's close watch) with the flow of a26c931, whose sixth repair round
times the input port paths one corner a session
(``runs/trelleborg_lee_port_trim.rst``). The flow read functional setup
0.0 ps and hold +9.9 ps at FF. The first whole run (``signoff run -j 9
signoff/trelleborg_lee.toml --record`` at 94721cd, 68 minutes) ended
``SIGNOFF FAIL trelleborg_lee: 28 passed; failed: levels``::

  fail tlee_part: build/signoff/tlee_part/report.json says PASS, but changed
  since: rtl/tlee_pkg.sv, rtl/tlee_packer.sv, rtl/tlee_egress.sv

The partition's last run (the fourteenth) had been made with the bench of
the issue rules that were backed out after it. The partition ran again (its
fifteenth whole run) on the current RTL, and then the top's second whole
run (``signoff run -j 12 signoff/trelleborg_lee.toml --record`` at
a943e25, 76 minutes) ended ``SIGNOFF PASS trelleborg_lee: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``. The layout is the same in both runs,
and every other check of the first run passed with the figures below.

.. list-table:: Checks of the whole runs on the close watch
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +6.7 ps at SS (``ig_valid`` into
       ``u_ingress.port_valid``), +75.2 ps at TT, +117.4 ps at FF; hold
       +27.3 ps at SS, +15.8 ps at TT and +9.6 ps at FF; shift mode
       +42.2 ps at SS
   * - ir
     - pass: VDD 1.607% (11.3 mV at ``u_ctrblk.u_ctr_mem``), VSS 1.153%,
       against 1.8%
   * - power
     - pass: 499.3 mW on the workload at TT, each partition at the 77.99 mW
       of its fifteenth run (498.8 mW in the first run, at 77.86 mW each)
   * - drc, routing, lvs
     - pass: 258 rules, no router violation, open or short in 150,640
       signal nets; the GDS traced to every cell's pins
   * - equiv, crossings, gatesim
     - pass: 302 outputs and 27,470 registers proved equal to the
       synthesized netlist; 758 crossings; the eight runs on both netlists
       from every start
   * - bench, coverage
     - pass: eight runs in 26.1 s, 1000 beats per 1000 cycles in each of
       the three arrival orders; 99.95% of lines (2,094 of 2,095) and 99.5%
       of branches (757 of 761), the uncovered ones in the packer
   * - mutants
     - pass: 26 of 30 over all modules (86.7% against 85%), 4 proved
       equivalent, and 19 of 20 in control logic (95% against 70%); the
       survivors are 2, 11, 23 and 30, and 99 in control logic
   * - goals
     - pass: outline 208,911 um2 (at most 208,920), 1000 beats per 1000
       cycles, rate 1.0 of the ideal
   * - clocks, electrical, sdc, constrained, exceptions, corners,
       parasitics, macros, grid, placement, structure, rtl, size, design,
       lock
     - pass; clock skew 43.7 ps, port skew 29.5 ps, clock slew 29.1 ps,
       clock arrival 532.2 ps (``clk``) and 430.1 ps (``hclk``) at SS;
       107,538 synthesized cells and 146,285 placed

Whole run on the repairs of the staging overflow and the marker closes
----------------------------------------------------------------------

The top's whole sign-off run (``signoff run -j 9
signoff/trelleborg_lee.toml --record``) ran at commit edf617f, after the
partition's twelfth whole run had passed, on the layout that ``make gds``
built from the RTL of 38cba83 and the flow of ad22535 (five repair rounds,
the last a threshold swap of the start flops of every negative path). Its
bench is that of 54bc3cd, with the random arrival order keeping every peer
active. It took 80 minutes beside two 4-thread bench jobs, and ended
``SIGNOFF PASS trelleborg_lee: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. The figures are in ``runs/signoff.csv``.

.. list-table:: Checks of the run at edf617f
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +0.6 ps at SS (``u_egress.s_head[4]`` to
       ``u_egress.eg_data[11]``; +5.0 ps at 773a0c7), +95.7 ps at TT,
       +139.1 ps at FF; hold +27.0 ps at SS, +15.7 ps at TT and +7.5 ps at
       FF (``u_packer.elig_flush[18]`` to a scan input); shift mode
       +164.7 ps at SS
   * - ir
     - pass: VDD 1.617% (11.3 mV at ``u_ctrblk.u_ctr_mem``), VSS 1.160%,
       against 1.8% (1.602% and 1.141% at 773a0c7)
   * - power
     - pass: 499.3 mW on the workload at TT (498.6 mW), of which the
       macros 367.0 mW, each partition at the 78.02 mW of its own run
   * - drc, routing, lvs
     - pass: 258 rules, no router violation, open or short in 152,621
       signal nets; the GDS traced to every cell's pins
   * - equiv, crossings, gatesim
     - pass: 302 outputs and 27,317 registers proved equal to the
       synthesized netlist; 758 crossings; the seven runs on both netlists
       from every start
   * - bench, coverage
     - pass: seven runs in 25.0 s, 1000 beats per 1000 cycles in each of
       the three arrival orders; 99.95% of lines (2,031 of 2,032) and 99.5%
       of branches (735 of 739), the uncovered ones in the packer
   * - mutants
     - pass: 26 of 30 over all modules (86.7% against 85%), 4 proved
       equivalent, and 16 of 20 in control logic (80% against 70%); the
       survivors are 2, 11, 23 and 30, and 94, 97, 99 and 104 in control
       logic
   * - levels, goals
     - pass: the partition's run says PASS; outline 208,911 um2 (at most
       208,920), 1000 beats per 1000 cycles, rate 1.0 of the ideal
   * - clocks, electrical, sdc, constrained, exceptions, corners,
       parasitics, macros, grid, placement, structure, rtl, size, design,
       lock
     - pass; clock skew 40.4 ps, port skew 21.5 ps, clock slew 32.0 ps,
       clock arrival 527.3 ps (``clk``) and 421.6 ps (``hclk``) at SS;
       106,584 synthesized cells and 148,269 placed

The two partial runs on the same layout a few hours before (every check but
mutants and gate-level runs, and those two alone, on the bench of 38cba83)
gave the same slack, IR drop and mutant survivors; their goal check failed
on the random order's 942, which the bench of 54bc3cd no longer gives,
since that order now keeps every peer active.

The control survivors 94, 97 and 104 are caught by the closes run that
joined the bench at the merge of tbs21 (``make bench-survivors``, 6 round
units: no tag for the quiet peer 4,001 cycles after its window ended), which
came after this run. Survivor 99 (the first stage of egress's beat line
keeping its valid bit through a core reset) has no test: a core reset of
the 4 cycles that ``rst_n`` must last empties that stage's note, so no port
shows it.

Function checks with the closes run
-----------------------------------

After the merge of tbs21 the function checks ran again at commit a271194
(``signoff run -j 6 signoff/trelleborg_lee.toml --only
lock,design,bench,coverage,mutants --out build/signoff_fn_top``, 15 minutes
beside two other bench jobs), with the closes run as the eighth of the
bench's runs.

.. list-table:: Function checks at a271194
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - pass, eight runs in 33.2 s of simulation (25.0 s for seven at
       edf617f), 1000 beats per 1000 cycles in each order
   * - coverage
     - pass, 2,031 of 2,032 lines and 735 of 739 branches, as at edf617f
   * - mutants
     - pass, 26 of 30 over all modules (4 proved equivalent) and 19 of 20
       in control logic (95%, from 80%); 94, 97 and 104 are caught, and
       the survivors are 2, 11, 23 and 30, and 99 in control logic

Whole run with the zero-slot rule and the ready flag at its pin
---------------------------------------------------------------

The top's whole sign-off run (``signoff run signoff/trelleborg_lee.toml
--record``, 10 threads) ran at commit 773a0c7, after the partition's tenth
whole run had passed at 43ed0b4, on the layout that ``make gds`` built from
the RTL of ad16141 (the zero-slot rule of DR-20 and the timing work of
DR-39) and the flow of 43ed0b4 (the ready flag and its gates from
``ig_valid`` held at the pin). It took 2 hours 12 minutes beside the
project's own reports, bench runs and CI steps at 2 to 4 threads. The
verdict was ``SIGNOFF PASS trelleborg_lee: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record``. The figures are in
``runs/signoff.csv``.

.. list-table:: Checks of the run at 773a0c7
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +5.0 ps at SS (``ig_data[236]`` into
       ``u_ingress.port_data[236]``; +16.1 ps at a5eab17), +92.1 ps at TT,
       +124.7 ps at FF; hold +27.7 ps at SS, +15.6 ps at TT and +10.3 ps at
       FF (+9.9 ps); shift mode +123.5 ps at SS
   * - ir
     - pass: VDD 1.602% (11.2 mV at ``u_ctrblk.u_ctr_mem``), VSS 1.141%,
       against 1.8% (1.598% and 1.172% at a5eab17)
   * - power
     - pass: 498.6 mW on the workload at TT (500.0 mW), of which the
       macros 367.0 mW, each partition at the 78.02 mW of its own run
   * - drc, routing, lvs
     - pass: 258 rules, no router violation, open or short in 149,522
       signal nets; the GDS traced to every cell's pins
   * - equiv, crossings, gatesim
     - pass: 302 outputs and 26,985 registers proved equal to the
       synthesized netlist; 758 crossings; every run on both netlists from
       every start
   * - bench, coverage
     - pass: 1000 beats per 1000 cycles on 49 credits, the runs in 31.1 s;
       100% of lines, 99.6% of branches (716 of 719)
   * - mutants
     - pass: 26 of 30 over all modules (86.7% against 85%), 4 proved
       equivalent, and 18 of 20 in control logic (90%); the survivors are
       2, 11, 23 and 30, and 96 and 98 in control logic
   * - levels, goals
     - pass: the partition's run says PASS; outline 208,911 um2 (at most
       208,920), 1000 beats per 1000 cycles
   * - clocks, electrical, sdc, constrained, exceptions, corners,
       parasitics, macros, grid, placement, structure, rtl, size, design,
       lock
     - pass; clock skew 39.8 ps, port skew 23.2 ps, clock slew 29.0 ps,
       clock arrival 522.2 ps (``clk``) and 452.0 ps (``hclk``) at SS

Survivor 25 (the packer's lane state, bit 0 held low after a close marks
the current lanes closing), which the whole runs at 3dbaac7 and a5eab17
left undecided, was proved equivalent in this run and replaced by the
draw, so the mutants check passed and its ``tool:`` row in
``signoff/pending`` was removed during the run, once the check had
reported that nothing failed under it. The draw is otherwise that of
a5eab17: survivor 2 now names line 754 of the ingress, since the RTL above
it grew, and the same expression.

Setup at SS fell from +16.1 to +5.0 ps. The worst path is now an ingress
data input: the port data registers stand about 440 um south of their pins.
The flow's own reading of the same group is -3.5 ps, which fails the
project's port report (listed; ``runs/trelleborg_lee_ir_ports.rst``).


Whole run on the layout with the register files' straps and the egress strip
----------------------------------------------------------------------------

The top's whole sign-off run (``signoff run signoff/trelleborg_lee.toml
--record``, 10 threads) ran at commit a5eab17 under the new limits, on the
layout that ``make gds`` built from the flow of edba81b: each register file
with its own M5 and M7 straps, the M8 and M9 mesh on the bumps' centres,
the egress output registers along the north edge and the repair rounds
timing the egress outputs (``runs/trelleborg_lee_ir_ports.rst``). It took
2 hours 56 minutes beside CI and the project's own runs. The verdict was
``SIGNOFF FAIL trelleborg_lee (not signed off): 27 passed; failed: levels;
open: mutants``. The figures are in ``runs/signoff.csv``.

.. list-table:: Checks of the run at a5eab17
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +16.1 ps at SS (+5.1 ps at 3dbaac7), hold +25.7 ps at SS
       and +9.9 ps at FF; shift mode +142.8 ps at SS
   * - ir
     - pass: VDD 1.598% (11.2 mV at ``u_ctr_mem``), VSS 1.172%, against
       1.8% (VDD 2.446% on the layout of 3dbaac7 under the same limits)
   * - power
     - pass: 500.0 mW on the workload at TT, each SRAM at its Liberty power
       and each partition at the 78.02 mW of its own run (597.1 mW at
       3dbaac7, with 2.5 mW added to each SRAM)
   * - drc, routing, lvs
     - pass: 258 rules on 432 of 2160 windows, no router violation, open or
       short in 149,382 signal nets; the GDS traced to every cell's pins
   * - equiv, crossings, gatesim
     - pass: 302 outputs and 26,981 registers proved equal to the
       synthesized netlist; every run on both netlists from every start
   * - bench, coverage
     - pass: 1000 beats per 1000 cycles on 49 credits; 99.9% of lines,
       99.4% of branches
   * - goals
     - pass: outline 208,911 um2 (at most 208,920), 1000 beats per 1000
       cycles
   * - mutants
     - open under the ``tool:`` row: 25 of 30 over all modules (83.3%
       against 85%), 3 proved equivalent, and 18 of 20 in control logic;
       the survivors are 2, 11, 23, 25 and 30, as at 3dbaac7
   * - levels
     - fail: ``build/signoff/tlee_part/report.json says PASS, but changed
       since: rtl/tlee_pkg.sv``

The levels check failed because the partition's whole run at 8b56e72 came
before d13da25, which lets ``UNITS`` come from a define. The package is in
the partition's file list, so the check finds the partition's run older
than its RTL, although both synthesized netlists were unchanged byte for
byte by that edit. The partition's whole run was started again at the
present commit; its record and a run of this check alone follow in
``runs/signoff_tlee_part.rst``.


Whole run with the credit return's second register
--------------------------------------------------

The top's whole sign-off run (``signoff run signoff/trelleborg_lee.toml
--record``, 10 threads) ran at commit 3dbaac7, on the new RTL and layout
(``trelleborg_lee-eco4-2``, ``runs/trelleborg_lee_credit_stage.rst``).
It took 2 hours 35 minutes beside other runs, and the verdict was
``SIGNOFF FAIL trelleborg_lee: 27 passed; failed: mutants; open: ir``.
The mutants' pending row was written while the run went on, after the
mutants check had run, so that check counted as failed rather than open.
The figures are in ``runs/signoff.csv``.

.. list-table:: Checks of the run at 3dbaac7
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +5.1 ps at SS (+0.975 ps on the layout before), hold
       +9.5 ps at FF
   * - drc, routing, lvs
     - pass: no judged marker on 432 windows; no router violation, open
       or short; the GDS traced to every cell's pins
   * - bench, coverage, gatesim, power
     - pass: 1000 beats per 1000 cycles on 49 credits, the six runs in
       41 s; every run on both netlists from every start; 597.1 mW
   * - mutants
     - fail: 25 of 30 over all modules (83.3% against 85%) and 18 of 20
       in control logic; now under a ``tool:`` row
   * - ir
     - open: ``drop/VDD: 3.1874 % (at most 1.6)`` at ``u_ctr_mem``, as
       before (``limit:`` row); VSS passes

The mutants are those of the run at afe66e5 but for survivor 25
(``rtl/tlee_packer.sv:675``, bit 0 of the lane state held low after a
close marks the current lanes closing). That run proved it equivalent;
this one, and a run of bench and mutants alone at the same commit
(``--only bench,mutants``, 4 threads), leave it undecided, so it counts as
a survivor. Every lane state that the packer writes is 0, 1 or 2, and the
lanes the close touches become 2, so the bit is low already and no test
can catch the change. The project's own comparison of the packer with the
survivor against the RTL from reset (``make mutant-equiv``,
``tools/README.rst``) ended undecided at its budget when run by hand, while
its control copy, with bit 1 held low, was found different. The other
survivors are those of afe66e5 (2, 11, 23, 30, and 96 and 98 in control
logic).

Whole run on the layout after the threshold swap
------------------------------------------------

The top's whole sign-off run (``signoff run signoff/trelleborg_lee.toml
--record``, 10 threads) ran at commit a224557 on the layout after the
fourth round (``trelleborg_lee-eco4-1``), which gives the super-low
threshold to the partitions' reset synchronizers and two ``eg_data``
registers (``runs/own_reports.rst``). Its bench was that of e4ef08b, since
the order checks below came later. It took 2 hours 30 minutes beside other
runs, and the verdict was ``SIGNOFF OPEN``: 27 checks pass, and mutants and
IR drop are open, both on the pending list. The figures in
``runs/signoff.csv`` are those of the run before, but for power (599.374
against 599.371 mW).

.. list-table:: Checks of the run at a224557
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +0.975 ps at SS, hold +10.9 ps at FF, as before the swap
   * - drc, routing, lvs
     - pass: no judged marker on 432 windows; no router violation, open
       or short; the GDS traced to every cell's pins
   * - bench, coverage, gatesim, power, goals
     - pass: 1000 beats per 1000 cycles; 1,974 of 1,976 lines and 695 of
       699 branches; every run on both netlists from every start;
       599.4 mW
   * - mutants
     - open: 24 of 30 (80%), with the bench before the order checks
   * - ir
     - open: ``drop/VDD: 3.1579 % (at most 1.6)`` at ``u_ctr_mem``, as
       before (``limit:`` row); VSS passes

Function checks with the order checks
-------------------------------------

The bench's checks of the two round robins (commit 92cb971, below) were
run at commit 0821883 with ``signoff run signoff/trelleborg_lee.toml --only
bench,coverage,mutants,gatesim`` (4 threads). The RTL and the netlists are
those of the whole run above.

.. list-table:: Function checks at 0821883
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - pass, the workload at 1000 beats per 1000 cycles
   * - coverage
     - pass
   * - gatesim
     - pass, every run on both netlists from every start
   * - mutants
     - 26 of 30 over all modules (86.7% against 85%) and 17 of 20 in
       control logic (85% against 70%). The check itself failed on the
       pending row, which nothing failed under any more, and the row was
       then removed

Survivors 10 and 31 are caught by the credits and workload runs. Survivors
2, 11, 23 and 30 remain, for the reasons in the table below. The control
draw has a new survivor, ``u_ingress.in_txn[27]`` stuck at 0, which the
workload run's random traffic caught before and no longer reaches, since
the order check moved that run's random draws. The flag marks a peer inside
a transaction, and with it held low an idle timer or a disable would act
inside the transaction.

Whole run on the layout after the third repair round
----------------------------------------------------

The top's whole sign-off run (``signoff run signoff/trelleborg_lee.toml
--record``, 10 threads) ran at commit e4ef08b on the layout after the third
round of repair on the routed wires (``trelleborg_lee-eco3-1``,
``runs/trelleborg_lee_eco_rounds.rst``), with the bump feed points on every
strap under each pad. It took 2 hours 10 minutes, and the verdict was
``SIGNOFF OPEN``: 27 checks pass, and mutants and IR drop are open, both on
the pending list. The figures are in ``runs/signoff.csv``.

.. list-table:: Checks of the run at e4ef08b
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, placement, bench, equiv, coverage,
       crossings, grid, gatesim, rtl, electrical, parasitics, slack,
       corners, macros, power, exceptions, constrained, clocks, sdc, lvs,
       routing, drc, levels, goals
     - pass (27 in all)
   * - slack
     - pass: ``setup/func/SS: 0.000975 ns``, the credit register at the
       egress pins to the packer; hold +10.9 ps at FF; every mode and
       corner passes
   * - bench, goals, gatesim
     - pass: the workload at 1000 beats per 1000 cycles; every run on both
       netlists from every start
   * - coverage
     - pass: 1,974 of 1,976 lines, 695 of 699 branches
   * - power
     - pass: 599.4 mW at TT on the workload's activity
   * - drc, routing
     - pass: no judged marker on 432 of the die's 2,160 windows; no router
       violation, open or short
   * - levels
     - pass: the partition's last whole run (53c97fb) passes
   * - mutants
     - open: 24 of 30 over all modules (80% against 85%); control logic
       18 of 20 passes. The survivors are the six of the runs below
   * - ir
     - open: ``drop/VDD: 3.1579 % (at most 1.6), 22.1 mV at
       u_ctrblk.u_ctr_mem.u_macro``; ``drop/VSS: 1.569 %`` passes

IR drop on the top
~~~~~~~~~~~~~~~~~~

Sign-off counts each SRAM at the power that its Liberty view gives on the
workload plus the 2.5 mW of the locked ``[power]`` table, which it adds.
Each register file thus counts 10.3 mW (7.7 mW of Liberty's internal power)
and each 64x256 SRAM 6.6 mW, where the requirements assume 2.5 mW per SRAM
macro for IR analysis. The five register files stand in the north band and
give 51 mW of its 63 mW. ``u_ctr_mem`` alone gives 10.2 of the 11 mW in the
north-east corner, whose own bump is VSS, and the drop at its pins is
8 mV over that of the cells beside it, through its M4 rails and the single
cuts to three M5 straps. On the earlier feed points (one strap per bump,
left over from the die before the core height change) the run of the
earlier layout read 3.45% on VDD and 2.10% on VSS. With a point on each
strap that lies wholly under the pad (two of VDD or three of VSS, since the
mesh stands 1 um west of the bumps' centres) this run reads 3.16% and
1.57%. The item stays open with a reason that starts with ``limit:``. The
project's own report, with 2.5 mW per SRAM and a vector-less activity,
reads 1.34% on the top's VDD at 1.0 x (``runs/own_reports.rst``).


The top's whole sign-off run (``signoff run signoff/trelleborg_lee.toml
--record``, 10 threads) ran to its end on commit 9ba6213, on the layout of
the RTL frozen at 6196125 after the repair on the routed wires
(``trelleborg_lee-eco-1``). The synthesized netlists of 9ba6213 are the same
byte for byte as those of 6196125, since that commit changes only the
partition's assertions, the testbench and the interface document. It took
2 hours 42 minutes, and the verdict was ``SIGNOFF OPEN``: 20 checks pass and
every open item is on the pending list. The figures are in
``runs/signoff.csv``.

.. list-table:: Checks of the run at 9ba6213
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, placement, equiv, crossings, grid,
       rtl, parasitics, electrical, corners, macros, exceptions,
       constrained, clocks, sdc, lvs, routing, drc
     - pass (20 in all)
   * - drc
     - pass: ``0`` judged markers on 428 of the die's 2,136 windows of
       10 um, the check ending 2 hours 42 minutes into the run; 602,533 markers lie in 14 rules that
       stock blocks also break and are not judged
   * - slack
     - open: ``setup/func/SS: -0.01196 ns (at least 0), ig_peer[0] to
       u_ingress.port_peer[0]$_DFF_P_/D; 52 of 56505 endpoints miss, by
       0.1413 ns in all``; hold +10.4 ps
   * - bench, coverage, mutants, power, ir, goals
     - open: the workload run's rate, 967 beats per 1000 cycles; the goals
       have no ``bench_beats_per_kcycle`` from a passing run
   * - gatesim
     - open: the workload run only, on both netlists and from every start;
       the crossings run passes from every start (see below)
   * - levels
     - open: the partition's last whole run (fc6bc9e) was open, and the RTL
       has changed since

Sign-off's worst path starts at the ``ig_peer`` input, whose delay is taken
320 ps after the mean clock arrival (563 ps), runs through seven buffers
(260 ps) to the port register, and is captured at 496 ps, 67 ps before the
mean. The top's clock tree has 14 to 16 levels from its pin on the north
edge, with arrivals from 212 ps at ``u_part0``'s clock pin to 573 ps at the
spine's registers beside ``u_part2``.

Gate-level crossings run at the top
-----------------------------------

The first run below stopped the crossings run on the top's final netlist
from every start with::

  %Error: tlee_part.sv:192: Assertion failed in tlee_tb.dut.u_u_part2.load_overrun

The run shifts the top's scan chains while ``rst_n`` is low. During the
shift, the top's registers that drive the partitions' key-load and reset
ports take chain data, so a partition saw ``kl_valid`` while its own
``load_pending`` was set, with its checks armed by an earlier reset. The
testbench also judged the egress beats that the shifted output registers
showed (``egress beat during core reset``, ``tag while the peer is not
enabled``). Commit 9ba6213 stops the partition's checks while ``scan_en`` is
high until the next reset, the interface now says that outputs carry chain
data during a shift and until each reset has been low for 4 cycles after
it, and the testbench holds its monitors for that time. The crossings run on
the final netlist then passed from seeds 1 to 3 by hand, and from every
start in this run.

First run (stopped)
-------------------

The top's first whole sign-off run (``signoff run signoff/trelleborg_lee.toml
--record``, 4 threads) ran on the layout of commit 6196125's RTL after the
repair on the routed wires (``trelleborg_lee-eco-1``), with the
configuration of commit 2422d89. It was stopped after 105 minutes in its
DRC, which had checked 51 of 428 windows of the top's GDS in 73 minutes, so
about nine more hours at that rate. No row was recorded in
``runs/signoff.csv``, because the command records only at the end of a run.
The routing, levels and goals checks had not finished either. Run on
their own (``--only routing,levels,goals``, 8 threads) on the same layout,
the routing check was still working through its tiles, about two minutes a
tile, after 20 minutes, and was stopped.

.. list-table:: Checks of the run
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, design, equiv, crossings, grid, rtl,
       electrical, parasitics, corners, macros, exceptions, constrained,
       clocks, sdc, lvs
     - pass (18 in all)
   * - slack
     - open: ``setup/func/SS: -0.01196 ns (at least 0), ig_peer[0] to
       u_ingress.port_peer[0]$_DFF_P_/D; 52 of 56505 endpoints miss, by
       0.1413 ns in all``
   * - bench
     - open: the workload run's rate, 967 beats per 1000 cycles
   * - coverage, mutants, power, ir
     - open: not judged while the workload run fails
   * - gatesim
     - open: the workload runs on their rate, and the crossings run on the
       final netlist from every start (see above)
   * - drc, routing, levels, goals, record
     - not finished (stopped)

Sign-off's slack (-12.0 ps at the ``ig_peer`` input register) is a little
better than the flow's own estimate (-14.8 ps). Before this run, three
items were mended in the configuration: the bumps as the only feed points of
each supply net (``fed/VDD``, ``fed/VSS``), the AHB-Lite inputs that the
slave does not read and its constant OKAY response, and a shift-mode reset
crossing that matched nothing.

Checks on the F1-only close
---------------------------

The RTL of the close with F1 only (``runs/close_f1.rst``) gave the top a new
layout (``trelleborg_lee-eco-5``). No whole run was made on it. The
sign-off command ran in three parts, each with its own output folder: the
function checks at 8204105, the layout and timing checks without DRC and
routing at bc05766, and the function checks again at 53c97fb, after the
bench's two fixes below. The RTL is the same in all three.

.. list-table:: Checks by part
   :header-rows: 1

   * - Checks
     - Result
   * - bench, coverage
     - pass: every run, the workload at 1000 beats per 1000 cycles; 1,974
       of 1,976 lines and 695 of 699 branches
   * - mutants
     - open: 22 of 30 over all modules (73.3% against 85%) at 8204105, 24
       of 30 (80%) at 53c97fb; the control draw passes at 18 of 20
   * - gatesim
     - open at 8204105, where the crossings run on the final netlist failed
       from every start (below); pass at 53c97fb, every run on both
       netlists from every start
   * - size, structure, placement, equiv, crossings, grid, macros, rtl,
       electrical, parasitics, corners, lvs, exceptions, clocks,
       constrained, sdc
     - pass
   * - power
     - pass: 599.4 mW at TT on the workload run's activity, each partition
       at the 97.97 mW of its own run, SRAMs at their estimated 2.5 mW
   * - slack
     - open: ``setup/func/SS: -0.003699 ns (at least 0),
       u_egress.s_head[0]$_SDFFE_PP0P_/QN to
       u_egress.eg_data[73]$_SDFF_PP0_/D; 9 of 56917 endpoints miss, by
       0.01199 ns in all``
   * - ir
     - fail: ``drop/VDD: 3.4489 % (at most 1.6), 24.1 mV at
       u_ctrblk.u_ctr_mem.u_macro (229.186, 858.624)``, VSS 2.0987%
   * - levels, goals
     - not judged: levels read the partition's report from before its
       signed-off run, and the layout part had no bench figure for goals
   * - drc, routing
     - not run on this layout

The setup misses are 3.7 ps at worst: three ``eg_data`` bits from the S
queue's head pointer through its 32-entry select, the credit register at
its north pin into the packer (-2.9 ps), and one stage of finalization's
multiplier (-1.2 ps). Hold is +22.2 ps at SS and +8.5 ps at FF.

The IR drop on the workload's activity is new, since the earlier runs could
not judge it. The worst point is at the pins of ``ctr_mem``, which stands at
the east edge in the north-east corner of the die. The project's own report
(vector-less, 1.68% at 1.25 x on VDD) does not see it. The voltage list of
the run shows 3,861 M1 nodes under the 1.6% share, all in the north-east
corner, with standard cells at up to 2.3% and ``ctr_mem``'s supply node at
3.45%. The bump list puts the nearest VDD bump about 40 um from that node
(215.7, 826.5 um), because the bump nearest the corner is VSS. Whether the
mesh there or the macro's hookup limits the drop was not analysed, and no
fix was tried.

The gate-level crossings run on the final netlist stopped with ``ERROR ID
reads 00000000 in the first access after reset`` right after a scan pass.
The bench started the AHB read in the first ``hclk`` cycle after
``scan_en`` fell, while the interface gives the fabric's outputs their reset
values only after the fourth reset edge after a shift, and this chain order
left ``ahb_hreadyout`` high in that window. The bench now waits for those
edges (2d8f176), and the interface says that no transfer may start before
them.

The mutant survivors were studied one by one. Two got new checks and are
caught at 53c97fb: a disable addressed to the slave while it is in reset
behind another slave's data phase (18), and a burst of 16 beats on each
peer at the end of the workload run, which fills a row list to 14 or more
(24). The other six show nothing at the ports at 7 round units:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test shows it
   * - 2, ``we_forward[3]`` stuck at 0
     - the event path always writes ``has_private`` as 0, and every reader
       of the flag it forwards is gated by ``has_private``
   * - 10, a bit of ``first_set64`` in the flush choice
     - when the round robin wraps, the flush chosen without a credit is
       another candidate of the same group of eight, so only the order of
       peers changes, and that order is free
   * - 11, bit 9 of ``hist_value[0]``
     - the forward for a beat of the same peer three cycles back, which at
       7 units only a tag reaches (data and flush beats of a peer are at
       least 6 cycles apart, F1 at most 2 after its close), and a tag uses
       only the window field
   * - 23, ``hpow_mem1``'s clock inverted
     - every input of the macro comes from a ``clk`` register, so the
       falling edge samples what the next rising edge would. The read data
       only settles half a cycle early, and ``power3`` takes it two rising
       edges after the read, with no other read in between since closes
       are at least 3 cycles apart
   * - 30, the reset value of peer 21's ``next_part``
     - read only once the peer has started a window or by a flush close,
       and both follow a data beat of the peer, which rewrites it
   * - 31, a reset value of ``ev_above``
     - changes only which of two peers that ask together the first event
       after reset serves, so only the order of peers changes

A second look at the six found no input sequence that changes anything
the interface fixes. Every output was hashed in every cycle (the ingress,
egress and scan outputs on ``clk``, the AHB-Lite outputs on ``hclk``) in the
six runs, with each of the six mutants on and with none, and all 36 hashes
agree with their run's own. Mutants 10 and 31 are not reached by the runs,
but a directed sequence reaches each of them, and the bench passes both
outcomes:

- 10: peers 10, 8 and 9 end a two-slot transaction in consecutive cycles
  while credit returns are held. Their idle closes are flushed without a
  credit, and the mutant chooses 9 before 8, so their tags leave as 10, 9,
  8 instead of 10, 8, 9.
- 31: peers 60 and 61 end a two-slot transaction in consecutive cycles, and
  a beat of peer 60 with no slot is taken 257 cycles after its own. Both
  idle closes then ask in the same cycle, and the mutant sends 61's tag
  before 60's.

The interleaving of peers is free (Interface, section Ordering), so neither
can be caught by a test at 7 round units.

The specification now fixes both orders (sections Close sequence and Issue
calendar), and the bench checks them. The credits run closes peers 2, 0 and
1 by the idle timer a cycle apart while the link holds its credit returns.
This is the case of peers 10, 8 and 9 above, moved to the group of peers 0
to 7, which the run loads. The three closes are flushed with no credit at
hand, and their tags must leave as 2, 0, 1. The workload run makes the idle
closes of peers 60 and 61 the first events after reset, and 60's tag must
leave first. Each check was run on a copy of the RTL with its mutant put in
by hand: bit 0 of ``chosen`` stuck at 0 in the ``member_first`` step of
``first_set64``, in the flush choice only (10), and bit 60 of
``ev_above``'s reset value inverted (31). Each failed its own run, and the
other five runs passed::

  [5509.994 ns] ERROR packer round robin of flushes without a credit: tags left in the order 2 1 0, expected 2 0 1
  [39231.452 ns] ERROR ingress round robin after a core reset: tags left in the order 61 60, expected 60 61

The credits run is 350 cycles longer (17,204 cycles). The workload run's
steady state starts about 310 cycles later, and the whole run is 487 cycles
shorter (82,665), since the random traffic after the check draws other
values. The mutant check was not run again.

The control mutant ``u_ingress.in_txn[27]`` stuck at 0 was caught by the
workload run's random traffic until the order checks moved its draws, and
then survived. With the flag low the ingress treats the peer as always
between transactions, so an idle timer or a disable can close the window in
the middle of a transaction (Interface, sections Windows and Peer enable).
The workload run now ends with a directed case for every peer. Each of the
64 peers sends the first beat of a four-slot transaction, and the last beats
are held back while the 64 disables are written in turn, which keeps every
transaction open for at least 1,945 cycles. Both ``ENABLED`` words must then
read all ones, and once the last beats have gone, each transaction must have
left whole in one window that ends at its last slot. The case comes after
all of the run's random traffic, so the earlier draws and the steady state's
1000 beats per 1000 cycles are unchanged. Every run passes on the RTL.

The case was run on a copy of the RTL with ``in_txn[27]`` held at 0 by hand
and the RTL's assertions off, as in the mutant runs. The workload run failed
in the case, and the other five runs passed::

  [58758.021 ns] ERROR peer 27: tag ends window 105 inside a transaction
  [59934.400 ns] ERROR ENABLED word 0 reads f7ffffff inside the transactions, where every disable waits for ig_last
  [62112.300 ns] ERROR drain: peer 27: 2 accepted slots never left

The first error came 347 cycles into the case, long before peer 27's
disable was written (about 30 cycles a peer), so the idle timer had closed
the window. With the assertions on, the ingress's ``early_lookup_right``
stops the workload run earlier, at 57,051 ns.

.. list-table:: Cost of the case
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - workload run, cycles
     - 82,665
     - 85,019
   * - six runs one at a time, fastest of three, s
     - 30.3
     - 30.6
   * - six runs in the sign-off command's bench check, s
     - 39.5
     - 41.0

The sign-off figure adds up the walltimes of runs that share the machine
four at a time, so it is higher than the sum of the runs alone. The
sign-off command's mutant check was not run.

Function checks with the transaction case
-----------------------------------------

The function checks ran again at commit afe66e5, which holds both new bench
cases (``signoff run signoff/trelleborg_lee.toml --only
bench,coverage,mutants,gatesim``, 6 threads, beside the CI run).

.. list-table:: Function checks at afe66e5
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - pass, the workload at 1000 beats per 1000 cycles; the six runs took
       37.2 s of simulation
   * - coverage
     - pass, 1,974 of 1,976 lines and 695 of 699 branches
   * - gatesim
     - pass, every run on both netlists from every start
   * - mutants
     - pass, 26 of 30 over all modules (86.7% against 85%) and 18 of 20 in
       control logic (90%)

``u_ingress.in_txn[27]`` stuck at 0 is caught again, now by the workload
run's transaction case. The survivors over all modules are 2, 11, 23 and
30 of the table above, and in control logic the two of the earlier runs
(``line_valid`` cleared stuck at 0, and ``serves`` stuck at 0 in
``tag_deferred``). The CI run at the same commit gave the same figures at
both levels.
