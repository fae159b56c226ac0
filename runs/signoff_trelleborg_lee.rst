Sign-off run of the top
=======================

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
       final netlist from every start (see below)
   * - drc, routing, levels, goals, record
     - not finished (stopped)

Sign-off's slack (-12.0 ps at the ``ig_peer`` input register) is a little
better than the flow's own estimate (-14.8 ps). Before this run, three
items were mended in the configuration: the bumps as the only feed points of
each supply net (``fed/VDD``, ``fed/VSS``), the AHB-Lite inputs that the
slave does not read and its constant OKAY response, and a shift-mode reset
crossing that matched nothing.

Gate-level crossings run at the top
-----------------------------------

With the top's final netlist and the partitions as RTL, the crossings run
stops from every start with::

  %Error: tlee_part.sv:192: Assertion failed in tlee_tb.dut.u_u_part2.load_overrun

The run shifts the top's scan chains while ``rst_n`` is low. During the
shift, the top's registers that drive the partitions' key-load and reset
ports take chain data, so a partition sees ``kl_valid`` while its own
``load_pending`` is set, with its checks armed by an earlier reset. The
partitions' assertions need to stop while ``scan_en`` is high and wait for
the next reset, as they already wait for the first one. This is not yet
changed, and the run stands as a listed miss.

Not run
-------

The top's DRC and routing checks were not completed, so the top has no DRC
or routing result from the sign-off command; the router itself reported no
violation. The record row of the top is missing for the same reason.
