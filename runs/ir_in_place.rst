IR drop in place: sign-off at the pins
======================================

The own report judged each partition instance at one node, where the
project's grid analysis joins the instance to the top's grid, with every
net toggling at half the clock rate. The top's sign-off run has the same
shape. Its voltage file lists each instance as one node (``u_part0``, VDD at
75.357, 739.077 um), and its solver ties that node to terminals at the
centre and both ends of each of the instance's M6 straps, while the current
reaches the straps through the top's M6 to M7 vias all along them.

The report now reads the top's sign-off run at the nodes where those vias
land on each instance's own pins, and adds the partition's own drop from
its sign-off run on the workload. The pins are the partition's LEF shapes,
placed by each instance's location and orientation in the top's database.
Each landing node's voltage follows from the terminal's voltage and the
segment currents of the current file (Reports beside sign-off, IR drop in
place). The second set of tables repeats the reading with every SRAM at
2.5 mW in the project's own analysis, on the powers of the sign-off power
tables. The inputs were the top's whole sign-off run at 3dbaac7 and the
partition's whole run under the present limits (``SIGNOFF PASS``, 78.02 mW,
0.527% on VDD and 0.498% on VSS at ``clkbuf_4_12__f_clk``). The command,
on four threads, took 2 minutes for the pin shapes and both analyses and
12 seconds for the summary::

    make -f flow/reports.mk LAYOUT_DIR=<layouts> TOP_SIGNOFF=<top run at 3dbaac7> \
      PART_SIGNOFF=<partition run> report-ir

Lines from the report::

    u_part0 VDD: 1050 of the 1200 nodes on its 75 M6 pin shapes take a via from the top's grid;
      140.24 mA enters against 140.03 mA drawn (135 vias carry current back), and the potentials
      along each shape close within 3.2 uV; the instance's one node in the voltage file reads 0.97%
    u_part0       worst    mean     own     sum  x 1.25  limit
    VDD           0.97%   0.57%   0.53%   1.50%   1.88%   3.0%
    VSS           0.80%   0.41%   0.50%   1.30%   1.62%   3.0%
    PASS

.. list-table:: Drop in place at 1.25 x, against 3% (estimates)
   :header-rows: 1

   * - Instance, net
     - Before (8b56e72): own analysis, one node, activity 0.5
     - Sign-off: top at the pins, worst and mean
     - Sign-off: partition's own
     - Sign-off: sum at 1.25 x
     - SRAMs at 2.5 mW: sum at 1.25 x
   * - ``u_part0`` VDD
     - 1.37%
     - 0.97%, 0.57%
     - 0.53%
     - 1.88%
     - 0.76%
   * - ``u_part0`` VSS
     - 1.45%
     - 0.80%, 0.41%
     - 0.50%
     - 1.62%
     - 0.70%
   * - ``u_part1`` VDD
     - 1.33%
     - 0.93%, 0.53%
     - 0.53%
     - 1.82%
     - 0.76%
   * - ``u_part1`` VSS
     - 1.45%
     - 0.78%, 0.38%
     - 0.50%
     - 1.60%
     - 0.70%
   * - ``u_part2`` VDD
     - 1.32%
     - 0.89%, 0.51%
     - 0.53%
     - 1.77%
     - 0.76%
   * - ``u_part2`` VSS
     - 1.44%
     - 0.77%, 0.37%
     - 0.50%
     - 1.58%
     - 0.70%
   * - ``u_part3`` VDD
     - 1.32%
     - 0.84%, 0.48%
     - 0.53%
     - 1.70%
     - 0.76%
   * - ``u_part3`` VSS
     - 1.69%
     - 0.80%, 0.37%
     - 0.50%
     - 1.62%
     - 0.76%

The worst instance is ``u_part0`` on VDD, 1.88% against 3%. On VDD the
worst landing node lies at the east end of a strap, where a terminal and a
via share a node, so it equals the instance's one node. On VSS the landing
nodes read up to 0.08 points below it, and the mean lies about 0.4 points
below the worst. With every SRAM at 2.5 mW the project's analysis gives
the partition 66.25 mW and the top's own logic 150.02 mW, and the top's own
drop reads 0.58% on VDD and 0.88% on VSS at 1.25 x.

The two readings at the pins differ by more than the SRAM power explains,
because the solvers model a block's pins differently. Sign-off draws an
instance's 140 mA at three terminals on each strap, so the current runs
along the 0.288 um M6 straps and crowds into the vias next to a terminal
(0.35 mA there, 0.01 mA elsewhere). That makes its reading pessimistic. The
project's analysis ties all of an instance's pins together, so the
voltage along each of ``u_part0``'s straps varies by at most 0.15 mV, and
its one node reads 0.04% to 0.08% at every instance, which is optimistic. The partition draws its current along the whole strap, between
the two. The report judges the sign-off reading.

Each check was seen to fail once on a bad input, made in ``build/bad/``:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the partition's run before it wrote ``report.json``
     - FAIL "cannot judge the sign-off drop: ... report.json is missing or
       empty", with the estimate's tables still given
   * - the top's ``VDD.current.csv`` without the M6 nodes of ``u_part2``'s rows
     - FAIL "cannot judge the sign-off drop: ... has no node over the VDD
       pins of u_part2"
   * - the top's ``VSS.current.csv`` with the M6 to M7 via currents of
       ``u_part1`` raised by 10%
     - FAIL "the strap potentials close only within 11748 uV" and "99.70 mA
       over the pins, against 140.03 mA that its power draws"
   * - the partition's ``VSS.voltage.csv`` with one filler at 12.5 mV
     - FAIL "u_part0 VSS (sign-off): 3.23% at 1.25 x power", and the other
       three instances at 3.19% to 3.23%

Not checked: the top's run was made under the earlier locked limits, with
each SRAM at its Liberty power plus 2.5 mW and each instance drawing the
98.02 mW of the partition's earlier run. The partition now draws 78.02 mW,
so the top's drop at the pins is read at a larger current than the next
top run will give. The strap resistance is the database's 0.3796 ohm a
square, where sign-off's own is 0.38. The drop between a landing node and
the top's M7 above it, and current density, are not reported.
