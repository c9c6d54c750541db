Placement at 7 lanes
====================

Both levels were synthesized and placed at 1.0 GHz with LANES = 7 and the
chain counts of ``lanes.rst``, from one RTL snapshot of commit aeda4f3 (``make -C flow
rtl-snapshot`` then ``make -C flow place SDM_RTL=...``, eight threads). The
partition's slow, typical and fast views were written from its placed
database, one corner per session, and the top was placed with them. Timing is
OpenSTA on the placed databases with estimated wires, scan flops swapped in,
inferred clock gates, 5% OCV, 10% on the SRAMs and the specification's
uncertainty.

.. code-block:: text

   partition  slow  setup WNS    169.3 ps  TNS        0.0 ps  hold WNS     11.8 ps
              fast  setup WNS    470.5 ps  TNS        0.0 ps  hold WNS    -10.6 ps
              cells 24576, area 3528.1 um2   Vt L 22.9%  R 57.8%  SL 19.3%
              SDFHx 3643  ICGx 16
   top        slow  setup WNS     57.1 ps  TNS        0.0 ps  hold WNS     12.5 ps
              fast  setup WNS    376.1 ps  TNS        0.0 ps  hold WNS    -10.0 ps
              cells 28197, area 4517.5 um2   Vt L 35.0%  R 54.1%  SL 10.9%
              SDFHx 6632  DFFHQNx 39 (TAP)  ICGx 66

.. list-table::
   :header-rows: 1

   * - level
     - die
     - utilization at placement
     - setup WNS at SS
     - SLVT
     - worst path
   * - partition
     - 132.624 x 76.140 um
     - 48.8%
     - +169.3 ps
     - 19.3%
     - ``in_bank_q`` to a lane's scaled component
   * - top
     - 279.816 x 214.920 um (1.30:1)
     - spine only
     - +57.1 ps
     - 10.9%
     - ``u_smoother_x.u_block_metric.step_sum`` to ``gamma``
   * - block
     - 
     - 
     - 
     - 17.5% (of 126,501 placed cells)
     - 

Placed, the block holds 4 x 24,576 + 28,197 = 126,501 cells and 18 SRAMs.
Both levels meet the target of this stage (WNS no worse than -50 ps) with
positive slack. Hold is repaired only after the clock tree, so the fast
corner's misses of about 10 ps are expected here.

The floorplan check on these databases found one fault that the flow had
hidden: 1,898 supply pins in the partition and 5,260 in the top were on no
net, all of them buffers that placement and repair had added.

.. code-block:: text

   FAIL partition/supplies: 1898 supply pins off their supply net ['place2233/VDD', ...]
   FAIL top/supplies: 5260 supply pins off their supply net ['output1354/VDD', ...]

The placement hook now ends with ``global_connect``, and both levels were
placed again from the placement stage (``runs/floorplan-check.txt`` holds the
check's output on the new databases). Every other rule passed, among them the
chain balance: 442.1 flops a chain in the top and 455.4 in a partition, 3.0%
apart.

The spine is still 60.48 um high, as laid out for 8 lanes. At 7 lanes the 787
ingress pins need about 43 um of the west edge on M4 and M6 at two tracks,
so the spine's height is now set by the partitions' height and the 1.3:1 die,
and leaves room for the spine's straps.

Not run here: clock trees, hold repair, routing and every sign-off check that
needs them.
