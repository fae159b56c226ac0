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

Random starts and the scan pass
-------------------------------

The partition's second whole run (commit fc6bc9e) found two more faults in
the gate-level runs, and both were faults of the testbench. The benches were
rebuilt with that run's own commands from its flattened netlists and the
corrected testbench, and every run was repeated from the same four starts.

From the random starts seed2, seed3 and all ones, every run reported egress
errors in its first three cycles::

  seed2  [0.355 ns] ERROR peer 41: empty slot in half 0 is not zero
  seed3  [1.064 ns] ERROR peer 26: egress beat with no slot
  ones   [0.355 ns] ERROR peer 63: tag shares its beat with another slot

``rst_n`` is low from time zero, and the core reset reaches the egress
registers through the two-flop synchronizer, so they are cleared at the
third clock edge and show their start state until then. The testbench now
judges egress only after its own model has taken the first reset, in the
third cycle of ``rst_n`` low, where its checks of ``ig_ready`` between
edges already began. Every check from then on is unchanged, including the one that
egress is idle from the fourth cycle of any reset.

With the final netlist, the crossings run failed from every start after its
last step, a scan pass of eight shift cycles under both resets::

  [11181.994 ns] ERROR peer 0: tag of window 0 (4 slots) is 51d82ea4de6f7940356ad6cb5501cdff, expected b02c812e3fe9e918ffcb9ccd7675ecde

Every later tag of peers 0 and 1 was wrong, while their ciphertext was
right. For the diagnosis a monitor was bound to the memory pins and the
partition ports, and the final run was compared with the synthesized one
from seed1. The first difference is a write into ``acc_mem`` of ``u_part0``
at address 0 at 10,941.643 ns (cycle 15,433), the first shift cycle. The
shift wrote 17 words of ``acc_mem`` across the four partitions and 4 round
keys of peers that the run does not use. The memory's enable, address and
data are decoded from flops on the chains (``held_valid``,
``result_valid``, ``load_pending`` and the peer and word registers behind
them), so chain data passing through them writes. Two writes hit words in
use, peer 0 in ``u_part3`` at 10,942.352 ns and peer 1 in ``u_part0`` at
10,945.188 ns. Their upper half holds H^4, which only the H^4 load writes,
so the reset and the enable that follow do not restore it. The first port
difference after the reset is ``part_data`` of ``u_part3`` for peer 0 at
11,167.814 ns, computed with H^4 ``24192aac...`` in place of
``524f8c84...``. The RTL and the synthesized netlist have no chains, so
their flops hold their reset values through the pass and nothing is
written. No register without reset and no clock gate was involved.

The run had relied on keys and hash powers surviving scan, which the
Interface document did not promise, since it keeps the memories only
through ``rst_n``. A scan test cannot keep them in any case, because its
capture cycles run with ``scan_en`` low from arbitrary flop contents, so
gating the write enables with ``scan_en`` would not help. The testbench now
loads keys, IV and hash powers again after the scan pass before it enables
the peers, and the Interface document (section Clocks and resets) states
that the memories are not kept through scan.

.. list-table:: Testbench runs before and after, workload rate aside
   :header-rows: 1

   * - Model of the partition
     - Runs
     - Passed before
     - Passed after
   * - RTL
     - 6
     - 5
     - 5
   * - Synthesized netlist
     - 24
     - 5 (seed1 only)
     - 20
   * - Final netlist
     - 24
     - 4 (seed1 only, crossings failed)
     - 20

The runs left in each row are the workload runs, which fail only on their
rate, 967 beats per 1000 cycles against 1000 and 958 against 979 with 47
credits, from every start. The crossings run takes 4 to 5 s on the RTL
and the synthesized netlist and 11 to 14 s on the final one.

Not run: a whole sign-off run with the corrected testbench, and with it
coverage and mutants. The top is RTL in these runs, so a shift through its
own chains, which also write its memories, was not simulated. The scan
shift simulation through every chain was not repeated.
