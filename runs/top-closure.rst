Closing the top: clock tree, shift ports and routed sign-off
============================================================

This record follows ``rebuild.rst``. The rebuilt partition is unchanged:
its routed database, views and SIGNOFF PASS stand. Two routes of the top
started from the rebuild's placement:

- **route A**: the rebuild's clock-tree database, routed with the
  configuration of commit 8b740e0, which commit bce8c5f restores, then the
  Vt-swap ECO of commit 0b00a04. It is the top whose sign-off run this
  record gives.
- **route B**: a new clock tree with the fixes below (commit 33bd91b). Its
  global route did not converge with the platform's layer adjustment, and
  did with a smaller one (commit 356c63e). Its detailed route has not run.

The committed flow builds route B since commit 356c63e, without its timing
of the partitions' scan inputs since commit f5cdf48; route A's figures are
those of the configuration at commit bce8c5f.

Causes read before the changes
------------------------------

One-corner sessions on the rebuild's clock-tree database, with placement
parasitics (``report_checks`` and clock arrivals, mean over each module's
registers):

.. code-block:: text

   corner  partition pins + inside    u_llr_pack  u_smoother_x  u_smoother_y  u_ingress
   SS      697 to 708 ps              720.5       704.7         718.3         717.6
   FF      407 to 426 ps              449.7       426.3         454.8         428.2

At the fast corner the partitions' registers run 24 to 43 ps ahead of the
top's registers that capture their outputs (``u_llr_pack``), against 12 to
24 ps at the slow corner, where the trunks are balanced. Routing slows the
top's tree further: after a hold repair to 10 ps on placement parasitics,
the first routed top missed hold at those captures by 47 ps at FF
(``signoff-top.rst``).

The shift-mode hold miss on the partitions' scan inputs (-525 ps at SS in
the first sign-off run) is a constraint reading, not a tree fault: a
partition's shift phase clocks no register of the top, so
``at_mean_arrival scan_clk_p2`` gives the clock with no reference pin, and
the port's budget counts from the phase's edge at the port. The partition's
registers see the phase 464 ps later at its pin (SS, on route A's
global-route database), plus its
own tree, so the whole insertion delay is hold to be repaired:

.. code-block:: text

   3000.0 3000.0   clock scan_clk_p2 (rise edge)
      0.0 3000.0 v input external delay
     36.0 3072.8 v input1035/Y (BUFx2_ASAP7_75t_L)
          3073.0   data arrival time
    463.6 3463.6   clock network delay (propagated)
     82.4 3554.0   library hold time
         -481.0   slack (VIOLATED)

The flow times only its own mode, in which those inputs counted from the
top's registers' mean arrival of ``clk``, so it never repaired them.

Route B: changes tried (commit 33bd91b)
---------------------------------------

- ``flow/constraints/sdm.sdc``, flow mode only: the partitions' scan inputs
  count from ``clk``'s edge, as shift mode counts them from the phase's edge;
  and the 566 registers that capture the partitions' outputs get 58 ps of
  hold uncertainty in place of 8, so that the repair after the tree leaves
  50 ps for the fast-corner skew and for routing.
- ``flow/scripts/cts_balance.tcl``: a BUFx12 repeater at each partition's
  clock pin, which the trunk buffer drove over 50 to 90 um (137 ps of slew at
  the typical corner on partition 1's pin).
- ``flow/scripts/cts_post.tcl``, top only: legalize the tree, buffer its long
  clock wires (``repair_clock_nets``: 3 buffers on 2 nets) and legalize again,
  all before the timing repair; then ``repair_design`` before
  ``repair_timing``. Buffered after the hold repair instead, the two wires
  cost 96 ps of hold in a first try of route B.

Tried and left out: leaf clusters of at most 10 registers within 20 um
(``-sink_clustering_size``, ``-sink_clustering_max_diameter``) changed no
clock-pin slew at all, so the clock-pin slew of the gated ingress registers
(141 ps at TT) stays open.

Clock tree of route B (one-corner sessions, placement parasitics, flow mode):

.. code-block:: text

   SS  setup WNS  -37.2 ps on one input path (in_apriori[9]), +4.6 ps elsewhere
   FF  hold  WNS  -16.3 ps on three partition scan inputs, from -519.4 ps before the repair
   SS  no slew violation (the delay chains' inputs had up to 377 ps at FF before)
   partition clock pins: under 70 ps of slew at TT (137 ps before)

Its global route did not converge. After 30 extra iterations the router
took the non-default rule off one ingress clock net and ran 30 more, and
ended with overflow on M4 (``5_1_grt`` of route B, 40 minutes):

.. code-block:: text

   M4   505334   173098   34.25%   1 / 0 / 4
   Total 2732596 621494   22.74%   1 / 0 / 4
   [ERROR GRT-0116] Global routing finished with congestion.

The overflowed gcells lie at the west edge (x = 6.8 um, y = 122 to 135 um),
among the ingress ports' hold buffers. Route A's global route used 20.96% of
the resources with no overflow, against 22.74% here, and 393 mm of wire
against 423. With ``-allow_congestion`` the first global route ended, but
the flow's incremental step after it (``global_route -end_incremental``)
has no such flag and stopped on the same overflow. Which of the changes
raised the demand at the west edge was not isolated, but the count of hold
buffers there grew (``scripts/edge_cells.py`` on both clock-tree databases,
cells whose origin lies within 20 um of the west edge):

.. code-block:: text

   route A  35,386 cells, 5,614 hold buffers; west 20 um: 4,834 cells (689.3 um2), 1,984 hold buffers
   route B  36,270 cells, 6,605 hold buffers; west 20 um: 5,270 cells (734.6 um2), 2,442 hold buffers

The likely mechanism, not traced path by path: the ingress ports count from
the mean arrival of ``clk`` at the top's registers, so a change that moves
the ingress registers' clock away from that mean adds hold buffers at the
ports, at the die's most crowded edge.
The next route of B needs room or a budget there before it is routed.

A smaller layer adjustment gave that room. With 16% in place of the
platform's 25% on M2 to M7, set in ``PRE_GLOBAL_ROUTE_TCL`` so that placement
keeps its figure (``flow/scripts/grt_pre.tcl``), the same clock-tree
database of route B routed globally with no overflow, and without the
extra iterations' second round, in 7.5 minutes on eight threads:

.. code-block:: text

   M2   571636   162103   28.36%   0 / 0 / 0
   M4   564402   164232   29.10%   0 / 0 / 0
   M6   323944    88223   27.23%   0 / 0 / 0
   Total 3040991 577306   18.98%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 392572 um

One-corner sessions on that database, with the global route run again in the
session and its parasitics, in func mode:

.. code-block:: text

   FF  hold  WNS  -13.5 ps  (u_llr_pack.pack[143], a partition's output; route A: -140.5 ps signed off)
   SS  hold  WNS   -5.9 ps
   SS  setup WNS -610.3 ps  TNS -18,951.5 ps, on the partitions' scan inputs (u_partition2/scan_in[3])
   SS  clock pin slew 184.5 ps, as before

Route B's tree closes the hold at the partitions' outputs. But the hold
buffers that the flow put on the partitions' scan inputs for shift mode
break func mode: there those inputs count from the top registers' mean
arrival of ``clk`` with 400 ps of budget, and the partitions' Liberty times
them against ``clk`` whatever the scan enable, so 500 ps of delay misses
setup at 1 GHz. No delay meets both readings. A register of each shift
phase in the top, ahead of each partition's scan inputs, would give shift
mode a reference pin there and take the port off the partition; that is an
RTL change, which this record leaves to the next pass. Commit f5cdf48
takes the scan-input timing out of the flow again and keeps the rest of
route B's tree.

The flow as committed at f5cdf48 then ran from the placement through the
clock tree and global route (``do-4_1_cts do-4_cts do-5_1_grt`` on six
threads, 9.0 and 9.7 minutes). The clock tree inserted 6,397 hold buffers
and ended at -40.5 ps setup and +3.6 ps hold on placement parasitics (flow
mode); global routing had no overflow (18.96% of the resources, 392 mm of
wire). One-corner sessions on it, as above, in func mode:

.. code-block:: text

   SS  setup WNS  -73.7 ps  TNS -729.5 ps  (u_ingress ... apriori_1_slice[9], an input path;
                                           then u_smoother_x.u_block_metric.gamma at -40.3 ps)
   SS  hold  WNS   -2.2 ps
   FF  hold  WNS  -24.1 ps  (u_llr_pack.pack[143], a partition's output)
   SS  slew violations on 2 pins (route A signed off 150), clock pin slew 188.1 ps

Against route A's sign-off (setup -115.8 ps, hold -140.5 ps at FF, 150 slew
violations), route B is the tree to route next; the shift-mode miss on the
partitions' scan inputs and the clock-pin slew of the gated ingress
registers stay open with it.

The global router now plans with 9 points more of each layer's tracks, so
the detailed router gets a denser plan; whether that slows it or leaves
markers was not seen, since
route B's detailed route (about 2.5 hours, as route A's) would not have
ended before this record was written. It is the next run: route B from its global route,
then the Vt-swap ECO and sign-off.

Timing ECO with routing
-----------------------

A scripted ECO that repairs hold and setup on the routed database with its
extracted parasitics, then routes the changed nets by an incremental global
route and the detailed router, was tried on a copy of the routed partition
(152 endpoints under a 12 ps hold margin, 150 hold buffers). The repair and
legalization took seconds, but the detailed router's pin access took 6.6
minutes and its first pass swept the whole die at the pace of a full route
(10% in 1.4 minutes on four threads, against 0.6 minutes on eight in the
partition's own route). At the top, whose detailed route took 2 hours 34
minutes (route A, eight threads), that is a full route again, so the ECO
was not run on the top and is not part of the flow. The top's ECO is the
Vt swap of ``hold_vt_eco.tcl``, which keeps every wire.

Route A: routing, ECO and stage times
-------------------------------------

Route A ran the flow's steps from the rebuild's clock-tree database
(``do-5_1_grt``, ``do-5_2_route`` and the rest, ``do-finish``), then
``make -C flow top-hold-eco`` at commit bce8c5f, on eight threads. Global
routing ended with no overflow (20.96% of the resources), and detailed
routing with no violation after its passes. Stage times, from the logs:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - global route (no timing repair)
     - 9.7
   * - detailed route (eight threads, a second route beside it for an hour)
     - 154.1
   * - fill cells, density fill
     - 1.1
   * - final report, before and after the ECO
     - 5.2 each
   * - Vt-swap hold ECO
     - 1.0
   * - stage report and picture
     - 2.4

The ECO (``hold_vt_eco.tcl``, two corners with the routed SPEF, flow mode)
found 1,649 endpoints under its 5 ps margin, with the worst at -140.5 ps,
and swapped 659 flops and 197 gates on paths from ports and partitions to
the next slower Vt. Its worst endpoint did not move: that path has no gate
between the partition's pin and the capturing flop.

Route A: sign-off
-----------------

``signoff run signoff/sdm.toml -j 6`` (``build/signoff/sdm``, 70 minutes,
beside CI and the project's checks) on route A:

.. code-block:: text

   PASS  placement, size, design, grid, structure, equiv, macros, power,
         parasitics, corners, lvs, routing, coverage, bench, gatesim, rtl,
         exceptions, constrained, sdc, drc (118 of 588 windows), mutants,
         goals, faults
   FAIL  crossings    13 of 14 items passed (only the stale pending row)
   FAIL  levels       1 of 2 items passed (only the stale pending row)
   OPEN  clocks       22 of 32 items passed
         slew/func/TT: 179.16 ps (at most 60), u_ingress.g_slice[3].symbol_3_slice[6]/CLK; 52 of 6693 pins over
         port_skew/func/FF/clk: 0.086395 ns (at most 0.05); 325 of 1149 port registers over
   OPEN  electrical   13 of 25 items passed
         slew/func/SS: 150 pins over; worst clkdelay_459/A 0.5815 ns (at most 0.32)
   OPEN  slack        78 of 96 items passed
         setup/func/SS: -0.11582 ns, u_smoother_x.u_block_metric.step_sum[0][13] to gamma[8]; 48 endpoints miss
         hold/func/FF: -0.14051 ns, u_partition1/llr_data[63] to u_llr_pack.pack[147]; 1020 of 14634 miss
         hold/func/SS: -0.087015 ns, the same path; 103 miss
         hold/shift/SS: -0.45998 ns, scan_en_p2 to u_partition2/scan_en; 41 miss
         hold/capture/SS: -0.4483 ns, scan_in_p2[0] to u_partition2/scan_in[0]; 33 miss
         output_hold/func/FF: -0.013129 ns, u_llr_pack.llr_sof to llr_sof; 2 miss
   OPEN  ir           0 of 2 items passed
         drop/VDD: 2.459 % (at most 1.92), 17.2 mV at u_partition3 (207.666, 37.443)
         drop/VSS: 2.3047 % (at most 1.92), 16.1 mV at u_partition2 (66.096, 37.827)

.. code-block:: text

   figures: synth_cells=26346 die_area_um2=57360 core_area_um2=56222 cell_area_um2=5363.7
            wire_length_um=3.2851e+05 power_mw=124.01 period_ns=1 setup_slack_ns=-0.11582
            hold_slack_ns=-0.45998
   SIGNOFF FAIL sdm (not signed off): 24 passed; failed: crossings, levels;
                open: ir, slack, clocks, electrical, record

With the rows for crossings and levels gone from ``signoff/pending``, the
same results read SIGNOFF OPEN. The mutant survivors are the eight that
``mutants.rst`` explains. The crossings check now passes every real item on
a routed top. The denser
M7 straps took the static drop from 2.82% to 2.46% on VDD and from 2.51% to
2.30% on VSS, still over the limit; the worst points stay at the
partitions' far corners.

The hold and setup misses have one main cause, which the paths show. The
delay chains that balance the trunks were placed at their sinks and then
legalized with the rest of the tree, and legalization carried some of them
far from the trunk buffer that drives them. The wire into the chain then
adds most of the branch's delay:

.. code-block:: text

   hold/func/FF, capture clock of u_llr_pack.pack[147]
     51   89.6044    0.0146    0.0208    0.2287 ^ clktrunk_10/Y (BUFx12_ASAP7_75t_L)
      1    0.6402    0.0239    0.2390    0.4677 ^ clkdelay_459/Y (BUFx4_ASAP7_75t_L)
      1    1.4712    0.0075    0.0196    0.4873 ^ clkdelay_379/Y (BUFx4_ASAP7_75t_L)
   setup/func/SS, launch clock of step_sum[0][13]
     51   85.7356    0.0357    0.0392    0.3724 ^ clktrunk_10/Y (BUFx12_ASAP7_75t_L)
      1    0.6336    0.0330    0.2570    0.6294 ^ clkdelay_462/Y (BUFx4_ASAP7_75t_L)

A stage that should take 14 ps at FF takes 239 ps. The same wires give the
slew misses. Route B's tree legalized the chains and buffered the long wires
before the repair (``repair_clock_nets``), and had no slew violation at its
clock tree; it is the change to route next, once its global route converges.

The project's own checks on route A, with the routed partition in each copy:

.. code-block:: text

   scan_shift_sim: 47 chains, 21204 flops, 0 failing chains, 0 other problems, 545 s   PASS
   mbist_netlist_sim: 18 SRAMs, 0 failures, 545 s                                      PASS
   scan_trace: 15 chains of 442 or 443 flops end on scan_out_top[0..14], 0 problems
   shift_ir: VDD 4.346 mV, 0.621% (at most 2.40%); VSS 4.060 mV, 0.580%               PASS
   idle_power: top 25.631 mW full, 1.933 mW idle, 7.54%;
               block 88.884 mW full, 2.333 mW idle, 2.62% (at most 15%)                PASS
   slvt_share: partition 17.7%, top 9.8%, block 15.8% (at most 25%)                    PASS
   posterior_path: 2 cycles (at most 4)                                                PASS
   check_floorplan: every top rule passes; partition/utilization 55.0% against 54%     FAIL
   flat_timing: 0 of 8 sessions clean, 1350 s                                          FAIL
     func and bist: setup -115.8 ps (SS), hold -113.4 ps (SS) and -136.6 ps (FF)
     shift and capture: hold -68.3 ps (SS) and -104.9 ps (FF)

Flat timing sees the partitions' own registers, so a partition's shift phase
has registers there, and its scan inputs count from their mean arrival: the
shift-mode miss reads -104.9 ps at FF flat against -282 ps in sign-off,
which reads the partitions by their Liberty and counts those inputs from
the phase's edge at the port. Route B repairs them to the stricter reading.
