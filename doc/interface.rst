Interface
=========

trelleborg-lee encrypts and authenticates the transmit stream of one scale-up
port with AES-256-GCM. Slots of 128 bits from up to 64 peers enter on a 256-bit
valid/ready ingress and leave on a 256-bit credit-based egress, one peer per
beat. Each peer has its own key, IV and hash subkey, loaded by firmware over an
AHB-Lite slave. This document gives everything that is visible at the ports and
registers, and is the reference for the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.41 GHz (709 ps). Ingress, egress and all traffic.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk`` at both edges.
   * - ``hclk``
     - in
     - Fabric clock, 700 MHz, asynchronous to ``clk``. AHB-Lite slave.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous to ``hclk`` at both edges.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional mode. A shift can write
       chain data into the memories, so keys, IVs and hash powers are not
       kept through scan and must be loaded again after it.
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - Scan chains. Chains 0 to 3 are on ``clk``. Chain k passes chain k
       of every partition, from ``u_part3`` to ``u_part0``, and then a
       quarter of the top's ``clk`` registers. Chain 4 runs through the
       ``hclk`` registers. The Floorplan document gives their lengths
       (section Scan).

Each reset enters through its own two-flop synchronizer. See `Resets`_ for
their effects.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ig_valid``
     - in
     - A beat is offered.
   * - ``ig_ready``
     - out
     - The block accepts a beat in this cycle. Driven from a register, and
       independent of ``ig_valid``.
   * - ``ig_peer[5:0]``
     - in
     - Peer of the beat.
   * - ``ig_data[255:0]``
     - in
     - Slot 0 in bits 127:0, slot 1 in bits 255:128.
   * - ``ig_slots[1:0]``
     - in
     - Bit i set: half i holds a slot. Slots are taken low half first.
   * - ``ig_last``
     - in
     - Last beat of a transaction.
   * - ``ig_close``
     - in
     - With ``ig_last``: close the peer's window after this transaction.
       Ignored without ``ig_last``.

A beat is transferred in a cycle with ``ig_valid`` and ``ig_ready`` both high.
A beat that is not taken may be withdrawn or changed.
A transaction is one or more beats of one peer, ending with ``ig_last``; beats
of different peers may interleave freely, and a peer's transactions follow one
another. A transaction holds at most 4,096 slots.

The transaction layer may send a beat with ``ig_slots`` equal to zero, with
or without ``ig_last``. Such a beat carries no slot, and its data is dropped.
Without ``ig_last`` it has no effect on the peer. With ``ig_last`` it ends the
peer's transaction, together with ``ig_close``, as any last beat does, so a
transaction can end after its last slot has been sent. A transaction
therefore starts at its first beat with a slot, or at its last beat if none
of its beats has a slot, and is taken or dropped by the enable state at that
beat (see `Peer enable`_).

Every accepted beat with ``ig_slots`` equal to zero sets
``STATUS.ingress_error``, whatever its peer, enable state or ``ig_last``. The
bit only records that such a beat was seen since the last clear-errors
command. It is not a fault, and it stays set while the transaction layer
ends transactions this way.

``ig_ready`` is low while the core is in reset and during initialization after
it. It also falls when staging cannot take another beat, and while a
window's close waits for a staging row of its own. Staging holds 256
slots in 128 rows. A row holds one peer's even slot and the odd slot after
it, so all 256 slots are usable when every row is full, and a peer whose
staged slots end at an even slot leaves half of its last row unused.

Within a 128-bit slot, bit 127 is the first bit of the GCM block (byte 0 is
bits 127:120). The same holds at egress.

Windows
~~~~~~~

Each enabled peer's slots form a sequence of windows. A window holds whole
transactions, at most 16 of them, and is closed:

- after a transaction with ``ig_close``;
- after its 16th transaction;
- when the peer is disabled (at the transaction boundary, see `Peer enable`_);
- when the peer is at a transaction boundary with at least one slot in the
  open window, in a cycle that lies a whole multiple of 256 cycles after the
  peer's last accepted beat with a slot (idle close). Beats without a slot
  do not restart this count. A beat with a slot taken in that cycle joins
  the open window.

A transaction counts toward the 16 if it ends while the open window holds at
least one data slot. One that ends while the window holds none can only be a
transaction without a slot of its own. It is not counted and its
``ig_close`` is ignored, so it changes nothing. Every window therefore holds
at least one data slot, at most 16 transactions and at most 65,536 slots.

The block does not check the bound of 4,096 slots a transaction. A
transaction layer that breaks it (by losing an ``ig_last``, say) can carry a
window past 131,070 data slots, and the window's counter blocks then repeat.
Data slot i takes the counter value (i + 1) modulo 2^17, so slot 131,072 is
encrypted with the keystream of ``J0_w``, which is the window's tag mask,
and slot 131,073 with the keystream of slot 1. No status bit reports it.

A transaction whose last beat has no slot closes the window in the same
cases as any other. The window then has no new slot to end on, and is
closed as an idle close closes it. It may then end at its tag (see
`Ordering`_).

Window w of a peer
(w = 0, 1, 2, ... since the peer was enabled) is encrypted and authenticated
as one GCM message with no additional authenticated data:

- ``IV_w = {IV[95:32], IV[31:0] + w}`` (the sum modulo 2^32), where IV is the
  peer's loaded 96-bit IV;
- ``J0_w = {IV_w, 32'd1}``;
- data slot i (i = 1 .. n) of the window is ``C_i = P_i xor E(K, {IV_w, 32'(i + 1)})``;
- the tag is ``T_w = E(K, J0_w) xor GHASH_H(C_1 .. C_n, {64'd0, 64'(128 n)})``,
  with the full 128-bit tag.

K is the peer's AES-256 key, given by its round keys K0 to K14, and
``H = E(K, 0^128)``. Firmware computes the key schedule and the powers
H, H^2, H^3 and H^4 and loads them. IV_w is unique for w below 2^32: firmware
must load a new IV or key before a peer's window sequence can wrap.

Egress
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``eg_valid``
     - out
     - A beat is sent. Never high without a credit.
   * - ``eg_peer[5:0]``
     - out
     - Peer of the beat.
   * - ``eg_kind[3:0]``
     - out
     - Kind of slot 0 in bits 1:0, of slot 1 in bits 3:2.
   * - ``eg_data[255:0]``
     - out
     - Slot 0 in bits 127:0, slot 1 in bits 255:128. Zero in empty slots.
   * - ``eg_credit``
     - in
     - One credit returned in each cycle in which it is high.

.. list-table:: Slot kinds
   :header-rows: 1

   * - Code
     - Kind
     - Content
   * - 0
     - empty
     - Nothing.
   * - 1
     - data
     - Ciphertext of the peer's next data slot.
   * - 2
     - last
     - Ciphertext of the last data slot of a window.
   * - 3
     - tag
     - The tag of the peer's oldest window that has no tag yet.

The block sends a beat only while it holds a credit, and each beat takes one.
The credit count is zero after ``rst_n`` and counts up to 255; a credit
returned at 255 is lost and sets ``STATUS.credit_overflow``, unless an
issue takes a credit in the cycle in which it is counted. ``eg_credit`` is
ignored while the core is in reset and until ``ig_ready`` first rises after it,
so the port controller re-advertises its credits after the same reset.

Ordering
~~~~~~~~

Guaranteed:

- A peer's data slots leave in the order in which they were accepted, with
  the slots of dropped beats left out.
- A window ends at its slot of kind ``last``. A window closed by disable, by
  the idle timer or by a last beat without a slot may instead end at its
  tag, with no ``last`` slot.
- A peer's tags leave in window order, each after its window's last data slot.
  A tag belongs to the peer's oldest window that has no tag yet; if that
  window has not ended, the tag ends it.
- After a window that ends at its tag, the next window's data follows the tag.
- A beat holds slots of one peer only.

Free:

- The interleaving of peers, and when each peer's beats leave.
- How slots pair into beats. A beat may hold one slot with the other empty,
  in either half; a peer's slots alternate between halves 0 and 1 in their
  order, counting only data slots. The alternation runs on across a disable
  and an enable, and ``rst_n`` restarts it.
- How many of the next window's data slots precede a tag.

Latency and credits
~~~~~~~~~~~~~~~~~~~

A beat leaves egress exactly 44 cycles after the packer issues it, and the
packer issues a beat only while it holds a credit. A credit seen on
``eg_credit`` in cycle t can be taken by an issue in cycle t + 2, and not
earlier. If the port controller returns each credit r cycles after the beat
that used it, a credit goes round in 46 + r cycles, so one beat per cycle
needs at least 46 + r credits. The port controller returns each credit 3
cycles after its beat, so it must advertise at least 49 credits. With fewer,
the block sends at most credits / 49 beats per cycle.

The block sustains one beat per cycle at 7 round units (two slots per cycle,
361 Gb/s at 1.41 GHz) with all 64 peers active, every slot filled and
windows closing at one every 4 cycles. Each window costs one tag beat
(the tag and an empty slot). Windows can close at up to one every 3 cycles
block-wide.

A window is closed by its last beat, by the idle timer or at the
transaction boundary of a disable. With credits at hand, its tag then
leaves egress after these waits. A close without a data slot of its own
first takes the peer's unpublished row or a marker row (Specification,
section Close sequence). A close with no row of the peer staged behind its
last one waits for the peer's next row, at most until 578 cycles after the
peer's last beat, unless the peer is disabled. The close then waits for
the peer's own rows staged before it, each of which leaves as a data beat,
and for the packer's round robin. Once the packer has issued the close, the
tag leaves egress within the time in the table. The tag is ready
``TAG_WAIT`` + 1 cycles after the close (19 at 7 units). From then on, each
of the at most 15 tags ahead of it in the queue, and then the tag itself,
issues within the tag wait limit of the issue before, and a tag reaches
egress 44 cycles after its issue.

.. list-table:: Close issued to its tag at egress, in cycles, at most
   :header-rows: 1

   * - ``UNITS``
     - 7
     - 6
     - 5
     - 4
   * - Tag wait limit
     - 24
     - 26
     - 25
     - 28
   * - Close issued to tag at egress
     - 447
     - 480
     - 463
     - 513

Once a close waits for nothing of its own peer, the packer issues it
within ``CLOSE_LIMIT`` cycles in which a credit is at hand (Specification,
section Closes). The bound allows for every other peer's close to be
watched and held first, and for four tag, hole or mask beats that take the
held pair's cycles during a hold. At 6 and 7 units an urgent tag takes no
such cycle while a close is held.

.. list-table:: Close start bound, in cycles with a credit at hand
   :header-rows: 1

   * - ``UNITS``
     - 7
     - 6
     - 5
     - 4
   * - ``CLOSE_LIMIT``
     - 6,912
     - 8,192
     - 5,632
     - 6,592

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - AHB-Lite slave inputs on ``hclk``.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - AHB-Lite slave outputs. ``ahb_hresp`` is always OKAY.

A transfer whose data phase is cut by ``hresetn`` is lost: a write may or
may not take effect, and read data is not defined. Only 32-bit accesses at the
listed offsets are decoded, with the full address; other sizes, unaligned
and unmapped addresses read zero and ignore writes. Every access completes with no wait state, except that
``ahb_hreadyout`` is low while the slave is in reset, including the two cycles
of its reset synchronizer after ``hresetn`` rises. An address phase that the
slave samples in that time, with ``ahb_hready`` high from another slave's data
phase, is refused. Its data phase waits for ``ahb_hreadyout``, and a write
takes no effect. ``ahb_hburst`` and ``ahb_hprot`` are not used.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000 to 0x01C
     - ``LOAD0`` to ``LOAD7``
     - W
     - Load buffer, 256 bits; ``LOADi`` holds bits 32i+31:32i. Reads return
       zero. Not cleared by either reset.
   * - 0x020
     - ``CMD``
     - W
     - Starts a command: ``[3:0]`` target, ``[7:4]`` round (1 to 14), used
       by target 0 only, ``[13:8]`` peer. Bits 31:14 are ignored. Not
       cleared by either reset. Reads return zero.
   * - 0x024
     - ``STATUS``
     - R
     - ``[0]`` busy, ``[1]`` cmd_overrun, ``[2]`` cmd_error, ``[3]``
       credit_overflow, ``[4]`` ingress_error, ``[5]`` core_ready.
   * - 0x028, 0x02C
     - ``ENABLED_LO``, ``ENABLED_HI``
     - R
     - Enable state of peers 0 to 31 and 32 to 63, as the core applies it.
   * - 0x030, 0x034
     - ``IDLE_LO``, ``IDLE_HI``
     - R
     - Peer idle: disabled, with none of its slots, tags or mask slots left
       in the block.
   * - 0x038
     - ``DROPPED``
     - R
     - Beats with a slot dropped for disabled peers, modulo 2^32.
   * - 0x03C
     - ``CREDITS``
     - R
     - Credit count.
   * - 0x040
     - ``ID``
     - R
     - 0x7EE0_0001.

``STATUS[0]`` is set by a ``CMD`` write and clears when the core has finished
the command. It reads 1 for at least the 6 ``hclk`` cycles after the
``CMD`` write's data phase, at any ratio of the two clocks. A ``CMD`` or
``LOAD`` write while busy is ignored and sets cmd_overrun, so the buffer
stays stable under a command in flight. Bits 1
to 4 are sticky and cleared by the clear-errors command. ingress_error
records a beat without a slot, which is allowed (see `Ingress`_). core_ready is set
while the core is out of reset and initialized. Registers at 0x024 to 0x03C
are copied from the core about every 16 ``hclk`` cycles, so they lag the core
by at most 32 ``hclk`` cycles.

.. list-table:: Commands
   :header-rows: 1

   * - Target
     - Command
     - Load buffer use
   * - 0
     - Round key ``round`` of ``peer``
     - ``LOAD[127:0]``
   * - 1
     - IV and round key 0 of ``peer``
     - ``LOAD[95:0]`` IV, ``LOAD[223:96]`` K0
   * - 2
     - H and H^2 of ``peer``
     - ``LOAD[127:0]`` H, ``LOAD[255:128]`` H^2
   * - 3
     - H^3 of ``peer``
     - ``LOAD[127:0]``
   * - 4
     - H^4 of ``peer``
     - ``LOAD[127:0]``
   * - 5
     - Enable ``peer``
     - none
   * - 6
     - Disable ``peer``
     - none
   * - 7
     - Clear error bits
     - none

Values in the load buffer keep the slot's bit order: a 128-bit value (a
round key, H or one of its powers) has its first byte in bits 127:120 of its
field, and the IV has its first byte in ``LOAD[95:88]``. Round key r is
words 4r to 4r+3 of the AES-256 key schedule, word 4r first.

Other targets set cmd_error without setting busy. A round key command with
round 0 or 15 sets cmd_error without setting busy. Clear-errors clears bits
1 to 4. Loads are for disabled, idle peers: a load to a
peer with traffic is carried out, and corrupts that peer's ciphertext or tags.
A load never disturbs another peer's traffic.

Outside a core reset and the initialization after it, busy falls at most
11 ``hclk`` cycles plus 13 + D ``clk`` cycles after the ``hclk`` edge that
ends the ``CMD`` write's data phase, at any ratio of the two clocks. D is
the core's own time for the command, given here at 7 round units.

.. list-table:: Core time D of a command, in ``clk`` cycles
   :header-rows: 1

   * - Command
     - D
   * - H and H^2, H^3
     - at most 3
   * - IV and K0
     - at most 11 + W
   * - Round key r
     - at most 23 + 2 ((r - 1) mod 7) + W
   * - H^4
     - at most 53 + W
   * - Enable
     - 1, or until the peer is idle
   * - Disable, clear errors
     - 0

The hash-power memories are read once per close, so H to H^3 wait at most
two cycles for a write. The IV, the round keys and H^4 are written in an
issue cycle that the packer leaves empty on each pair (Specification,
section Key writes). W is the number of cycles by which reserved F1 beats
and tag beats of other peers delay the later of these two empty cycles, and
it is 0 while none of them is pending. No bound on W follows from the
design. Windows that close on one pair at the highest rate have as many F1
beats and tags as the other pair has cycles, and each of them can go
before the empty cycle.

Peer enable
-----------

All peers are disabled after ``rst_n``. An enable or disable takes effect at
the peer's next transaction boundary: a transaction that started while the
peer was enabled is accepted through its ``ig_last``, and one that started
while it was disabled is dropped through its ``ig_last``. An enable of a
peer that is already enabled completes at once and changes nothing. An
enable takes effect only if the peer's IV was loaded (target 1) after its
last enable and after the last ``rst_n``; otherwise it completes with no
effect and ``ENABLED`` shows the peer still disabled. Because every enable
restarts the window sequence at w = 0, this keeps an IV from being used
twice, also when a command is carried out again after ``rst_n``.

Disabling a peer lets its staged slots leave, closes its open window with a
tag, drops its later beats (those with a slot counted in ``DROPPED``) and then sets its idle bit.
Enabling a peer restarts its window sequence at w = 0 and computes its first
window's tag mask with its current key and IV before its first data slot. An
enable command for a peer that is not idle stays busy until it is. Of an
enable and a disable of one peer that both wait for its next transaction
boundary, the later one stands, and the enable uses up the loaded IV.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register is cleared: all peers disabled, staging empty,
       open windows and slots in flight discarded, credit count zero,
       ``credit_overflow`` and ``ingress_error`` clear, and ``cmd_overrun``
       and ``cmd_error`` are kept. ``eg_valid`` and ``ig_ready`` are low
       from the third rising ``clk`` edge after ``rst_n`` falls, which
       passes a two-flop synchronizer. Keys, IVs and hash powers in the
       memories are kept. After the reset, ``ig_ready`` rises after
       initialization, at most 80 ``clk`` cycles after ``rst_n`` rises. A
       command in progress on the AHB side completes after initialization.
       The AHB side keeps running. Firmware must load a fresh IV before it
       enables a peer again, because window sequences restart.
   * - ``hresetn`` alone
     - ``hclk`` registers are cleared except the load buffer, ``CMD`` and the
       command handshake, so ``STATUS[0]`` stays set under a command in
       flight. A
       command in progress completes with its original fields; ``STATUS[0]``
       reads 1 until the core side has finished it. Core traffic continues.
   * - both
     - Both effects.

``STATUS[0]`` falls only once a status copy taken after the command has
arrived, so the registers at 0x024 to 0x03C already show the command's
effect when busy reads 0. An enable or disable that waits for the peer's
transaction boundary completes at once, and ``ENABLED`` shows it from that
boundary. After ``hresetn`` alone they read zero, except ``STATUS[0]``,
until the first copy, within 16 ``hclk`` cycles.

A command that ``rst_n`` cuts short in the core is carried out again from
the held fields after initialization, so a memory word can be written twice
with the same data. When both resets are asserted together, or ``hresetn``
arrives while the core is in reset or initializing, a command that the core
has not finished is dropped; a load cut short this way can leave a partly
written key, so firmware repeats its loads after such a reset. At power-on
``hresetn`` must overlap the core's reset or initialization.

Each reset must be held low for at least 4 cycles of its own clock.

While ``scan_en`` is high, every output carries chain data and no transfer,
so the link and the fabric must ignore ``ig_ready``, ``eg_valid`` and the
AHB-Lite response. A shift is followed by both resets, each held low for at
least 4 rising edges of its clock after ``scan_en`` falls, and the outputs
have their reset values after the fourth of those edges. No transfer may
start on a port before that edge, because a transfer started earlier can
complete with chain data.
