Top: the credit return's second register and repair at placement
==================================================================

The top's placement missed the trial target (about -35 ps at SS) on every
layout before this change. After the clock tree, the layout of commit
a8759a0 read -157.0 ps, and the endpoints behind the misses were sorted by
the units at their two ends (``cts.odb``, functional mode, the flow's
estimate):

.. list-table:: After the clock tree, before this change
   :header-rows: 1

   * - From
     - To
     - Worst
     - Endpoints
     - TNS
   * - ``u_egress.credit_port``
     - ``u_packer``
     - -157.0 ps
     - 122
     - -12,507 ps
   * - ``u_egress``
     - ``u_egress``
     - -91.8 ps
     - 99
     - -2,942 ps
   * - ``u_final``
     - ``u_final``
     - -91.2 ps
     - 104
     - -2,629 ps
   * - ``u_ingress``
     - ``u_ingress``
     - -87.0 ps
     - 37
     - -853 ps
   * - ``u_egress``
     - ``eg_data``
     - -58.8 ps
     - 86
     - -1,751 ps

The credit register stands at its pin on the north edge, where it was held
because it missed by 303 ps when it was free, and the packer's issue choice
stands about 500 um south. The path is 94 ps of clock to output, 280 ps of
buffers along the wire and 395 ps of logic in the packer, so no repair can
close it. The other kinds are logic inside one unit, which the repairs
left short because they stop once the worst endpoint gains no more.

Placement had no timing repair. Its own figure, -362.7 ps, came from the
core reset's fanout to 24,000 registers and from deep logic in the packer
and the ingress, which repair buffers after the clock tree. One repair on
ideal clocks, run on the same placed database, gave -71.3 ps (the credit
return, 116 endpoints) and then -57.0 ps inside the ingress.

Change
------

- The credit takes a second register, ``credit_near``, which the placer
  puts by the packer. A credit seen on ``eg_credit`` in cycle t is taken at
  the earliest in t + 2, so the credit loop is 49 cycles and the port
  controller must advertise 49 credits (Interface, section Latency and
  credits). The testbench's link model grants 49 and its credit model
  follows the new rule; the workload run gives 1000 beats per 1000 cycles
  on 49 credits and 979 on 48.
- The top's placement stage repairs setup once on ideal clocks, with
  ``scan_en`` held low, after legalization. Its figures before the repair
  are kept beside those after it.
- The repair rounds on the routed wires take out hold buffers on failing
  input port paths that have at least 20 ps of hold slack, and leave the
  egress outputs out of their setup repair (next section).

The top's synthesized netlist has 107,093 cells (106,583 before), and its
equivalence with the RTL passes. The partition's netlist is unchanged.

Results
-------

.. list-table:: Functional setup at SS, the flow's own figures (WNS and TNS)
   :header-rows: 1

   * - Stage
     - Before (a8759a0 to f6003ba)
     - After
   * - placed, before repair
     - -362.7 ps, -95,444 ps
     - -189.1 ps, -61,481 ps
   * - placed, after repair and legalization
     - not run
     - no miss (worst path +18.3 ps), 0 ps
   * - clock tree
     - -157.0 ps, -25,982 ps
     - -41.3 ps, -1,315 ps
   * - global route
     - -78.5 ps, -3,875 ps
     - -45.6 ps, -3,889 ps
   * - detailed route
     - -68.5 ps, -4,305 ps
     - -68.5 ps, -6,155 ps
   * - first repair round
     - -17.9 ps, -132 ps
     - -35.4 ps, -149 ps (-0.1 ps inside the units)
   * - second and third rounds
     - -7.8 ps, then -1.9 ps
     - -35.0 ps, then -34.9 ps, -96 ps (all on ``eg_data`` outputs)
   * - final layout
     - -1.9 ps
     - -34.9 ps, -96 ps (all on ``eg_data`` outputs)

The placement before repair now misses on the spine's valid line into the
egress data registers (-189.1 ps) and on the ingress's write data (-159.3
ps); the repair at placement closes both. After the clock tree the worst
paths are the ``eg_data`` outputs (-41.3 ps) and the ingress's event choice
(-34.5 ps). The SLVT share of the top's cells is 13.4% (14.7% before), and
the top has 144,859 cells after the rounds.

The flow's figures time the ports against the register that the budgets'
own pick finds nearest the mean clock arrival, which here is an SRAM's
clock pin. Against it the ``eg_data`` outputs read 20 to 40 ps worse than
in sign-off, which picks among registers. Sign-off's timing is the judge of
the final layout (section Sign-off).

Repair rounds on the routed wires
---------------------------------

The first rounds on the new layout stalled at -21.7 ps. Their worst path
was ``eg_data[132]``, whose register stands 235 ps of buffers from its pin,
all of the super-low threshold, and which sign-off read at +22 ps. The
repair works from the worst endpoint and stopped there (``RSZ-9933``), so
the misses inside units stayed. Sign-off (``signoff run --only slack``)
read -15.1 ps at 117 endpoints: input ports ``ig_data`` to
``u_ingress.port_data`` carried five to seven hold buffers from the earlier
stages, 190 ps at SS, with 42 to 50 ps of hold slack left at FF, and the
rest were logic inside ``u_final``, ``u_egress``, ``u_ingress`` and
``u_packer`` at -5 to -9 ps.

Taking out those hold buffers cleared the input ports at sign-off (-8.5 ps
at 64 endpoints, all inside units). Picking the ports' reference again
among the top's own registers did not cure the outputs: each pick left
them 20 to 35 ps short in the flow, and a new pick in each round moved
them by up to 20 ps. One attempt that kept the first pick for all rounds
ran its second and third rounds on ideal clocks by a fault in the script,
and its clean figures were false; it was replaced. The rounds now leave
the egress outputs out of their setup repair alone. The first round then
went from -68.5 ps to -0.1 ps at 8 endpoints, with 921 cells resized, and
after the third round every path but the ``eg_data`` outputs meets setup
in the flow's extraction. The second and third rounds aim 12 ps past zero
and take hold buffers off input port paths within that margin, since
sign-off read four input ports up to 5.9 ps short after rounds at 5 ps;
the worst path other than an output then reads +6.5 ps in the flow.

Sign-off
--------

Sign-off's timing (``signoff run --only slack``) on the layout after the
rounds read, at SS in the functional mode:

.. list-table:: Sign-off, functional setup at SS
   :header-rows: 1

   * - Layout
     - WNS
     - Endpoints missing
   * - first rounds, before the changes above
     - -15.1 ps
     - 117
   * - hold buffers taken off failing input ports, reference picked in
       each round
     - -8.5 ps
     - 64, all inside units
   * - egress outputs left out of the repair, rounds at 5 ps
     - -5.9 ps
     - 4, all input ports
   * - rounds at 12 ps, hold buffers taken off within the margin (kept)
     - +5.1 ps
     - none

Hold on the kept layout reads +25.9 ps at SS and +9.5 ps at FF, and the
shift mode passes. The whole sign-off run at 3dbaac7 on that layout is in
``runs/signoff_trelleborg_lee.rst``: 27 checks pass, setup +5.1 ps and hold
+9.5 ps among them, DRC, routing and LVS too; IR drop is open on its
``limit:`` row as before, and the mutants miss 85% by one survivor that
sign-off's proof no longer settles.

Not checked
-----------

The placement repair's effect on the drop estimate at placement was not
compared with the earlier layout. The flow's own figures for the
``eg_data`` outputs stay negative, and the rounds no longer repair them;
only sign-off's timing judges them. The workload run's seeds 2 to 10 were
run on the new RTL (``README.rst``), but no other bench run at other
seeds.
