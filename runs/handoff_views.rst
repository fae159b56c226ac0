Hand-off views of both levels, read back
========================================

``make handoff`` now writes the top's views beside the partition's, and
``make -f flow/reports.mk report-handoff`` reads the top's views back as a
chip team would. Both ran on the routed databases of commit 3dbaac7, the
top's layout ``trelleborg_lee-eco4-2`` with its four instances of the
partition's routed layout. The databases were copied into a build folder of
their own with the stage keys of that commit. Since ``make -n`` counts
every key as rewritten, each key was recomputed by its own rule and
compared with the copy, and all 32 were equal, so no layout stage ran.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - top: GDS, abstract, netlist
     - only as the flow's ``final.*`` files
     - ``handoff/trelleborg_lee.gds``, ``.lef``, ``.v``
   * - top: timing views
     - none
     - SS, TT and FF, one corner a session, from the functional
       constraints without driving cells and derates
   * - top and partition: parasitics
     - the partition's one ``tlee_part.spef``
     - one file a corner for each level, the same extraction, since the
       kit has one set of extraction rules
   * - top and partition: constraints
     - the partition's ``tlee_part.sdc``, written by the flow with
       ``scan_en`` free, so neither mode
     - ``_func.sdc`` and ``_shift.sdc`` for each level, with the mode's
       case analysis
   * - north pins against the port controller's view
     - placed layout only
     - the routed final DEF too (``make check-routed``)

.. list-table:: Build times on four threads, beside other runs
   :header-rows: 1

   * - Step
     - Time
   * - stage keys, hashed by every make call
     - about 30 s
   * - copies of GDS, abstract, netlist and parasitics
     - under 1 s each
   * - top's timing view, each corner
     - 23 s
   * - top's constraints, each mode
     - 17 to 54 s
   * - partition's constraints, each mode
     - 6 to 12 s
   * - ``make check-routed``, both levels
     - 48 s with the keys
   * - ``make handoff`` on built layouts, first run
     - 2 min 24 s
   * - ``report-handoff``
     - 66 s

A fresh clone at f25ca8c, with an empty build folder, ran ``make
THREADS=4 part-handoff`` (synthesis of both levels and the partition's flow,
4 min 32 s) and then ``make THREADS=4 handoff`` (the top's flow, its views
and the routed pin check, 21 min 19 s), both without a fault. Its final
netlists of both levels equal those of 3dbaac7 byte for byte.

The first flat reading at FF stopped, because the written constraints named
the slow corner's library in every ``set_driving_cell``. The constraints
step now takes the library's name out (191f273), and both corners read.

Read-back
---------

The abstract gives a block of 234.468 x 891.000 um with 648 signal pins and
the supply pins ``VDD`` and ``VSS``. Each timing view has the same 648 pins,
and none is only in one of the two. A wrapper with the 31 ports of the
hand-off netlist, each tied to the instance's pin, linked against the
abstract and one view a session, in the router and in OpenROAD. Its ports
took the functional budgets with ideal clocks, so each port counts from the
clock edge at the block's registers.

.. list-table:: Worst slack of each port group through the views, setup / hold (ps)
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - ``ig_*`` in
     - 104.9 / 159.1
     - 186.3 / 134.9
     - 225.0 / 106.6
   * - ``ig_ready``
     - 97.7 / 280.9
     - 181.2 / 203.5
     - 230.3 / 163.4
   * - ``eg_*`` out
     - 36.5 / 119.5
     - 129.3 / 83.7
     - 179.2 / 63.0
   * - ``eg_credit``
     - 116.5 / 191.8
     - 198.0 / 145.1
     - 236.2 / 115.3
   * - ``ahb_*`` in
     - 148.3 / 170.6
     - 330.7 / 127.6
     - 409.8 / 107.5
   * - ``ahb_*`` out
     - 115.6 / 275.1
     - 336.8 / 183.0
     - 460.5 / 128.4
   * - ``scan_in`` 0 to 3
     - 282.0 / 289.3
     - 418.5 / 194.6
     - 493.8 / 139.4
   * - ``scan_out`` 0 to 3
     - 295.6 / 275.2
     - 416.5 / 201.9
     - 484.0 / 161.9

These are the router's figures. OpenROAD read each corner within 5 ps of
them (``eg_*`` out 41.3 / 115.0 at SS and 180.9 / 61.3 at FF). With all
three views loaded as corners of one OpenROAD session, TT and FF read wrongly
(``eg_*`` out 230.8 / -21.5 at TT and 331.0 / -98.5 at FF, setup rising and
hold falling from SS to FF), so the read-back takes one corner a session.
Each view also carries the clock insertion as its clock tree path (``clk``
471 to 524 ps at SS). With the clocks propagated and nothing outside to
balance it, every port shifts by it (``eg_*`` out -497.8 ps at SS), which
is why the wrapper keeps them ideal.

The hand-off netlists of both levels were linked flat, with the top's
parasitics and the partition's under each instance, and the top's
functional constraints of the hand-off::

    == flat_slow
    cells 329128
    unannotated_drivers 3485
    setup_worst_ps -33.4
    setup_tns_ps -85.5
    hold_worst_ps 19.9
    port_egress_out -33.4 {eg_data[132]} 78.4 {eg_peer[1]}
    == flat_fast
    setup_worst_ps 104.8
    hold_worst_ps 9.3

This is the flat miss on ``eg_data[132]`` that ``report-flat-timing``
gives (TNS -85.2 ps there, against its own pick of the port reference), and
hold at FF equals its +9.3 ps. Of the 3,485 unannotated drivers, 3,182 are
open carry outputs of full adders and 303 unused memory outputs.

.. list-table:: Setup slack at SS, views against flat (ps)
   :header-rows: 1

   * - Group
     - Views
     - Flat
     - Flat without derates
   * - ``ig_*`` in
     - 104.9
     - 5.1
     - 67.6
   * - ``ig_ready``
     - 97.7
     - 19.9
     - 65.3
   * - ``eg_*`` out
     - 36.5
     - -33.4
     - 12.7
   * - ``eg_credit``
     - 116.5
     - 19.1
     - 79.5
   * - ``ahb_*`` in
     - 148.3
     - 65.4
     - 132.1
   * - ``ahb_*`` out
     - 115.6
     - 48.1
     - 100.6

The views read 67 to 100 ps more than flat. The views carry no derate,
since the chip derates the instance, and flat without the derates (read
once by hand) closes the gap to 15 to 37 ps, with the views' worst pins
(``eg_data[38]``). The rest lies in the reference of the port delays, which
flat takes at the one register that the hand-off constraints name and the
views at the clock edge of each port's own register.

KLayout read the GDS::

    top_cells trelleborg_lee
    top_bbox_um 0.000 0.000 234.468 891.000
    layers 44
    part_instances 4
    part_bbox_um 0.000 0.000 147.258 205.470
    part_instance r0 6912,2548800 1.728 637.200 148.986 842.670
    part_instance r0 6912,1702080 1.728 425.520 148.986 630.990
    part_instance r0 6912,855360 1.728 213.840 148.986 419.310
    part_instance r0 6912,8640 1.728 2.160 148.986 207.630

The outline equals the abstract's, and the four instances stand as the
floorplan places ``u_part0`` to ``u_part3``, 6.21 um apart.

Pin order on the routed top
---------------------------

The routed stage of the floorplan check reads the final DEF. On the top it
passes with 536 pins in the view, none missing and none out of order. On a
copy of the DEF with ``ig_data[7]`` and ``eg_data[0]``, positions 7 and 8
of the view, swapped::

    python3 -c '
    import re, sys
    text = open(sys.argv[1]).read()
    first, second = sorted((re.search(r"- %s \+ NET .*?\+ FIXED (\( \d+ \d+ \))" % re.escape(pin), text, re.S)
                            for pin in sys.argv[3:5]), key=lambda m: m.start())
    (a, b), (c, d) = first.span(1), second.span(1)
    open(sys.argv[2], "w").write(text[:a] + second.group(1) + text[b:c] + first.group(1) + text[d:])
    ' build/pnr/trelleborg_lee/final.def build/swap/final.def 'ig_data[7]' 'eg_data[0]'
    CHECK_LEVEL=top CHECK_STAGE=routed CHECK_DEF=build/swap/final.def $PNR flow/check_floorplan.tcl

with ``PNR`` as ``tools/tools.mk`` sets it and the environment that
``flow/flow.mk`` exports, it failed (exit 1)::

    FAIL  north pins in the port controller's order, west to east, 536 in the view, 0 missing, 1 out of order (eg_data[0] at x 5.004 um is not east of ig_data[7] at x 5.436 um)
    check_floorplan: top routed, 1 failed

Not checked
-----------

The merged GDS was not run through DRC or LVS here, which sign-off does on
``final.gds``. The shift-mode constraints were written but not read back
in a timer, and flat timing was read at SS and FF only. The partition's own
views were read only through the flat netlist and as the top's flow uses
them. ``make ci`` was not run, although its early step builds
``part-handoff``, which the fresh clone built. The tool's warnings of these runs are in ``tools/logs/handoff_views.txt``.

Read back on the layout of edba81b
----------------------------------

``make -f flow/flow.mk handoff`` and ``make -f flow/reports.mk
report-handoff`` (4 threads) ran again on the top's layout of edba81b, with
the egress output registers at the north edge and the new grid. The
partition's views were unchanged, and no layout stage ran again.

.. list-table::
   :header-rows: 1

   * - Read
     - Gave
   * - LEF against the Liberty views
     - 234.468 x 891.000 um, 648 signal pins and VDD, VSS; no pin in only
       one of them
   * - ports through the top's views, worst setup and hold
     - SS 114.3 ps (``ig_ready``) and 148.2 ps, TT 168.0 and 110.4 ps, FF
       198.0 and 86.4 ps; the router's own reading of the same views
       110.4 and 144.3 ps at SS
   * - flat, hand-off netlists and SPEF
     - 329,774 cells; setup +5.7 ps at SS, hold +6.4 ps at FF
   * - GDS in the layout viewer
     - top cell ``trelleborg_lee``, 0 to 234.468 x 891.000 um, 44 layers,
       four ``tlee_part`` instances R0 at the partitions' places

Read back on the layout of 43ed0b4
----------------------------------

``make handoff`` and ``make -f flow/reports.mk report-handoff`` (4 threads)
ran on the top's layout of 43ed0b4 (the RTL of ad16141, with the ingress
ready flag held at its pin). The partition's views were unchanged.

.. list-table::
   :header-rows: 1

   * - Read
     - Gave
   * - LEF against the Liberty views
     - 234.468 x 891.000 um, 648 signal pins and VDD, VSS; no pin in only
       one of them
   * - ports through the top's views, worst setup and hold (the router's
       reading)
     - SS 105.8 and 121.4 ps, TT 181.5 and 85.4 ps, FF 214.5 and 70.8 ps;
       OpenROAD read each corner within 5 ps of them (SS 101.2 and
       116.8 ps, worst setup on ``ig_data[236]``)
   * - flat, hand-off netlists and SPEF
     - 330,126 cells; setup +1.5 ps at SS (``ig_data[236]``), hold +9.3 ps
       at FF
   * - GDS in the layout viewer
     - top cell ``trelleborg_lee``, 0 to 234.468 x 891.000 um, 44 layers,
       four ``tlee_part`` instances R0 at the partitions' places
