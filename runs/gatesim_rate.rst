Gate-level workload rate of the partition
=========================================

The partition's first whole sign-off run gave 955 beats per 1000 cycles in
the workload run with the synthesized partition netlist and 898 with the
final one. The two gate-level benches of that run were built about two
minutes apart from the working tree, and between the two builds the top's
package changed ``S_QUEUE`` from 16 to 32. The files that Verilator recorded
for each build differ only in ``rtl/tlee_pkg.sv``, and the generated models
differ only in the S queue::

  synth: u_egress__DOT__s_queue  VlUnpacked<VlWide<4>, 32>
  final: u_egress__DOT__s_queue  VlUnpacked<VlWide<4>, 16>

The partition's ports agree cycle for cycle in both runs until cycle 55,523,
where the first difference is an input, ``slot_valid``, driven by the top.
The top had diverged in its own S queue at cycle 55,195, when a pointer
passed 15.

.. list-table:: Workload run, seed 1, with the committed top (5805930)
   :header-rows: 1

   * - Partition model
     - Beats per 1000 cycles
   * - RTL
     - 952
   * - Synthesized netlist
     - 952
   * - Final netlist
     - 952
   * - RTL, with ``S_QUEUE`` at 16 in a copy of the package
     - 852

With the top held fixed, the synthesized and the final netlist give the same
ports at all four partitions in every cycle of the 81,000-cycle run. The
difference was the run's, not the layout's. Sources must not change while a
sign-off run builds its benches.

The same investigation found a fault of the top. From a random start
(seeds 2 and 3, and all ones) the gate-level runs stop at time 0 on three
assertions of the top's RTL (``done_once`` in the command crossing,
``one_mask_access`` in egress, ``tag_wait_bounded`` in the packer), because
a synchronized reset that starts at 1 does not hold them off. The assertions
need a flag that is set only once a reset has been seen.
