Top: repair on the routed wires in three rounds
===============================================

After one round of repair on its routed wires (``trelleborg_lee-eco-5``),
the top missed sign-off's functional setup at SS by 3.7 ps at 9 endpoints.
The round had reached -0.1 ps on its own extraction before it routed again
the 3,914 nets whose cells it had changed, and the new wires took the flow's
own figure back to -17.9 ps. The repair thus worked against wires that its
own rerouting then replaced.

Two more rounds were added, each a stage that reads the database of the
round before, extracts it, repairs, routes again only the nets that it
changed, and saves its own database (``eco2``, ``eco3``). They aim 5 ps
past zero, about what the first round lost to its rerouting. Each later
round changes fewer cells, so its rerouting moves less. Nothing before the
first round changed, and the first round gave the same figures as before.

.. list-table:: Rounds (flow's own figures at SS, scan enable held low)
   :header-rows: 1

   * - Round
     - Start
     - Repaired
     - Cells changed
     - Nets routed again
     - After routing
     - Sign-off
   * - 1 (``eco``)
     - -68.5 ps
     - -0.1 ps
     - 685 resized
     - 3,914
     - -17.9 ps, TNS -132 ps
     - -3.7 ps, 9 endpoints
   * - 2 (``eco2``)
     - -17.8 ps
     - +1.6 ps
     - 486 resized, hold buffers
     - 1,661
     - -7.8 ps, TNS -8.5 ps
     - -0.6 ps, 1 endpoint
   * - 3 (``eco3``)
     - -8.3 ps
     - +4.9 ps
     - 18 resized
     - 85
     - -1.9 ps, TNS -1.9 ps
     - +1.0 ps

The sign-off figures come from ``signoff run --only slack,electrical`` on
each layout, in output folders of their own, at commit 912658f for the
third. Its line for the third round::

  setup/func/SS pass 0.000975 ns (at least 0), u_egress.credit_port$_DFF_P_/QN to u_packer.i_from_write$_SDFF_PP0_/D
  hold/func/FF pass 0.010938 ns (at least 0), u_ingress.wb_hot[16]$_SDFF_PP0_/QN to u_ingress.ev_seal_kept[15]$_SDFFE_PP0P_/SI

Every other slack and electrical item passed in both modes and at every
corner. The last path is the credit register at the egress pins to the
packer, 6 buffers long, which the flow reads at +5.3 ps and sign-off at
+1.0 ps. The top has 145,589 cells (21,568 um2, 14.7% SLVT) after the
third round, 120 more than after the first. Detailed routing of each round
ended with no violation.
