The input-edge band and a second make signoff
=============================================

The routed rebuild of the top (``port-skew.rst``) met every sign-off check
but routing, where six router violations stayed at the west edge among the
ingress slice 0 port registers and their hold buffers. This record covers
the change made for them at global route (commit 1953217) and the second
``make signoff`` from a clean checkout, which carries it.

Where the router stopped
------------------------

Both routed builds of the top left their last violations in one window at
the west edge, from pass 25 on within x = 9.7 to 16.0 um and y = 118.9 to
129.9 um, and from pass 30 on within x = 9.7 to 12.5 um and y = 125.2 to
129.9 um (the router's reports every five passes):

- the ``make signoff`` build of commit 05bac8e had 8 violations there in
  pass 25, 2 in pass 30 and 1 in pass 35, and cleared the last one in
  pass 39;
- the rebuild kept 10 in pass 30, 8 in pass 35 and 6 in pass 40, all of
  them there.

The cell density of that stretch, read in 4 um bins on each build's
global-route database (a probe, not committed), is the highest of the
top:

.. list-table::
   :header-rows: 1

   * - area
     - ``make signoff`` build
     - rebuild
   * - 9 x 13 um window around the violations (x = 8 to 17 um,
       y = 118 to 131 um)
     - 86.7%
     - 83.0%
   * - 4 um bins at x = 1.3 to 13.3 um, y = 120 to 132 um
     - not read
     - 86 to 102%
   * - 4 um bins at x = 17.3 to 41.3 um, y = 120 to 128 um
     - not read
     - 14 to 65%

Most of the band's cells are the port hold buffers (233 HB4xp67 and 186
BUFx2 in the window) and 109 scan flops. The input pins enter on the same
edge, 297 of them within 5 um of the window's height.

The change
----------

``grt_post.tcl`` now pads every movable cell whose left edge lies within
``SDM_PORT_BAND_UM`` = 16 um of the core's west edge by one site on each
side, for the legalization after the global route's slew repair. Cells
that drive a clock net are held in place for that legalization, and the
padding is removed before the legalization after the hold repair. Three
versions ran on the rebuild's clock tree (commit 94c2e90's tree, eleven
threads, about 8 minutes each):

.. list-table::
   :header-rows: 1

   * - version
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - what happened
   * - none (the rebuild)
     - -6.4
     - +0.05
     - 
   * - padding at the legalization after the hold repair
     - -86.2
     - +0.05
     - the legalization moved cells up to 26.3 um, HPWL +4%; the worst
       paths were the ingress port paths, which the setup repair no longer
       saw
   * - padding before the setup repair, kept to the end
     - -54.0
     - -4.3
     - the setup repair reached -0.7 ps, then the last legalization moved
       cells up to 26.7 um to make room for its buffers beside padded
       cells
   * - padding before the setup repair, removed before the last
       legalization (committed)
     - -0.7
     - -0.7
     - last legalization within 8.5 um; no overflow

With the committed version the bins at x = 1.3 to 13.3 um, y = 120 to
132 um read 78 to 91%, and the port registers at
global route stand -8.2 to +29.0 ps at SS and -26.7 to +28.0 ps at FF from
the all-register mean (probe on estimated parasitics), against -8.0 to
+29.5 and -28.0 to +28.2 ps without the band.

The second make signoff
-----------------------

``make signoff NUM_CORES=11 JOBS=8`` ran in a fresh clone at commit 1953217,
with an empty build folder on a newly provisioned machine, from 09:42:15 to
13:40:36 UTC on 22 December (3 hours 58 minutes of wall time, exit status
2). It built both levels from synthesis to GDS, ran both sign-off runs and
all the project's checks, and wrote the table of stage times. Everything in
this section comes from that run. CI (``.ci/run`` in a fresh clone with an
empty HOME) passed on the same commit and machine beside the partition's
flow: 8 of 8 in 556 s.

The layout picture of the routed top from this build is
``sdm_route_1953217.png``; the rebuild's picture is kept as
``sdm_route_rebuild.png``.

The top's global route came out as in the trials above: 4316 cells padded,
1807 clock cells locked, setup -0.68 ps and hold -0.71 ps at the end of the
stage, no overflow.

Stage times (``build/signoff/runs_table.rst``, minutes, eleven threads):

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis
     - 1.0
     - 1.0
   * - floorplan
     - 0.8
     - 0.8
   * - placement
     - 3.0
     - 3.3
   * - clock tree
     - 1.0
     - 4.6
   * - global route
     - 1.8
     - 6.9
   * - detailed route
     - 17.0
     - 149.3
   * - finish and ECO
     - 1.9
     - 6.5
   * - reports and views
     - 2.2
     - 1.6
   * - total
     - 28.8
     - 174.1
   * - sign-off run
     - 9.9
     - 23.7

The top's detailed route
~~~~~~~~~~~~~~~~~~~~~~~~

Violations after each pass (the route's log, passes counted from 0):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
     - 32 to 39
   * - violations
     - 15,524
     - 619
     - 287
     - 109
     - 56
     - 36
     - 13
     - 11

The band moved the knot but did not undo it. The violations of the earlier
builds lay at x = 9.7 to 16.0 um, inside the band; in this route every one
of the 36 at pass 25 lay at x = 15.1 to 18.8 um, y = 125.4 to 127.5 um, and
the 11 left at the end lie at x = 17.3 to 18.3 um, y = 125.5 to 127.5 um:
at the band's east edge, among the nets of the ingress slice 0 port
registers. The cell density on this build's global-route database, in 2 um bins
(a probe, not committed; x and y give each bin's lower left corner, in um),
shows where the peak went:

.. list-table::
   :header-rows: 1

   * - bins
     - density
   * - inside the band, x = 1.3 to 13.3, y = 120 to 130
     - 72 to 89%
   * - at the band's east edge and just east of it, x = 15.3 to 19.3,
       y = 126 to 130
     - 74 to 97%
   * - of these, x = 17.3 and 19.3, y = 128 and 130, north of the
       violations
     - 90 to 97%
   * - the violations' bins, x = 17.3, y = 124 and 126
     - 78 and 88%
   * - further east, x = 19.3 to 23.3, y = 120 to 124
     - 12 to 56%

The highest bins of the window now lie just east of the band, not inside
it. The likely reading is that the padded legalization pushed cells out of
the band's last sites into the unpadded rows east of it, and the peak moved
with them; the cells' moves were not traced one by one. A band whose
padding tapers off towards its edge, or padding by the density of each bin
rather than by distance from the edge, are the next things to try, judged
on this density read at global route before any detailed route.

Sign-off
~~~~~~~~

The partition (``build/signoff/sdm_partition/report.json``)::

   SIGNOFF PASS sdm_partition: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, goals, faults
   setup_slack_ns 0.093664, hold_slack_ns 0.005358, utilisation_pct 53.89,
   router_violations 0, drc_violations 0, ir_drop_pct 0.452 (estimate)

The top (``build/signoff/sdm/report.json``; the verdict line as the tool
printed it, then each failing check's item text and the main figures,
shortened where marked "and N more")::

   SIGNOFF FAIL sdm (not signed off): 27 passed; failed: routing, drc, lvs;
   not applicable: lock, frozen, antenna, rebuilt
   routing: router_violations 11; shorts: 9 shorts, _17976_ to _18007_ on
     M2 at 17.265 125.469 um, _17684_ to _17876_ on M2 at 17.577 126.243 um
     and 7 more
   drc: rule/M4.AUX.3, 4 of 'M4 may not bend' at (17.74, 126.89) in sdm,
     (17.85, 126.89) in sdm, (17.74, 127.44) in sdm and 1 more; the deck ran
     on 124 of the die's 616 windows
   lvs: 5 shorts: VDD to _17951_, VSS to _02860_ to _17921_, _17919_ to
     u_ingress.g_slice[0].symbol_1_slice[24], _17684_ to _17699_ to _17875_
     to _17876_, _17976_ to _18007_
   setup_slack_ns 0.017949 (func and bist, SS), hold_slack_ns 0.005637 (FF)
   port_skew/func/SS/clk 0.031852 ns (at most 0.05), TT 0.029835, FF 0.028754
   ir_drop_pct 1.424, power_mw 125.88 (estimates)
   placed_cells 37720, all_levels_cells 118849

DRC and LVS fail on the same spot as the router: the shorts that the
router left are the LVS shorts, and the bent M4 markers lie beside the
router's M4 shorts to VSS at x = 17.796 um.
Every other check of the top passes, the record check among them (19 of
19 within the recorded figures), and the mutants check notes survivor 105,
which ``mutants.rst`` already lists.

The project's checks
~~~~~~~~~~~~~~~~~~~~

All ran on the routed databases of this build and passed:

- floorplan and scan rules: FLOORPLAN PASS, chains of 442.1 (top) and
  455.4 (partition) flops, 3.0% apart;
- SLVT share: 17.6% partition, 10.5% top, 15.8% over 148,456 standard cells;
- posterior path: 2 cycles from the smoother's output register (at most 4);
- scan chains traced on both routed databases: 0 problems;
- scan shift and memory BIST in netlist simulation: PASS, 18 SRAMs at the
  top with 0 failures;
- flat timing: 8 of 8 sessions clean, worst setup +17.8 ps (func, SS),
  worst hold +1.2 ps (func, FF);
- idle power: 0.63% partition, 8.91% top, 3.11% over the block (estimate);
- shift IR drop: 0.091% partition, 0.353% top (estimate).

Not run
-------

- No ECO on the routed database for the 11 violations: the build ended
  with less time left than one more finish and sign-off of the top take.
- A band with tapered padding was not tried.
