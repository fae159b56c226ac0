Top: IR drop at the register files and the egress outputs at the north edge
===========================================================================

The limits changed: sign-off counts each SRAM at its Liberty power, with no
2.5 mW added, and the top's grid has 1.8% of the IR budget (the partition
0.6%). Sign-off's IR check on the layout of 3dbaac7 under the new limits
(``signoff run signoff/trelleborg_lee.toml --only ir``, 4 threads, 62
minutes) still failed on VDD at the north-east register file:

::

  fail drop/VDD: 2.4459 % (at most 1.8), 17.1 mV at u_ctrblk.u_ctr_mem.u_macro (229.186, 858.624)
  drop/VSS: 1.1941 % (at most 1.8), 8.36 mV at u_ctrblk.u_ctr_mem.u_macro

Binned by 2 um, the north band had no other point over 12.6 mV (1.8%);
outside the band the worst VDD point was 8.2 mV. ``u_ctr_mem`` stood about
5 mV above the cells beside it. Its M4 rails (18 of them, 8.17 um long)
reached the grid only where the core's M5 straps, 2.7 um apart, crossed
them, three single cuts a rail, and the core's M7 pitch of 10.8 um is wider
than the 8.36 um macro. The grid's M8 and M9 straps also stood 1.0 um west
and south of the bumps' centres, because the grid tool's strap offset
places a strap's centre line and the script gave it the strap's edge.

Changes (flow of edba81b)
-------------------------

- Each register file (``fakeregfile_64x64``, ``fakeregfile_128x64``) gets a
  grid of its own: M5 straps 0.12 um wide on a 0.54 um pair pitch, so every
  M4 rail of the net has a via on each of 14 straps, and M7 straps 0.544 um wide on a 3.288 um
  pair pitch, joined to the core's M6 and to M8. Its halo is half the
  keep-out, so that the row just beside the macro keeps its vias (with the
  full halo the grid tool warned of a rail without a via over two strap
  pitches). Over ``u_ctr_mem`` the grid has 14 M5 straps of each net and
  406 VDD vias, against 3 straps and 88 vias before.
- M8 and M9 are placed by their centre lines, 1.5625 um either side of each
  bump's centre (VDD strap at x = 215.671 um under the bump at 217.235 um,
  intended 215.6725). The bump feed points for sign-off were written again
  (``make bump-sources``).
- The egress output registers (267 flops) are held in a strip 5.4 um deep
  along the north edge, and the repair rounds on the routed wires time the
  egress outputs again (their exclusion is gone). ``eco4`` no longer swaps
  the threshold of two ``eg_data`` registers.
- The pin lanes beside the register files are hard blockages up to the end
  caps. The first layout with the egress strip left three routing
  violations at a staging register file's pin (``Lef58SpacingEndOfLine``,
  ``Metal Spacing`` and a short with VSS on M4 at x = 91.85 um), where
  repair had put 74 cells into the soft lane (41 before). A hard lane over
  the end caps stopped placement (``DPL-0033``, 605 fixed cells under it),
  so the lane ends one site west of them.
- The third repair round may take one hold buffer off an input port path
  within its setup margin that keeps 12 ps of hold after losing 20 ps. On
  this layout it found none to take.

Results
-------

Sign-off's IR and timing checks ran on a trial build of the same flow
(``signoff run ... --only ir`` and ``--only timing`` with ``-D flow=`` the
trial folder, 4 threads each); its ``final.def`` and ``final.v`` are equal
byte for byte to those that ``make gds`` then built at edba81b.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 3dbaac7
     - Layout of edba81b
   * - IR drop, VDD (sign-off, workload)
     - 2.446% (17.1 mV) at ``u_ctr_mem``
     - 1.598% (11.2 mV) at ``u_ctr_mem``
   * - IR drop, VSS (sign-off, workload)
     - 1.194%
     - 1.172% at a clock buffer in the band
   * - drop estimate at placement, north band, VDD
     - 16.5 mV
     - 9.5 mV
   * - setup before repair at placement
     - -189.1 ps
     - -230.1 ps (``ig_ready``)
   * - setup after repair at placement
     - +18.3 ps
     - -10.1 ps (TNS -84.6 ps, ``s_head`` to ``eg_data[53]``)
   * - setup after the clock tree (flow)
     - -41.3 ps, TNS -1,315 ps
     - -71.3 ps, TNS -9,303 ps
   * - setup at global route (flow)
     - -45.6 ps, TNS -3,889 ps
     - -58.8 ps, TNS -293 ps
   * - setup after routing (flow)
     - -68.5 ps
     - -64.0 ps, TNS -625 ps
   * - setup after the repair rounds (flow)
     - -34.9 ps on ``eg_data``, left to sign-off
     - 0.0 ps, TNS 0
   * - sign-off setup at SS, hold at FF (functional mode)
     - +5.1 ps, +9.5 ps
     - +16.1 ps, +9.9 ps
   * - flat timing, setup at SS and hold at FF
     - -33.4 ps on ``eg_data[132]``, +9.5 ps
     - +5.7 ps, +7.5 ps
   * - cells at the top, SLVT share
     - 144,899, 13.7%
     - 145,545, 23.2%

The drop maps of the north band, each bin the worst cell of 2 x 2 um (blue
none, yellow 0.7 and red 1.0 of 12.6 mV, magenta above it; VDD above VSS;
the register files are white, as sign-off gives a macro one node), are
``trelleborg_lee_drop_north_before.png`` and
``trelleborg_lee_drop_north_after.png``, written by
``flow/reports/drop_map.py`` from sign-off's voltage files.

Port paths
----------

With the egress registers at the pins, every port group passes in all three
timers (``make -f flow/reports.mk report-port-timing``, against the trial's
sign-off timing run):

::

  group            check      flow     flat  sign-off  spread
  in_ig_data       setup       0.2     21.0      18.3    20.8
  in_ig_data       hold       28.8     14.0      11.3    17.5
  in_ig_control    setup      16.3     37.1      25.9    20.8
  in_ig_control    hold       22.3      7.5      10.8    14.8
  in_eg_credit     setup      20.2     41.0      39.1    20.8
  in_eg_credit     hold       38.7     23.9      22.5    16.2
  in_ahb           setup      84.0     85.0      79.8     5.2
  in_ahb           hold       35.3     38.2      33.7     4.5
  out_ig_ready     setup      64.1     17.5      66.0    48.5
  out_ig_ready     hold      128.4    125.9     158.8    32.8
  out_eg_data      setup      50.9     55.7      85.3    34.4
  out_eg_data      hold       27.4     61.4      74.0    46.6
  out_eg_control   setup      67.9     72.7     101.4    33.5
  out_eg_control   hold       37.3     71.3      84.1    46.8
  out_ahb          setup      97.8     97.6     141.7    44.1
  out_ahb          hold      100.6     97.0     116.2    19.2

The three do not agree within a few ps. On the inputs, flat timing and
sign-off agree within 3 ps except ``ig_control`` (11 ps), and the flow
reads setup about 20 ps lower and hold 15 ps higher. The flow loads both
corners in one session, and its port reference is the one register nearest
the mean at both (``u_spine.down_slot[1][4][136]``), where sign-off picks
one at each corner (``u_spine.text_stage[1][4][98]`` at SS,
``u_ctrblk.root_cb[62]`` at FF) and flat timing the register nearest the
top's own mean (``u_spine.g_up[0].out_line[2][97]``, 568.7 ps at SS). On
the outputs sign-off reads 30 to 45 ps more setup than the flow and flat
timing, which agree with each other except on ``ig_ready``; the cause of
that difference was not traced, path by path, in this run. The flow reads
the least setup of the three on the ingress inputs, ``eg_credit`` and the
egress outputs, so the repair rounds leave margin there that sign-off sees;
on the AHB-Lite inputs and on ``ig_ready`` it does not.

Port paths on the layout of 43ed0b4
-----------------------------------

With the ingress ready flag and its gates from ``ig_valid`` at the pin and
the ingress changes of ad16141 (run record "Top: a zero-slot last beat ends
its transaction", section Timing work), ``make -f flow/reports.mk
report-port-timing`` against the top's whole sign-off run at 773a0c7
gives::

  group            check      flow     flat  sign-off  spread
  in_ig_data       setup      -3.5      2.5       5.0     8.5
  in_ig_data       hold       23.4     17.6      16.6     6.8
  in_ig_control    setup       7.4     13.4      15.6     8.2
  in_ig_control    hold       36.7     31.0      30.5     6.2
  in_eg_credit     setup      17.3     23.3      24.8     7.5
  in_eg_credit     hold       21.6     15.9      15.0     6.6
  in_ahb           setup      88.7     93.9      85.3     8.6
  in_ahb           hold       53.8     54.2      53.5     0.7
  out_ig_ready     setup     190.4    163.5     216.9    53.4
  out_ig_ready     hold       42.5     48.7      64.0    21.5
  out_eg_data      setup      54.3     27.4      80.3    52.9
  out_eg_data      hold       28.2     34.3      50.5    22.3
  out_eg_control   setup     134.9    108.0     165.3    57.3
  out_eg_control   hold       37.6     43.8      60.0    22.4
  out_ahb          setup     137.6    157.5     181.4    43.8
  out_ahb          hold      102.2    100.8     125.3    24.5

  FAIL

The report fails: the flow's own reading of ``ig_data`` into
``u_ingress.port_data`` is -3.5 ps at SS, where flat timing reads +2.5 ps
and sign-off +5.0 ps. The port data registers stand about 440 um south of
their pins, so the input's 364 ps after its budget carry the whole wire.
The miss is listed in ``signoff/pending`` (report-port-timing).

One attempt was made, as a trial of the flow by hand (branch
``portdata-work``, not in the flow): the 256 ``port_data`` registers, whose
only load is ``in_data`` with no logic between, held in the egress strip at
the north edge, so that the wire would lie on a path from a register. The
repair at placement then ended at +13.5 ps with no miss (-24.9 ps before),
and -39.3 ps after the clock tree (-58.9 ps), but global route read
-224.4 ps, TNS -62,274 ps (-32.9 ps, TNS -47 ps before), on the spine's
stage registers (``text_stage[1][2]`` to ``text_stage[1][4]``,
``down_slot``, ``g_up[2].out_line``): the wire grew by 7% (2.48 against
2.31 Mum), global route's overflow from 49 to 80 edges, and the repair
rounds on the routed wires ended at -34.3 ps, TNS -8,034 ps, with 152,742
cells (145,897). The attempt was dropped. The data wires from the pins to
the ingress are as long either way; held at the pins, the registers moved
the repair buffers and the detours into the spine's columns.

On the inputs the three timers now agree within 9 ps (21 ps on the layout
of edba81b). Two causes were measured with a flat session of the project's
own (a probe script, not kept) on this layout at SS:

- The port reference register. Flat timing takes the top's register
  nearest the top's own mean (``u_final.s_data[46]``, 515.5 ps), sign-off
  ``u_packer.idle_state[51][0]`` (522.2 ps in its run). Timed flat against
  each, the ports moved by 0.4 to 1.8 ps (``eg_data[67]`` +27.4 and
  +29.2 ps, ``ig_data[236]`` +2.5 and +2.8 ps).
- The parasitics. With sign-off's own extraction of the top
  (``parasitics/SS.spef`` of its timing run) in place of the flow's, flat
  timing reads ``ig_data[236]`` +5.0 ps, as sign-off does (+4.98 ps), and
  ``eg_data[67]`` +31.0 ps.

On the outputs sign-off still reads about 50 ps more setup than flat
timing with its own parasitics (+80.3 against +31.0 ps on ``eg_data[67]``).
Flat timing, like the flow, times an output against the reference
register's clock path at the early derate (486.0 ps, with 23.0 ps of
reconvergence credit over five shared tree stages) and takes the 25 ps of
setup uncertainty. Sign-off's description says that port budgets count
from the mean clock arrival at the registers (its run gives 522.2 ps). How
its output check takes that arrival was not traced: counted as a fixed
522.2 ps with no uncertainty, it would give about 38 ps of the 49 ps, and
the rest is not explained.

Not run or not shown here
-------------------------

The trim of hold buffers took none on this layout, so its effect is not
shown. The SLVT share rose from 13.7% to 23.2% (limit 28%), with the repair
at placement starting 41 ps worse; which paths took the swaps was not
examined. The whole sign-off run of this layout is recorded in
``runs/signoff_trelleborg_lee.rst``.
