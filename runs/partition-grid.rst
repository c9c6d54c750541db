Partition grid and utilization
==============================

The routed partition of ``route-partition.rst`` failed static IR drop at
1.16% against 0.48%, and its utilization was 51.0% against 54%. Both were
fixed in the floorplan and grid scripts, and the partition was built again
from synthesis on eight threads (commit d6db42a):

.. code-block:: sh

   make -C flow rtl-snapshot
   make -C flow partition-finish SDM_RTL=$PWD/build/flow/rtl
   make -C flow partition-hold-eco SDM_RTL=$PWD/build/flow/rtl
   make -C flow partition-views PARTITION_VIEW_STAGE=6_final SDM_RTL=$PWD/build/flow/rtl
   signoff run signoff/sdm_partition.toml -j 6 --out build/signoff/partition-full

Grid
----

The worst drop sat at the SRAM clock buffers, but the drop was high across
the whole partition, so the straps were made denser everywhere rather than
only in the SRAM channels. The M5 and M6 straps went from a pair every 5.4 um
to a pair every 2.7 um. The SRAM pair channel became five strap pitches
(13.5 um) wide, so that both pin edges of a pair keep their micron of
clearance from the straps. The choice was made on the placed partition with
OpenROAD's own analysis, a flat 0.1 activity and the placed database's grid
replaced by each candidate (figures relative, not sign-off's):

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
     - mean drop
   * - M5 and M6 every 5.4 um
     - 9.79 mV
     - 1.60 mV
   * - M5 and M6 every 2.7 um
     - 3.91 mV
     - 0.46 mV
   * - M5 every 2.7 um, M6 every 5.4 um at twice the width
     - 3.90 mV
     - 0.65 mV

Wider M6 straps did nothing for the worst point, because the partition is fed
over its M6 pins, so the drop sits in the vias and M5 below them.

Utilization
-----------

The floorplan script sized the core for 15% growth from synthesis, but the
routed partition grew 7%. With a growth of 1.07 the core is 127.44 x
71.28 um (9,083.9 um2) in a 129.6 x 73.44 um die (9,517.8 um2), and the
routed utilization is 54.3% by the flow's count and 55.0% by sign-off's,
which counts the tap cells.

Results
-------

.. code-block:: text

   slow  setup WNS    111.4 ps  TNS        0.0 ps  hold WNS      0.8 ps
   fast  setup WNS    446.2 ps  TNS        0.0 ps  hold WNS     -4.1 ps
   cells 27599, area 3813.0 um2
   core 9083.9 um2, SRAMs 1123.6 um2, utilization 54.3%

Sign-off passed 25 checks and failed two (``build/signoff/partition-full``):

.. code-block:: text

   FAIL  slack   fail hold/func/FF: -0.004592 ns (at least 0), scan_in[0] to in_symbol_q[0]$_DFF_P_/SI;
                 1 of 7598 endpoints miss, by 0.004592 ns in all
   PASS  ir      drop/VDD 0.40214 % (at most 0.48), 2.81 mV at clkbuf_sram_u_symbol_store_g_sram_2__u_sram_u_macro
                 drop/VSS 0.366 % (at most 0.48), 2.56 mV
   SIGNOFF FAIL sdm_partition (not signed off): 25 passed; failed: ir, slack; open: record

The IR check failed only on its stale row in ``signoff/pending``. The one
hold miss is the path from ``scan_in[0]`` to the first flop of chain 0 (also
-1.5 ps at the typical corner), which the flow's Vt-swap ECO cannot reach,
because a port path has no launching flop.

Two ways to mend it were tried on the routed database and neither was kept:

- Swapping the port's buffer from LVT to RVT gained 3.4 ps at the fast
  corner in OpenSTA, short of the 4.6 ps that sign-off reads.
- A scripted ECO put a BUFx2 in front of the flop's SI pin, legalized it with
  every other cell locked and routed the touched nets again incrementally.
  The router first stopped on a pin without an access point on an untouched
  net (DRT-1231) and, with that net's wire destroyed too, ended after 64
  iterations with 76 markers: 71 spacing markers between clock nets and the
  rails on M1 and M2, three end-of-line markers and two shorts on the
  rerouted scan net. The routed database from before the ECO was restored.

The miss stays listed in ``signoff/pending``. The next step is a larger hold
margin on the partition's port paths before routing, which rebuilds the
partition and then the top on its new views.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - static IR drop, VDD
     - 1.13%
     - 0.40%
   * - static IR drop, VSS
     - 1.16%
     - 0.37%
   * - utilization (sign-off's count)
     - 51.6%
     - 55.0%
   * - setup slack, worst mode and corner
     - +118.2 ps
     - +111.4 ps
   * - hold slack, worst mode and corner
     - +1.4 ps
     - -4.6 ps (one port path)
   * - power, workload at typical
     - 23.4 mW
     - 23.6 mW (SRAMs 8.1 mW, estimate)

Sign-off after the restore
--------------------------

``signoff run signoff/sdm_partition.toml -j 4 --record`` ran whole on the
restored database (``build/signoff/sdm_partition``, 12 minutes) and wrote the
partition's figures to ``runs/signoff.csv``. Everything passed but the listed
hold miss:

.. code-block:: text

   PASS  placement, grid, size, structure, design, equiv, lvs, macros, crossings,
         routing, power, parasitics, ir, electrical, corners, coverage, bench,
         rtl, exceptions, constrained, clocks, sdc, gatesim, drc, mutants
   OPEN  slack        64 of 72 items passed, 416 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=24606 die_area_um2=9517.8 core_area_um2=9083.9 cell_area_um2=3813
            power_mw=23.63 setup_slack_ns=0.11135 hold_slack_ns=-0.004592
   SIGNOFF OPEN sdm_partition (not signed off): 26 passed; open: slack
