Budgets
=======

The budgets below are worked out from the clocks, the floorplan and the
pipeline. Cell counts and SRAM power are estimates until synthesis and
power analysis replace them, and measured figures are kept in ``runs/``.

Cells
-----

.. list-table:: Cell estimate as placed, 7 round units
   :header-rows: 1

   * - Part
     - Cells
   * - round unit (16 S-boxes, MixColumns, key XOR, 2 stages)
     - 5,000 to 7,000
   * - GHASH lane (two-stage Karatsuba multiplier, bypass) and keystream XOR
     - 17,000
   * - hold buffers on partition macro inputs
     - 6,000
   * - partition, 7 x 5,000 to 7,000 + 17,000 + 6,000
     - 58,000 to 72,000, planned 68,000
   * - top: packer, staging control, spine stages, finalization multiplier,
       AHB slave, crossings, hold buffers
     - 54,000
   * - block, 4 x 68,000 + 54,000
     - 326,000

The macros need 50 ps of hold at their inputs, which takes about five
buffers per input pin. A ``fakeram_256x128`` has 138 input pins (8 address,
128 data, write and chip enable) and a ``fakeram7_64x256`` has 264, so a
partition has 7 x 138 + 264 = 1,230 and needs about 6,000 buffers. The
partition and the top both stay under the 110,000 synthesized cells that
sign-off fits in one level. The trial syntheses of one round unit and one
GHASH lane replace the first two rows, and the first full synthesis sets
``UNITS`` within 4 to 7.

Timing
------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, so the late path is
derated by 1.05. A scan flop at SS (``SDFHx1_ASAP7_75t_R``) takes about
110 ps from clock to output and needs about 35 ps of setup in the kit's
Liberty. The setup uncertainty is 25 ps.

.. list-table:: Register paths at SS
   :header-rows: 1

   * - Path
     - Logic and wire
     - Derivation (ps)
   * - ``clk`` register to register, and each half of an AES round
     - 508 ps
     - (709 - 25 - 35) / 1.05 - 110
   * - SRAM read to its register
     - 390 ps of wire
     - 709 - 25 - 35 - 218 x 1.10 = 409, then / 1.05
   * - register to SRAM input (50 ps setup)
     - 489 ps
     - (709 - 25 - 50 x 1.10) / 1.05 - 110
   * - spine stage, one partition pitch (217 um + channel, at most 227 um)
     - 508 ps
     - as register to register
   * - ``hclk`` register to register
     - 1,193 ps
     - (1,428 - 25 - 35) / 1.05 - 110
   * - ``hclk`` to ``clk`` crossings
     - 709 ps
     - one core period, by maximum delay

The round key read takes 218 ps in the kit's typical view, plus 10% for the
missing slow corner. The read data is registered before the key XOR, which
keeps the read out of the AES stage. Each half of a round (key XOR and first
S-box stage, then second S-box stage and MixColumns) must fit 508 ps, and
the trial synthesis of one round unit measures it.

.. list-table:: Ports, counted from the mean clock arrival
   :header-rows: 1

   * - Ports
     - Outside
     - Inside the block
     - Logic and wire
   * - ``ig_*`` inputs
     - 320 ps
     - 364 ps
     - 313 ps
   * - ``ig_ready``
     - 320 ps
     - 364 ps
     - 237 ps
   * - ``eg_*`` outputs
     - 355 ps
     - 329 ps
     - 203 ps
   * - ``eg_credit``
     - 355 ps
     - 329 ps
     - 280 ps
   * - ``ahb_*`` inputs
     - 640 ps
     - 763 ps
     - 693 ps
   * - ``ahb_*`` outputs
     - 640 ps
     - 763 ps
     - 617 ps
   * - partition inputs
     - 140 ps
     - 544 ps
     - 485 ps
   * - partition outputs
     - 140 ps
     - 544 ps
     - 408 ps

Inside is the period less the uncertainty and the outside delay. The last
column takes off the setup for an input and the clock to output for an
output, then the derate. The ingress and egress registers sit at the north
edge and the AHB registers at the south edge. Outside a partition, 140 ps
holds a spine register's clock to output and about 30 ps of wire, so the
spine registers that drive a partition sit beside its pins. The skew of a
port register against the mean arrival comes out of the inside figure.

IR drop
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - limit at 1.25 x peak-workload power
     - 3.0%
   * - limit at the workload's power, 3.0 / 1.25
     - 2.4%
   * - top grid, bumps to the partition pins and the top's cells
     - 1.8%
   * - inside a partition
     - 0.6%
   * - SRAM power, the specification's estimate
     - 2.5 mW per macro
   * - SRAM power in sign-off, Liberty's at 709 ps
     - 3.8 mW for each clock pin
   * - partition SRAMs, 7 key macros and ``acc_mem``
     - 20 mW
   * - top SRAMs (9)
     - 22.5 mW
   * - block SRAMs (41)
     - 102.5 mW

Static drop is linear in current, so the limit at 1.25 times the peak power
is 2.4% at the workload's power. The split between the top's grid and a
partition follows the drops measured on the first routed layouts, in which
the partition read about 0.5% and the top's north band about 2%. The top's drop at an instance's pins and the
partition's own drop add, and their sum is held to 2.4% for each instance in
place.

Spine tracks
------------

About 2,240 wires cross the cut below ``u_part0``. They run in the east
strip (about 60 um wide) on the top's vertical layers.

.. list-table:: Wires across the cut below ``u_part0``
   :header-rows: 1

   * - Group
     - Wires
   * - slot bus, 141 per partition (``u_part1`` to ``u_part3``)
     - 423
   * - text bus, 128 per partition
     - 384
   * - ciphertext bus, 137 per partition
     - 411
   * - partial bus, 135 per partition
     - 405
   * - key-load bus and ``kl_done`` of ``u_part0``
     - 142
   * - load buffer and commands to the top's memories
     - about 280
   * - status from the core to the register file
     - 171
   * - scan and reset
     - about 20
   * - total
     - about 2,240

.. list-table:: Vertical tracks in a 60 um strip (ASAP7 technology LEF)
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks
   * - M3
     - 36 nm
     - 1,666
   * - M5
     - 48 nm
     - 1,250
   * - M7
     - 64 nm
     - 937
   * - M3, M5 and M7
     -
     - 3,853
   * - M3 and M5
     -
     - 2,916

M2, M4 and M6 run horizontally and carry no wire across the cut. The spine
takes 58% of the strip's vertical tracks, or 77% if M7 is left to the power
straps. The grid's own straps and the pin access of the spine registers and
macros come out of the rest, and the first global route gives the real share.
Over the partitions, which route up to M6, M7 is free for the top.

At the global route of the routed top (strip 85 um wide), 1,893 nets cross
the cut, 1,880 of them in the strip, on 902 tracks of M3, 626 of M5 and 485
of M7: 37% of the strip's vertical tracks (``runs/trelleborg_lee_route.rst``).

Credit loop
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - issue to egress (``EGRESS_LATENCY``)
     - 44
   * - credit seen to the issue that takes it (``CREDIT_SEEN``)
     - 2
   * - credit return after the beat (``CREDIT_RETURN``)
     - 3
   * - loop, and credits for one beat per cycle (``MIN_CREDITS``)
     - 49

With 48 credits the block sends 48/49 = 0.980 beat per cycle. The credit
takes two registers on its way in, one at its pin on the north edge and one
near the packer, because the two stand about 500 um apart.

Slot to ciphertext
------------------

.. list-table:: At the partition's ports, every ``UNITS``
   :header-rows: 1

   * - Step
     - Cycles
   * - slot input register
     - 1
   * - 14 rounds of 2 register stages (``RING_CYCLES``)
     - 28
   * - keystream XOR and output register
     - 1
   * - slot to ciphertext (``PART_LATENCY``)
     - 30
   * - bound
     - 32

The ring has 2 x ``UNITS`` stages and no return register, so a slot spends
28 cycles in it at every ``UNITS``, and the margin is 2 cycles. The text
arrives at cycle 29 (``PART_TEXT_OFFSET``) and the partial leaves at cycle 31
(``PART_PARTIAL_LATENCY``).

Throughput
----------

Each of the four partitions takes a 128-bit slot every ``SLOT_INTERVAL``
(ceil(14 / ``UNITS``)) cycles.

.. list-table::
   :header-rows: 1

   * - ``UNITS``
     - Slot interval
     - Beats per cycle
     - Rate at 1.41 GHz
   * - 7
     - 2
     - 1
     - 361 Gb/s
   * - 5, 6
     - 3
     - 2/3
     - 241 Gb/s
   * - 4
     - 4
     - 1/2
     - 180 Gb/s

Every window costs a tag beat, which holds the tag and an empty slot. The
peak workload closes a window every 4 cycles block-wide at one beat per
cycle, so a window takes 4 beats on average. Finalization takes a close
every 3 cycles (``CLOSE_GAP``), one product per cycle in one multiplier, so
that a close deferred by a cycle can catch up.

.. list-table:: Peak close rate at 7 units
   :header-rows: 1

   * - Per window
     - Architecture plan
     - As specified
   * - slots per window
     - 8
     - 8
   * - tag and empty slots
     - 1
     - 2
   * - data slots
     - 7
     - 6
   * - ciphertext rate
     - 316 Gb/s
     - 271 Gb/s
