Reports beside sign-off
=======================

Sign-off judges each level of trelleborg-lee alone, with the partition at
the top as a hardened block with its timing views. A few targets need both
levels at once or a bench run, and the project measures them with its own
scripts. Each runs under make, prints its figures into a short text report
in ``build/reports/`` and fails when its target is missed or when an input
is missing or cannot be read. The rules are in ``flow/reports.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Make target
     - Report
   * - Setup and hold across the hierarchy, SS and FF, both modes
     - slack >= 0
     - ``report-flat-timing``
     - ``flat_timing.txt``
   * - Port paths as the flow, flat timing and sign-off read them, SS and FF
     - slack >= 0 in all three
     - ``report-port-timing``
     - ``port_timing.txt``
   * - Static IR drop of each partition instance in place, and of the top
       with every SRAM at 2.5 mW
     - 3% at 1.25 x peak power
     - ``report-ir``
     - ``ir_drop.txt``
   * - Starting utilization of the partition, channels between partitions
     - 62%, at most 10 um
     - ``report-floorplan``
     - ``floorplan.txt``
   * - SLVT share of the cells, per level
     - at most 28%
     - ``report-slvt``
     - ``slvt.txt``
   * - Slot in to ciphertext out at ``u_part0``
     - at most 32 cycles
     - ``report-latency``
     - ``latency.txt``
   * - Sustained rate at 7 round units
     - 1000 beats per 1000 cycles
     - ``report-throughput``
     - ``throughput.txt``

The target ``reports`` runs all seven and lists those that failed. Make reads
the rules with ``-f flow/reports.mk`` or from a makefile that includes them. The layouts are
read from ``LAYOUT_DIR`` (default ``build/pnr``). ``TOP_STAGE`` names the
stage of the top that the reports read, ``final`` once the top is routed
and its latest database before that, and ``FLAT_TOP_STAGE`` may give flat
timing another stage. The partition is always read from its final stage.
Every session takes at most four threads, and the two heavy targets run
their sessions one at a time.

Flat timing
-----------

The top's netlist is linked with the partition's final netlist, with the
hierarchy kept, and the partition's parasitics are read once for each of
``u_part0`` to ``u_part3`` under that instance's path. A routed top brings
its own final netlist and parasitics. Before that, the netlist is written
from the top's database and its parasitics are estimated from the
placement with the flow's settings, and the report says so. Each mode's
constraints are read in a session for each corner, with ``scan_en`` held
as the mode holds it, and the clocks propagated. The constraints carry the
5% derate. The partition's round-key macros take the 10% of the other
typical-only SRAM views, because the top's constraints do not name them.

The report gives WNS and TNS of setup and hold, and for each instance the
worst setup and hold slack of the paths that enter it and of those that
leave it, through its pins. The clock arrival at each rising-edge register
is taken midway between its early and late arrival, so that the derate
cancels, and reported per level and over the top and the four instances
together, with its spread as the skew. Clock gates and macros are not
counted as registers. Note that the port budgets of the top then count
from the mean arrival over every register, the partitions' included, while
sign-off counts from the top's own registers.

Port paths
----------

The block's ports are taken in groups (the ingress data, the other
ingress inputs, ``eg_credit``, the AHB-Lite inputs, ``ig_ready``, the
egress data, the other egress outputs and the AHB-Lite outputs), and the
worst setup slack at SS and hold slack at FF of the paths that start or
end at each group are read three ways: by the flow on the routed top
(``flow/reports/port_slack.tcl``, with the flow's corners and extraction),
by the flat timing sessions above, and from the ``sta.tsv`` of the top's
last sign-off run (``PORT_SIGNOFF``, default ``build/signoff/trelleborg_lee``)
in the functional mode. The report gives the three figures and their
spread. It fails when any figure is negative and when a group has no
figure in one of the three.

IR drop in place
----------------

The drop of an instance in place is the top's drop at the instance's supply
pins plus the partition's own worst drop. Static drop is linear in current,
so both are read at the workload's power, and their sum times 1.25 is held
to 3% of the supply (21 mV at 0.70 V) on VDD and on VSS for each of
``u_part0`` to ``u_part3``.

Both drops are taken from sign-off. The top's run (``TOP_SIGNOFF``, default
``build/signoff/trelleborg_lee``) gives the voltage of every supply pin and
the current in every segment of the grid, in ``ir/VDD.voltage.csv``,
``ir/VDD.current.csv`` and the same files for VSS. The partition's run
(``PART_SIGNOFF``, default ``build/signoff/tlee_part``) gives its own drop,
fed on its M6 straps, and the report takes the worst pin of each net. Each
run takes its power from its power check, on the workload run at the
typical corner with the activity of every pin, and each SRAM at its Liberty
power. At the top every instance draws the power of the partition's own
run. The report prints the power checks' lines, and its figures are
estimates, because the SRAMs have typical-only abstract models.

The top's analysis gives an instance one node in the voltage file. The
solver ties that node to a terminal at the centre of each of the
instance's pin shapes, so the terminals take its voltage, while the
current reaches the pins through the top's vias all along each strap. The
report reads the nodes where the vias land instead. The supply pin shapes
of each instance, the partition's M6 straps, are placed by the instance's
location and orientation in the top's database (``flow/reports/ir_pins.tcl``),
and every node of the current file on them is collected. Along a strap the
direction of each segment's current follows from Kirchhoff's current law
at its nodes, and each node's voltage follows from the terminal's voltage
and the drops of the segments between (M6 at the database's 0.380 ohm a
square). Where both directions fit, the report keeps the one in which the
voltage returns to the instance's voltage at the next terminal, and of two
mirror images the one in which the larger share of the via current flows
towards the instance. The worst and the mean drop over the landing nodes
are reported for each instance and net. Two checks hold the reading to the run's own
solution: the voltage along each strap must return to the instance's
voltage at the next terminal within 50 uV, and the current entering an
instance's pins must match its power within 2%.

.. list-table:: Columns of the report
   :header-rows: 1

   * - Column
     - Meaning
   * - worst, mean
     - the top's drop at the nodes where its vias land on the instance's pins
   * - own
     - the partition's worst drop in its own run
   * - sum
     - worst plus own, at the workload's power
   * - x 1.25
     - the sum at 1.25 times the power, against the limit

A second set of tables gives the same figures with every SRAM at 2.5 mW,
the specification's estimate. The project's own grid analysis
(``flow/reports/ir_drop.tcl``) repeats both levels with the power of every
instance from the sign-off power checks' tables (``power/instances.tsv``),
with each SRAM set to 2.5 mW and each partition instance at the
partition's total from this analysis. The partition is fed on its M6
straps and the top at the bump pads that the grid stage writes (16 um
squares on the 50 um array). The platform gives M8 and M9 no resistance,
so they take the extraction rules' 8.4 and 8.9 mohm per um. This analysis
writes no voltages over the pins, so its tables read the instance's one
node in the voltage file. They also give the top's own worst drop, held to
the same 3%.

The report fails when a figure exceeds 3%, and when it cannot judge: an
input is missing or unreadable, an instance has no node of the top's grid
over its pins, or a strap does not close or balance as above.

Utilization and channels
------------------------

The floorplan check already measures both on the partition's floorplan and
the placed top, as the Floorplan document defines them, and the report
reads its output. The four instances share one hardened partition, so one
starting utilization stands for each.

SLVT share
----------

Cells are counted by threshold in each level's final netlist, or in the
netlist written from the top's latest database until the top is routed.
Taps, fill and decap cells, macros and partition instances are left out.

Latency and rate
----------------

A monitor (``tb/monitor/tlee_part_latency.sv``) is bound into the top by a
file of its own and watches the ports of ``u_part0``. Every ``slot_valid``
is queued with its cycle, and every ``out_valid`` takes the oldest entry,
whose ``out_peer`` and ``out_kind`` must match, because the ring keeps the
order of its slots. A reset empties the queue and counts the slots that
were inside as lost. The bench is built in Verilator as sign-off builds it,
with the monitor added, and every run of the bench is made with the
plusargs of the design description and the clock period last. The report
gives the distribution over all runs and fails above 32 cycles or on a
ciphertext that matches no slot. It does not judge the bench's own
verdict.

The rate is read from the workload run's ``FIGURE beats_per_kcycle`` and
``FIGURE slot_interval``. At 7 round units the slot interval is 2 cycles
and the target is 1000 beats per 1000 cycles.

Hand-off read-back
------------------

``report-handoff`` reads the top's hand-off as a chip team would, and is
not one of the six reports. It needs ``make handoff`` first and fails when
a view is missing or cannot be read.

The abstract and each timing view are read around a wrapper whose ports
are those of the hand-off netlist, each tied to the pin of the same name,
one corner a session, in the router and in OpenROAD. The pins of the LEF
and of the views must agree. The wrapper's ports take the functional
budgets of the Constraints document, counted from the clock edge at the
block's registers, because the clocks stay ideal and the views' clock
insertion is not added. The worst setup and hold slack of each port group
is given at each corner.

The hand-off netlists of both levels are then linked flat, with each
level's parasitics of the corner and the top's functional constraints from
the hand-off, at the slow and the fast corner. The GDS is read by KLayout
for its top cell, outline, layers and the four partition instances.
