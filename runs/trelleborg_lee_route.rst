Top: routing, GDS and the floorplan changes that allowed it
===========================================================

The top was taken from its clock tree through global and detailed routing,
fill and GDS, with four copies of the routed partition's GDS merged in. The
last run is on commit 6196125 (RTL freeze). Each stage took one to two
minutes on 8 threads, about 7 minutes from floorplan to GDS.

Congestion
----------

The first global route of the top (``trelleborg_lee-groute-2``) overflowed
by 29,708 tracks, with gcells at up to 142% of their tracks at about
(190, 690) um. That point is the west edge of the strip's SRAMs, where the
four ``fakeram7_64x256`` stood 2 um apart with 521 pins each along a 46.8 um
edge, and the logic was placed right up to the pins. The strip was widened
from 75 to 85 um, the SRAMs were set 6 um apart, and a lane of 5 um along
each pin edge was kept free of cells by a soft blockage. On the same netlist
the overflow fell to 53 edges and setup after the global route from -361 ps
to -170 ps, because the placer no longer packed the egress and finalization
into the SRAMs' pin field.

Detailed routing then stopped with 696 violations, all on M4 and M5 at the
pin edges of two staging register files. The register files stood 16 um
apart in the north band, and the westmost pin edge was 2.8 um from
``u_part0``. Spread 36 um apart with the same pin lane, the count fell to
252, all at one register file. The four register files placed so far had
their west edge 0.006, 0.018, 0.030 and 0.042 um past an M5 track (pitch
0.048 um, offset 0.012 um), and only the edges 0.006 um past a track failed:
a track that close to the edge put its vias on the 24 nm pins. All memories
now have their pin edge 0.030 um past a track, and detailed routing ends
with no violation.

With the RTL of the second timing round, global routing failed
(``GRT-0116``) at (147, 212) um, the mouth of the channel between
``u_part2`` and ``u_part3``, where repair had placed buffers among the
partitions' pins. The channels and 5 um beyond the partitions' pin edge are
now kept free of cells. The overflow went back to 51 edges, which the
detailed router clears.

.. list-table:: Top runs, functional setup at SS
   :header-rows: 1

   * - Run
     - Netlist
     - After the clock tree
     - After global routing
     - Overflow (edges)
     - Detailed routing
   * - ``trelleborg_lee-groute-2``
     - 102,780 cells, commit 9f8b340
     - -236 ps
     - -361 ps
     - 29,708 (tracks)
     - not run
   * - strip 85 um, SRAM lanes
     - same
     - -250 ps
     - -170 ps
     - 53
     - not run
   * - scan through the partitions, first timing round
     - 106,016 cells
     - -73 ps
     - -81 ps
     - 72
     - 696 violations
   * - register files spread
     - 104,598 cells, close every 3 cycles
     - -73 ps
     - -75 ps
     - 67
     - 252 violations
   * - pin edges off the M5 tracks
     - same
     - -94 ps
     - -93 ps
     - 40
     - clean, -88.5 ps after extraction
   * - second timing round
     - 105,646 cells
     - -170 ps
     - failed, ``GRT-0116``
     - 523
     - not run
   * - channels kept free, round-robin picks as OR trees, commit 6196125
     - 108,292 cells
     - -94.6 ps
     - -55.5 ps
     - 51
     - clean, -54.9 ps after extraction

The credit input's port register is held in an 8 um box at its pin,
because the placer had drawn it 500 um south and the port path missed by
303 ps. On one netlist the placement stopped because a buffer stood between
a partition's scan output and its link register, which the stitcher did not
see through; it now follows the net through buffers and inverters.

The round-robin picks of the packer had become a chain of 19 gates after
the clock tree (``elig_flush`` to ``chosen_copy``, -170 ps): the running OR
in the lowest-set-bit functions was kept as a chain by synthesis. Each bit
now sees its lower neighbours through an OR tree of its own, at the cost of
2,600 cells.

Final figures
-------------

.. list-table:: Commit 6196125, flow's own extraction, SS and FF
   :header-rows: 1

   * - Figure
     - Value
   * - Functional setup, SS
     - -54.9 ps, TNS -9,052 ps
   * - Hold, SS and FF
     - +20.6 ps, +8.3 ps
   * - Cells (no fill or taps), SLVT share
     - 146,761, 16.0%
   * - Detailed routing
     - 0 violations
   * - Global routing overflow before detailed routing
     - 51 gcell edges (2 horizontal, 3 vertical at most per edge)

The worst paths are spread over four units, none by more than 55 ps: the S
queue's head pointer into the egress data (-54.9 ps), the packer's
round-robin pick into ``issued_hot`` (-54.2 ps), finalization's multiplier
operands into its first stage (-52.3 ps) and the ingress row lists
(-50.9 ps).

Spine tracks
------------

At global routing 1,893 distinct nets cross the south edge of ``u_part0``
(y = 635 um), against the budget's estimate of about 2,240 wires; 1,880 of
them cross in the strip. Their guides take 902 tracks on M3, 626 on M5 and
485 on M7, against 2,361, 1,770 and 1,328 tracks across the 85 um strip, or
37% of the strip's vertical tracks before the grid's own straps. The spine
was not the limit anywhere.

Repair on the routed wires
--------------------------

A stage after detailed routing (``flow/common/eco.tcl``) extracts the routed
wires, repairs setup and hold on them, places the new and resized cells,
takes the wires off every net whose cells moved or changed, and routes those
again incrementally before fill. On the routed top it routed 3,497 nets
again in about three minutes, with no violation.

.. list-table:: Repair on the routed wires, functional mode
   :header-rows: 1

   * - Run
     - Setup (SS)
     - TNS
     - Hold (SS, FF)
     - Cells
   * - routed, before (``trelleborg_lee-final-9``)
     - -54.9 ps
     - -9,052 ps
     - +20.6, +8.3 ps
     - 146,761
   * - one repair on the routed wires (``trelleborg_lee-eco-1``)
     - -14.8 ps
     - -1,322 ps
     - +25.9, +10.8 ps
     - 147,392
   * - a second repair on the first one's result (trial)
     - -14.8 ps
     - -1,109 ps
     - +25.9, +10.8 ps
     -
   * - one repair aiming 15 ps beyond, with logic rebuilt (trial)
     - -14.1 ps
     - -1,184 ps
     - +26.0, +10.8 ps
     - 147,391

Further repair does not move the worst paths. They are egress output
registers that stand far from their pins on the north edge (``eg_data[158]``
at -14.8 ps, through seven buffers) and the packer's round-robin pick into
``issued_hot`` (-14.4 ps). The stage is kept with the default margin.

Not done
--------

The flow's figures here use its own extraction and the partition's routed
views; the sign-off run and the flat timing report give the figures of
record.
