Runs
====

Each row is one run that decided something. Figures at placement rest on
estimated wires, and everything that involves the SRAMs on their abstract,
typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place, 8 lanes
     - partition
     - placement
     - +162.3
     - 0
     - -10.5 (FF)
     - not routed
     - not routed
     - 3,925.7
     - ``place-lanes8.rst``
   * - place, 8 lanes
     - top
     - placement
     - +56.9
     - 0
     - -10.4 (FF)
     - not routed
     - not routed
     - 
     - ``place-lanes8.rst``
   * - place, 7 lanes
     - partition
     - placement
     - +169.3
     - 0
     - -10.6 (FF)
     - not routed
     - not routed
     - 3,528.1
     - ``place-lanes7.rst``
   * - place, 7 lanes
     - top
     - placement
     - +57.1
     - 0
     - -10.0 (FF)
     - not routed
     - not routed
     - 4,517.5
     - ``place-lanes7.rst``
   * - route, 7 lanes
     - partition
     - GDS and views
     - +118.2
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 3,802.2
     - ``route-partition.rst``
   * - scan and clock tree, 7 lanes
     - top
     - placement (tree rejected)
     - +66.1
     - 0
     - -15.5 (FF)
     - not routed
     - not routed
     - 4,525.1
     - ``cts-top.rst``
   * - grid and utilization, 7 lanes
     - partition
     - GDS and views
     - +111.4
     - 0
     - -4.6 (FF, one port path)
     - 0
     - 0
     - 3,813.0
     - ``partition-grid.rst``
   * - scripted clock trunks, plain hold buffers
     - top
     - clock tree
     - -4.3
     - -19.4
     - -6.0 (FF)
     - not routed
     - not routed
     - 5,835.0
     - ``clock-top.rst``
   * - scripted clock trunks, hold buffers freed
     - top
     - clock tree
     - -1.6
     - -2.2
     - -1.7 (FF)
     - not routed
     - not routed
     - 5,373.8
     - ``clock-top.rst``
   * - first route and sign-off
     - top
     - GDS
     - -69.0 (sign-off)
     - -1,818
     - -46.9 (FF, sign-off)
     - 0
     - 0 (router)
     - 5,373.8
     - ``signoff-top.rst``
   * - rebuild from a clean checkout
     - partition
     - GDS and views, SIGNOFF PASS
     - +111.3 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0
     - 3,813.9
     - ``rebuild.rst``
   * - rebuild, timing repair at global route stopped
     - top
     - global route
     - -48.8 (global route)
     - -2,727.9
     - -154.7 (FF, global route, repair stopped)
     - 0
     - not routed
     - 
     - ``rebuild.rst``
   * - route B: chain legalization and port hold at the tree
     - top
     - global route stopped on overflow (4 tracks on M4)
     - -37.2 (clock tree, one input path)
     - 
     - -16.3 (FF, clock tree)
     - 4
     - not routed
     - 
     - ``top-closure.rst``
   * - route B, 16% layer adjustment
     - top
     - global route
     - -610.3 (SS, func, the partitions' scan inputs)
     - -18,951.5
     - -13.5 (FF, func)
     - 0
     - not routed
     - 
     - ``top-closure.rst``
   * - route B without the scan-input timing (the flow at f5cdf48)
     - top
     - global route
     - -73.7 (SS, func)
     - -729.5
     - -24.1 (FF, func)
     - 0
     - not routed
     - 
     - ``top-closure.rst``
   * - route A: the rebuild's tree routed, Vt-swap ECO, sign-off
     - top
     - GDS
     - -115.8 (sign-off)
     - -3,314
     - -140.5 (FF, sign-off)
     - 0
     - 0 (router)
     - 5,363.7
     - ``top-closure.rst``
   * - route C: scan-input stages, clock leaves, mesh (commit 86b6374)
     - top
     - clock tree
     - +3.2 (SS)
     - 0
     - +9.3 (FF)
     - not routed
     - not routed
     - 5,446.6
     - ``top-route-c.rst``
   * - route C: repair on global routes
     - top
     - global route
     - +0.4
     - 0
     - +10.0
     - 0
     - not routed
     - 
     - ``top-route-c.rst``
   * - route C: routed, hold ECO, sign-off
     - top
     - GDS
     - -15.8 (sign-off)
     - -114.6
     - -78.5 (SS, shift, sign-off)
     - 0
     - 0 (router)
     - 5,483.5
     - ``top-route-c.rst``
   * - route C: setup and hold ECO, sign-off
     - top
     - GDS
     - met (sign-off)
     - 0
     - -78.5 (SS, shift, sign-off)
     - 0
     - 0 (router)
     - 5,483.5
     - ``top-route-c.rst``
   * - make signoff at 05bac8e: partition from a clean checkout, sign-off
     - partition
     - GDS and views
     - +93.7 (sign-off)
     - 0
     - +5.4 (FF, sign-off)
     - 0
     - 0 (router)
     - 3,821.6
     - ``make-signoff.rst``
   * - make signoff at 05bac8e: top at its tree
     - top
     - clock tree
     - -24.9 (SS)
     - -35.9
     - +9.1 (FF)
     - not routed
     - not routed
     - 
     - ``make-signoff.rst``
   * - make signoff at 05bac8e: top at global route
     - top
     - global route
     - -1.7
     - 
     - +10.0
     - 0
     - not routed
     - 
     - ``make-signoff.rst``
   * - make signoff at 05bac8e: top routed, setup and hold ECO, sign-off
     - top
     - GDS
     - +23.0 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0 (router)
     - 5,568.8
     - ``make-signoff.rst``
   * - the same top after the slew round (commit 0dcde0c), sign-off
     - top
     - GDS
     - +23.0 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0 (router)
     - 5,568.8
     - ``make-signoff.rst``
   * - rebuild from the tree at 94c2e90: top at its tree
     - top
     - clock tree
     - +0.3
     - 
     - +8.1
     - not routed
     - not routed
     - 
     - ``port-skew.rst``
   * - rebuild from the tree at 94c2e90: top at global route
     - top
     - global route
     - -6.4
     - 
     - +0.05
     - 0
     - not routed
     - 
     - ``port-skew.rst``
   * - rebuild from the tree at 94c2e90: top routed to pass 40 (commit 2d586e0's tree)
     - top
     - detailed route
     - 
     - 
     - 
     - 0
     - 6 (router)
     - 
     - ``port-skew.rst``
   * - the same top after its ECO rounds and a setup round at 20 ps, sign-off
     - top
     - GDS
     - +9.0 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 6 (sign-off's router check)
     - 5,631.4
     - ``port-skew.rst``
   * - input-edge band at global route, on the rebuild's tree (commit 1953217's flow)
     - top
     - global route
     - -0.7
     - 
     - -0.7
     - 0
     - not routed
     - 
     - ``input-band.rst``
   * - second ``make signoff`` from a clean checkout at 1953217, sign-off
     - partition
     - GDS and views
     - +93.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0
     - 3,821.6
     - ``input-band.rst``
   * - second ``make signoff`` from a clean checkout at 1953217, sign-off
     - top
     - GDS
     - +17.9 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 11 (router), 4 (DRC), 5 shorts (LVS)
     - 5,617.6
     - ``input-band.rst``
   * - partition rebuilt at 65fa0af on a new machine, sign-off
     - partition
     - GDS and views
     - +93.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0
     - 3,821.6
     - ``bin-density.rst``
   * - 2 um bins over 75% padded at global route (commit 12d40b4), on 65fa0af's tree
     - top
     - global route
     - +0.8
     - 
     - +0.5
     - 0
     - not routed
     - 
     - ``bin-density.rst``
   * - the same, detailed route stopped after pass 10
     - top
     - detailed route, pass 10
     - 
     - 
     - 
     - 0
     - 925 (router, pass 10)
     - 
     - ``bin-density.rst``
   * - target density 0.40 at placement (commit ab1a47a), eleven threads
     - top
     - global route
     - +2.6
     - 
     - +10.0
     - 0
     - not routed
     - 
     - ``place-density.rst``
   * - the same, routed, finished and through its Vt rounds, sign-off
     - top
     - GDS
     - +33.9 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0; slew over at 26 pins (FF)
     - 5,491.2
     - ``place-density.rst``
   * - the same after the slew buffer ECO (commit ef20a13), sign-off
     - top
     - GDS
     - +31.0 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 5,491.4
     - ``place-density.rst``
   * - make signoff from a clean checkout (commit 30f6bcb), stopped
     - partition
     - GDS
     - +117.5 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0; VSS drop 0.596%
     - 3,781.1
     - ``clean-build.rst``
   * - make signoff from a clean checkout (commit 4a2f41b)
     - partition
     - GDS
     - +100.8 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 3,782.1
     - ``clean-build.rst``
   * - the same
     - top
     - GDS
     - +24.9 (sign-off)
     - 0
     - -0.1 (sign-off, shift and capture, FF)
     - 0
     - 0
     - 5,512.4
     - ``clean-build.rst``
   * - make signoff from a clean checkout (commit e695e99), release 1.0
     - partition
     - GDS
     - +100.8 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 3,782.1
     - ``clean-build.rst``, ``release-1.0.rst``
   * - the same
     - top
     - GDS
     - +17.9 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 5,512.8
     - ``clean-build.rst``, ``release-1.0.rst``
   * - make signoff from a clean clone (commit acb7492), TAP update edge
     - partition
     - GDS
     - +88.5 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 3,818.5
     - ``tap-update.rst``
   * - the same
     - top
     - GDS
     - +38.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 5,757.1
     - ``tap-update.rst``
   * - partition flow from a clean clone (commit 6853494, RTL of 6547b13),
       partition's ``scan_mode`` input
     - partition
     - GDS
     - +115.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 3,880.7
     - ``partition-scan-hold.rst``
   * - the same, top on the new partition, before its hold ECO
     - top
     - detailed route
     - +34.1 (flow)
     - 0
     - -8.5 (flow)
     - 0
     - 0
     - 5,714.1
     - ``partition-scan-hold.rst``
   * - partition and top from a clean clone (commit c20abcb), hold buffers
       freed in the partition's repair
     - partition
     - GDS
     - +116.3 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 3,811.5
     - ``partition-scan-hold.rst``
   * - the same, top after its hold ECO stage; sign-off fails on the slew of
       the ``scan_mode`` port's net
     - top
     - GDS
     - +12.2 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 5,738.3
     - ``partition-scan-hold.rst``
   * - the same, top after its port slew ECO stage (commit 5a8bc55)
     - top
     - GDS
     - +17.6 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 5,738.5
     - ``partition-scan-hold.rst``

The lane count and the scan chain counts come from the synthesis runs in
``lanes.rst``. The first whole sign-off run of the routed partition is in
``signoff-partition.rst``, and the project's own checks on bad inputs in
``checks.rst``.
