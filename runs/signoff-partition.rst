First sign-off of the routed partition
======================================

``signoff run signoff/sdm_partition.toml -j 4`` ran whole on the routed
partition of ``route-partition.rst`` (``build/backend/signoff-partition``,
13 minutes). The verdict was SIGNOFF FAIL, and 19 of the failing checks
failed only on their own rows in ``signoff/pending``, which still said "not
run yet":

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 116 s
   FAIL  routing      6 of 7 items passed, 261 s
   ...
   fail pending/*: nothing fails under the pending row sdm_partition:equiv: remove the row

Those rows are gone, so equivalence with the synthesized netlist and with the
RTL, crossings, placement, macros, grid, routing, antennas, power, DRC, LVS,
corners, parasitics, slack in all four modes at both corners, clocks,
electrical rules, the SDC, constraints and exceptions all passed. Three
things really failed:

.. code-block:: text

   gatesim  fails from seed3, ones: %Error: sdm_llr_pack.sv:71: Assertion failed ...
            sdm_llr_pack: partition 0 sent index 60, expected 238
   structure  2 unread inputs not listed under [[allow]] what = "unread_input": post_step[5], post_step[6]
   ir       drop/VDD 1.1306 % (at most 0.48), 7.91 mV at clkbuf_sram_u_symbol_store_g_sram_1__u_sram_u_macro (27.972, 73.17)
            drop/VSS 1.1583 % (at most 0.48), 8.11 mV at clkbuf_sram_u_symbol_store_g_sram_2__u_sram_u_macro (66.852, 73.44)

The gatesim failure came from the top's RTL, which the partition's gate-level
runs keep around the netlist: the index assertion in ``sdm_llr_pack`` fired at
the first edge from random and all-ones starts, before reset had reached the
reset register itself. The assertion now arms at the first reset, and the SRAM
wrapper's collision check waits 15 cycles. The two high step bits feed only
the posterior buffer's tag assertion and now stand under ``[[allow]]``. A
second run of those two checks passed both
(``build/signoff/gatesim-partition``):

.. code-block:: text

   FAIL  structure    7 of 8 items passed, 19 s      (only the stale row)
   FAIL  gatesim      18 of 19 items passed, 104 s   (only the stale row)

The IR drop is open. The worst points are the SRAM clock buffers in the
channels between the SRAM pairs, where the floorplan keeps the M5 straps away
from the SRAM pins, so the fix is straps in those channels.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +118.2 ps
   * - hold slack, worst mode and corner
     - +1.4 ps
   * - clock latency, skew, port skew
     - 214.5, 22.4 and 12.6 ps
   * - clock pin slew at typical
     - 19.7 ps
   * - router violations
     - 0
   * - power (workload run, typical corner)
     - 23.4 mW, of which SRAMs 8.1 mW (estimate)
   * - static IR drop
     - 1.16% (limit 0.48%)
   * - utilization
     - 51.6% of 9,651.7 um2 of core

The run record (``runs/signoff.csv``) was not written, because the run does
not pass yet.
