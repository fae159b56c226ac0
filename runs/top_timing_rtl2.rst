Top: second RTL round on the placed paths
=========================================

After the first RTL round the top missed 709 ps by 288 ps at placement, before
timing repair, by 73 ps after the clock tree and by 75 ps at global routing.
Synthesis gave 104,598 cells and -144.3 ps at seed 0. The worst paths at
placement and synthesis were the beat's peer into the list registers and the
row pools of the ingress, the forwarded states into the staging write data,
the idle timer into ``in_owed``, the packer's lane-state lookup, the load
select of finalization, and the bus read mux into ``ahb_hrdata`` (-135 ps
placed). This round changed the RTL of the ingress, the packer, finalization
and the bus slave. The partition is unchanged.

Each step was judged by synthesis at the slow corner with the functional
constraints and the partitions as boxes. The synthesis script takes no seed,
so seeds 1 and 2 and the endpoint lists came from a copy of it outside the
repository with the seed and an endpoint report added. Seed 0 is what
``make synth-top`` builds, and both gave the same figures.

Causes and changes
------------------

Ingress. The beat compared ``we_peer`` and ``wb_peer`` with ``in_peer`` to
forward a write of the cycle before, and the result selected all 21 bits of
the beat's state, ahead of the row choice, the pool counts and the list
flags. The comparisons are now registered a cycle ahead (``in_from_beat``,
``in_from_event``), from ``port_peer`` and the write that is being decided.
The beat reads its own copies of the written states (``wb_forward``,
``we_forward``), since ``wb_state`` and ``we_state`` also drive the update
select of all 64 peers and were buffered in long chains. That select now
takes the decoded write registers (``wb_hot``, ``we_hot``) in place of a
comparison per peer. Whether the beat carries slots is also flagged a cycle
ahead (``in_taken``), with a second copy for the 64 bits of ``wb_hot``. At one
synthesis the shared gate had driven 52 loads from a small inverter.

The idle timer ``now`` reached two comparators in each of the 64 peers. Eight
copies now each serve eight peers. The event wants (``ev_close_want``,
``ev_seal_want``) are registered from the values that the peer arrays take,
so the event pick starts from registers. The close flags were a 128-to-1
select of ``flags`` by ``ahead_row``, and one register drove the selects of
all five flag bits. Each bit now has its own copy of the row.

Packer. The lane state of the issued peer was a 64-to-1 select by ``i_peer``,
after a comparison with ``pw_peer`` for forwarding. The comparison is
registered a cycle ahead (``i_from_write``), and the lookup takes its own
copies of the peer and of the written state. The idle epoch's last cycle
(``epoch == '1``) selected the update of all 64 idle states, and it is now
decoded a cycle ahead, one copy for each 16 peers.

Finalization. ``load`` decoded ``arrival`` and the turn, then selected every
partial register of a side, more than 500 loads. It is now registered a cycle ahead,
with one copy for each 64 bits of the four partials.

Bus slave. ``ahb_hrdata`` was the read mux after ``read_pending`` in the data
phase. The read data is now registered at the end of the address phase, from
the values that the status copy and the error bits take at that edge, so the
data phase drives the port from a register. The busy bit comes from the
command crossing's synchronizer, so it cannot be known a cycle ahead. It is
ORed into bit 0 in the data phase, through one gate. The status snapshot
reaches the new register only through the copy enable, as it reaches the copy
itself.

Every change keeps the ports cycle-exact. New assertions check each copy and
each early comparison against what it replaces, and ``read_registered``
checks the bus data against the old read mux in every cycle.

Two further changes were tried and not kept. A lookup of ``port_peer``'s
state with the forwarding applied after it, in place of the per-peer next
states, gave -75, -136 and -218 ps at seeds 0 to 2. One-hot operand selects
with a copy per 64 bits in finalization's multiplier gave -53 and -91 ps at
seeds 0 and 1, against -36 and -77 ps without them.

Results
-------

.. list-table:: Synthesis of the whole top
   :header-rows: 1

   * - Seed
     - Cells before
     - Cells after
     - WNS before
     - WNS after
     - TNS before
     - TNS after
     - Failing endpoints after
   * - 0
     - 104,598
     - 105,646
     - -144.3 ps
     - -35.6 ps
     - -35,436 ps
     - -815 ps
     - 98
   * - 1
     - 105,446
     - 105,883
     - -168.8 ps
     - -76.8 ps
     - -12,258 ps
     - -3,486 ps
     - 172
   * - 2
     - 105,176
     - 106,274
     - -34.8 ps
     - -38.5 ps
     - -517 ps
     - -1,823 ps
     - 156

Seed 2 of the old RTL was a lucky draw, and the spread between seeds fell from
134 ps to 41 ps. The area rose from 23,067 to 23,253 um2 at seed 0 and the
registers from 26,405 to 26,774. The cells stay below 108,000 at every seed.

.. list-table:: Worst slack at the named endpoints, seed 0
   :header-rows: 1

   * - Endpoints
     - Before
     - After
   * - ``pool_count``
     - -144.3 ps (from ``in_peer``)
     - +17.6 ps
   * - ``cand``
     - -142.4 ps (from ``in_peer``)
     - -3.9 ps (from ``in_from_beat``)
   * - ``g_side[*].y3_q``
     - -139.0 ps (from ``arrival``)
     - met
   * - ``g_side[*].x1_q``
     - -59.0 ps
     - met
   * - ``dropped_count``
     - -125.1 ps (from ``wb_peer``)
     - met
   * - ``pub_flags``
     - -117.7 ps (from ``in_peer``)
     - met
   * - ``wb_state``
     - -112.2 ps (from ``wb_peer``)
     - met
   * - ``stage_write_row``
     - -85.6 ps
     - met
   * - ``in_state``
     - -52.7 ps (from ``we_state``)
     - +18.4 ps
   * - ``pub_hot``
     - -43.6 ps
     - met
   * - ``in_owed``
     - -33.5 ps (from ``now``)
     - -0.7 ps
   * - ``ahb_hrdata``
     - +151.6 ps (from ``read_pending``)
     - +523.0 ps at bit 0 (from ``stale``), +643.9 ps at the others

The worst paths left at seed 0 are the packer's tag queue head into
``i_from_write`` (-35.6 ps), where the new comparison follows the choice of
the issued peer, the operand select of finalization (-33.2 ps) and the round
robin into ``issued_hot`` (-20.7 ps). At seed 1 the close flags into the
packer's pop lead (-76.8 ps). Each seed puts a weak driver on a different
wide select, so the list moves between runs.

Placement
---------

The final netlist was placed with the partition's layout and views from the
last partition run. The reference is the same stage and report on the netlist
from before this round (104,598 cells), as the main build placed it.

.. list-table:: Placement, functional mode at SS, before timing repair
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup slack
     - -279.1 ps (``eg_credit`` to ``credit_port``)
     - -303.2 ps (``eg_credit`` to ``credit_port``)
   * - total negative slack
     - -86,429 ps
     - -84,198 ps
   * - worst hold slack
     - -5.1 ps
     - -5.5 ps
   * - design area
     - 147,852 um2
     - 148,025 um2

The beat's peer into ``pub_hot`` (-199.8 ps before) and the bus read data
(-131.1 ps before) are gone from the report's worst paths. The worst internal
paths are now the packer's beat register into the IV memory of the counter
stage (-228.0 ps), a distance path, and the event pick of the ingress from
``we_hot`` to ``ev_peer`` (-208.1 ps), 14 gates of priority encoding over 64
peers. The port paths of ``eg_credit`` and ``ig_ready`` are unchanged by the
RTL, and their figures moved with the placement.

A first placement, of an intermediate netlist of this round, stopped at scan
stitching: every clk chain ended at ``u_part1`` and a register between
``u_part1`` and ``u_part0`` forked one chain. It was not diagnosed, and the
final netlist stitched all four chains through ``u_part0``. Since the
stitcher finds the registers between partitions from their D pins, a buffer
that placement puts in front of one of them is a likely cause, which a later
netlist can meet again.

Verification
------------

.. list-table:: Checks on the last RTL commit
   :header-rows: 1

   * - Check
     - Result
   * - sign-off command, ``lock``, ``design`` and ``bench``
     - lock and design pass, five bench runs pass, and the workload run fails
       on its rate alone at 967 beats per 1000 cycles (958 with 47 credits),
       the same figures as before this round
   * - unit benches of the fabric and the top, four-state simulator
     - pass (13 and 1 tests), with no assertion fired
   * - ``make four-state``
     - pass
   * - equivalence of the synthesized netlist (seed 0) with the RTL
     - equivalent

The bench's rate and credit checks time every beat, and the workload run
gives the same figures as before, which is the evidence that the ports kept
their cycles. An attempt to prove a
netlist of this round equal to the RTL from before it ran out of its 900 s
budget without an answer.

Not run
-------

The clock tree and routing of the new netlist were not run, nor the crossing
check of the final netlist, which must accept the status snapshot's new path
into the bus read register under the ``qualified`` scheme. Gate-level
simulation, the other sizes of ``UNITS`` and other bench seeds were not run.
