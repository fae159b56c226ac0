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
   * - Static IR drop of each partition instance in place, and of the top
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

The target ``reports`` runs all six and lists those that failed. Make reads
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

IR drop in place
----------------

Static drop is linear in current, so the drop is computed at the power of
the workload and multiplied by 1.25. The partition is analysed alone on its
final database, fed on its M6 straps, and the top on its own database, fed
at the bump pads that the grid stage writes (16 um squares on the 50 um
array). At the top each partition instance draws the power of the
partition's own analysis, and every SRAM draws 2.5 mW in place of its
Liberty power, an estimate. The drop of an instance in place is the top's
drop at the node where the instance joins the top's grid, as the voltage
file gives it, plus the partition's own worst drop. It is held to 3% of the
supply on VDD and on VSS, and so is the top's own worst drop. The platform
gives M8 and M9 no resistance, so they take the extraction rules' 8.4 and
8.9 mohm.

Power is taken at the typical corner (0.70 V), as sign-off takes it. The
workload's activity is not available until a final netlist passes the
workload run, so every net toggles at half the clock rate, which is the
rate of the round units at peak and more than the rest of the block sees.
The report marks that activity and the SRAM power as estimates.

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
