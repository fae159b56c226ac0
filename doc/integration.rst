Integration notes
=================

trelleborg-lee is placed between the transaction layer and the link layer of
one scale-up port, and the accelerator holds sixteen copies. Its ingress and
egress buses face the placed port controller on the north edge, and its
AHB-Lite slave faces the fabric on the south edge. What is seen at the ports
and registers is defined in the Interface document. These notes give what
the surrounding chip, the port controller and firmware must do.

Pins
----

The north edge follows the pin order of the port controller, which holds both
the transaction layer and the link layer. Byte lanes alternate between
ingress and egress from west to east, and the control pins of each interface
stand at the east end. The flow generates the pin-order view from this order
and places the pins by it.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Position
     - Pins
   * - 2n (n = 0 to 31)
     - ``ig_data[8n+7:8n]``
   * - 2n + 1
     - ``eg_data[8n+7:8n]``
   * - 64
     - ``ig_valid``, ``ig_ready``, ``ig_peer[5:0]``, ``ig_slots[1:0]``,
       ``ig_last``, ``ig_close``
   * - 65
     - ``eg_valid``, ``eg_peer[5:0]``, ``eg_kind[3:0]``, ``eg_credit``

The first positions are therefore ``ig_data[7:0]``, ``eg_data[7:0]``,
``ig_data[15:8]`` and ``eg_data[15:8]``, and the last byte lane is
``ig_data[255:248]`` followed by ``eg_data[255:248]``. ``clk`` and ``rst_n``
are also on the north edge.

The south edge holds the AHB-Lite port (``ahb_*``), ``hclk``, ``hresetn``,
``scan_en``, ``scan_in[4:0]`` and ``scan_out[4:0]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Minimum reset
   * - ``clk``
     - 1.41 GHz (709 ps)
     - 100 MHz
     -
   * - ``rst_n``
     -
     -
     - 4 ``clk`` cycles (2.84 ns functional, 40 ns in shift)
   * - ``hclk``
     - 700 MHz (1,428 ps), asynchronous to ``clk``
     - 100 MHz
     -
   * - ``hresetn``
     -
     -
     - 4 ``hclk`` cycles (5.71 ns functional, 40 ns in shift)

Either reset can be asserted and released at any time, because each enters
through its own two-flop synchronizer. The registers that a reset clears are
reset synchronously, so the reset's own clock must run while it is held low.
Either reset can be asserted alone, in mid-traffic. ``rst_n`` discards the
open windows, which end without a tag, and ``ig_ready`` rises within 80
``clk`` cycles after ``rst_n`` rises.

``ahb_hreadyout`` is low while the slave is in reset and for the two
``hclk`` cycles of its synchronizer after ``hresetn`` rises. This departs from
the AMBA recommendation that a slave drive HREADYOUT high during reset. No
port of the block accepts a transfer while the logic behind it is in reset,
and a low HREADYOUT is how the AHB port refuses one. The interconnect must
therefore select this slave's HREADYOUT only for a data phase addressed to
it. A master that addresses the slave while ``hresetn`` is asserted alone
stalls its AHB segment until the slave leaves reset.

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
from going idle. Beats of a disabled peer are dropped and counted in
``DROPPED``. A peer is sent again only once its bit in ``ENABLED_LO`` or
``ENABLED_HI`` is set, because a transaction that starts before the enable
takes effect is dropped whole.

Firmware
--------

Every command is given in the same way. Firmware waits until ``STATUS[0]``
(busy) reads 0, writes the words of ``LOAD0`` to ``LOAD7`` that the command
uses, and writes ``CMD`` with the target in bits 3:0, the round in bits 7:4
and the peer in bits 13:8. A ``CMD`` write while busy is ignored and sets
``cmd_overrun``. ``LOAD`` must also be written only while the slave is not
busy, because the core side copies it during the command. A load takes up to
about 200 ``clk`` cycles while traffic runs.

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
IV before the peer's first data slot.

Disable (target 6) is given after the transaction layer has stopped the peer.
Firmware then polls the peer's bit in ``IDLE_LO`` or ``IDLE_HI``. The bit is
set once the peer's staged slots have left and its open window has been
closed with a tag. These registers are copied from the core and lag it by up
to 32 ``hclk`` cycles.

Re-keying a peer is a disable, a wait for its idle bit, a full key load (K1
to K14, IV and K0, H to H^4) and an enable.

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
