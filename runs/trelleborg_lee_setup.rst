Top: the last setup misses after the repair on the routed wires
================================================================

The routed top of commit 6196125 missed functional setup at SS by 14.8 ps
after the repair on its routed wires (``trelleborg_lee-eco-1``), with a TNS
of -1,319 ps. Sign-off read -12.0 ps on the same layout, with 52 of 56,505
endpoints missing by 141 ps in all. Every run below starts from the same
synthesized netlists and the same routed partition, and holds ``scan_en``
low as sign-off's functional mode does. Each stage took one to three
minutes on 4 threads.

Causes
------

The misses were sorted by where their time goes (logic, buffers, wire and
clock), on the flow's extraction after the repair and in sign-off's own
report. They fall into four kinds.

.. list-table:: Worst path of each kind, ``trelleborg_lee-eco-1``
   :header-rows: 1

   * - Kind
     - Worst path
     - Flow
     - Sign-off
     - Where the time goes
   * - output port
     - ``u_egress.eg_data[158]`` to ``eg_data[158]``
     - -14.8 ps
     - met
     - register 332 um from its pin, 8 buffers (180 ps), launch clock 36 ps
       late against the mean
   * - input port
     - ``ig_peer[0]`` to ``u_ingress.port_peer[0]``
     - -8.9 ps
     - -12.0 ps
     - register 480 um from its pin, 7 buffers (213 ps), capture clock 71 ps
       before the mean
   * - wide select or enable
     - ``u_egress.s_head`` to ``eg_data``, ``u_final.load`` to ``operand_b``
     - -12.5 ps
     - -11.3 ps
     - buffer trees of 180 to 190 ps behind one register
   * - logic between units
     - ``u_packer.elig_close`` to ``issued_hot``, ingress to packer
     - -14.4 ps
     - -3.7 ps
     - 360 to 450 ps of logic, 90 to 120 ps of wire, 17 to 32 ps of clock
       skew

Two things are common to all of them. First, the clock tree reaches the top's
registers 485 to 560 ps after the clock pin at SS, because it is balanced to
``u_part3`` at the far end of the die and to the partition's own insertion
behind its pin. With 5% derates on both clock paths, a path whose two ends
part early in the tree loses about a tenth of their uncommon latency, 20 to
50 ps on the misses above. A port path loses more, because the reference
register of the port budgets shares little of the tree with the port
register, so no reconvergence is credited. Second, the repairs after the
clock tree and on the global routes price period against area, and they
stopped at that price well short of closing, with the core holding more
than twice the cells' area free (excerpt [1] in
``tools/logs/trelleborg_lee_setup.txt``).

The ports lie on the north edge, while the ingress and packer stand beside
``u_part2``, 450 to 550 um south, and the egress line and the spine's last
up-line stages stand 300 um south. A port register therefore shares that
distance between its port path and the path behind it.

Trials
------

Every port register of the north edge (an input's only load, or an
output's only driver, found by connection) was held in an 8 um box at its
pin, as the credit register is. This found 534 registers, and needed boxes
that do not overlap (one per 8 um of the edge), because the detailed placer
finds no site for cells of overlapping regions. The peer register
``port_peer`` then missed by 292 ps after the clock tree, since it selects
64-way multiplexers of the ingress state 450 um south. With the peer
register left free, the egress data registers missed by 373 ps at global
routing, because bits 0 to 127 take the tag from the S queue through a
128-bit multiplexer that ``s_head`` selects, and that logic stays with the
egress.
Both were dropped.

A looser skew bound for the tree (55 ps in place of 25) gave the tree room
for skew on purpose, but it found none to use. The skew by the timer rose
from 87 to 107 ps and setup after the tree from -94.6 to -101.7 ps, so it
was dropped.

A higher price of period in the repairs (20 in place of the default 1.2)
took the TNS after the repair on the routed wires from -1,319 to -137 ps
and left 40 endpoints missing, while the worst stayed at -14.7 ps on the
output ports. The repair on the routed wires alone at that price gained
nothing, since it only resizes there. The repairs reached the gain largely by
lower thresholds: the SLVT share of the top's cells rose from 16.0% to
29.4%, over the 28% of the specification. Keeping every cell's threshold at
that price left -260 ps after the clock tree, and was stopped there. A
price of 10 gives 25.9% SLVT, a TNS of -305 ps after the repair and a worst
slack of -25.4 ps, again on the output ports (``eg_data[149]``).

With the price of 10, the input registers alone (those whose only load is
one cell: ``port_data``, ``port_slots``, ``port_last``, ``port_close`` and
the credit register, 261 in all) were held at their pins. The ingress moved
with them, and ``ig_peer`` and ``ig_ready`` missed by up to 298 ps after the
clock tree and the TNS at global routing was -32,332 ps. It was stopped
there.

.. list-table:: Functional setup at SS (WNS and TNS in ps) and hold at SS and FF
   :header-rows: 1

   * - Run
     - Placed
     - Clock tree
     - Global route (overflow)
     - Routed
     - After repair
     - Hold
     - SLVT
   * - ``trelleborg_lee-eco-1``, as committed
     - -361.7, -171,729
     - -94.6, -8,006
     - -55.5, -12,633 (51)
     - -54.9, -9,052
     - -14.8, -1,319
     - +25.9, +10.8
     - 16.0%
   * - every north-edge port register at its pin
     - -533.4, -498,334
     - -292.3, -69,589
     - -245.2, -34,506 (86)
     - not run
     - not run
     -
     -
   * - the same, peer register free
     - -334.9, -249,429
     - -156.7, -23,946
     - -373.0, -84,843 (60)
     - not run
     - not run
     -
     -
   * - skew bound 55 ps
     - -361.7, -171,729
     - -101.7, -18,483
     - -62.1, -12,924 (42)
     - not run
     - not run
     -
     -
   * - period priced at 20 (``trelleborg_lee-eco-2``)
     - -314.2, -105,554
     - -120.4, -10,446
     - -57.4, -729 (60)
     - -61.5, -810
     - -14.7, -137
     - +27.8, +10.6
     - 29.4%
   * - the same, thresholds kept
     - -419.7, -249,371
     - -260.2, -85,697
     - stopped
     -
     -
     -
     -
   * - period priced at 10 (``trelleborg_lee-eco-3``)
     - -405.4, -140,110
     - -76.8, -14,254
     - -98.5, -439 (48)
     - -113.1, -482
     - -25.4, -305
     - +28.0, +10.7
     - 25.9%
   * - the same, input registers at their pins
     - -237.5, -172,994
     - -298.3, -43,441
     - -104.4, -32,332 (58)
     - stopped
     -
     -
     -

Hold is the worst of the flow's report after the repair, at SS and FF.
Detailed routing left no violation in any run that reached it.

Result
------

The price of 10 was committed with the trials (083c2b9) and then taken out
of the flow again (460a5bc and 0fc9d4c). It left fewer misses, but its worst
slack is worse in the flow and at sign-off, and it raised the top's SLVT
share from 16.0% to 25.9%. The causes named below remain with either price.
Sign-off's timing on the two layouts (``signoff run --only slack``,
functional mode) reads:

.. list-table:: Sign-off, functional setup at SS
   :header-rows: 1

   * - Layout
     - WNS
     - Endpoints missing
     - TNS
     - Worst path
   * - ``trelleborg_lee-eco-1``
     - -12.0 ps
     - 52 of 56,505, in 21 groups
     - -141 ps
     - ``ig_peer[0]`` to ``u_ingress.port_peer[0]``
   * - ``trelleborg_lee-eco-3``
     - -14.3 ps
     - 8
     - -48 ps
     - ``ig_data`` to ``u_ingress.port_data`` (5), then the spine's up
       lines (2, -6.7 ps) and key-load line (1, -1.0 ps)

The misses inside the units are gone at sign-off, and what is left are the
longest hops of the top: input ports whose registers stand by the ingress,
450 um from their pins, and spine stages one partition pitch apart. Both
lose 40 to 70 ps to the clock's derates over a tree of about 500 ps, so the
next step is a shorter tree, with the clock entering nearer the middle of
the strip, or an ingress placed nearer the north edge. Hold stays met in
the functional mode, at +27.2, +16.3 and +10.3 ps at SS, TT and FF in
sign-off's timing, and +28.0 and +10.7 ps at SS and FF in the flow. TT and
FF have no setup miss.

Not checked
-----------

The sign-off timing covered the functional mode at SS, TT and FF. It was
stopped before the shift mode, and no other sign-off check was run on the
new layout. The higher SLVT share raises leakage, and the drop and
power were not judged again. The trials were judged at the stage named in
the table, and those that were stopped before detailed routing were not
routed.
