Partition routed at 7 lanes
===========================

The partition was taken from its placed database through scan stitching, the
clock tree, hold repair, global and detailed routing and GDS, and its slow,
fast and typical views were written again from the routed database. Placement,
the tree and routing ran with eight threads on a machine that other jobs
shared, from the RTL snapshot of ``place-lanes7.rst``:

.. code-block:: sh

   make -C flow partition-from-place SDM_RTL=$PWD/build/flow/rtl
   make -C flow partition-from-cts SDM_RTL=$PWD/build/flow/rtl
   make -C flow partition-finish SDM_RTL=$PWD/build/flow/rtl
   make -C flow partition-hold-eco SDM_RTL=$PWD/build/flow/rtl
   make -C flow partition-views PARTITION_VIEW_STAGE=6_final SDM_RTL=$PWD/build/flow/rtl

``partition-finish`` runs global and detailed routing, fill, the final report
and the GDS, and ``partition-report REPORT_STAGE=6_final`` writes
``sdm_6_final.rpt`` with a second session at the typical corner. The slow and
fast latencies below come from the same script with ``SDM_CORNER`` set.

Results
-------

Timing is OpenSTA on the routed database with the flow's extracted SPEF read
for each corner, propagated clocks, 5% OCV, 10% on the SRAMs and the
specification's uncertainty (``sdm_6_final.rpt``).

.. code-block:: text

   slow  setup WNS    118.2 ps  TNS        0.0 ps  hold WNS      5.6 ps
   fast  setup WNS    436.0 ps  TNS        0.0 ps  hold WNS      1.8 ps
   cells 27465, area 3802.2 um2
     Vt L    6085   22.2%
     Vt R   16513   60.1%
     Vt SL   4867   17.7%
     SDFHx      3643
     ICGx         16
     BUFx       3603
   core 9651.7 um2, SRAMs 1123.6 um2, utilization 51.0%

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - register clock latency, mean (ps)
     - 229.9
     - 169.2
     - 135.1
   * - register clock latency, spread (ps)
     - 24.0
     - 23.3
     - 22.9
   * - SRAM clock latency (ps)
     - 252 to 266
     - 186 to 197
     - 148 to 158
   * - worst clock pin slew (ps)
     - 49.5
     - 35.2
     - 27.9

Latencies are the late arrivals at the clock pins, with the 5% derate, each
corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - global route overflow
     - 0 on every layer (M2 35.7%, M3 26.0%, M4 12.8% used)
   * - detailed route
     - 0 violations after the fifth pass, ``5_route_drc.rpt`` empty
   * - utilization (cells and SRAMs over the core)
     - 51.0%, or 51.6% with the taps as the flow and sign-off count it, where
       54% is specified
   * - GDS
     - ``6_final.gds``, the fakeregfile left empty by ``GDS_ALLOW_EMPTY``

The flow's own final report, which reads the SPEF once for both corners, gave
+118.2 ps setup and -2.8 ps hold before the ECO below.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (min:s)
   * - global placement, with stitching
     - 1:21
   * - resizing and detailed placement
     - 1:23
   * - clock tree with its repair
     - 2:53
   * - global route with repair
     - 3:18
   * - detailed route
     - 26:26
   * - fill, final report and GDS
     - 2:03

Scan stitching
--------------

``scan_stitch.tcl`` runs after global placement (``POST_GLOBAL_PLACE_TCL``), so
that resizing and legalization see the chain wires. It cuts the die into one
column for each scan port pair, with 455 or 456 flops in each, and walks a
column up its west half and down its east half in strips of about
sqrt(3A/N), so that both ends of a chain land near the south pins. Each chain
runs from ``scan_in[k]`` through a BUFx4 into the first SI, from QN to SI
along the column, and out through a BUFx4 onto ``scan_out[k]``, which replaces
the RTL's tie. A chain never ends on a synchronizer's first stage (the
partition has none). Every partition flop is on the one shift domain of
``clk``, so no lockup latch is needed. The order is written to
``build/flow/sdm_partition/objects/asap7/sdm_partition/base/scan_chains.txt``
as chain, position and instance, from ``scan_in`` to ``scan_out``. SDFH has only
QN, so the data inverts at every flop.

.. code-block:: text

   scan_stitch: 3643 scan flops in 8 chains
   scan_stitch: chain 0, 456 flops, 861 um between flops
   ...
   scan_stitch: chain 7, 455 flops, 598 um between flops

``make -C flow partition-scan-trace REPORT_STAGE=6_final`` walks the routed
database from each ``scan_in`` through buffers and QN to SI. Every chain
matched the list and ended on its own ``scan_out``, with the hold buffers
in place:

.. code-block:: text

   scan_trace: chain 0, 456 flops, ends on scan_out[0]
   ...
   scan_trace: chain 7, 455 flops, ends on scan_out[7]
   scan_trace: 0 problems

Clock tree
----------

The tree is built from BUFx12 (LVT) with clock wires estimated as M5, and
timing is repaired in ``POST_CTS_TCL`` after the SDC is read again with
``::clock_tree_built`` set, so that the port budgets count from the built
tree. The SRAM clock pins are taken off ``clk`` before the tree is built,
because the tree builder would put them on a macro tree of their own.

The first run hung each SRAM's ``rclk`` and ``wclk`` on the nearest leaf net.
Each of those pins is 25 fF, against 0.4 fF for a flop, so two of them on a
leaf of about fifteen flops made that leaf slow:

.. code-block:: text

   Net clknet_leaf_90_clk_regs
    Pin capacitance: 55.04-56.57
    u_symbol_store.g_sram[2].u_sram.u_macro/rclk input (fakeregfile_128x64) 25.00 (64, 73)
   clock pin slew max 62.2 ps (typical)

In the second run each SRAM gets a BUFx12 of its own beside its clock pins,
fed from the net that feeds the nearest leaf buffer, so the SRAMs sit at the
leaves' depth without loading them.

.. list-table::
   :header-rows: 1

   * - after the tree (estimated wires)
     - SRAM on a leaf net
     - SRAM on its own buffer
   * - clock pin slew at typical
     - 62.2 ps
     - 35.5 ps
   * - register latency at typical
     - 169 to 206 ps
     - 169 to 198 ps
   * - SRAM latency at typical
     - 211 to 221 ps
     - 203 to 215 ps
   * - hold buffers
     - 2,374
     - 2,186
   * - setup WNS at slow
     - +136.8 ps
     - +136.8 ps

Most hold buffers sit on the scan paths, where QN drives the next SI with no
logic between. The 16 clock gates are on their own branches, which the tree
builder balanced to within about 20 ps of the ungated flops.

Hold ECO
--------

After extraction two SRAM data inputs missed hold at the fast corner by
1.2 ps, launched 32 ps before the SRAM's clock with the SRAM's 50 ps hold
requirement:

.. code-block:: text

   u_symbol_store.g_sram[1].u_sram.u_macro/wdata_in[53] (fakeregfile_128x64)  201.65  200.49   -1.17 (VIOLATED)
   u_symbol_store.g_sram[1].u_sram.u_macro/wdata_in[58] (fakeregfile_128x64)  201.65  200.55   -1.10 (VIOLATED)

``hold_vt_eco.tcl`` swaps each flop that launches a path under 5 ps of fast
hold slack, and has at least 50 ps of setup slack, to the next slower Vt. The
flavours share footprint and pins, so the routing stands and only the final
report and the GDS were written again. Seven ``u_symbol_store.word_q`` flops
went from SDFHx1 LVT to RVT (setup slack 713 to 733 ps), and fast hold rose
from -1.2 to +1.8 ps. The database before the ECO is kept as
``6_1_fill_before_eco.odb``.

Note that the swap leaves the session's timing wrong (it printed -1167 ps of
setup after ``swapMaster`` with the SPEF read), so the figures above come from
a fresh session.

Sign-off
--------

``signoff run signoff/sdm_partition.toml -j 4 --out build/backend/signoff-partition``
ran on the database after the ECO in 13 minutes. Its own figures agree with
the flow's:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, SS (func)
     - +118.2 ps
   * - hold slack, FF (func, shift, capture, bist)
     - +1.4 ps
   * - hold slack, SS and TT
     - +6.0 ps and +4.3 ps
   * - clock latency, skew, port skew
     - 214.5 ps, 22.4 ps, 12.6 ps
   * - clock slew (typical)
     - 19.7 ps
   * - router violations, wire length
     - 0, 120,425 um
   * - utilisation, power
     - 51.6%, 23.4 mW

Its verdict was ``SIGNOFF FAIL sdm_partition``. Every check below that fails
only on its pending row now passes on its own, and that row in
``signoff/pending`` needs removing: equiv, rtl, crossings, placement, macros,
grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions. What is left open:

.. code-block:: text

   OPEN  ir           fail drop/VDD: 1.1306 % (at most 0.48), 7.91 mV at clkbuf_sram_u_symbol_store_g_sram_1__u_sram_u_macro (27.972, 73.17)
                      fail drop/VSS: 1.1583 % (at most 0.48), 8.11 mV at clkbuf_sram_u_symbol_store_g_sram_2__u_sram_u_macro (66.852, 73.44)
   OPEN  gatesim      fail synth/test=workload: fails from seed3, ones: %Error: sdm_llr_pack.sv:71: Assertion failed ...
                      partition 0 sent index 60, expected 238 (the same on the synthesis netlist and on 6_final.v)
   OPEN  structure    fail unread_input: post_step[5], post_step[6]
   OPEN  record       runs/signoff.csv has no row for sdm_partition

The drop lies in the channels between the SRAM pairs: 67 of 64,380 cell
supply pins are over 0.48%, all at x = 10 to 30 and 70 to 90 um, y = 40 to
75 um, where no M5 strap runs because the floorplan keeps the straps clear of
the SRAM pin edges. The SRAM clock buffers stand at the top of two of those
channels and are the worst points (7.9 mV, against 4.4 mV for the channel
logic). The gate-level failure appears on the synthesis netlist as well, with
flops started at one, so it does not come from the layout.

Open points
-----------

* Utilization is 51.0%, not the specified 54%. The floorplan sized the core for
  15% of growth from the scan netlist, and the cells grew 7.7% (3,529 to
  3,802 um2). The empty area is in the north-east corner beside the SRAMs. A
  core sized for 8% growth would give about 54%, but it changes the partition
  that the top was placed with, so it was left for the next floorplan.
* Hold at the fast corner keeps 1.8 ps, less than the 10 ps margin that the
  flow repaired to. The extracted wires are about 11 ps slower to hold than
  the global-route estimate at the SRAM inputs.
* The SRAMs are clocked 20 to 30 ps after the mean register.
* The scan shift has not been simulated on the chain list.
* The IR drop in the SRAM channels needs M5 straps there, or the channel logic
  moved out, in the floorplan.
