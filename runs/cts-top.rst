Top scan chains and first clock trees
=====================================

The top was placed again with its scan chains stitched and with the routed
partition's views (``route-partition.rst``), and its clock tree was tried
four ways. None of the trees left hold repairable, so the top ends at
placement. Every run used the RTL snapshot of ``place-lanes7.rst``:

.. code-block:: sh

   make -C flow partition-views PARTITION_VIEW_STAGE=6_final SDM_RTL=$PWD/build/flow/rtl
   make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/sdm/config.mk \
     WORK_HOME=$PWD/build/flow/sdm NUM_CORES=4 DONT_USE_CELLS='...' place cts
   make -C flow top-report SDM_RTL=$PWD/build/flow/rtl

New partition views make the flow floorplan and place the top again, because
the floorplan step depends on every LEF and Liberty file.

Scan chains
-----------

``scan_stitch.tcl`` cuts the top's 6,632 scan flops into 15 chains of 442 or
443 flops, from ``scan_in_top[k]`` to ``scan_out_top[k]`` at the south edge.
Each chain climbs the channel between partitions 2 and 3 to the spine and
walks its own column of the spine. Every scanned flop of the top, on the
gated trunk ``clk_top`` and on ``clk_ungated`` alike, shifts on the one phase
``scan_clk_top``, so no lockup latch is needed. The 39 TAP flops are not
scanned. The synchronizers' first stages (``u_bist_ctrl.u_enable_sync`` and
``u_reset_sync.u_sync``) lie inside chain 8, at positions 25 and 358 of 443,
so no chain ends on one. The order is in
``build/flow/sdm/objects/asap7/sdm/base/scan_chains.txt``.

.. code-block:: text

   scan_stitch: 6632 scan flops in 15 chains
   scan_stitch: chain 0, 443 flops, 688 um between flops
   ...
   scan_stitch: chain 14, 442 flops, 807 um between flops

``scan_trace.tcl`` on the placed top found every chain as listed, each ending
on its own ``scan_out_top`` port (``scan_trace: 0 problems``).

Placed with the routed partition's views (``sdm_3_place.rpt``):

.. code-block:: text

   slow  setup WNS     66.1 ps  TNS        0.0 ps  hold WNS     12.4 ps
   fast  setup WNS    352.1 ps  TNS        0.0 ps  hold WNS    -15.5 ps
   cells 28246, area 4525.1 um2   Vt L 35.1%  R 54.0%  SL 10.8%

Clock tree
----------

The top's clock passes a mux (``_33490_``, AO21) onto ``clk_ungated``, which
clocks 427 registers directly, 12 ingress gates of 196 registers each, one
gate of 18 registers and the root gate of ``clk_top``. That one clocks 1,809
registers and 46 second-level gates (2,030 registers). The tree builder takes
every clock gate for a macro, builds the gates' net as an H-tree of its own
beside the register tree, and pads the register trees with delay buffers to
meet its estimate of the gates' latency.

.. list-table:: Register clock latency at the fast corner (ps, median)
   :header-rows: 1

   * - registers
     - count
     - stock tree
     - ``-no_insertion_delay``
   * - on ``clk_ungated``
     - 427
     - 448
     - 222
   * - behind the ingress gates
     - 2,352
     - 433 (419 to 464)
     - 298 (285 to 327)
   * - on ``clk_top``
     - 1,809
     - 417
     - 338
   * - behind the second-level gates
     - 2,030
     - 412
     - 392

With the stock tree the register trees got chains of up to 14 BUFx12
(``delaybuf_13_clk`` to ``delaybuf_20_clk`` ahead of one ingress gate,
``delaybuf_42_clk`` to ``delaybuf_54_clk`` ahead of the ungated registers),
and the registers spread from 284 to 464 ps. The ingress registers take the
787 ingress ports, whose input delay counts from the mean arrival, so they
missed hold at the fast corner:

.. code-block:: text

   worst slack max 24.49
   worst slack min -104.74
   [INFO RSZ-0046] Found 3518 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6509 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS, SS
     - hold WNS, FF
     - hold endpoints
   * - stock
     - +24.5 ps
     - -104.7 ps
     - 3,518
   * - ``-balance_levels``
     - +24.5 ps
     - -104.7 ps
     - 3,518
   * - ``-no_insertion_delay``
     - -9.7 ps
     - -290.0 ps
     - 4,473

Level balancing changed nothing. Without the delay buffers, each gate level
adds about 75 ps at the fast corner, and the spread grows to 210 ps.

A fourth run built the tree without insertion delay and then, before the SDC
was read again, delayed the root of each group of registers (grouped by the
nearest gate or mux above them) with BUFx12 chains until the group's median
latency at the slow corner met the latest group's. A partition's clock pin
counted with 230 ps for its own tree. Where a root's tree also fed gates
(``clk_ungated`` and ``clk_top``), each register-only subtree got its own
chain. Two rounds brought every group's median from 378 to 729 ps up to
between 691 and 726 ps with 979 buffers, but timing got worse, not better:

.. code-block:: text

   cts_balance: round 1, clk_ungated at 377.6 ps of 729.1, 23 chains of 14
   cts_balance: round 1, clk_top at 593.2 ps of 729.1, 61 chains of 5
   cts_balance: round 2, 135 buffers
   worst slack max -47.30
   worst slack min -356.30
   [INFO RSZ-0046] Found 5184 endpoints with hold violations.

Equal chains ahead of subtrees whose own latencies differ, and the assumed
latency inside the partitions, are the likely causes, but the run was not
analysed further and the script was taken out of the flow. Repairing any of
these trees with hold buffers would put 7,000 or more on the port paths, so no
tree was kept, and the top's last database is ``3_place.odb``.

Next step
---------

The tree needs its gate levels balanced by construction: a trunk built by
hand to the gates and to the partitions' root gates, with the tree builder run
with ``-clk_nets`` on each gate's net, and each register's latency (not a
group median) checked against the partitions' own 135 ps (FF) to 230 ps (SS).
Routing, GDS and sign-off of the top were not run.
