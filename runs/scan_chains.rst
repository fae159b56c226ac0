Top: scan chains through the partitions
=======================================

The top had 21 scan chains. Chains 0 to 15 ran from a port on the south
edge into one partition's chain and back, four to a partition. Chains 16 to
19 held the top's ``clk`` flops and chain 20 its ``hclk`` flops. The functional mode times the scan ports with a budget of 50 ps, so
the chains of ``u_part0`` and ``u_part1``, 600 to 842 um from their ports,
set the worst paths of the top: ``u_part0/scan_out[3]`` to ``scan_out[3]``
at -236 ps after the clock tree, and the scan inputs of ``u_part0`` and
``u_part1`` at -158 and -131 ps.

Fix
---

Each ``clk`` chain now passes the partitions in series. Chain k enters
``u_part3`` from ``scan_in[k]``, goes north through chain k of every
partition, and returns from ``u_part0`` south through a quarter of the
top's ``clk`` flops to ``scan_out[k]``. The stitcher follows the chain
through the partitions in the netlist, starts the top's flops at the scan
output of ``u_part0``, and takes them band by band from the north band to
the south edge, each band cut into four pieces in the order of the output
ports. The ``hclk`` chain is stitched from its port and back as before.

The first version wired the partitions directly to each other. The hop
between two partitions is about 211 um, because the scan pins lie in the
middle of each partition's east edge, and it joins two partition paths,
each of which may take all of its port budget of 140 ps. Chain 3 missed on all three
hops at placement (-36.6, -10.5 and -45.9 ps). On the worst, the clock to
``u_part1/scan_out[3]`` takes 497 ps inside the partition and the buffered
route 224 ps, and ``u_part0/scan_in[3]`` needs 40 ps of setup (the tool's
lines are in ``tools/logs/scan_chains.txt``, excerpt 1).

A register between two partitions (``part_scan_link``, 12 flops in all)
gives each partition its own budget again, as the spine does for every
other partition bus. The stitcher recognizes such a register by its D input
from a block's scan output, ties its scan input to the same net, and keeps
it out of the top's chains.

Chains
------

.. list-table:: Before
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flops
   * - 0 to 15
     - ``clk``
     - port, chain of one partition, port
     - 1,718 or 1,719
   * - 16 to 19
     - ``clk``
     - top flops from the south edge and back
     - 6,030 or 6,031
   * - 20
     - ``hclk``
     - top flops from the south edge and back
     - 468

.. list-table:: After, traced from the placed netlist and the partition's final netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Partitions
     - Links
     - Top flops
     - Flops
     - Output
   * - 0
     - ``clk``
     - 4 x 1,719
     - 3
     - 6,031
     - 12,910
     - inverted
   * - 1
     - ``clk``
     - 4 x 1,719
     - 3
     - 6,031
     - 12,910
     - inverted
   * - 2
     - ``clk``
     - 4 x 1,719
     - 3
     - 6,030
     - 12,909
     - not inverted
   * - 3
     - ``clk``
     - 4 x 1,718
     - 3
     - 6,030
     - 12,905
     - not inverted
   * - 4
     - ``hclk``
     -
     -
     - 468
     - 468
     - not inverted

The floorplan check passes on the placed top: every ``clk`` chain passes
``u_part3``, ``u_part2``, ``u_part1`` and ``u_part0`` in that order, all
24,602 flops are on chains, and the longest hop is 218.8 um on the ``clk``
chains and 332.6 um on the ``hclk`` chain, against the limit of 400 um.

Timing at placement
-------------------

Both layouts were placed in the same build from the partition's routed
views. The base commit placed again to the same figures as
``trelleborg_lee-place-15`` (-287.35 ps, 146 tracks of overflow). The
figures are the placement estimate at SS with ideal clocks, functional
mode, so they are not those after the clock tree that the introduction
quotes.

.. list-table:: Worst setup slack of the scan paths
   :header-rows: 1

   * - Path
     - Before
     - After
   * - port to ``u_part0`` scan input
     - -186.5 ps
     -
   * - ``u_part0`` scan output to port
     - -274.1 ps
     -
   * - port to ``u_part1`` scan input
     - -176.4 ps
     -
   * - ``u_part1`` scan output to port
     - -280.2 ps
     -
   * - ``u_part2`` scan output to port
     - -69.0 ps
     -
   * - port to ``u_part2`` scan input
     - +52.1 ps
     -
   * - port to ``u_part3`` scan input
     - +230.0 ps
     - +206.1 ps
   * - ``u_part3`` scan output to port
     - +137.4 ps
     -
   * - partition scan output to link register
     -
     - +254.0 ps
   * - link register to partition scan input
     -
     - +66.8 ps
   * - ``u_part0`` scan output to the first top flop
     -
     - +216.1 ps
   * - last top flop to ``scan_out[0]`` to ``[3]``
     - +271.5 ps
     - +232.8 ps
   * - ``hclk`` chain, in and out
     - +865.0 ps
     - +881.8 ps

In the shift mode every hop has more than 7 ns. Hold before repair is at
least +199.6 ps on every ``clk`` hop. The ``hclk`` chain's input reads
-0.5 ps before repair, which the clock-tree stage makes with ``scan_en``
free.

The rest of the top moved with the netlist. Synthesis gave 103,316 cells
against 102,780 (LVT 15.8% against 11.7%), and the placement came out
worse:

.. list-table::
   :header-rows: 1

   * - Layout
     - WNS
     - TNS
     - Overflow
     - Area
   * - base commit
     - -287.4 ps
     - -353,881 ps
     - 146 tracks
     - 147,190 um2
   * - chains through the partitions
     - -335.2 ps
     - -314,984 ps
     - 6,143 tracks
     - 147,263 um2

The worst paths are now in the ingress (``wb_peer`` to ``wb_state``). The
overflow lies on M6 at the mouths of the channels along the partitions'
east edge, on the key-load bus into ``u_part3`` and the spine's text
stages, and no scan net is among its sources. The global placement's own
routing estimate was no worse (1.344 of the target in the top 1%, against
1.378), so the difference arises in the later repair and legalization (the
tool's lines are in ``tools/logs/scan_chains.txt``, excerpt 2). The cause
was not separated further.

Shift simulation
----------------

``make scan-shift`` traces every chain of the final netlists, and then
shifts random bits through all chains at once with ``scan_en`` high, in
four states, with the cells modelled from the slow Liberty. Every flop
starts unknown, so each output must stay unknown up to the edge that equals
the chain's length and then give every bit with the chain's inversion. The
top runs on its placed netlist with the partition's final netlist in each
of the four instances.

.. code-block:: text

   scan shift: chain 3, 1718 flops, not inverting, first known bit after edge 1718, 258 bits (130 ones, 60 rises, 60 falls), 0 wrong
   scan shift: 4 of 4 chains passed, 1975 cycles
   scan shift: chain 3, 12905 flops, not inverting, first known bit after edge 12905, 262 bits (146 ones, 64 rises, 64 falls), 0 wrong
   scan shift: chain 4, 468 flops, not inverting, first known bit after edge 468, 12699 bits (6374 ones, 3184 rises, 3184 falls), 0 wrong
   scan shift: 5 of 5 chains passed, 13166 cycles

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains passed
     - Cycles
     - Time
   * - partition
     - final
     - 4 of 4
     - 1,975
     - 7 s
   * - top
     - placed, partitions final
     - 5 of 5
     - 13,166
     - 18 s

The check was seen to fail on broken copies of the netlists:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - partition, SI of ``entry_block[100]`` moved to the net before ``entry_block[99]``
     - the trace stops: chain 0 reaches two scan inputs after 1,610 flops
   * - the same copy, simulated with the lengths of the intact netlist
     - chain 0 gives its first bit one edge early (1,718), 120 of 257 bits wrong
   * - partition, SE of ``entry_block[100]`` tied low
     - the trace passes, chain 0 never gives a known bit, 3 of 4 chains pass
   * - top, SE of ``u_egress.credit_available`` tied low
     - the trace passes, chain 1 never gives a known bit, 4 of 5 chains pass

Equivalence
-----------

The synthesized top and the placed netlist with its stitched chains were
both proved equal to the RTL, the second with ``scan_en`` held low and
without ``scan_out``. The floorplan check passed on both levels, the
partition's on its layout as signed off. The early sign-off run on the
placed top passed its constraint checks (23 of 23 in ``sdc``, 19 of 19 in
``constrained``) with the new scan port lists.

Not run
-------

The clock tree, global routing and later stages of the top, so the scan
hops have no figure after the tree or with routed wires, and flat timing
across the partitions was not run. The top has no final netlist, so its
shift simulation ran on the placed one. The partition's flow was not run
again. The stitcher and the chain check are shared with it, and chains
that start and end at ports are stitched by the same steps as before. The
functional bench passes 7 of its 8 runs on the changed RTL, as before (the
workload's rate is open).

After the top's repair rounds
-----------------------------

The shift simulation ran again on the top's final netlist after the third
round of repair on its routed wires (``make scan-shift-top``, at 569373b).
The chains are those of the earlier layout, and every round checks them
before it routes::

  scan shift: 5 of 5 chains passed, 13752 cycles
