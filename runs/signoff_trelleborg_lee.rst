Sign-off run of the top
=======================

The top's whole sign-off run (``signoff run signoff/trelleborg_lee.toml
--record``, 10 threads) ran to its end on commit 9ba6213, on the layout of
the RTL frozen at 6196125 after the repair on the routed wires
(``trelleborg_lee-eco-1``). The synthesized netlists of 9ba6213 are the same
byte for byte as those of 6196125, since that commit changes only the
partition's assertions, the testbench and the interface document. It took
2 hours 42 minutes, and the verdict was ``SIGNOFF OPEN``: 20 checks pass and
every open item is on the pending list. The figures are in
``runs/signoff.csv``.

.. list-table:: Checks of the run at 9ba6213
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, placement, equiv, crossings, grid,
       rtl, parasitics, electrical, corners, macros, exceptions,
       constrained, clocks, sdc, lvs, routing, drc
     - pass (20 in all)
   * - drc
     - pass: ``0`` judged markers on 428 of the die's 2,136 windows of
       10 um, the check ending 2 hours 42 minutes into the run; 602,533 markers lie in 14 rules that
       stock blocks also break and are not judged
   * - slack
     - open: ``setup/func/SS: -0.01196 ns (at least 0), ig_peer[0] to
       u_ingress.port_peer[0]$_DFF_P_/D; 52 of 56505 endpoints miss, by
       0.1413 ns in all``; hold +10.4 ps
   * - bench, coverage, mutants, power, ir, goals
     - open: the workload run's rate, 967 beats per 1000 cycles; the goals
       have no ``bench_beats_per_kcycle`` from a passing run
   * - gatesim
     - open: the workload run only, on both netlists and from every start;
       the crossings run passes from every start (see below)
   * - levels
     - open: the partition's last whole run (fc6bc9e) was open, and the RTL
       has changed since

Sign-off's worst path starts at the ``ig_peer`` input, whose delay is taken
320 ps after the mean clock arrival (563 ps), runs through seven buffers
(260 ps) to the port register, and is captured at 496 ps, 67 ps before the
mean. The top's clock tree has 14 to 16 levels from its pin on the north
edge, with arrivals from 212 ps at ``u_part0``'s clock pin to 573 ps at the
spine's registers beside ``u_part2``.

Gate-level crossings run at the top
-----------------------------------

The first run below stopped the crossings run on the top's final netlist
from every start with::

  %Error: tlee_part.sv:192: Assertion failed in tlee_tb.dut.u_u_part2.load_overrun

The run shifts the top's scan chains while ``rst_n`` is low. During the
shift, the top's registers that drive the partitions' key-load and reset
ports take chain data, so a partition saw ``kl_valid`` while its own
``load_pending`` was set, with its checks armed by an earlier reset. The
testbench also judged the egress beats that the shifted output registers
showed (``egress beat during core reset``, ``tag while the peer is not
enabled``). Commit 9ba6213 stops the partition's checks while ``scan_en`` is
high until the next reset, the interface now says that outputs carry chain
data during a shift and until each reset has been low for 4 cycles after
it, and the testbench holds its monitors for that time. The crossings run on
the final netlist then passed from seeds 1 to 3 by hand, and from every
start in this run.

First run (stopped)
-------------------

The top's first whole sign-off run (``signoff run signoff/trelleborg_lee.toml
--record``, 4 threads) ran on the layout of commit 6196125's RTL after the
repair on the routed wires (``trelleborg_lee-eco-1``), with the
configuration of commit 2422d89. It was stopped after 105 minutes in its
DRC, which had checked 51 of 428 windows of the top's GDS in 73 minutes, so
about nine more hours at that rate. No row was recorded in
``runs/signoff.csv``, because the command records only at the end of a run.
The routing, levels and goals checks had not finished either. Run on
their own (``--only routing,levels,goals``, 8 threads) on the same layout,
the routing check was still working through its tiles, about two minutes a
tile, after 20 minutes, and was stopped.

.. list-table:: Checks of the run
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, design, equiv, crossings, grid, rtl,
       electrical, parasitics, corners, macros, exceptions, constrained,
       clocks, sdc, lvs
     - pass (18 in all)
   * - slack
     - open: ``setup/func/SS: -0.01196 ns (at least 0), ig_peer[0] to
       u_ingress.port_peer[0]$_DFF_P_/D; 52 of 56505 endpoints miss, by
       0.1413 ns in all``
   * - bench
     - open: the workload run's rate, 967 beats per 1000 cycles
   * - coverage, mutants, power, ir
     - open: not judged while the workload run fails
   * - gatesim
     - open: the workload runs on their rate, and the crossings run on the
       final netlist from every start (see above)
   * - drc, routing, levels, goals, record
     - not finished (stopped)

Sign-off's slack (-12.0 ps at the ``ig_peer`` input register) is a little
better than the flow's own estimate (-14.8 ps). Before this run, three
items were mended in the configuration: the bumps as the only feed points of
each supply net (``fed/VDD``, ``fed/VSS``), the AHB-Lite inputs that the
slave does not read and its constant OKAY response, and a shift-mode reset
crossing that matched nothing.
