Whole sign-off run of the partition
===================================

The first whole sign-off run of ``tlee_part`` ran on the routed layout of
commit 17e1ffe (stage ``tlee_part-route``), with the bench runs of that
commit. It took about 12 minutes on 8 cores.

Every check that judges the layout passed all its own items: slack in both
modes at SS, TT and FF, clocks, electrical rules, placement, macros, grid,
routing, DRC, LVS, equivalence with the synthesized netlist and with the RTL,
structure and crossings.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, SS)
     - +23.0 ps
   * - Hold slack (worst corner, FF)
     - +9.6 ps
   * - Clock latency, skew (SS)
     - 183 ps, 20 ps
   * - Placed cells (no fill, decap or tap)
     - 45,709
   * - Utilization (cells, taps and macros over the core)
     - 64.2%
   * - Router violations
     - 0
   * - Signal wire length
     - 352,178 um

The verdict was SIGNOFF FAIL. Twenty checks failed only because the pending
list still held rows written before the layout existed, under which nothing
failed; the list now names those rows for the top alone. The bench was open
on the workload run (955 beats per 1000 cycles against 1000 on that commit),
and coverage, mutants, gate-level runs, power and IR drop did not run because
they need that run to pass. ``runs/signoff.csv`` holds no row yet, because
the run was not recorded.

Not run since: a whole run on a later commit, and the run with ``--record``.

Second whole run, recorded
--------------------------

The second whole run (``signoff run signoff/tlee_part.toml --record``) ran
on commit fc6bc9e, after the layout had been rebuilt from the stage keys
with the new scan stitcher (same 45,709 cells, same slack), and with the
top's RTL of the close-rate and timing changes. It took about 25 minutes on
8 threads and wrote ``runs/signoff.csv``.

.. list-table:: Checks of the second run
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, grid, structure, design, equiv, crossings,
       parasitics, electrical, slack, corners, lvs, macros, routing, rtl, drc
     - pass (21 in all)
   * - bench
     - open: ``ERROR sustained rate 967 beats per 1000 cycles is below 1000``
   * - coverage, mutants, power, ir
     - open: not judged while the workload run fails
   * - gatesim
     - open, see below
   * - goals, record
     - failed only on two pending rows under which nothing failed any more;
       both rows are removed

Slack at SS was +23.0 ps (functional), hold +9.6 ps at FF, with 30,518
timed endpoints and 2 exceptions.

The gate-level runs found two faults besides the rate:

- From the random starts seed2, seed3 and all ones, every run stops at
  0.355 ns with ``ERROR peer 41: empty slot in half 0 is not zero``. The
  testbench judges egress before the reset has acted, when the egress
  registers still hold their random start.
- With the final netlist, the crossings run fails from every start with
  ``ERROR peer 0: tag of window 0 (4 slots) is 51d82ea4..., expected
  b02c812e...``. It passes on the RTL and on the synthesized netlist, which
  has no scan chains yet. The run shifts the scan chains while ``rst_n`` is
  low, so a register that the reset does not clear can keep a shifted value.
  The cause is not yet found.

Third whole run, at the top's sign-off commit
---------------------------------------------

The third whole run (``signoff run signoff/tlee_part.toml --record``, 8
threads) ran on commit cd41c9b, with the partition's assertions that stop
during a scan shift and the testbench's DR-26 case. The partition's
netlist and layout are those of the second run, unchanged byte for byte.
It took 27 minutes and ended ``SIGNOFF OPEN``: 21 checks pass, and bench,
coverage, mutants, gatesim, power and IR are open on the workload run's
rate alone. The figures in ``runs/signoff.csv`` are the same as the second
run's: setup +23.0 ps at SS, hold +9.6 ps at FF, 45,709 placed cells. Every
gate-level run other than the workload passes on both netlists from every
start.

Fourth whole run, on the F1-only close
--------------------------------------

The fourth whole run (``signoff run signoff/tlee_part.toml --record``, 10
threads) ran on commit a91c2c8, the RTL of the close with F1 only
(``runs/close_f1.rst``) and its new layout. The partition's lane now has
the fourth emission code, and its netlist grew from 41,353 to 41,575
synthesized cells, so the floorplan took one more row (145.10 x 203.31 um
core, 61.91%). It took 26 minutes.

Every check passed its own items, the function group too, for the first
time: all six bench runs (the workload at 1000 beats per 1000 cycles),
coverage (241 of 241 lines and 55 of 55 branches), mutants (29 of 30 and 18
of 20 caught), the gate-level runs of every bench run on the synthesized and
final netlists from every start, power on the workload's activity and IR
drop. The verdict was ``SIGNOFF FAIL`` only because six rows of the pending
list (bench, coverage, mutants, gatesim, power and IR, written for both
levels) had nothing under them at this level::

  FAIL  mutants      2 of 3 items passed, 1409 s
          fail pending/*: nothing fails under the pending row *:mutants: remove the row
  figures: bench_beats_per_kcycle=1000 ... power_mw=97.968 period_ns=0.709
           setup_slack_ns=0.012561 hold_slack_ns=0.005528 timed_endpoints=30518

.. list-table:: Figures, third run (cd41c9b) and fourth run (a91c2c8)
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - Setup slack (func, SS)
     - +23.0 ps
     - +12.6 ps
   * - Hold slack (FF)
     - +9.6 ps
     - +5.5 ps
   * - Synthesized cells
     - 41,353
     - 41,575
   * - Power on the workload (TT, SRAMs estimated)
     - not run
     - 97.97 mW
   * - IR drop at the workload's power (limit 0.8%)
     - not run
     - VDD 0.527%, VSS 0.498%
   * - Bench run time, six runs
     - 42 s
     - 41.8 s

The two mutants that survived are ``test_enable`` of the lane's write-buffer
clock gate inverted (the buffer's registers then load in every cycle), and
``rst_n`` stuck high in the reset of the lane's ``merge_valid``. The second
changes nothing once a reset lasts two cycles, because ``merge_valid``
follows ``fetch_valid``, which the reset clears; the first needs a case
that holds a word in the buffer while the next slot's update is not valid.
Neither has a better test yet.

The pending rows now name the top alone where it still fails.

Fifth whole run, signed off
---------------------------

The fifth whole run (``signoff run signoff/tlee_part.toml --record``, 6
threads, about 40 minutes beside other runs) ran on commit 53c97fb, with
the pending list's rows narrowed to the top and the bench's two fixes for
the top (the AHB read after a scan pass, and the checks for two top mutant
survivors). The partition's netlist and layout are those of the fourth run.
It ended ``SIGNOFF PASS tlee_part: 27 passed``, with frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. Its figures are
those of the fourth run, so ``runs/signoff.csv`` did not change.

Function checks with the order checks
-------------------------------------

The bench's checks of the two round robins (commit 92cb971) change the
credits and workload runs that the partition shares with the top. The
function checks ran again on commit 0821883 (``signoff run
signoff/tlee_part.toml --only bench,coverage,mutants,gatesim``, 4 threads,
beside the top's whole run). The partition's netlist and layout are those of
the fifth run, so its other checks stand.

.. list-table:: Function checks at 0821883
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - pass, every run at every instance; the workload at 1000 beats per
       1000 cycles; the six runs took 38.0 s of simulation
   * - coverage
     - pass, 100% of lines and of branches
   * - mutants
     - pass, 29 of 30 over all modules (96.7%) and 18 of 20 in control
       logic (90%)
   * - gatesim
     - pass, every run on both netlists from every start

The survivors are those of the fifth run: the write-buffer clock gate's
``test_enable`` inverted, ``rst_n`` stuck high in the reset of
``merge_valid``, and, in the control draw, ``operation.lane != LANE_NONE``
stuck at 1 in the lane's ``access``.

Sixth whole run, with the bench as it stands
--------------------------------------------

The sixth whole run (``signoff run signoff/tlee_part.toml --record``, 10
threads, 35 minutes) ran at commit b03b1c3, with both of the bench's new
cases (the round robins' order, and a transaction held open past the idle
time for every peer). The partition's netlist and layout are those of the
fourth run. It ended ``SIGNOFF PASS tlee_part: 27 passed``, with frozen,
antenna, rebuilt, levels, goals, faults and record not applicable.

.. list-table:: Figures that moved
   :header-rows: 1

   * - Figure
     - Fifth run (53c97fb)
     - Sixth run (b03b1c3)
   * - Power on the workload's activity
     - 97.97 mW
     - 98.02 mW
   * - Steady state of the workload run
     - 42,947 to 50,038 ns
     - 43,166 to 50,256 ns
   * - Bench, six runs
     - 41.8 s
     - 40 s, beside no other run

Setup (+12.6 ps at SS), hold (+5.5 ps at FF), IR drop (0.53% on VDD),
coverage (100% of lines and branches) and mutants (29 of 30, and 18 of 20
in control logic) read as in the fifth run. The top's power check counts
each partition at the power of its own last run, so the top's whole run at
a224557 counted 97.97 mW for each, 0.05 mW under this run's figure.

Seventh whole run, with the credit return's second register
-----------------------------------------------------------

The seventh whole run (``signoff run signoff/tlee_part.toml --record``, 6
threads, about 35 minutes) ran at commit a55d542, on the top's RTL with the
credit return's second register and the bench and link model of the
49-credit loop (``runs/trelleborg_lee_credit_stage.rst``). The partition's
netlist and layout are those of the fourth run, unchanged byte for byte. It
ended ``SIGNOFF PASS tlee_part: 27 passed``, with frozen, antenna, rebuilt,
levels, goals, faults and record not applicable.

Every figure reads as in the sixth run: setup +12.6 ps at SS, hold +5.5 ps
at FF, power 98.02 mW, IR drop 0.53% on VDD, coverage 100%, mutants 29 of
30 and 18 of 20 in control logic with the same three survivors, and 1000
beats per 1000 cycles over the same steady state. The bench's six runs took
38.7 s of simulation.

Eighth whole run, under the new limits
--------------------------------------

The limits of both levels changed. The ``[power]`` table that added
2.5 mW to each SRAM's Liberty power is gone, so each SRAM counts at its
Liberty power, and the partition's share of the IR budget is 0.6% (from
0.8%). A goal holds the outline to 30,260 um2. The eighth whole run
(``signoff run signoff/tlee_part.toml --record``, 6 threads, 39 minutes
beside the top's own runs) ran at commit 8b56e72 on the netlist and layout
of the fourth run, unchanged. It ended ``SIGNOFF PASS tlee_part: 28
passed``, with frozen, antenna, rebuilt, levels, faults and record not
applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run (a55d542)
     - Eighth run (8b56e72)
   * - power on the workload
     - 98.02 mW
     - 78.02 mW
   * - IR drop, VDD and VSS
     - 0.53% (at most 0.8)
     - 0.527% and 0.498% (at most 0.6), at ``clkbuf_4_12__f_clk``
   * - die area
     - not judged
     - 30,257 um2 (at most 30,260)
   * - setup at SS, hold
     - +12.6 ps, +5.5 ps at FF
     - +12.6 ps, +5.5 ps at FF
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - bench
     - 38.7 s
     - 44 s

The drop did not fall with the power, since its worst point is a clock
buffer whose current Liberty gives alike in both runs, and the SRAMs sit
away from it. The bench's runs took 44 s beside the top's IR and layout
runs, and sign-off notes that over 40 s slows its gate-level and mutant
runs; they still ended in time.

Ninth whole run, after the package's define
-------------------------------------------

Commit d13da25 lets ``UNITS`` come from the define ``TLEE_UNITS``, with 7
without it. Both synthesized netlists stayed the same byte for byte, but
the package is in the partition's file list, so the top's levels check
found the eighth run older than the partition's RTL and failed. The ninth
whole run (``signoff run signoff/tlee_part.toml --record``, 10 threads,
21 minutes) ran at commit d1768d3 on the same netlist and layout and ended
``SIGNOFF PASS tlee_part: 28 passed``. The figures read as in the eighth
run, with IR drop 0.001 point higher: setup +12.6 ps at SS, hold +5.5 ps at
FF, power 78.02 mW, IR drop 0.528% on VDD and 0.499% on VSS, outline
30,257 um2, coverage 100%,
mutants 29 of 30 and 18 of 20 with the same three survivors, and 1000
beats per 1000 cycles. The top's levels check alone (``signoff run
signoff/trelleborg_lee.toml --only levels``) then passed.

Tenth whole run, after the zero-slot rule and DR-39
---------------------------------------------------

The partition's RTL, netlist and layout are unchanged since the ninth run,
but its bench builds the whole design, whose ingress took the zero-slot
rule (DR-20, merged at 693f12d) and the timing work of DR-39 (ad16141), and
whose bench and reference model follow the rule. The tenth whole run
(``signoff run signoff/tlee_part.toml --record``, 4 threads, 48 minutes
beside the top's layout and a timing run) at commit 43ed0b4 ended
``SIGNOFF PASS tlee_part: 28 passed``. Every figure reads as in the ninth
run: setup +12.6 ps at SS, hold +5.5 ps at FF, power 78.02 mW, IR drop
0.528% on VDD and 0.499% on VSS (at ``clkbuf_4_12__f_clk``), outline
30,257 um2, coverage 100% of lines and branches, mutants 29 of 30 and 18
of 20 with the same three survivors (9, 98 and 102), 1000 beats per 1000
cycles; the bench's runs took 35.8 s. ``runs/signoff.csv`` did not change.

Eleventh whole run, on the repairs of the staging overflow and the marker closes
--------------------------------------------------------------------------------

The partition's RTL, netlist and layout are unchanged, and the layout was
rebuilt on this machine with the same figures (setup +7.6 ps and hold
+2.1 ps in the flow). Its bench builds the whole design with the repairs of
38cba83 and the bench's seven runs, with the rate in three arrival orders.
The eleventh whole run (``signoff run signoff/tlee_part.toml --record``, 6
threads, beside the top's layout) ended ``SIGNOFF PASS tlee_part: 28
passed``, with setup +12.6 ps at SS, hold +5.5 ps at FF, power 78.02 mW and
outline 30,257 um2 as before. The goal figure that it records,
``bench_beats_per_kcycle``, is now the worst order's, 942 (1000 with peers
in turn and with three-beat windows); the partition has no goal on it.

Twelfth whole run, with every peer active in the random order
-------------------------------------------------------------

The bench's random arrival order now keeps every peer active, and each
order is measured over whole calendar periods (77be719, 54bc3cd); the RTL,
netlist and layout are those of the eleventh run. The twelfth whole run
(``signoff run -j 7 signoff/tlee_part.toml --record``, 16 minutes beside
two 4-thread bench builds) at commit 54bc3cd ended ``SIGNOFF PASS
tlee_part: 28 passed``. Setup +12.6 ps at SS, hold +5.5 ps at FF, IR drop
0.527% on VDD and 0.499% on VSS, coverage 100% of 241 lines and 55
branches and mutants 29 of 30 and 18 of 20 (survivors 9, 98 and 102) read
as before. The figures that ``--record`` changed::

  bench_beats_per_kcycle          942 -> 1000
  bench_beats_per_kcycle_random   942 -> 1000
  bench_steady_end_ns           87143 -> 87140
  power_mw                    78.0207 -> 78.0219

Thirteenth and fourteenth whole runs, on the packer's new rules
---------------------------------------------------------------

The partition's RTL, netlist and layout are those of the twelfth run; its
bench builds the whole design, whose packer changed. The thirteenth run (at
561037f, close watch) and the fourteenth (at 2697080, close watch,
back-to-back tags and close-first cycles), each ``signoff run -j 7
signoff/tlee_part.toml --record`` beside the top's flow, ended ``SIGNOFF
PASS tlee_part: 28 passed`` in 15 minutes. Setup +12.6 ps, hold +5.5 ps,
outline and cells read as before, and the bench gives 1000 in all three
orders. The thirteenth run also brought the local build's partition GDS,
rebuilt by ``make gds``, back under a judged run, which the top's
``levels`` check needs. The figures that the fourteenth run changed::

  bench_steady_start_ns   80052 -> 80070
  bench_steady_end_ns     87140 -> 87158
  power_mw              78.0219 -> 77.858

Fifteenth whole run, on the close watch's RTL
---------------------------------------------

The issue rules at 7 units were backed out after the fourteenth run
(7386786), so the design's RTL is again that of the thirteenth run (3d45cef).
The top's first whole run on it failed its ``levels`` check, since the
partition's last run had read the RTL of the backed-out rules. The
fifteenth run (``signoff run -j 12 signoff/tlee_part.toml --record``, 10
minutes, at b194e9a) ended ``SIGNOFF PASS tlee_part: 28 passed`` with the
thirteenth run's figures: setup +12.6 ps, hold +5.5 ps and power 77.99 mW.

Sixteenth and seventeenth whole runs, on the issue rules
--------------------------------------------------------

The issue rules at 7 units and the held cycle barred to urgent tags came
back into the design at 8af15e5. The partition's layout was rebuilt by
``make gds`` with the rest, and its netlist has the same 41,575 cells. The
sixteenth run (``signoff run -j 12 signoff/tlee_part.toml --record`` at
3cf9912, 13 minutes) and the seventeenth (at 77ac1dd, whose bench holds a
close of every peer through a credit stall in its workload run, 17
minutes) ended ``SIGNOFF PASS tlee_part: 28 passed``: setup +12.6 ps,
hold +5.5 ps at FF, 77.85 mW, and 1000 beats per 1000 cycles in all three
orders. Its mutant survivors are 9, 98 and 102, as before.

Eighteenth and nineteenth whole runs, on the mask write buffer's repairs
------------------------------------------------------------------------

The eighteenth run (``signoff run -j 6 signoff/tlee_part.toml --record``
at 2e63a3e, RTL of cf8fede, the one-entry buffer kept through a read) and
the nineteenth (the same command at cc2be9f, RTL of e1d364d, the two-entry
mask write buffer, 19 minutes beside other work) ended ``SIGNOFF PASS
tlee_part: 28 passed``. The partition's netlist keeps its 41,575 cells,
since the buffer and the packer sit at the top; setup +12.6 ps, hold
+5.5 ps at FF, and 1000 beats per 1000 cycles in all three orders. Power
77.87 mW in the eighteenth and 77.84 mW in the nineteenth, whose bench
window moved by 21 ns (80,061 to 87,149 ns). Its mutant survivors are 9,
98 and 102, as before.
