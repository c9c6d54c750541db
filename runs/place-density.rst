The top's placement density
===========================

The top's standard cells sit in the spine between the four partitions, and
they fill 30% of its free area (4,588 um2 of cells, 15,506 um2 free, from
the global placer's own report). Until commit ab1a47a the top took the
partition's target density of 0.62 from ``flow/common.mk``. At that target
the global placer packs the cells into clusters at about 62% and leaves the
rest of the spine empty, so stretches such as x = 17 to 57 um, y = 100 to
112 um held almost no cells while the west edge held the ingress logic
beside its 297 input pins.

The router's last violations in every routed build of the top lay in that
west-edge cluster (``input-band.rst``, ``bin-density.rst``). Its cell
density was unremarkable, 35 to 46% in 4 um bins at placement, but its
cells are small gates with many pins, and the global route's stage brought
more. In the 8 x 8 um window at x = 13.3 to 21.3 um, y = 120 to 128 um,
198 cells were added between the clock tree and the end of the global
route: 73 input port buffers, which the input band's padding pushed east
out of the first 16 um, 48 hold buffers and a few inverters. The window
then held 1,432 signal pins, 22.4 a square micron.

The change
----------

``flow/sdm/config.mk`` now sets ``PLACE_DENSITY = 0.40`` for the top, just
under the 0.41 at which the placer reports that the cells would use 90% of
the free area. The partition keeps 0.62. Three densities ran from the top's
floorplan database to the end of the global route on four threads
each, beside the flow as it stood. The pin figures come from a probe (not
committed) that counts the signal pins of each cell by its centre, over the
whole spine in 4 um bins and over every 8 um window made of four of them.

.. list-table::
   :header-rows: 1

   * - target density
     - 0.62 (before)
     - 0.52
     - 0.45
     - 0.40 (committed)
   * - placer's routability inflation
     - +21.6%
     - +4.7%
     - 0
     - +0.6%
   * - densest 8 um window at placement (pins/um2)
     - 15.8
     - not read
     - not read
     - 12.4
   * - densest 8 um window at global route (pins/um2)
     - 22.4
     - 17.8
     - 16.5
     - 15.0
   * - 4 um bins over 16 pins/um2 at global route
     - 87
     - 29
     - 6
     - 3
   * - setup WNS at SS after the tree (ps)
     - +0.29
     - +29.10
     - +13.95
     - +36.57
   * - setup / hold WNS at the end of global route (ps)
     - -0.68 / -0.71
     - +1.53 / -0.52
     - +0.44 / +4.30
     - +2.64 / +10.00
   * - cells padded in the input band
     - 4,316
     - 4,041
     - 3,400
     - 3,196
   * - global route wirelength (um)
     - 389,876
     - 385,320
     - 390,157
     - 390,239

No version overflowed. The slack figures are the flow's own, on estimated
parasitics of the global routes. The densest window at 0.40 lies in the
middle of the spine (x = 73.3 um, y = 112 um), and the old cluster's window
holds 714 pins (11.2 a square micron) at the end of the global route.
The top's build at commit ab1a47a on eleven threads (``make -C flow
top-from-place`` and ``top-grt``) gave exactly the four-thread figures of
the 0.40 column.

The routed top
--------------

The top was then routed and finished on eleven threads from that global
route (``make signoff-top-build NUM_CORES=11`` at commit ab1a47a, 21:52 to
22:40 UTC on 22 December), on the partition's views from its rebuild at
commit 65fa0af (``bin-density.rst``). The detailed route took 34 minutes
27 seconds and ended with no violation at pass 7, where the band-alone
build of ``input-band.rst`` had taken about two and a half hours and kept
11 after pass 40:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - router violations
     - 12,429
     - 1,671
     - 1,167
     - 49
     - 19
     - 10
     - 10
     - 0

Sign-off of that build (``signoff run signoff/sdm.toml -j 8``, with the
project's checks beside it) read no router violation, no DRC marker on the
124 windows that the deck ran and no LVS short, so the three rows that
``signoff/pending`` held for them failed only as rows with nothing left
under them. Setup was met by +33.9 ps at SS and hold by +6.1 ps at FF in
every mode, and the port registers sat within 33.0 ps of the clock mean at
SS. One check failed that had passed before: the slew of the scan enable
of 26 ingress slice 0 registers at FF (11 at SS), at up to 335.9 ps against
320 ps, and the record check read the new setup slack, cell area and
wirelength against ``signoff.csv``.

The scan enable's slew
----------------------

The failing pins share one net, ``net5867``, on which a BUFx10 at x =
19.2 um drives the scan enable of 75 ingress slice 0 registers spread over
x = 2.8 to 19.2 um, y = 127 to 133 um. Its output read 106 ps in the routed
build while its far pins read 336 ps, so the wire makes the slew, and a
faster Vt at the driver (which the slew round applied) cannot mend it. The
global route had estimated 244 ps at those pins. Over the whole top, pins
that the routed build read above 220 ps sat a median of 1.10 times above
their global-route estimate (380 pins, probe on the flow's parasitics,
not committed), while this net's pins sat 1.32 to 1.42 times above. A
slew margin at the global route's repair would have needed 24% or more to
catch it.

``flow/scripts/slew_buffer_eco.tcl`` now runs first in ``make -C flow
top-hold-eco``, ahead of the Vt rounds. For each net whose load pins miss
their slew limit on the routed parasitics while the driver's output meets
it, it moves the farther half of the loads behind a new buffer of the
driver's size at their centre, legalizes with the clock tree's cells held,
and routes the design again in detail. The final report then extracts the
new routing before the Vt rounds read it. On this build it found only
``net5867``: 38 of the 75 loads went behind ``slew_eco12254`` (BUFx10),
placed at (6.32, 131.22) um, and the legalization moved 3 other cells.

A first version unrouted only the changed nets and those of the moved
cells. Its detailed route stopped in pass 2 with DRT-1231 on two pins of
untouched nets (``apriori_2_slice[17]`` D and ``symbol_2_slice[19]`` SE)
that had no access point left. The committed version removes the wires of
every signal and clock net and routes them again from the new guides.

Sign-off
--------

The stage ran on that build's filled database from before its Vt rounds
(``make -C flow top-hold-eco NUM_CORES=11`` at commit ef20a13, 23:45 UTC
on 22 December to 00:40 UTC on 23 December). Its detailed route took
43 minutes 29 seconds with 12,595, 1,624, 1,162, 37, 1, 1 and 0
violations in passes 0 to 6. The Vt rounds then swapped 2 clock cells, 4
cells for setup, 5 drivers for slew and 3 cells for hold. Sign-off and the
project's checks ran on the result (``make -j 2 -k signoff-checks
JOBS=8``, then ``scripts/runs_table.py``, 00:41 to 01:20 UTC). The top's
report (``build/signoff/sdm/report.json``), the verdict line as the tool
printed it, then the main figures::

   SIGNOFF PASS sdm: 31 passed; not applicable: frozen, antenna, rebuilt
   setup_slack_ns 0.031022 (func and bist, SS), hold_slack_ns 0.0056 (FF)
   port_skew/func/SS/clk 0.033108 ns (at most 0.05), TT 0.019807,
     FF 0.016671
   slew/func/SS 0 pins over; worst _30388_/Y 0.3153 ns (at most 0.32)
   router_violations 0, drc_violations 0 (the deck ran on 124 of the die's
     616 windows), LVS 7 of 7 items passed
   ir_drop_pct 1.424, power_mw 124.63 (estimates)
   placed_cells 36511, cell_area_um2 5491.4, wire_length_um 332698

Every project check passed on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, 8 sessions
     - setup +31.0 ps (func, slow), hold +3.0 ps (func, fast)
   * - floorplan and scan rules
     - FLOORPLAN PASS, chains 3.0% apart
   * - SLVT share
     - 17.6% partition, 10.7% top, 15.9% over 147,247 standard cells
   * - posterior path
     - 2 cycles from the smoother's output register (at most 4)
   * - scan chains traced
     - 0 problems at both levels
   * - scan shift in netlist simulation
     - 47 chains, 21,204 scan flops, 0 failing; enables changed with the
       clocks stopped
   * - memory BIST in netlist simulation
     - 18 SRAMs, 0 failures
   * - shift IR drop (estimate)
     - partition 0.091%, top 0.354% of 0.70 V
   * - idle power (estimate)
     - partition 0.63%, top 7.32%, block 2.58% of full load

The stage times of this build are in ``build/signoff/runs_table.rst``
(top: detailed route 34.7 minutes, finish and ECO 51.0 minutes, total
99.2 minutes on eleven threads). The partition's sign-off ran again on its
build from commit 65fa0af (01:22 UTC, with this record's changes in the
work tree), since neither change touches the partition's flow::

   SIGNOFF PASS sdm_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   setup_slack_ns 0.093664, hold_slack_ns 0.005358, cell_area_um2 3821.6

What did not run: no ``make signoff`` from a clean checkout ran with these
two changes. The top was built from placement onward by the same make
targets in the existing build folder, on the synthesis and floorplan
databases of commit 65fa0af's build, and the last clean-checkout run is
still the one at commit 1953217 (``input-band.rst``). The DRC deck
judged a sample of 124 windows of 616, as in every earlier run.
