Padding the densest bins, and a route ECO tried on the partition
================================================================

The second ``make signoff`` (``input-band.rst``) left the top with 11
router violations in one spot at the input band's east edge, where the
2 um bins read 88 to 97% of cell density at global route. This record
covers what was tried for that spot on 22 December, 16:54 to 20:10 UTC,
and why the flow went back to the band alone. No part of it reached a
routed top, so no sign-off figure of the top changes: ``input-band.rst``
still holds the top's last whole build and sign-off.

What ran
--------

- The partition, rebuilt on a newly provisioned machine at commit 65fa0af
  (``make signoff-partition-build NUM_CORES=11``, 16:55 to 17:42 UTC), and
  its sign-off (``signoff run signoff/sdm_partition.toml -j 4``).
- A route ECO on a copy of that partition's routed database (below).
- The top at commit 65fa0af through the clock tree (``make -C flow top-cts
  NUM_CORES=11``), then three global routes from its ``4_cts.odb`` on four
  threads each: the flow as it stood, and two versions of a padding of the
  densest bins.
- The top at commit 12d40b4 (padding over 75%) from global route into
  the detailed route (``make signoff-top-build NUM_CORES=11``), stopped
  during pass 11 at 20:05 UTC.

Not run: the top's finish, ECO rounds, GDS and sign-off, and the project's
checks of the routed levels, since the top was not routed.

The partition
-------------

The partition's build repeated the second ``make signoff``'s exactly: its
sign-off (``build/signoff/sdm_partition/report.json``) gave::

   SIGNOFF PASS sdm_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   setup_slack_ns 0.093664, hold_slack_ns 0.005358, cell_area_um2 3821.6,
   die_area_um2 9722.2

The same setup and hold slack as in ``input-band.rst``. The lock check,
not applicable in that run, passes here, so the count is 28.
Its detailed route took 21 minutes 16 seconds on eleven threads and ended
with no violation.

A route ECO on the routed partition
-----------------------------------

A scripted ECO on the routed database had been the other way to the top's
11 violations: pad and legalize the cells around each marker, destroy the
wires of their nets and of the markers' nets, and route those again. It was
tried first on a copy of the routed partition, with two markers written
by hand at x = 65.1 to 65.4 um, y = 37.0 to 37.2 um (a probe script, not
committed, on four threads beside the partition's finish):

- 95 cells within 2 um of the markers were padded by two sites a side; the
  legalization moved 70 of them, the furthest 2.48 um; 127 nets were routed
  again;
- the detailed router did not keep the other nets' routing. It read all
  239,452 guides, assigned tracks to all wires again and started
  from pass 0 over the whole partition: 7 minutes 15 seconds and 404
  violations in pass 0, 0 violations at the end, 25 minutes 17 seconds in
  all;
- with markers loaded into the database's ``DRC`` category before the
  route, it still began at pass 0.

On this OpenROAD the ECO's route is a whole detailed route. On the top that
is another two and a half hours, so no such stage was added to the flow.

Padding the densest bins at global route
----------------------------------------

``grt_post.tcl`` (commit 12d40b4) padded each movable cell in a 2 um bin
over ``SDM_BIN_DENSITY_MAX`` percent of its free area by a site a side for the
last legalization of the global route, the clock drivers held in place.
From the same tree (logs ``5_1_grt.log`` of each run; the bins read by the
stage itself):

.. list-table::
   :header-rows: 1

   * - version
     - bins over the limit, before and after
     - cells padded
     - setup WNS at the end (ps)
     - hold WNS at the end (ps)
     - last legalization, largest move
   * - band alone (the flow of 1953217)
     - 
     - 
     - -0.68
     - -0.71
     - 8.5 um
   * - bins over 80%
     - 365, 336 (peak 117.4%, 116.6%)
     - 7,472
     - -1.21
     - +0.51
     - 24.8 um
   * - bins over 75% (commit 12d40b4)
     - 512, 489 (peak 117.4%, 116.6%)
     - 10,286
     - +0.78
     - +0.51
     - 25.8 um

None overflowed. The band-alone run at four threads gave the second ``make
signoff``'s figures again, and the run at 75% gave the same figures at four
threads and at eleven.

Cell density in 2 um bins on the global-route databases (a probe, not
committed; each bin named by its lower left corner, in um):

.. list-table::
   :header-rows: 1

   * - bins
     - band alone
     - over 75%
   * - the earlier violations' bins, x = 17.3, y = 124 and 126
     - 78 and 88%
     - 76 and 75%
   * - north of them, x = 17.3 and 19.3, y = 128 and 130
     - 90 to 97%
     - 78 to 91%
   * - the band, x = 1.3 to 11.3, y = 120 to 132
     - 72 to 94%
     - 74 to 89%

With the padding, the 2 um bins from the edge to x = 21 um at y = 126 to
134 um read 74 to 91%: the padding spread the peak over its neighbours, and
few bins fell under the limit (512 over it before the legalization, 489
after).

The detailed route on the padded bins
-------------------------------------

Violations after each pass (``5_2_route.tmp.log``, eleven threads), against
the second ``make signoff``'s route (``input-band.rst``):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 3
     - 5
     - 8
     - 10
   * - band alone
     - 15,524
     - 
     - 
     - 619
     - 
     - 287
   * - bins over 75%
     - 17,348
     - 4,871
     - 2,168
     - 1,510
     - 1,179
     - 925

From pass 5 each pass took 5.7 to 9.5 minutes of wall time and 9.7 to
10.9 minutes of CPU time on eleven threads, so few regions were left to
work on, each slowly. At pass 5, 1,378 of the 1,510 violations lay at
x = 0 to 20 um, y = 120 to 140 um, and at pass 10 all 925 lay at
x = 7.4 to 21.7 um, y = 118.8 to 130.0 um: the same knot as before,
larger. At that rate the remaining 30 passes would have run past
the session, so the route was stopped and the padding taken out again
(commit e82ae92).

What the knot is made of
------------------------

Cells in the 8 x 8 um window at x = 13.3 to 21.3 um, y = 120 to 128 um,
which holds the earlier violations (a probe, not committed; signal and
clock pins counted on each cell):

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - pins
     - pins per um2
   * - placement (``3_place.odb``)
     - 258
     - 1,011
     - 15.8
   * - clock tree (``4_cts.odb``)
     - 302
     - 1,102
     - 17.2
   * - global route, band alone
     - 455
     - 1,432
     - 22.4
   * - global route, over 75%
     - 484
     - 1,492
     - 23.3
   * - for comparison: x = 3.3 to 11.3 um in the band, band alone
     - 304
     - 898
     - 14.0

At placement the window holds small gates of the ingress slice 0 logic
(OA211x2, AO21x1, NAND2x1, AOI211x1 and others) and 9 scan flops. The
clock tree stage and the global route add about 200 cells, most of them
buffers (75 HB4xp67 delay cells and 71 BUFx2 at the end), and with them
42% more pins. The padding by area pushed cells from padded neighbours
into the window. What binds here is the number of pins, and the wires that
reach them, rather than the cells' area. The global route's guides on M2 to M4,
counted by bin, rose with the padding too: from 253 to 297 and from 254
to 342 in two of the window's bins.

Next
----

- Keep the pin count of the knot down: leave room at placement for the
  buffers that the tree and the global route add there (padding of the
  ingress slice 0 gates, so that the global placer spreads them), or have
  those buffers placed away from the window's gates. Judge each by this
  window's pin count and the guides at global route, before any detailed
  route.
- A route ECO is a whole detailed route on this OpenROAD: one that works
  on the markers' regions alone would make the last violations an ECO's
  work.
