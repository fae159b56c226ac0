Constraints
===========

The constraints are written per level and per mode, in ps and fF as the
ASAP7 libraries are. Each level has a functional file and a scan shift file:

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Scan shift mode
   * - ``trelleborg_lee``
     - ``sdc/trelleborg_lee_func.sdc``
     - ``sdc/trelleborg_lee_shift.sdc``
   * - ``tlee_part``
     - ``sdc/tlee_part_func.sdc``
     - ``sdc/tlee_part_shift.sdc``

Synthesis reads the functional file. Sign-off times both modes at the slow
corner (SS, 0.63 V, 100 C) for setup and at the slow and fast corners for
hold.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Levels
   * - ``clk``
     - ``clk``
     - 709 ps
     - 10,000 ps
     - top and partition
   * - ``hclk``
     - ``hclk``
     - 1,428 ps
     - 10,000 ps
     - top

Every clock has a setup uncertainty of 25 ps and a hold uncertainty of 8 ps
in both modes. On-chip variation is a derate of 5% early and late on cells
and nets. The SRAM macros have typical views only, so their cell delays take
10% instead. The partition is placed at the top as a hardened block with a
view for each corner, and takes the ordinary 5%.

``clk`` and ``hclk`` are asynchronous. The shift clocks both come from the
tester, but are still treated as unrelated, because every scan chain stays
within one clock domain.

Modes
-----

``scan_en`` is held by case analysis: low in the functional mode and high
in the shift mode. In the shift mode every flop takes its scan input, so
the functional paths end at the scan multiplexers and only the chains, the
port registers and the clock gates are timed. The clock gates keep their
test enable tied to ``scan_en`` and are open during shift.

The layout flow may set the environment variable ``TLEE_SCAN_FREE`` to 1
when it reads a functional file. ``scan_en`` is then left free, with an
input delay on each clock, so that the flow repairs hold on the shift paths
as well.

Port budgets at the top
-----------------------

Port delays count from the mean clock arrival at the registers, through
sign-off's procedure ``at_mean_arrival``. Before the clock tree is built this is
the ideal clock. Every input is driven by a BUFx4_ASAP7_75t_R, clocks
included, and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside the top
   * - ``ig_*``
     - ``clk``
     - 320 ps
     - 320 ps (``ig_ready``)
     - 364 ps
   * - ``eg_*``
     - ``clk``
     - 355 ps (``eg_credit``)
     - 355 ps
     - 329 ps
   * - ``ahb_*``
     - ``hclk``
     - 640 ps
     - 640 ps
     - 763 ps
   * - ``scan_in``, ``scan_out`` 0 to 3, ``scan_en``
     - ``clk``
     - 50 ps
     - 50 ps
     - 634 ps
   * - ``scan_in[4]``, ``scan_out[4]``, ``scan_en``
     - ``hclk``
     - 50 ps
     - 50 ps
     - 1,353 ps

The time left inside the top is the period less the uncertainty and the
budget, for example 709 - 25 - 320 = 364 ps from an ``ig_*`` pin on the north
edge to its first register. ``eg_credit`` goes into a port register with no
logic before it, which can be placed by its pin. The minimum delay of every
port is 0, so hold at the port registers is closed inside the block for any
outside path.

Nothing samples the scan ports in the functional mode, so they get a token
50 ps. The rest of the period is left for the route from ``scan_in`` to
``u_part3``, about 200 um, and from a chain's last flop, which lies in the
band along the south edge, to ``scan_out``. In the shift mode the functional
ports keep their budgets, and the scan ports get 2,500 ps on the 10 ns shift
clock.

Port budgets of the partition
-----------------------------

The spine registers every bus next to the partition on both sides, so a
partition pin is one short wire from a spine register. The budget of a
partition input is the time from the spine register's clock to the pin:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Time at SS
   * - clock to QN of a DFFHQNx2 into about 6 fF, with the 5% derate
     - 105 ps
   * - one buffer of the top's repair
     - 20 ps
   * - wire to the pin, beside the partition's east edge
     - 5 ps
   * - total, rounded up
     - 140 ps

An output is budgeted the same way from the pin to the setup of the spine
register, which is shorter, so 140 ps holds on both sides. This leaves
709 - 25 - 140 = 544 ps inside the partition between a pin and its first or
last register. The partition registers every bus next to its pins, and uses
that time for the hold buffers on the macro inputs and the spread from the
east edge to the round units. The same 140 ps apply to ``rst_n``, which the
top delivers from a synchronizer beside each partition, and to the scan ports
in the functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Functional mode
     - Shift mode
   * - ``rst_n``, ``slot_*``, ``text_data``, ``kl_valid``, ``kl_target``, ``kl_peer``, ``kl_word``, ``kl_data``
     - in
     - 140 ps
     - 140 ps
   * - ``out_*``, ``part_*``, ``kl_done``
     - out
     - 140 ps
     - 140 ps
   * - ``scan_en``, ``scan_in``
     - in
     - 140 ps
     - 3,500 ps
   * - ``scan_out``
     - out
     - 140 ps
     - 3,500 ps

At the top, the scan input of a partition is driven from its port
(``u_part3``) or from a link register, and its scan output drives a link
register or, at ``u_part0``, the first of the top's own flops in the chain.
The functional budget of 140 ps therefore holds on every hop, and the shift
budget of 3,500 ps is far more than these hops need.

The partition's inputs are driven by a BUFx4_ASAP7_75t_R and its outputs
drive 4 fF, which stands for the spine register's pin and about 25 um of
wire. The partition's timing views must be written without the driving
cell, because the top already times its own drivers, and without the
derates, because the top derates the partition's instances as it does its
own cells. The environment variable ``TLEE_TIMING_VIEW`` set to 1 drops
both from the partition files. Each corner's view is written in a session
with that corner alone.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level
     - Reason
   * - ``set_max_delay -ignore_clock_latency 709`` from ``rst_n``, and ``set_false_path -hold`` from it
     - top
     - The core reset is asynchronous at both edges and enters through a two-flop synchronizer on ``clk`` near its pin and one beside each partition.
   * - The same for ``hresetn``
     - top
     - The fabric reset is asynchronous and enters through its own synchronizer on ``hclk``.
   * - ``set_max_delay -ignore_clock_latency 709`` from ``hclk`` to ``clk``, and ``set_false_path -hold``
     - top
     - The command request is synchronized, and the command fields and the load buffer are held stable until it is acknowledged.
   * - The same from ``clk`` to ``hclk``
     - top
     - The acknowledge and the status handshake are synchronized, and the status snapshot is held stable until the ``hclk`` copy takes it.
   * - ``set_case_analysis`` on ``scan_en``
     - both
     - Selects the mode.

Each crossing is bounded by one core period (709 ps), the longest bound that
the specification allows. The bound keeps the skew between the bits of a
held bus well below the two ``clk`` cycles of the request's synchronizer.
The partition has one clock and no exception besides the case analysis.
