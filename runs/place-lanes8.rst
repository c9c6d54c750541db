Placement at 8 lanes
====================

The first placement of both levels ran with 8 lanes, before the lane count
was fixed from the synthesis counts (``lanes.rst``). It showed that the
floorplans, the constraints and the flow hold together at 1.0 GHz, and it set
the floorplan that the 7-lane run reuses.

The partition was placed alone, its slow, typical and fast views were written
from the placed database one corner per session, and the top was placed with
those views. Timing is OpenSTA on the placed database with estimated wires,
scan flops swapped in, inferred clock gates, 5% OCV, 10% on the SRAMs and the
specification's uncertainty.

.. code-block:: text

   partition   slow  setup WNS    162.3 ps  TNS        0.0 ps  hold WNS     11.8 ps
               fast  setup WNS    482.8 ps  TNS        0.0 ps  hold WNS    -10.5 ps
               cells 27342, area 3925.7 um2  (L 22.7%, R 56.0%, SL 21.3%)
   top         slow  setup WNS     56.9 ps  TNS        0.0 ps
               cells 29625  (L 36.4%, R 50.8%, SL 12.8%)

Hold is not repaired before the clock tree, so the fast corner's small hold
misses at placement are expected.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - utilization at placement
     - setup WNS at SS
     - worst path
   * - partition
     - 137.376 x 79.920 um
     - 49%
     - +162.3 ps
     - posterior buffer read into the lanes' demap
   * - top
     - 289.320 x 222.480 um (1.30:1)
     - spine about 28%
     - +56.9 ps
     - smoother block metric, step sum to gamma (about 19 levels)

The top's worst path is the block metric's compare and saturate. The reset
from ``u_reset_sync`` to the four partitions uses 398 ps of the top's 400 ps
share, so a kept reset register per partition would give margin there.

Nothing failed in this run. The floorplan check (``scripts/check_floorplan.py``)
passed every rule on these databases with the old chain counts. With the chain
counts fixed for 7 lanes it fails ``block/chain_balance`` here (chains of 498
and 471 flops, 5.7% apart), which is the check seen to fail on a bad input.
