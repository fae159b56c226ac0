Integration notes
=================

trelleborg-lee is placed between the transaction layer and the link layer of
one scale-up port, and the accelerator holds sixteen copies. Its ingress and
egress buses face the placed port controller on the north edge, and its
AHB-Lite slave faces the fabric on the south edge. What is seen at the ports
and registers is defined in the Interface document. These notes give what
the surrounding chip, the port controller and firmware must do, and what the
hand-off views contain.

The figures of the layout are those of the routed top that ``make gds``
builds from the RTL of 8af15e5 and the flow of 632d4fa, with its four
instances of the routed partition, read from the whole sign-off runs and
the project's reports on that layout. Both levels end ``SIGNOFF PASS`` in
their whole runs (the top's at 77ac1dd). Release 1.0 has not
been run, and the open items are listed at the end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Functional
     - Scan shift
     - Edge
   * - ``clk``
     - the chip's core clock
     - 1.41 GHz (709 ps)
     - 100 MHz from the tester
     - north, east end
   * - ``hclk``
     - the fabric's clock
     - 700 MHz (1,428 ps), asynchronous to ``clk``
     - 100 MHz from the tester
     - south

Both clocks are used on their rising edge only, and every clock gate inside
is an integrated gate whose test enable is tied to ``scan_en``, so the gates
are open during shift. The block generates no clock and divides none. The
constraints give each clock a setup uncertainty of 25 ps and a hold
uncertainty of 8 ps, and the shift clocks are treated as unrelated.

The clocks are buffered inside the block. The timing views carry the
insertion delay from the pin to the registers as their clock tree path, and
the chip's clock tree must balance the block's registers with that delay
counted in.

.. list-table:: Clock insertion and shortest period, from the top's timing views (``make handoff``)
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``hclk`` insertion
     - ``clk`` shortest period
     - ``hclk`` shortest period
   * - SS
     - 472 to 537 ps
     - 402 to 427 ps
     - 668 ps
     - 1,013 ps
   * - TT
     - 378 to 430 ps
     - 319 to 345 ps
     - 484 ps
     - 686 ps
   * - FF
     - 328 to 379 ps
     - 273 to 301 ps
     - 419 ps
     - 506 ps

The insertion is the early and the late delay of a rising edge at the
smallest transition of each view's clock tree path tables. Flat timing of
the top with its partitions reads a skew of 43.1 ps over all 54,527
``clk`` registers at SS, with arrivals from 493.0 to 536.1 ps, and 16.3 ps
over the 500 ``hclk`` registers (``make report-flat-timing``).

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Minimum length, functional
     - Minimum length, after scan
   * - ``rst_n``
     - ``clk``
     - 4 cycles (2.84 ns)
     - 4 rising edges after ``scan_en`` falls (40 ns)
   * - ``hresetn``
     - ``hclk``
     - 4 cycles (5.71 ns)
     - 4 rising edges after ``scan_en`` falls (40 ns)

Both resets are active low and asynchronous to their clock at both edges.
Each enters through two-flop synchronizers on its own clock, and the
registers behind them are reset synchronously, so the reset's own clock
must run while the reset is held low. ``rst_n`` enters through five
synchronizers, one near its pin and one beside each partition, which can
release their regions up to two cycles apart. The four-cycle minimum makes
every region see at least three cycles of reset, so that their resets
overlap.

The sequence is as follows:

- At power-on, ``hresetn`` must overlap the core's reset or its
  initialization.
- After ``rst_n`` rises, the core initializes for 64 cycles, and
  ``ig_ready`` rises at most 80 ``clk`` cycles after ``rst_n`` rises.
- ``ahb_hreadyout`` is low while the slave is in reset and for the two
  ``hclk`` cycles of its synchronizer after ``hresetn`` rises.
- After a scan shift, both resets are held low for at least 4 rising edges
  of their clock after ``scan_en`` falls. The outputs have their reset
  values after the fourth of those edges, and no transfer may start on a
  port before it.

Either reset can be asserted alone, in mid-traffic, and the Interface
document gives what each does (section Resets). ``rst_n`` discards the open
windows, which end without a tag, and firmware must load a fresh IV before
it enables a peer again. When both resets are asserted together, or
``hresetn`` arrives while the core is in reset or initializing, a command
that the core has not finished is dropped, so firmware repeats its loads.

``ahb_hreadyout`` low during reset departs from the AMBA recommendation
that a slave drive HREADYOUT high during reset. No port of the block accepts
a transfer while the logic behind it is in reset, and a low HREADYOUT is how
the AHB port refuses one. The interconnect must therefore select this
slave's HREADYOUT only for a data phase addressed to it. A master that
addresses the slave while ``hresetn`` is asserted alone stalls its AHB
segment until the slave leaves reset.

Clock-domain crossings
----------------------

Every crossing between ``clk`` and ``hclk`` is inside the block, in the
fabric unit, and none crosses a port. Each path between the clocks is
bounded by one core period (709 ps) and has no hold relation.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - ``rst_n`` into five regions
     - pin to ``clk``
     - two-flop synchronizer per region
   * - ``hresetn``
     - pin to ``hclk``
     - two-flop synchronizer
   * - command request
     - ``hclk`` to ``clk``
     - two-flop synchronizer, held until acknowledged
   * - command fields and load buffer (``cmd_target``, ``cmd_round``,
       ``cmd_peer``, ``load_words``)
     - ``hclk`` to ``clk``
     - held stable while the request is high, copied once it is
       synchronized
   * - acknowledge, busy and core state
     - ``clk`` to ``hclk``
     - two-flop synchronizers
   * - status snapshot request, every 16 ``hclk`` cycles
     - ``hclk`` to ``clk``
     - two-flop synchronizer
   * - status snapshot acknowledge
     - ``clk`` to ``hclk``
     - two-flop synchronizer
   * - status snapshot (171 bits)
     - ``clk`` to ``hclk``
     - held stable from capture until the ``hclk`` copy takes it

The status registers at 0x024 to 0x03C therefore lag the core by up to 32
``hclk`` cycles. After ``hresetn`` alone they read zero, except
``STATUS[0]``, until the first copy, within 16 ``hclk`` cycles.

Credits
-------

The block consumes an egress credit when it issues a beat, and the beat
leaves egress 44 cycles later. A credit seen on ``eg_credit`` in cycle t can
be taken by an issue in cycle t + 2. The port controller returns each credit
3 cycles after the beat that used it, so a credit goes round in 49 cycles and
the port controller must advertise at least 49 credits. With fewer credits
the block sends at most credits / 49 beats per cycle. The count holds at most
255 credits, and a credit returned beyond that is lost and sets
``STATUS.credit_overflow``.

``rst_n`` clears the credit count, and ``eg_credit`` is ignored while the
core is in reset and until ``ig_ready`` first rises after it. The port
controller must share ``rst_n`` and re-advertise all its credits after
``ig_ready`` rises.

Transaction layer
-----------------

The transaction layer offers beats of whole transactions and may interleave
peers freely. It must stop sending a peer, after that peer's ``ig_last``,
before firmware disables the peer. A disable takes effect only at the peer's
next transaction boundary, so a transaction left unfinished keeps the peer
from going idle. Beats of a disabled peer are dropped, and those with a slot
are counted in ``DROPPED``. A peer is sent again only once its bit in ``ENABLED_LO`` or
``ENABLED_HI`` is set, because a transaction that starts before the enable
takes effect is dropped whole. A beat with ``ig_slots`` zero carries no
slot; with ``ig_last`` (and ``ig_close``) it ends the peer's transaction as
any last beat does, so a transaction may end after its last slot was sent
(Interface, section Ingress). Such beats set ``STATUS.ingress_error``, which
only records that one was seen. The transaction layer must send at most
4,096 slots in a transaction.

Firmware
--------

Every command is given in the same way. Firmware waits until ``STATUS[0]``
(busy) reads 0, writes the words of ``LOAD0`` to ``LOAD7`` that the command
uses, and writes ``CMD`` with the target in bits 3:0, the round in bits 7:4
and the peer in bits 13:8. A ``CMD`` write while busy is ignored and sets
``cmd_overrun``. ``LOAD`` must also be written only while the slave is not
busy, because the core side copies it during the command. The Interface
document gives how long busy stays set for each load (section Commands).

Keys, IVs and hash powers are loaded only into a disabled, idle peer. A load
into a peer with traffic corrupts that peer's ciphertext or tags, although it
never disturbs another peer.

.. list-table:: Key load
   :header-rows: 1

   * - Step
     - Target
     - Round
     - Load buffer
   * - round keys K1 to K14, one command each
     - 0
     - 1 to 14
     - ``LOAD[127:0]`` = K_r
   * - IV and K0
     - 1
     -
     - ``LOAD[95:0]`` = IV, ``LOAD[223:96]`` = K0
   * - H and H^2
     - 2
     -
     - ``LOAD[127:0]`` = H, ``LOAD[255:128]`` = H^2
   * - H^3
     - 3
     -
     - ``LOAD[127:0]`` = H^3
   * - H^4
     - 4
     -
     - ``LOAD[127:0]`` = H^4

Firmware computes the key schedule and H = E(K, 0^128) with its powers.

Enable (target 5) is given after the key load. It stays busy until the peer
is idle, and it computes the first window's tag mask from the current key and
IV before the peer's first data slot. An enable takes effect only if the
peer's IV was loaded after its last enable and after the last ``rst_n``.

Disable (target 6) is given after the transaction layer has stopped the peer.
Firmware then polls the peer's bit in ``IDLE_LO`` or ``IDLE_HI``. The bit is
set once the peer's staged slots have left and its open window has been
closed with a tag. Once the peer's staged slots have left, its close
starts within ``CLOSE_LIMIT`` cycles with a credit at hand, 6,912 at 7
units, and its tag
leaves within the time that the Interface gives (section Latency and
credits). No bound is stated for the staged slots themselves while other
peers send, so a time-out on the poll is a choice of the firmware.

Re-keying a peer is a disable, a wait for its idle bit, a full key load (K1
to K14, IV and K0, H to H^4) and an enable. After ``rst_n`` alone the keys
and hash powers in the memories are kept, and each peer needs only a fresh
IV (target 1, which also writes K0) and an enable.

IV rule
~~~~~~~

Window w of a peer uses ``IV_w = {IV[95:32], IV[31:0] + w}``, and w restarts
at 0 on every enable. No IV_w may repeat under one key, so firmware loads a
fresh IV:

- before it enables again a peer whose key is unchanged, including every
  peer after ``rst_n``;
- before the peer has closed 2^32 windows.

An IV is fresh when none of its window IVs has been used with the key, and a
value of ``IV[95:32]`` that the key has never had is enough. Because target 1
also writes K0, K0 is written again with the IV. A peer closes at most one
window every 3 cycles, so its sequence cannot wrap in less than 3 x 2^32
cycles, about 9.1 s at 1.41 GHz. Firmware that gives each peer a fresh IV or
key within that time meets the second rule without counting windows.

Scan
----

The block has five scan chains, every flop on one of them. Chains 0 to 3 are
on ``clk``. Chain k enters chain k of ``u_part3`` from ``scan_in[k]``,
passes chain k of every partition northwards with a top register between
two partitions, and returns from ``u_part0`` through a quarter of the top's
``clk`` flops to ``scan_out[k]``. Chain 4 runs through the ``hclk`` flops
from ``scan_in[4]`` and back. All scan ports are on the south edge.

.. list-table:: Chain lengths, traced on the final netlists (``make scan-shift``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverting
   * - 0
     - ``clk``
     - 13,623
     - no
   * - 1
     - ``clk``
     - 13,623
     - no
   * - 2
     - ``clk``
     - 13,622
     - yes
   * - 3
     - ``clk``
     - 13,618
     - yes
   * - 4
     - ``hclk``
     - 500
     - no

Each scan flop has only an inverted output, and the last column gives
whether a chain delivers the complement of what entered it, as the shift
simulation of the final netlists traced it. A chain's length follows the
top's placement by a flop or so.

Both clocks shift at 100 MHz, so a full load of the longest chain takes
13,623 cycles (136 us). ``scan_en`` is high for shift and low for the
functional mode, and sign-off times each mode with it held constant. The
layout flow closes ``scan_en`` to every flop as an input that changes 50 ps
after an edge of ``clk`` or ``hclk`` at their functional periods. A change
at the pin must therefore come at least 659 ps before the ``clk`` edge and
1,378 ps before the ``hclk`` edge at which it is to take effect. These
figures are the flow's, and sign-off does not judge them. The scan ports are timed at 2,500 ps on the
10 ns shift clock, and at a token 50 ps in the functional mode, where
nothing samples them.

A shift writes chain data into the memories through the registers on the
chains, so keys, IVs and hash powers are lost in scan test and must be
loaded again after it. While ``scan_en`` is high every output carries chain
data and no transfer, so the link and the fabric must ignore ``ig_ready``,
``eg_valid`` and the AHB-Lite response. Both resets follow every shift, as
given under Resets.

Outline and pins
----------------

The block is a hard macro of 234.468 x 891.000 um (``CLASS BLOCK``), tall
along the die edge. Its abstract obstructs the whole outline on M1 to M9 and
on the threshold implant layers, so no wire of the chip may pass over it.
The partitions stand down its west side, ``u_part0`` in the north, and the
spine, the top's logic and its memories lie east of them.

.. list-table:: Partition instances, all R0 (um)
   :header-rows: 1

   * - Instance
     - x
     - y
   * - ``u_part0``
     - 1.728 to 148.986
     - 637.200 to 842.670
   * - ``u_part1``
     - 1.728 to 148.986
     - 425.520 to 630.990
   * - ``u_part2``
     - 1.728 to 148.986
     - 213.840 to 419.310
   * - ``u_part3``
     - 1.728 to 148.986
     - 2.160 to 207.630

Every signal pin is on M5, 0.084 um deep and 0.024 um wide, on the north or
south edge. The west and east edges carry no pin.

North edge
~~~~~~~~~~

The north edge holds the 536 ingress and egress pins in the order of the
port controller's pin-order view, followed by ``clk`` and ``rst_n`` at the
east end, 538 pins from x = 1.980 to 232.476 um. They are spread evenly,
0.429 um apart on average, each on the nearest M5 track, so neighbours
stand 0.432 or 0.384 um apart.

The port controller holds both the transaction layer and the link layer, and
its pin order is the reference that the block follows. The view
(``views/port_controller_pins.csv``) lists each port with its position,
west to east, and is written by ``flow/pin_order.tcl``. The block's pin
placement reads the view, and ``make check-routed`` fails when the
committed view differs from what the script writes or when a routed north
pin stands out of the view's order. The view is handed off with the block,
and gives the port controller each north pin's position in its own order,
while the abstract gives the coordinates. A change of the port controller's
order is made in ``flow/pin_order.tcl`` and reaches the block through a new
layout of the top.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Positions in the view
     - Pins
     - x (um)
   * - 16n to 16n + 7 (n = 0 to 31)
     - ``ig_data[8n]`` to ``ig_data[8n+7]``
     - 1.980 to 217.884 over the 32 lanes
   * - 16n + 8 to 16n + 15
     - ``eg_data[8n]`` to ``eg_data[8n+7]``
     - 5.436 to 221.292 over the 32 lanes
   * - 512 to 523
     - ``ig_valid``, ``ig_ready``, ``ig_peer[0]`` to ``[5]``,
       ``ig_slots[0]``, ``ig_slots[1]``, ``ig_last``, ``ig_close``
     - 221.724 to 226.476
   * - 524 to 535
     - ``eg_valid``, ``eg_peer[0]`` to ``[5]``, ``eg_kind[0]`` to ``[3]``,
       ``eg_credit``
     - 226.908 to 231.612
   * -
     - ``clk``, ``rst_n``
     - 232.044, 232.476

The first positions are therefore ``ig_data[0]`` to ``ig_data[7]``, then
``eg_data[0]`` to ``eg_data[7]``, and the last byte lane is
``ig_data[255:248]`` followed by ``eg_data[255:248]``. Within a lane the bits
run from the lowest index in the west. Pin n of the view stands at about
1.98 + 0.429 n um, and the exact places are in the abstract.

South edge
~~~~~~~~~~

The south edge holds 110 pins under the east strip, from x = 151.452 to
232.476 um, on M5 tracks 0.720 or 0.768 um apart. The AHB-Lite pins come
first, from x = 151.452 to 222.828 um, ordered by bit index and, within one
index, by name: bit 0 of ``ahb_haddr``, ``ahb_hburst``, ``ahb_hprot``,
``ahb_hrdata``, then ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hsel``, bit 0 of ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, then
``ahb_hwrite``, then bit 1 of each bus, and so on up to bit 31 of
``ahb_hrdata`` and ``ahb_hwdata``. The fabric's wires therefore arrive
interleaved rather than bus by bus. ``hclk`` (223.548), ``hresetn``
(224.316), ``scan_en`` (225.036), ``scan_in[0]`` to ``[4]`` (225.804 to
228.732) and ``scan_out[0]`` to ``[4]`` (229.500 to 232.476) follow at the
east end.

Port budgets
~~~~~~~~~~~~

The block's port delays count from the mean clock arrival at its own
registers. The chip must meet them outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ig_*``
     - ``clk``
     - 320 ps
     - 320 ps (``ig_ready``)
   * - ``eg_*``
     - ``clk``
     - 355 ps (``eg_credit``)
     - 355 ps
   * - ``ahb_*``
     - ``hclk``
     - 640 ps
     - 640 ps
   * - ``scan_*``, functional mode
     - ``clk``, ``hclk`` for chain 4
     - 50 ps
     - 50 ps
   * - ``scan_*``, shift mode
     - ``clk``, ``hclk`` for chain 4
     - 2,500 ps
     - 2,500 ps

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output into
4 fF. The minimum delay of every port is 0, so hold at the port registers is
closed inside the block for any outside path. ``rst_n`` and ``hresetn`` are
bounded by one core period from the pin to their synchronizers.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clocks
     - Supply
   * - partition
     - M2 to M6
     - M4 to M6
     - M1, M2 rails, M5 and M6 straps
   * - top
     - M2 to M7
     - M4 to M7
     - M1, M2 rails, M5 to M7 straps, M8 and M9 mesh

M1 carries the cells' own pins and rails. M8 and M9 carry power only, and
the chip's bumps land on the M9 mesh.

Bumps and supply
----------------

The supply enters only at bumps on a 50 um pitch over the whole outline,
VDD and VSS alternating in both directions. The array holds every bump whose
16 um pad lies inside the block: 5 columns and 18 rows, 45 bumps of each
net.

.. list-table:: Bump map
   :header-rows: 1

   * - Item
     - Value
   * - column i (0 to 4)
     - x = 17.18 + 50 i um
   * - row j (0 to 17)
     - y = 18.88 + 50 j um
   * - net
     - VDD where i + j is even, VSS where it is odd
   * - pad
     - 16 um square, centred
   * - south-west bump
     - VDD
   * - north-east bump
     - VSS

The M8 and M9 mesh has straps 2.0 um wide on a pitch of 6.25 um, so that a
strap of each net runs under every bump, 1.5625 um either side of the
bump's centre, and a pad covers two straps of its net. Each register file
has its own M5 straps (0.54 um pair pitch) over its M4 rails and M7 straps
(3.288 um pair pitch) up to the mesh. The grid stage lists four points a
bump (``bumps.csv``), and sign-off feeds the grid at points on every strap
of the bump's net under its pad.

Power and IR drop
-----------------

The top's whole sign-off run gives 497.8 mW at the typical corner on the
workload's activity (the peak workload of the bench's workload run, one
beat per cycle), with each partition instance at the 77.85 mW of the
partition's own whole run and every SRAM at its Liberty power. The SRAM figures rest on the kit's abstract
views and are estimates, and the requirements assume 2.5 mW per SRAM macro.

Static IR drop is held to 3% of the supply at 1.25 times the peak workload's
power, on VDD and on VSS, for every partition instance in place and for the
top. The drops of the two levels add, so the Budgets document shares the
2.4% that this leaves at the workload's power as 1.8% for the top's grid and
0.6% inside a partition.

.. list-table:: Drop of each instance in place at 1.25 x peak power, against 3% (estimates)
   :header-rows: 1

   * - Instance, net
     - Top's drop at the pins, worst
     - Partition's own
     - Sum at 1.25 x
     - Sum at 1.25 x, SRAMs at 2.5 mW
   * - ``u_part0`` VDD
     - 0.68%
     - 0.53%
     - 1.51%
     - 0.76%
   * - ``u_part0`` VSS
     - 0.73%
     - 0.50%
     - 1.54%
     - 0.71%
   * - ``u_part1`` VDD
     - 0.66%
     - 0.53%
     - 1.49%
     - 0.76%
   * - ``u_part1`` VSS
     - 0.71%
     - 0.50%
     - 1.51%
     - 0.71%
   * - ``u_part2`` VDD
     - 0.64%
     - 0.53%
     - 1.45%
     - 0.76%
   * - ``u_part2`` VSS
     - 0.70%
     - 0.50%
     - 1.49%
     - 0.71%
   * - ``u_part3`` VDD
     - 0.59%
     - 0.53%
     - 1.39%
     - 0.76%
   * - ``u_part3`` VSS
     - 0.71%
     - 0.50%
     - 1.52%
     - 0.78%

The figures come from ``make report-ir`` on the whole sign-off runs: the top's drop is read where its vias land on each instance's
pins, and the partition's own worst drop is added (run record IR drop in
place: sign-off at the pins). The last column repeats the reading in the
project's own analysis with every SRAM at 2.5 mW. Every instance passes.
The top's own drop in sign-off is 1.588% on VDD (at ``u_ctr_mem``) and
1.108% on VSS at the workload's power, against its 1.8% share; with 2.5 mW
per SRAM the project's analysis reads it at 0.54% on VDD and 0.84% on VSS
at 1.25 x.

Hand-off views
--------------

``make handoff`` builds every view from each level's routed database and
the committed files, into ``build/pnr/trelleborg_lee/handoff`` for the top
and ``build/pnr/tlee_part/handoff`` for the partition. The views are built,
never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``trelleborg_lee.gds``
     - layout, with the four partition instances and every cell merged in
   * - ``trelleborg_lee.lef``
     - abstract: outline, pins, supply pins, and an obstruction over the
       whole outline on M1 to M9
   * - ``trelleborg_lee_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, each written in a session of its own
       corner
   * - ``trelleborg_lee.v``
     - netlist of the top, with ``tlee_part`` instances
   * - ``trelleborg_lee_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the top's own nets
   * - ``trelleborg_lee_func.sdc``, ``_shift.sdc``
     - constraints of each mode, as sign-off reads them

The partition's folder holds the same kinds of file under ``tlee_part``.

The timing views are written from the functional constraints without the
driving cells and the derates, because the chip's own drivers and derates
stand for them. ``scan_en`` is left free, so that the views hold the shift
arcs too. The views leave out the exceptions between ``clk`` and ``hclk``,
whose paths stay inside the block. Their ``area`` is the cells' area
(103,371 um2), not the outline, which the abstract gives. Each view must be
read in a session of its own corner. OpenROAD, with all three loaded as
corners of one session, read the typical and fast arcs wrongly on an
earlier layout's views (hold on the egress outputs below zero at FF, where
the fast view alone read it positive). Read one corner a session, the
views of this layout give the worst port setup and hold of 123.9 and
134.3 ps at SS, 190.0 and 93.7 ps at TT and 220.0 and 70.8 ps at FF
(``make -f flow/reports.mk report-handoff``).

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction. The constraint files are written from the routed layout
with the mode's case analysis, and each port delay names the register that
sign-off's mean-arrival procedure picks, so they read in any timer without
it. To time the block flat, link the top's netlist
with the partition's and read the partition's parasitics once under each of
``u_part0`` to ``u_part3``.

Partition ports
---------------

The hardened partition ``tlee_part`` is placed four times (``u_part0`` to
``u_part3``, north to south, all R0), with every bus pin on its east edge in
the spine's order. Cycles are counted from the cycle in which the slot is at
the partition's input ports. The constants are those of ``tlee_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Cycle
     - Description
   * - ``clk``, ``rst_n``
     - in
     -
     - Core clock and the top's synchronized reset, used synchronously.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - Four scan chains on ``clk``.
   * - ``slot_valid``
     - in
     - 0
     - A slot enters the ring. Allowed only in the partition's calendar
       cycles, at most once every ``SLOT_INTERVAL`` cycles.
   * - ``slot_peer[5:0]``
     - in
     - 0
     - Peer, which selects the round keys and the ``acc_mem`` word.
   * - ``slot_kind[1:0]``
     - in
     - 0
     - ``KIND_DATA`` (0), ``KIND_MASK`` (1, a J0 for a tag mask),
       ``KIND_FLUSH`` (2).
   * - ``slot_lane[1:0]``
     - in
     - 0
     - Lane operation. ``LANE_NONE`` (0), ``LANE_STEP`` (1, X = X H^4 xor
       C), ``LANE_RESTART`` (2, X = C), ``LANE_CLEAR`` (3, X = 0).
   * - ``slot_emit``, ``slot_emit_h4``
     - in
     - 0
     - What the slot sends on the partial bus. ``slot_emit`` alone sends
       the lane's partial from before this slot's operation, with
       ``slot_emit_h4`` that partial times H^4, and ``slot_emit_h4``
       alone the partial after this slot's own operation.
   * - ``slot_cb[127:0]``
     - in
     - 0
     - Counter block, already XORed with K0 by the top.
   * - ``text_data[127:0]``
     - in
     - ``PART_TEXT_OFFSET`` (29)
     - Plaintext of a ``KIND_DATA`` slot. Ignored for other kinds.
   * - ``out_valid``, ``out_peer[5:0]``, ``out_kind[1:0]``
     - out
     - ``PART_LATENCY`` (30)
     - The slot leaves the ring.
   * - ``out_data[127:0]``
     - out
     - ``PART_LATENCY`` (30)
     - Ciphertext for ``KIND_DATA``, otherwise the keystream.
   * - ``part_valid``, ``part_peer[5:0]``
     - out
     - ``PART_PARTIAL_LATENCY`` (31)
     - A partial for the peer, for a slot with ``slot_emit`` or
       ``slot_emit_h4`` set.
   * - ``part_data[127:0]``
     - out
     - ``PART_PARTIAL_LATENCY`` (31)
     - The partial that the slot's emission flags select.
   * - ``kl_valid``
     - in
     - any
     - A key-load write. The next one waits for ``kl_done``.
   * - ``kl_target[3:0]``
     - in
     - with ``kl_valid``
     - Round unit 0 to ``UNITS`` - 1, or ``KL_ACC`` (15) for H^4 in
       ``acc_mem``. Other values complete without a write.
   * - ``kl_peer[5:0]``, ``kl_word[1:0]``
     - in
     - with ``kl_valid``
     - Peer and key word. Round r is word (r-1) div ``UNITS`` of unit
       (r-1) mod ``UNITS``.
   * - ``kl_data[127:0]``
     - in
     - with ``kl_valid``
     - Round key or H^4.
   * - ``kl_done``
     - out
     - after the write
     - One cycle high when the write is done. The write waits for a cycle in
       which no slot enters the target unit, or in which ``acc_mem`` is free.

Every 128-bit bus carries a GCM block with its first bit in bit 127. The
ports are timed against 140 ps outside the partition on each side, counted
from the mean clock arrival, so the spine registers that drive and capture
them are placed beside the partition's east edge.

Open items
----------

These items stand in ``signoff/pending`` with their figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Bearing on integration
   * - the rate and the windows runs at 4 and 6 round units
       (``bench-units``)
     - 498 of 500 in the three-beat windows order at 4 units; lone closes
       missing at some cycles at 4 and 6 units
     - the block is judged at 7 round units; the smaller sizes are not
       qualified
   * - a tag's wait while other peers keep the ingress busy
       (``bench-closes``)
     - up to 777 cycles from a window's end at 7 units and 917 at 6 units
       (the bench's limit 1,000); up to 1,069 and 1,051 at 4 and 5 units
     - firmware that polls the idle bit after a disable must allow for the
       wait that section Firmware gives

The project's overview lists further known weaknesses (section What is
closed and what is open). Those that bear on integration are:

- A scan shift writes the memories, so keys, IVs and hash powers must be
  loaded again after scan test.
- The flow, flat timing and sign-off read the input port paths up to 8 ps
  apart and the outputs up to 59 ps apart; all three read every port group
  positive (``make report-port-timing``).
