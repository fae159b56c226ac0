Top: RTL changes for the paths after the clock tree
===================================================

The top missed 709 ps by 236 ps after its clock tree. Half of the misses were
logic depth inside a unit and half were distance ("Top: clock tree and first
global route", Timing after the tree).
This run changed the RTL of the ingress, counter stage, egress, spine, fabric
and top, and judged each change by synthesis at the slow corner with the
functional constraints, the partitions as boxes. The figures are synthesis
estimates with ideal clocks. Placement was not run.

Causes and changes
------------------

``u_packer.close_peer`` to ``ahead_row``. A close looked up its peer's head
and then the head's link, two chained selects over 64 peers and 128 rows.
Each list now keeps its second row beside its head, so the close takes both
with one select each. An append sets the second row when the list holds one
row, and a pop sets it two cycles later from a looked-up link, unless an
append has set it meanwhile. An ordinary pop then takes its next head from a
register, which also removed ``advance_row`` to ``first`` (-135 ps), the
worst ingress path of the synthesis. Two simulation checks compare the kept
row with the link at every close and every ordinary pop.

Other ingress paths. The event's peer is kept one-hot, with the peers above
it, so that the selects around an event no longer decode ``ev_peer``. An
append finds whether the list is empty from the peer's own count. A head's
row flag is cleared a cycle after the head's own flag, from a registered
lookup.

``hist_peer`` to ``x_base``. The counter stage compares the beat's peer with
the updates to forward a cycle ahead, and keeps a copy of the selects for the
window, so the path is a select and the IV sum.

``eg_credit`` to ``credit_available``. ``eg_credit`` goes into a port
register with nothing before it. The packer's flag is the held register ORed
with that register's credit, so a credit seen in cycle t can still be taken
in t + 1, and the credit loop stays 45 + r cycles with 48 credits. The count
keeps its sum and the take apart for a cycle, so the take only reaches
registers (``i_valid`` to ``credit_count`` was -44 ps).

``core_load`` to ``g_kl[0]``. The command crossing keeps a copy of the peer
and the load's low half for the key-load bus at the south, beside the copy
for ``iv_mem`` and the hash powers at the north. The hash-power select is
decoded once at the start of a command.

Spine. ``u_part3``'s ciphertext and partials climbed one stage over the
whole spine. Its slot chain now skips the stage beside ``u_part2`` and its
lines climb two stages, so no stage spans more than two partition pitches
and every round trip stays 5 stages. The done lines were also staged by
distance to the south end, but a key write waits for an empty ring position,
so that moved command completion and the workload's schedule: 951 beats per
1000 cycles and 944 with 47 credits, below the 952 of the last record. The
key-load and done lines keep their lengths. The collecting register of the
done pulses should be placed between ``u_part1`` and ``u_part2``, which the
flow does not yet hold.

Reset. Each partition, with the spine registers beside it, takes ``rst_n``
through a synchronizer of its own. A tree of registers after the one
synchronizer was tried first. It lengthened the cycles that the far units
run from their power-up state before the reset reaches them, and the resets
run stopped on ``done_once`` in the command crossing with the random start.

Results
-------

The worst paths before and after are kept in ``tools/logs/top_timing_rtl.txt``
(excerpts 1 to 3). The estimate moves with the order in which synthesis meets
the gates, so each netlist was also built from two more seeds. Seed 0 is
what ``make synth-top`` builds.

.. list-table:: Synthesis of the whole top
   :header-rows: 1

   * - Seed
     - Cells before
     - Cells after
     - WNS before
     - WNS after
     - TNS before
     - TNS after
   * - 0
     - 102,780
     - 105,840
     - -147.6 ps
     - -107.4 ps
     - -30,384 ps
     - -4,665 ps
   * - 1
     - 102,360
     - 105,774
     - -166.5 ps
     - -91.2 ps
     - -24,067 ps
     - -7,692 ps
   * - 2
     - 102,552
     - 105,839
     - -148.4 ps
     - -140.3 ps
     - -18,200 ps
     - -12,739 ps

.. list-table:: Worst slack at the endpoints of the changed paths, seed 0
   :header-rows: 1

   * - Endpoints
     - Before
     - After
   * - ``ahead_row[1]``, from ``close_peer``
     - -124.9 ps
     - +120.1 ps
   * - ``first``, from ``advance_row``
     - -135.0 ps
     - no such path
   * - ``length_at``, from ``ev_peer``
     - -83.3 ps
     - no such register
   * - the credit count, from the packer's ``i_valid``
     - -44.3 ps
     - +21.1 ps
   * - ``flags``
     - -22.3 ps (from ``clear_peer``)
     - +40.2 ps
   * - ``x_base``
     - +10.7 ps
     - +13.1 ps

At seed 0, 96 endpoints fail (886 before), 77 of them in the packer. The
worst of the ingress are the idle timer into ``in_owed`` (-105.7 ps), where
``now`` fans out to every peer, and the flag lookup after a pop (-78.1 ps),
where synthesis drives 65 loads from one small inverter. At seeds 1 and 2 the
worst ingress path is the event pick (-91.2 and -64.9 ps). Comparing the idle
timer a cycle ahead gave -182, -204 and -160 ps at the three seeds, and was
not kept. The cells are 3,000 over the last record, most of them the second
rows (448 registers with their selects) and the one-hot event peer.

The top-level testbench was built with Verilator (``--binary --timing``,
``tb/tlee_tb.f``, ``+period_ns=0.709`` last) after every step. Every step
gave the same beats in the same cycles as before.

.. list-table:: Top-level testbench, seed 1, after the last step
   :header-rows: 1

   * - Run
     - Result
   * - workload
     - fail on the rate only, 952 beats per 1000 cycles and 948 with 47
       credits, no data or tag error
   * - windows
     - pass
   * - credits
     - pass
   * - resets
     - pass

The unit benches of the fabric, the top, the partition and the multiplier
pass, and the equivalence checker proves the netlist of seed 0 equal to the
RTL (excerpt 4).

Not run
-------

Placement, the clock tree and routing of the new netlist, so the distance
paths (``eg_credit``, the key-load copy, the reset synchronizers, the spine
stages) are not measured. Gate-level simulation, the simulator's four-state
runs, the other sizes of ``UNITS`` and other bench seeds were not run. The
packer and finalization were not changed, and their paths lead the list.
