Top: input port paths timed one corner at a time
================================================

With the packer's close watch the top's flow (flow of ad22535) ended at
-1.2 ps of functional setup at SS, and sign-off's timing (``signoff run
--only slack,electrical``) read -11.8 ps on ``ig_data[112]`` into
``u_ingress.port_data[112]``, with 108 input port endpoints short. Those
paths carried up to ten hold buffers::

  0.8891 v input external delay
  0.9235 v input22703/Y (BUFx2_ASAP7_75t_R)
  0.9526 v hold59467/Y (BUFx2_ASAP7_75t_R)
  ...
  1.1811 v hold60301/Y (BUFx2_ASAP7_75t_R)
  -0.0118   slack (VIOLATED)

while the same layout had +47.4 ps of hold on that path at FF. The flow
repairs hold with both corners loaded, and the SDC's port reference is then
the register whose arrival is nearest the mean at both corners together. At
SS sign-off took ``u_fabric.u_cmd_cross.core_key_load[52]`` (0.569 ns) and
at FF ``u_spine.text_stage[0][3][101]`` (0.340 ns), while the ingress
registers' clock arrives at 0.504 and 0.396 ns. The compromise reference
read the port paths' hold some 40 ps worse at FF than sign-off does, so
hold repair left the extra buffers, and the earlier ECO rounds, which trim
one buffer a round by the flow's own hold figure, left them too.

A sixth ECO round (``flow/top/eco6.tcl``) now reads the input port paths in
two sessions of ``flow/top/port_times.tcl``, one corner each, so that the
reference is the one that sign-off takes. A path within 25 ps of setup at SS
loses hold buffers, last first, while its hold keeps 10 ps at SS and at FF.
A path that still stays within 25 ps takes the super-low threshold on its
cells and endpoint register, if it has 20 ps of hold at FF. The round took
244 hold buffers off and swapped 7 cells, then routed the 223 nets again.

The first form of the round, without the swaps, left one path short in
sign-off's timing: ``ig_peer[3]`` into ``u_ingress.port_peer[3]``, -0.7 ps,
a path with no hold buffer whose register stands 400 um south of its pin,
beside the peer lookup that it feeds. The flow read it at +6.8 ps.

.. list-table:: Functional setup at SS and hold, ps, RTL of 3d45cef
   :header-rows: 1

   * - Layout
     - Flow setup
     - Flow hold FF
     - Sign-off setup
     - Sign-off hold
   * - eco5 (flow of ad22535)
     - -1.2
     - +8.5
     - -11.8 (108 endpoints)
     - not read
   * - eco6, trim only
     - 0.0
     - +8.5
     - -0.7 (1 endpoint)
     - +8.2
   * - eco6, trim and swaps
     - 0.0
     - +7.6
     - +7.9
     - +6.9

Sign-off's slack and electrical checks passed on the last layout (36 and 13
items, 14 minutes at 8 threads). The rest of sign-off was not run on it.
The register 400 um from its pin is left as placed; holding the ingress
port registers at their pins would move that distance to the paths after
them, and was not tried.
