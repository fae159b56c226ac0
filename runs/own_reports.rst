Own reports: first figures
==========================

The project's six reports (Reports beside sign-off) were run on the
partition's final database (``tlee_part-route-2``) and on the top as far as
it goes. The top is not routed. Flat timing read the netlist written from
its clock-tree database (``trelleborg_lee-cts-6``) with parasitics estimated
from the placement, and IR drop and the SLVT share read its global-route
database (``trelleborg_lee-groute-2``). Latency and rate come from the
bench's four runs on the RTL of this branch. The command was::

    make -f flow/reports.mk LAYOUT_DIR=<layouts> TOP_STAGE=groute FLAT_TOP_STAGE=cts reports

It took 1 minute 40 seconds on four threads once the bench was built (4
minutes), and failed on flat timing and on the rate.

.. list-table:: Figures
   :header-rows: 1

   * - Report
     - Figure
     - Limit
     - Result
   * - Flat timing, setup at SS (func)
     - -239.2 ps, TNS -47,971 ps
     - 0
     - missed
   * - Flat timing, setup at FF (func)
     - -11.2 ps
     - 0
     - missed
   * - Flat timing, hold at SS and FF
     - +10.5 ps, +0.9 ps
     - 0
     - met
   * - Flat timing, shift mode
     - setup +375.5 ps, hold +0.9 ps
     - 0
     - met
   * - Clock at the registers, SS, over all levels
     - 499.9 to 527.0 ps, skew 27.1 ps
     -
     -
   * - IR drop at 1.25 x, worst instance in place (``u_part0``, VSS)
     - 1.67% (0.62% top at its pins, 0.72% its own, times 1.25)
     - 3%
     - met (estimate)
   * - IR drop at 1.25 x, the top's own (VSS)
     - 1.69%
     - 3%
     - met (estimate)
   * - Starting utilization of the partition
     - 61.96%
     - 62%
     - met
   * - Channels between partitions
     - 4.32 um each
     - 10 um
     - met
   * - SLVT share, partition (final) and top (global route)
     - 13.0%, 24.5%
     - 28%
     - met
   * - Slot to ciphertext at ``u_part0``
     - 30 cycles for all 18,551 slots
     - 32
     - met
   * - Sustained rate at 7 units
     - 952 beats per 1000 cycles
     - 1000
     - missed

Flat timing
-----------

The flat design has 306,531 cells. Every session took about 20 seconds.
The worst paths across an instance boundary in the functional mode are the
scan chains between ``u_part0`` and the south edge, which get a token 50 ps
at the ports while they run some 900 um, and the core reset into the
partitions::

    -239.15  u_part0/load_data[82]$_DFF_P_ -> scan_out[3]
    -172.81  scan_in[3] -> u_part0/u_lane.word_q[122]$_DFF_P_
    -129.07  u_core_reset_sync.data_out$_DFF_P_ -> u_part0/u_lane.held_valid$_SDFF_PP0_

The spine buses pass in both directions, at SS by at least 77.7 ps for
setup (the key-load bus into ``u_part3``) and 78.0 ps for hold. The worst hold across a boundary is
+15.6 ps at FF, from ``u_part1``'s ciphertext register to the spine's first
up register, where the partition alone holds +9.6 ps inside. The setup miss
at FF is the top's ``eg_credit`` input (-11.2 ps), which holds its 355 ps
budget at every corner. All of these are the top's own paths, which it has
not yet closed. Of the 4,667 unannotated drivers, 3,856 are open carry
outputs of full adders, 499 tie cells and 303 unused SRAM outputs, and the
rest are unread AHB ports and one gate.

.. list-table:: Top alone (flow's report) and flat, on the clock-tree database
   :header-rows: 1

   * - Figure
     - Top alone, partition views
     - Flat
   * - Setup WNS (func, SS)
     - -235.6 ps
     - -239.2 ps
   * - Hold WNS (FF)
     - +0.9 ps
     - +0.9 ps
   * - Clock skew of ``clk`` at the registers (SS)
     - not measured for the registers alone
     - 27.1 ps over all levels, 16.2 ps at the top, 19.8 ps in each instance

IR drop
-------

At the typical corner with every net at half the clock rate, the partition
draws 86.4 mW and the top's own cells and SRAMs 263.1 mW, 608.7 mW for the
block. Both the activity and the SRAMs' 2.5 mW are estimates. The top's
worst drop on VDD lies at ``u_ctrblk.u_ctr_mem`` in the north-east corner,
as at placement, and on VSS at the north edge above the east strip. The placement estimate of the Top: bump mesh record (2.75% on
VDD at 1.0 x) was taken at SS with about 4 mW per SRAM, and this one at TT
with 2.5 mW reads 1.31% at 1.0 x.

Bad inputs
----------

Each report was made to fail once on an input spoilt in a copy of the
layouts folder (``build/bad/``), or on a changed copy of its input:

.. list-table::
   :header-rows: 1

   * - Report
     - Input
     - Result
   * - flat timing
     - an empty ``final.spef`` of the partition
     - exit 1, "partition parasitics ... is missing or unreadable"
   * - IR drop
     - the same, then an empty ``bumps_VSS.src``, then a partition figures file without its power
     - exit 1, "VSS bumps ... is missing or unreadable", and "... gives no partition power"
   * - utilization and channels
     - the top's ``placed.def`` cut at 2 MB
     - the floorplan check stops on the DEF, FAIL "the top's check gives no channels"
   * - SLVT share
     - the partition's netlist with every cell on SLVT, and a missing top netlist
     - FAIL "SLVT 100.0% of cells" and "netlist unreadable"
   * - latency
     - a run's log without the monitor's lines, and a log with one slot at 33 cycles
     - FAIL "the monitor printed no figures", and "maximum 33 cycles against 32"
   * - rate
     - the workload log without its FIGURE lines
     - FAIL "the log holds no FIGURE beats_per_kcycle or slot_interval"

The rate also fails on the real log (952), and flat timing on the real
layouts.

Not run
-------

Flat timing and IR drop on the routed top, which does not exist yet. IR drop
with the workload's activity, which waits for a final netlist that passes
the workload run. The latency on the netlists: it was measured on the RTL
only. Current density in the grid, and the drop at each of a partition's
pins in place, since the analysis joins an instance to the top's grid at
one node.

On the layout after the third repair round
------------------------------------------

The reports were run again at commit 1a50f66 on the partition's final
database and the top's after the third round of repair on its routed wires
(``trelleborg_lee-eco3-1``), four threads::

    make -f flow/reports.mk report-flat-timing report-ir report-slvt report-floorplan

Flat timing first read -38.0 ps at SS on the ``eg_data`` outputs. Its
worst path was timed against ``u_part2``'s ``state_q[86]``, the register
nearest the mean clock arrival over all 54,021 registers of ``clk``, which
lies 0.4 ps from that mean but 5 ps after the mean of the top's own 26,489.
The top's sign-off reads the ports' budgets against its own registers only,
since a partition is a block there. The flat session now reads the
constraints with each port reference taken from the top's own registers
(``u_egress.s_queue[28][48]`` for ``clk`` at SS), and the miss fell to
-8.9 ps.

.. list-table:: Figures at 1a50f66
   :header-rows: 1

   * - Report
     - Figure
     - Limit
     - Result
   * - Flat timing, setup at SS (func)
     - -8.9 ps at 4 endpoints, TNS -19.6 ps
     - 0
     - missed
   * - Flat timing, setup at FF (func), shift mode
     - +84.0 ps; +89.6 ps and +358.6 ps
     - 0
     - met
   * - Flat timing, hold at SS and FF
     - +19.9 ps, +9.3 ps
     - 0
     - met
   * - IR drop at 1.25 x, worst instance in place (``u_part3``, VSS)
     - 1.69% (0.70% top at its pins, 0.65% its own, times 1.25)
     - 3%
     - met (estimate)
   * - IR drop at 1.25 x, the top's own (VDD)
     - 1.68%
     - 3%
     - met (estimate)
   * - Starting utilization, channels
     - 61.91%; 6.21 um each
     - 62%; 10 um
     - met
   * - SLVT share, partition and top (final)
     - 8.8%, 14.7%
     - 28%
     - met

The four setup misses are the core reset into ``u_part0`` and ``u_part3``
from the top's synchronizers (-8.9 and -7.4 ps to ``out_valid``, 7 buffers
at the top and 4 gates inside, which the top's sign-off times against the
partition's view and passes) and ``eg_data[150]`` and ``eg_data[136]``
(-1.9 and -1.4 ps, which sign-off reads at +16 ps against its own
extraction). The IR report keeps vector-less activity at half the clock
rate and 2.5 mW for each SRAM, as the requirements assume, with M8 and M9
at 0.34 and 0.36 ohm a square from the extraction rules; sign-off's own
run counts each SRAM at Liberty's power plus 2.5 mW.

The new port reference was seen to fail once on a bad input: a copy of the
functional constraints with the ``hclk`` reference written out as a plain
``-clock hclk`` stopped the flat session with::

  error: sdc/trelleborg_lee_func.sdc has 1 port references where 2 were expected

After the threshold swap
------------------------

A fourth round on the routed top (``flow/top/eco4.tcl``, commit f6003ba)
gives the super-low threshold to the start registers of the six paths above:
the four partitions' reset synchronizers and the ``eg_data[150]`` and
``eg_data[136]`` registers. Every other cell of those paths already had it.
A swap between threshold flavours keeps each cell's outline and pins, and
the round's routing check found no violation. The reports ran again on the
new final database, four threads::

    make -k -f flow/reports.mk reports

.. list-table:: Flat timing at SS in the functional mode
   :header-rows: 1

   * - Paths
     - 912658f
     - f6003ba
   * - into ``u_part0`` to ``u_part3``, worst
     - -8.9 ps (``u_part0``)
     - +36.2 ps (``u_part0``)
   * - the design as a whole
     - -8.9 ps, TNS -19.6 ps
     - -36.0 ps, TNS -676.4 ps
   * - port reference for ``clk``
     - ``u_egress.s_queue[28][48]``
     - ``u_ingress.last_time[10][2]``

The reset paths into the partitions now pass by 36 ps or more. The miss
moved to the ``eg_data`` outputs, from a change of the port reference and
not of the paths. The register nearest the mean clock arrival of the top's
own registers is another one after the swap, since the new flops' clock
pins shift the arrivals by hundredths of a picosecond and many registers
lie that close to the mean. The old reference shares 50.3 ps of clock path
with the egress output registers, and the new one 18.4 ps. The worst path,
``u_egress.eg_data[171]`` to its pin, then reads -36.0 ps. Sign-off's own
run on the same layout (``--only slack``) takes ``u_ingress.flags[9][1]``
as reference and reads +18.6 ps on that path, with setup +0.975 ps and hold
+10.9 ps over the design as before the swap.

The cause lies in the layout. The egress output registers stand 36 ps after
the mean clock arrival, and as far as 300 um south of their pins on the
north edge, so each path to a pin takes about 310 ps. How much of that the
budget of 355 ps leaves depends on the clock path that the port reference
shares with them. Holding the egress output registers near their pins is
the fix, and needs room in the north band that its register files now take.

Hold (+19.9 ps at SS, +9.3 ps at FF) and the shift mode are unchanged. IR
drop (top VDD 1.68% at 1.25 x, worst instance ``u_part3`` VSS 1.69%),
utilization (61.91%), channels (6.21 um), SLVT share (8.8% and 14.7%),
latency (30 cycles) and rate (1000) read as before. The scan shift through
the top's five chains, the four-state run and equivalence of the last
netlist to the RTL pass on the new netlists.

After the credit return's second register
-----------------------------------------

The top was laid out again from its new netlist, with repair at placement
and the repair rounds of commit 140ba49
(``runs/trelleborg_lee_credit_stage.rst``). The reports ran on the new
final database, four threads::

    make reports

.. list-table:: Flat timing at SS in the functional mode
   :header-rows: 1

   * - Paths
     - f6003ba
     - 140ba49
   * - into or out of ``u_part0`` to ``u_part3``, worst
     - +36.2 ps
     - +23.7 ps (``part_scan_link[1][1]`` into ``u_part1``)
   * - the design as a whole
     - -36.0 ps, TNS -676.4 ps
     - -33.4 ps, TNS -85.2 ps
   * - port reference for ``clk``
     - ``u_ingress.last_time[10][2]``
     - ``u_ctrblk.x_block[61]``

The misses are the ``eg_data`` outputs alone again, ``eg_data[132]`` at
-33.4 ps and ``eg_data[199]`` at -18.8 ps, against a reference that shares
little clock path with their registers. Sign-off's own timing of the same
layout (``signoff run --only slack``) reads +5.1 ps over the design at SS,
with the ``eg_data`` outputs positive. Hold (+19.9 ps at SS, +9.3 ps at FF)
and the shift mode pass.

IR drop in place with the vector-less activity reads 1.69% on the top's
VDD at 1.25 x and 1.69% on ``u_part3``'s VSS, the worst instance, against
3%. Utilization (61.91%) and channels (6.21 um) are unchanged. The SLVT
share is 8.8% in the partition and 13.7% at the top (14.7% before). Every
one of the 20,688 slots of the bench's six runs leaves 30 cycles after it
enters, and the workload run gives 1000 beats per 1000 cycles on 49
credits.

On the layout of a5eab17
------------------------

The reports ran again on the top's layout built from the flow of edba81b,
with the egress output registers at the north edge and the register files'
own straps, and on the sign-off runs of both levels (top a5eab17,
partition d1768d3): ``make -f flow/reports.mk report-flat-timing
report-port-timing report-ir report-floorplan report-slvt report-latency
report-throughput`` (4 threads). Every one passed.

.. list-table::
   :header-rows: 1

   * - Report
     - Layout of 3dbaac7
     - Layout of edba81b (a5eab17)
   * - flat timing, func setup at SS, hold at FF
     - -33.4 ps on ``eg_data[132]``, +9.3 ps
     - +5.7 ps, +7.5 ps
   * - flat timing, shift setup at SS and FF
     - +169.1 ps, +393.3 ps
     - +129.4 ps, +376.7 ps
   * - flat skew over all ``clk`` registers at SS
     - 31.2 ps
     - 65.0 ps, arrivals 533.8 to 598.9 ps
   * - port paths, worst of flow, flat and sign-off
     - no report
     - +0.2 ps (flow, ``ig_data`` setup), every group positive
   * - IR in place, worst instance at 1.25 x (sign-off's drop)
     - 1.88% (``u_part0`` VDD)
     - 1.54% (``u_part0`` VSS)
   * - IR in place with every SRAM at 2.5 mW
     - 0.76%
     - 0.78%
   * - SLVT share, partition and top
     - 8.8%, 13.7%
     - 8.8%, 23.2%
   * - latency
     - 30 cycles over 20,688 slots
     - 30 cycles over 20,801 slots
   * - rate
     - 1000 beats per 1000 cycles
     - 1000 beats per 1000 cycles

The flat skew doubled. The top's own registers span 552.4 to 598.9 ps at
SS; which registers take the latest arrivals was not examined. The top's
sign-off clock checks pass. The scan shift simulation (5 of 5 chains
at the top, 4 of 4 in the partition), the four-state run and the ring bound
also passed on this layout.

On the close watch's layout
---------------------------

The project's own checks ran on the layout of the close watch's RTL
(3d45cef) with the flow of a26c931: ``make reports`` (IR drop in place read
with the power and drop of the top's first whole run, the same layout),
``make scan-shift``, ``make four-state``, ``make ring-bound``, ``make
check-routed`` and ``make equiv-last``. Every one passed.

.. list-table::
   :header-rows: 1

   * - Report
     - Figure
   * - flat timing, functional mode
     - setup +3.9 ps at SS, hold +9.3 ps at FF; shift mode setup +28.0 ps
   * - flat clock arrival, SS
     - 496.8 to 551.5 ps over 54,511 registers (54.7 ps), 36.0 ps over the
       top's own
   * - port groups, worst spread of the three timers
     - 13.7 ps on the inputs (``in_ig_control``: flow 20.4, flat 11.9,
       sign-off 6.7 ps), 58.7 ps on the outputs
   * - IR in place at 1.25 x
     - 1.54% (``u_part0`` VSS); 0.78% with every SRAM at 2.5 mW
   * - SLVT share, partition and top
     - 8.8%, 15.0%
   * - latency
     - 30 cycles over 36,667 slots
   * - rate
     - 1000 beats per 1000 cycles
   * - scan shift
     - 4 of 4 chains in the partition, 5 of 5 at the top
   * - four-state run, ring bound
     - 305 core cycles with no unknown control output; 30 cycles in every
       run
