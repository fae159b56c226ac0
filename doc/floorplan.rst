Floorplan
=========

The block has two levels. The partition ``tlee_part`` is hardened once, and
its abstract is placed four times down the west side of the top
``trelleborg_lee``. The top's own logic, the spine and the top memories lie
in a strip along the east edge. Every size below is derived from the
netlist by the flow's floorplan stage, so the figures move with synthesis.
The figures given here are those of the partition netlist of 41,575 cells
(6,875 flops) and the top netlist of 106,583 cells (26,980 flops).

Partition
---------

Outline
~~~~~~~

The core is sized for a starting utilization of 62%. That counts the
standard cells of the netlist entering placement, with every flop already
swapped for its scan flop, plus the macros. The core is 1.4 times as tall as
it is wide, and rows and sites are rounded up, so the utilization lands just
under 62%. A margin of 1.08 um (four rows) lies between core and die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells with scan flops
     - 6,876 um2
   * - macros, 7 x 16.72 x 84.0 plus 33.25 x 46.8
     - 11,388 um2
   * - core, (6,876 + 11,388) / 0.62
     - 29,458 um2
   * - core width, the square root of 29,458 / 1.4
     - 145.10 um (2,687 sites)
   * - core height, 1.4 times the width
     - 203.31 um (753 rows)
   * - die
     - 147.26 x 205.47 um
   * - starting utilization
     - 61.91%

At the cell estimate of the plan (68,000 cells as placed) the same rule
gives about 155 x 217 um.

Round units and macros
~~~~~~~~~~~~~~~~~~~~~~

The round units sit in ring order around a U that lies on its side and
opens to the east. Unit 0 is at the north-east corner, next to the slot
pins. The north row holds units 0 to 3 running west, and the south row holds
units 4 to 6 running east, so unit 6 returns to unit 0 across the middle
band over a short wire. For ``UNITS`` below 7 the north row takes the larger
half. Each unit's ``fakeram_256x128`` stands at the west end of its column,
with its pin edge (M4, the long west side of the macro) turned east towards
its unit. The read data pins lie at the low end of that edge, so the north
row is mirrored (MY) and the south row is turned (R180). Both put the read
data next to the middle band, where the round logic gathers.

.. list-table:: Macros of the partition
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
   * - ``u_ring.g_unit[0]`` to ``[3]``
     - ``fakeram_256x128``
     - MY
     - x = 105.25, 70.52, 35.80, 1.08; y = 120.10
   * - ``u_ring.g_unit[4]`` to ``[6]``
     - ``fakeram_256x128``
     - R180
     - x = 1.08, 35.80, 70.52; y = 1.13
   * - ``u_lane.u_acc_mem``
     - ``fakeram7_64x256``
     - MX
     - x = 112.81, y = 1.13

A column is the macro plus 18 um of logic, rounded to whole sites (34.72
um). The rows are flush with the core's north and south edges, so no short
row is left between a macro and the edge. ``acc_mem`` stands in the
south-east corner with its pins west, towards the GHASH lane between it and
unit 6, and its read data north. The macros are found by master and
instance name (``g_unit[N]`` gives the unit), and the stage stops if one is
left unplaced.

Every macro has a keep-out of 1 um on all sides, in which no row is made.
Taps (``TAPCELL_ASAP7_75t_R``) stand at both ends of every row and every
50 um along it, staggered by 25 um between rows. Row pieces too short for a
tap are removed.

Pins
~~~~

All 694 signal pins are on the east edge on M4, spread evenly from 2 um
below the top of the die down to about 3 um above ``acc_mem``. They follow the
order of the spine from north to south, bus bits from 0 upwards.

.. list-table:: East edge, north to south
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - slot bus
     - ``slot_valid``, ``slot_peer``, ``slot_kind``, ``slot_lane``,
       ``slot_emit``, ``slot_emit_h4``, ``slot_cb``
     - 141
   * - text bus
     - ``text_data``
     - 128
   * - clock, reset and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 11
   * - ciphertext bus
     - ``out_valid``, ``out_peer``, ``out_kind``, ``out_data``
     - 137
   * - partial bus
     - ``part_valid``, ``part_peer``, ``part_data``
     - 135
   * - key-load bus
     - ``kl_valid``, ``kl_target``, ``kl_peer``, ``kl_word``, ``kl_data``,
       ``kl_done``
     - 142

The buses down from the packer are in the north half and the buses up in the
south half, with the key-load bus, which comes from the south end of the
spine, southmost.

Top
---

Outline
~~~~~~~

The partitions stack down the west side, ``u_part0`` in the north, all R0,
flush with the west edge of the core. East of them the strip is 85 um wide.
Above ``u_part0`` a band of 45.36 um across the whole width holds the
ingress and egress, the staging register files, and room for the north
buses to turn east. Each partition's corner is put on a grid of 1.728 um in
x and 2.16 um in y, which is common to the rows and all routing tracks, so
its pins stay on the top's tracks. Each partition, the first one too, may
drop by one grid step, so the stack leaves one step for each. The channel
between two partitions is 4.32 um plus up to one grid step, and never more
than 10 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core width, 147.26 + 85
     - 232.31 um (4,302 sites)
   * - core height, 45.36 + 4 x (205.47 + 2.16) + 3 x 4.32
     - 888.84 um (3,292 rows)
   * - die, with a core margin of 1.08 um
     - 234.47 x 891.00 um, 3.80:1
   * - channels between partitions, as placed
     - 6.21 um

The top netlist is twice the plan's estimate (106,583 cells against 54,000),
so the strip is 25 um wider than planned, and the band holds the register
files that would otherwise crowd the strip beside ``u_part0``. The extra
10 um over the first layout went to the SRAMs' pin lanes below, without
which global routing overflowed at their pins (``runs/trelleborg_lee_route.rst``).

Memories and spine
~~~~~~~~~~~~~~~~~~

The register files stand in a row along the south of the band, right above
``u_part0`` so that no short row is left beneath them, from the east edge
westwards 36 um apart, so that no pin edge faces the partitions' pins across
a narrow gap. The SRAMs stack down the east edge beside ``u_part0`` only,
6 um apart, so that the strips beside the other partitions are free for the
spine. Every top memory is R0, with its pins west towards a gap of logic,
and a lane of 5 um along each pin edge is kept free of cells by a soft
blockage, so that the router can fan the pins out (521 pins on the 46.8 um
edge of each SRAM). Each memory's west edge stands 0.030 um past an M5
track (pitch 0.048 um from 0.012 um), because at 0.006 um past a track the
track's vias crowded the 24 nm pins and detailed routing failed there. The
spine passes over the memories on M5 and M7.

The channels between the partitions, and 5 um beyond the partitions' pin
edge, are kept free of cells by soft blockages, because repair buffers at a
channel's mouth took the tracks that the pins beside it need. The lanes
beside the register files are hard blockages up to the end caps of their
rows, since repair put 74 cells into a soft lane there once the egress
output registers moved north, and detailed routing then left three
violations at a register file's pin.

The ``eg_credit`` port register is held in an 8 um box at its pin. The
egress output registers (``eg_valid``, ``eg_peer``, ``eg_kind``,
``eg_data``, 267 flops) are held in a strip 5.4 um deep along the whole
north edge, so that each sits below its pin. Placed beside the egress queue
they stood up to 300 um from their pins, and their slack followed whichever
register a timer took as the ports' clock reference (flat timing -33.4 ps,
the flow -34.9 ps, sign-off +5.1 ps on the same layout). The wire now lies
on the register's input, inside one clock cycle.

The ingress ready flag (``u_ingress.ig_ready``) is held in an 8 um box at
its pin too, with the gates between ``ig_valid`` and it, which the
floorplan script finds by walking the netlist forwards from the port and
backwards from the flag's D pin (5 gates on the netlist of ad16141). The
middle 80% of the ingress's cells lie 435 to 674 um south of its pins.
Placed among them, 460 um from its pin, the flag took
``ig_valid`` through 266 ps of wire buffers and missed by 92 ps after the
repair at placement; boxed alone, its gates stayed south and the input went
south and back (-160.7 ps). Now the input's path is short and the wire lies
on the flag's other inputs, which come from registers; the RTL keeps their
logic shallow (run record "Top: a zero-slot last beat ends its
transaction", section Timing work).

.. list-table:: Top memories
   :header-rows: 1

   * - Place
     - Instances
     - Macro
   * - band, east to west
     - ``u_ctrblk.u_ctr_mem``
     - ``fakeregfile_64x64``
   * - band, east to west
     - ``u_staging`` (4)
     - ``fakeregfile_128x64``
   * - east edge, north to south
     - ``u_ctrblk.u_iv_mem``, ``u_egress.u_mask_mem``, ``u_final.u_hpow_mem0``,
       ``u_final.u_hpow_mem1``
     - ``fakeram7_64x256``

The registers of each spine stage are held in a column 12 um wide next to
the east edge of the partition whose pins they drive or capture: stage s of
the slot and text buses (``down_slot``, ``down_valid``, ``text_stage``)
beside ``u_part(s-1)``, the first register of each partition's ciphertext,
partial and done lines beside that partition, and the key-load stage and
its valid bit that feed a partition beside it. The placer alone spread a
stage along the whole spine. No other cell enters these columns.

The rest of the top's logic is placed freely at a density of 0.62, with
``scan_en`` held low as in the functional mode and the placer's timing
weights raised (a largest net weight of 20 over the worst half of the
endpoints). Setup is then repaired once on ideal clocks, since the core
reset's fanout and the deep logic of the packer and ingress miss by up to
190 ps before timing repair. The top's units need about 18,800 um2 of cells, more than the
north band and the strip beside ``u_part0`` hold, so they extend down the
strip. As placed, the egress fills the strip beside ``u_part0``, the
finalization lies beside the upper half of ``u_part1``, and the ingress and
packer, with their per-peer state, lie beside ``u_part2``. Regions and
placement clusters for the units, a higher density, a taller north band and
a row of all ingress and egress port registers along the north edge placed
worse, as recorded in ``runs/``.

The placed top's rows are used as the table shows (the floorplan check's
figures on the layout of the flow of 43ed0b4 and the RTL of ad16141; cells
counted where they stand, macros taken out of the area). The strip beside ``u_part3`` stays nearly empty,
because every unit talks to the north edge, to the staging register files
in the band or to ``u_part0``'s spine stage, and the placer draws them
north. The north band is mostly the area above ``u_part0``, west of the
strip, which only the staging register files, their lanes and the egress
output registers use.

.. list-table:: Use of the top's rows, placed
   :header-rows: 1

   * - Segment
     - Area free of macros
     - Cells
   * - north band, whole width
     - 9,619 um2
     - 8.4%
   * - strip beside ``u_part0``
     - 11,118 um2
     - 36.6%
   * - strip beside ``u_part1``
     - 17,342 um2
     - 31.8%
   * - strip beside ``u_part2``
     - 17,342 um2
     - 44.2%
   * - strip beside ``u_part3``
     - 17,342 um2
     - 3.5%

.. list-table:: Where the units' named cells stand, placed (y from the south edge)
   :header-rows: 1

   * - Unit
     - Middle 80% of its cells
     - Median
     - Beside
   * - ``u_ctrblk``
     - 634 to 850 um
     - 806 um
     - ``u_part0``, under ``ctr_mem`` and ``iv_mem``
   * - ``u_egress``
     - 640 to 836 um
     - 749 um
     - ``u_part0``, by ``mask_mem``
   * - ``u_final``
     - 481 to 614 um
     - 533 um
     - ``u_part1``, by the ``hpow`` SRAMs
   * - ``u_fabric``
     - 338 to 708 um
     - 577 um
     - ``u_part1`` and ``u_part2``
   * - ``u_ingress``
     - 217 to 456 um
     - 332 um
     - ``u_part2``
   * - ``u_packer``
     - 283 to 439 um
     - 318 um
     - ``u_part2``
   * - ``u_spine``
     - 188 to 789 um
     - 552 um
     - every partition, its stages held in columns

The empty strip beside ``u_part3`` was not used to shorten the long paths
of the finalization, the egress queue or the packer. With the egress
output registers at the north edge the top met setup by 16.1 ps in
sign-off at a5eab17, and by 5.0 ps at 773a0c7, where the ingress data
inputs bind; the earlier attempts to order the units by regions placed
worse, and moving a unit south would lengthen its path to the north edge.

Pins
~~~~

The north edge carries the ingress and egress pins in the order of the port
controller's pin-order view (``views/port_controller_pins.csv``, written by
``flow/pin_order.tcl``), followed by ``clk`` and ``rst_n`` at the east end.
Within a byte lane the bits run from the lowest index in the west. The 538
pins are spread evenly over the whole edge on M5, 0.41 um apart. The south
edge carries the AHB-Lite port, ``hclk``, ``hresetn`` and the scan ports,
110 pins on M5 under the east strip.

Power grid
----------

The supply enters only at the bumps, which lie on a 50 um pitch over the
whole outline with VDD and VSS alternating in both directions. The array
holds as many bumps as have their 16 um pads inside the die, centred, which
at the present outline gives 5 columns from x = 17.24 um and 18 rows from
y = 20.50 um. M8 and M9 carry power only and form a mesh under the bumps.
M7 straps join it to the partitions' M6 straps and to the top's own M5 and
M6 straps.

.. list-table:: Partition grid
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps, also over the macros' M4 supply pins
     - 0.12 um
     - 2.7 um
   * - M6
     - horizontal straps, the partition's supply pins
     - 0.288 um
     - 2.7 um

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5, M6
     - straps for the top's cells and memories
     - 0.12 um, 0.288 um
     - 2.7 um
   * - M5, over each register file
     - straps crossing the macro's M4 rails
     - 0.12 um
     - 0.54 um
   * - M7
     - vertical straps over the whole die
     - 0.544 um
     - 10.8 um
   * - M7, over each register file
     - straps from the macro's M6 to the mesh
     - 0.544 um
     - 3.288 um
   * - M8, M9
     - mesh under the bumps
     - 2.0 um
     - 6.25 um

The mesh is laid so that a strap of each net runs under every bump, 1.56 um
either side of the bump's centre. The grid tool's strap offset places a
strap's centre line, not its edge, and the straps stood 1 um west and
south of these places until the layout of edba81b.

Each register file has its own M5 straps, so that every M4 rail of the
macro has a cut to M5 every 0.54 um, where the core's straps at 2.7 um
crossed a rail three times. Its own M7 straps join those to the mesh,
since the core's M7 pitch of 10.8 um is wider than the 8.36 um macro. The
north-east register file ``u_ctr_mem`` was the worst point of the top's
drop, 8 mV above the cells beside it. The vias between M6 and M7 are cut on a
pitch of 0.078 um and those between M8 and M9 on 0.114 um, because the
default arrays break the deck's cut spacing. The grid stage writes the feed
points (``bumps.csv``, four points a bump along the strap of its net, within
a 16 um pad) for the sign-off IR analysis.

The drop is held to the shares of the Budgets document. The placement stage
estimates it with every net toggling at half the clock rate at SS, which is
harsher than the peak workload, and with the SRAMs at about 4 mW each. At
the top each partition instance draws its own estimate (80.3 mW).

.. list-table:: Drop estimate at placement (estimate)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - partition, fed on its M6 straps
     - 0.60%
     - 0.61%
   * - top, fed at the bumps
     - 2.89%
     - 1.74%

The worst drop at the top lies in the north-east corner, at the register
files and the SRAMs, where the top logic is densest. In the channels between
the partitions it is under 1.2%. The choice of the strap pitches is
recorded in ``runs/``.

Scan
----

Every ``DFFHQN`` is swapped for the ``SDFH`` of the same drive and
threshold in the floorplan stage, because the kit's own scan replacement
fails on ASAP7. The stage stops if a flop without a scan twin is left.

The chains are stitched after global placement, so that neighbours in a
chain are neighbours on the die. In the partition every chain starts and
ends at the east edge. Its flops are cut into slices across that edge, one
slice a chain, taken in the order of the chains' ports along the edge. A
chain runs away from the edge through one half of its slice and back
through the other, each half a serpentine through bands 10 um deep.

At the top, the RTL wires the four ``clk`` chains through the partitions in
series. Chain k enters chain k of ``u_part3`` from ``scan_in[k]`` and leaves
``u_part0`` for ``scan_out[k]``. Between two partitions it passes a top
register (``part_scan_link``), because a direct wire would join two
partition paths that each take their whole port budget. The stitching puts
the top's own ``clk`` flops between ``u_part0`` and ``scan_out[k]``. They are
cut into bands 10 um deep along the south edge, and each band into four
pieces, one a chain, in the order of the output ports. A chain crosses its
piece of every band from the north band down to the south edge, each band
in the other direction from the one before, so no hop runs far. The
``hclk`` chain starts and ends on the south edge and is stitched like a
partition chain. The flop that ends a chain is never the first stage of a
synchronizer.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Path
     - Flops
   * - partition
     - 0 to 2
     - ``clk``
     - east edge and back
     - 1,719
   * - partition
     - 3
     - ``clk``
     - east edge and back
     - 1,718
   * - top
     - 0, 1
     - ``clk``
     - ``u_part3`` to ``u_part0`` (6,876), 3 links, 6,031 top flops
     - 12,910
   * - top
     - 2
     - ``clk``
     - ``u_part3`` to ``u_part0`` (6,876), 3 links, 6,030 top flops
     - 12,909
   * - top
     - 3
     - ``clk``
     - ``u_part3`` to ``u_part0`` (6,872), 3 links, 6,030 top flops
     - 12,905
   * - top
     - 4
     - ``hclk``
     - south edge and back
     - 468

A chain inverts at every flop, so a chain of odd length delivers the
complement of what entered it. The top's lengths follow its placement
by a flop or so.

Routing layers
--------------

The partition routes signals on M2 to M6 and the top on M2 to M7, with
clock nets from M4 upwards. M1 carries the cells' own pins and rails. M8 and
M9 carry only the top's mesh.

Flow
----

The flow runs in stages, each a Tcl script of OpenROAD commands that reads
the database of the stage before and writes its own database and a DEF.
``make -f flow/flow.mk`` redoes a stage only when its script, the level's
settings or the stage before it changed. The tool that runs the scripts is
named in ``tools/``.

.. list-table:: Stages, per level
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - floorplan
     - ``flow/LEVEL/floorplan.tcl``
     - scan flops, outline, rows and tracks (``floorplan.odb``)
   * - pins
     - ``flow/LEVEL/pins.tcl``
     - pin placement (``pins.odb``)
   * - macros
     - ``flow/LEVEL/macros.tcl``
     - macro placement, keep-outs and taps (``macros.odb``)
   * - grid
     - ``flow/LEVEL/grid.tcl``
     - power grid (``grid.odb``), and at the partition its abstract
       ``tlee_part.lef``
   * - placed
     - ``flow/LEVEL/place.tcl``
     - placement, scan chains, reports and the drop estimate, and at the
       top a setup repair on ideal clocks after them (``placed.odb``,
       ``last.v``)
   * - cts
     - ``flow/LEVEL/cts.tcl``
     - clock tree, port buffers, setup and hold repair at SS and FF
       (``cts.odb``)
   * - groute
     - ``flow/LEVEL/groute.tcl``
     - global routes and repair on them (``groute.odb``, ``groute.guide``)
   * - route
     - ``flow/LEVEL/route.tcl``
     - fill and detailed routes (``route.odb``)
   * - eco, eco2, eco3
     - ``flow/top/eco.tcl``, ``eco2.tcl``, ``eco3.tcl``
     - three rounds of repair on the top's extracted wires, each routing
       again only the nets of the cells that it changed, after taking spare
       hold buffers off input port paths (``eco.odb``, ``eco2.odb``,
       ``eco3.odb``)
   * - eco4, eco5
     - ``flow/top/eco4.tcl``, ``eco5.tcl``
     - super-low threshold for the start registers of the paths that flat
       timing across the hierarchy finds short, then for every register
       that starts a path short of setup at SS, and then for every cell of
       a path still short, with no wire changed (``eco4.odb``,
       ``eco5.odb``)
   * - eco6
     - ``flow/top/port_times.tcl``, ``eco6.tcl``
     - input port paths timed one corner a session, and the hold buffers
       that a path near setup can spare taken off it, last first, while its
       hold at SS and FF keeps 10 ps; a path still near setup takes the
       super-low threshold where its hold allows (``eco6.odb``)
   * - final
     - ``flow/LEVEL/finish.tcl``
     - checks, netlist, constraints and parasitics, and at the partition
       its abstract (``final.odb``)

``LEVEL`` is ``part`` or ``top``. Each repair round after the first
aims 12 ps past zero, because a round's own rerouting takes back part of
what it repaired and sign-off reads the input ports up to 8.5 ps worse than
the flow. The rounds leave the ``eg_data`` outputs out of their setup
repair: the flow's pick of the ports' reference reads them 20 to 40 ps
worse than sign-off's does, and the repair, which works from the worst
endpoint, stopped on them. Sign-off times them. The stages before eco6
repair hold with both corners loaded, where the ports' reference register
is a compromise between the corners, so they can leave an input port path
with far more hold than sign-off asks. Timed one corner at a time, the
reference is the one that sign-off takes. The settings of each level, arranged by stage, are in
``flow/LEVEL/settings.tcl``. At the top, setup is repaired with ``scan_en``
held low, as sign-off's functional mode holds it, and hold with it free, so
that the shift paths are repaired too. ``flow/part/views.tcl`` writes the
partition's timing views at the slow, typical and fast corners, each in a
session of its own, from the routed partition for the hand-off and from the
placed one on request (``make -f flow/flow.mk views``). The top places with
the slow view of the routed partition in ``handoff/`` and reads the slow and
fast views from the clock tree on. ``flow/check_floorplan.tcl`` holds the
placed layouts and the settings to the targets of this document: starting
utilization and aspect, pin sides and order, routing layers, macro
orientation, keep-outs, channel width, and the scan chains with their
clocks, the partitions that each passes and its longest hop. It runs in CI
as ``make -f flow/flow.mk check-floorplan``. Its routed stage reads each
level's final DEF for the pin sides, the pin order and the pin layers, and
``make check-routed`` runs it after comparing the committed pin-order view
with what ``flow/pin_order.tcl`` writes. ``make handoff`` and ``make
signoff`` run it. ``make handoff`` also writes the views of both levels
into ``handoff/`` beside each level's layout (Integration notes, section
Hand-off views).
