Top: clock entry at mid-height on the east edge
===============================================

The routed top of commit 6196125 (``trelleborg_lee-eco-1``) missed functional
setup at SS by 12.0 ps at sign-off, at 52 endpoints, and flat timing missed
by 33.0 ps on the reset path into ``u_part3``. Both came back to the core
clock's tree. The ``clk`` pin stood at the east end of the north edge, and
the tree had to reach ``u_part3`` and the spine 820 um away at the south end
and balance the top's registers to the partitions' own insertion behind
their clock pins (about 195 ps at SS). It clocked the top's registers 517 to
540 ps after the pin at SS, with 8 to 17 levels. With 5% derates on both
clock paths, every path whose ends part early in the tree lost 20 to 70 ps.
``hclk`` entered on the south edge, while its 500 registers stand 230 to
730 um north of it, and was clocked at 462 ps.

Change
------

``rst_n``, ``clk`` and ``hclk`` were moved to the east edge on M4, 4 um apart
around the middle of the die's height (``flow/top/pins.tcl``), and nothing
else, so that the effect was measured alone (run 1). The tree's registers
were then clocked 63 ps earlier, not half, and the tree builder had picked
LVT cells where it had used SLVT before, which it reckons at 17% more latency
(excerpt [2] in ``tools/logs/trelleborg_lee_clock.txt``). The worst path at
global routing became the reset synchronizer of ``u_part0`` into that
partition's ``rst_n``, with 255 ps of wire, because the placer drew the
synchronizer towards the new ``rst_n`` pin.

Run 2 adds two fixes. The top's tree now takes SLVT cells alone
(``set_cts_config -clock_buffer_string`` in ``flow/top/cts.tcl``), which is
under 1% of the cells. Each partition's reset synchronizer is held in the
spine column beside its partition, as the spine stages are. The top's
registers are then clocked at 383 ps on average at the clock tree stage
(529 before), the partitions' pins at 174 to 187 ps (328 to 333), and the
fabric clock's registers at 236 ps (462). In flat timing of the routed
layout the mean arrival over all registers is 371 ps at SS (509 before).

The tree is still 12 levels deep to a top register, and three of those
levels drive a single load of about 2.4 fF. They can only be delay that the
tree builder adds so that the top's registers meet the partitions'
registers, which sit about 175 ps behind the partitions' pins in flat
timing. The partitions' pins are reached in five levels over 420 um. The
latency that is left is therefore set by the trunk to the partitions' pins
and the partitions' own insertion, and a shorter tree needs a faster trunk
to those four pins.

Sign-off's worst path (``u_egress.credit_port`` to
``u_packer.issued_hot[44]``) reads::

  0.4132 ^ u_egress.credit_port$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  1.0446   data arrival time
  1.0633 ^ u_packer.issued_hot[44]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  0.0075   clock reconvergence pessimism
  -0.0214  slack (VIOLATED)

The credit register is held at its pin on the north edge, and the packer
stands beside ``u_part2``, 540 um south. The two ends share only the first two buffers
of the tree, and the path runs through 7 buffers (192 ps) from one
to the other.

Results
-------

.. list-table:: Functional setup at SS (WNS, TNS in ps), hold at SS and FF (ps) and the core clock's insertion at SS
   :header-rows: 1

   * - Stage
     - Baseline (``trelleborg_lee-eco-1``)
     - Run 1: pins moved
     - Run 2: pins, SLVT tree, reset synchronizers held
   * - clock tree: top registers' clock arrival (placement estimate)
     - 517 to 540, mean 529
     - 458 to 480, mean 466
     - 375 to 396, mean 383
   * - clock tree: partitions' clock pins
     - 328 to 333
     - 255 to 259
     - 174 to 187
   * - clock tree: ``hclk`` registers
     - 462
     - 316
     - 236
   * - clock tree: spread of the registers by the timer, derates included
     - 87.1
     - 87.5
     - 74.1
   * - clock tree: setup, hold
     - -94.6, -8,006; +9.9, +0.8
     - -96.9, -8,073; +23.0, +1.0
     - -99.1, -13,984; +20.4, +1.8
   * - global route: setup, hold, overflow
     - -55.5, -12,633; +24.7, +9.7; 51
     - -89.8, -10,607; +23.7, +2.6; not kept
     - -74.4, -5,270; +24.5, +1.9; 57
   * - routed: setup, hold
     - -54.9, -9,052; +20.6, +8.3
     - not run
     - -56.4, -5,498; +25.4, +9.3
   * - after repair: setup, hold
     - -14.8, -1,319; +25.9, +10.8
     - not run
     - -21.7, -2,393; +26.5, +9.5
   * - sign-off, functional setup at SS
     - -12.0 at 52 endpoints, -141 in all
     - not run
     - -21.4 at 188 endpoints, -1,607 in all
   * - sign-off, output ports
     - met
     - not run
     - -1.4 at 2 endpoints
   * - sign-off, hold at SS, TT, FF
     - +10.4 at worst
     - not run
     - +27.3, +18.3, +10.2
   * - flat timing, func SS: setup, reset path
     - -33.0, -1,350; -33.0 into ``u_part3``
     - not run
     - -51.3, -3,043; -28.8 into ``u_part0``
   * - flat timing: mean clock arrival and skew of all registers, SS
     - 509, 50.1
     - not run
     - 371, 46.2
   * - SLVT share, cell area after repair
     - 16.0%, 21,630 um2
     - not run
     - 14.3%, 21,510 um2

Detailed routing ended with 0 violations after routing and after the
repair. Sign-off's setup passes at TT and FF and in the shift mode, and
its hold figures are the same in both modes. The flow's setup figures are those of the flow's own report with
``scan_en`` held low.

The shorter tree met what it was meant to: the input port misses of the
baseline (``ig_peer``, ``ig_data``) pass at sign-off, and the output ports
miss by 1.4 ps. The misses that are left are inside and between the units
(``credit_port`` to the packer, ``s_head`` to the egress data, ingress to
packer, the finalization's multiplier), 188 endpoints against 52, and they
move with the placement, which the new pins changed. The layout is
therefore not better at sign-off than the baseline, although its tree is
28% shorter, and the flow went back to the clock entry at the north-east
corner (2f7cb09, with the documents in e1806d3).

Flat timing's worst paths are the egress outputs (``eg_data[134]`` at -51.3
ps), while sign-off's are met there to within 1.4 ps. Flat timing takes
the port budgets from a register of the packer that its own mean arrival
picks, clocked early, and sign-off from another. The reset path into
``u_part0`` improved only from -33.0 to -28.8 ps, with the synchronizer now
beside the partition, because the top's registers are still clocked after
the partition's.

Not checked
-----------

Sign-off ran ``--only slack`` (26 minutes at 4 threads) on the final layout
of run 2, and no other check. The flat timing report ran on the same layout
and fails at func SS. Run 1 went only to global routing, and its overflow
was not kept. A trunk to the partitions' clock pins, the next step named
above, was not tried. The drop estimate, DRC, LVS and antennas were not run
on the new layout, and the GDS was not written.
