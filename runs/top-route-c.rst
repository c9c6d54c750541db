Route C: scan-input stages, clock leaves, mesh and repair on global routes
==========================================================================

Route C is the top built from synthesis at commit 86b6374 on the rebuilt
partition's views, which are unchanged. It answers four of route A's
sign-off misses (``top-closure.rst``) with one change each, and keeps route
B's clock tree, whose detailed route was overtaken by this build.

.. list-table::
   :header-rows: 1

   * - miss on route A
     - cause
     - change
   * - hold -460 ps at SS in shift, -448 ps in capture, on the partitions'
       scan inputs and enables
     - a shift phase clocked no register of the top, so its ports counted
       from the phase's edge at the pin
     - a register on each partition's clock branch ahead of its scan inputs
       (commit 1074cd1, ``rtl-freeze.rst``)
   * - clock-pin slew 179 ps at TT against 60 on 52 pins
     - the tree builder splits a gated group into leaves of equal count,
       not by place, so leaf buffers of the ingress slices' third stage
       drove registers 70 to 120 um away
     - a buffer among each group of registers over 50 um from their leaf
       buffer (commit 24d3d96)
   * - static IR drop 2.46% on VDD and 2.30% on VSS against 1.92%
     - 2.1% of the drop accrued in the M8 and M9 mesh, whose 2 um straps
       are the kit's widest
     - two straps of each net in every 12 um of M8 and M9 (commit 782eb2d)
   * - slew up to 370 ps at SS after the tree, setup and hold misses that
       appear only on routed wires
     - the repair after the tree sees placement estimates only
     - repair of slew, setup and hold on the global routes
       (``grt_post.tcl``, commit 86b6374)

Scan-input stages
-----------------

Each partition chain now starts at the top with a plain register
(``scan_stage_p0`` to ``scan_stage_p3``, 8 each), which scan swap leaves
plain. The top's tree puts the stages on their own buffer beside the
partition's clock pin, and the trunk balance matches them to the
partition's registers. With those registers in the top, sign-off's port
budget for a phase counts from the stages' mean arrival, which lies where
the partition's registers are. The first build with the stages (commit
1074cd1, before the leaf and mesh changes) was read at its tree in a
one-corner session (shift mode, placement parasitics, SS): the phases' mean
arrivals at their stages were 542 to 557 ps, and the worst hold in shift
was +22 ps, with the port to stage paths at +117 ps and the stage to
partition paths at +175 ps.

The scan shift simulation expects one stage that does not invert ahead of
each partition chain. On that build's tree netlist it passed (47 chains,
21,204 scan flops, 496 s), and on route A's netlist, which has no stages,
it fails
(``checks.rst``). Bench, coverage, faults and mutants pass on the new RTL
(``signoff run --only lock,design,bench,coverage,faults`` and
``--only mutants``); the eight mutant survivors are those of
``mutants.rst``.

Clock leaves
------------

On route B's tree the failing pins were the third-stage registers of
ingress slices 1 and 3, 196 registers behind each gate, lying in two clumps
about 100 um apart along the spine. The tree builder had built a four-level
tree on each, but split the sinks by count (98, 49, 25, 13 per sub-region),
so some leaf buffers sat in one clump and drove the other. One such leaf net
in route A's final layout was 140 um long with 25.8 fF of wire and 179.2 ps
of slew, against 27 um and 4.3 fF for an ordinary leaf of the same tree.
The clock-tree stage now moves registers more than 50 um from their leaf
buffer behind a buffer among them, fed from the leaf buffer's input, so the
stage count stays the same.

.. list-table::
   :header-rows: 1

   * - database
     - parasitics
     - worst clock-pin slew at TT
     - pins over 60 ps
   * - route A, final
     - extracted
     - 179.2 ps
     - 52
   * - route B, tree
     - global route
     - 186.7 ps
     - 47
   * - route B's placement, tree with the change
     - global route
     - 42.9 ps
     - 0

Setup and hold at route B's tree did not move with the change (-40.5 and
+3.6 ps). On route C's tree the change split 5 leaf nets with 6 buffers,
and the worst clock-pin slew over both corners was 49.9 ps (stage report).

Supply mesh
-----------

Sign-off's own IR script (``ir/VDD.tcl``), run on route A's layout with the
grid rebuilt, reproduced its 2.46% and 2.30%. The drop at each layer's worst
node was:

.. list-table::
   :header-rows: 1

   * - rail
     - M9
     - M8
     - M7
     - M6
   * - VDD
     - 14.79 mV (2.11%)
     - 14.92 mV (2.13%)
     - 16.10 mV (2.30%)
     - 17.21 mV (2.46%)
   * - VSS
     - 14.06 mV (2.01%)
     - 14.07 mV (2.01%)
     - 15.17 mV (2.17%)
     - 16.13 mV (2.30%)

About 1% is lost within 3 um of the bumps' source boxes and the rest along
M8, the only wide horizontal layer. M8 and M9 are already 2 um wide, the
kit's maximum, and M7 is at the widest width of its table, so the mesh
needed more straps rather than wider ones. Pairs of straps of each net, 1 um
apart, with a strap still under each bump, read 1.64% on VDD and 1.52% on
VSS in ``signoff run --only ir`` on route A's layout with the new grid
(estimates: typical corner, SRAMs at their 2 mW abstract). A variant that
also paired the M7 straps over the partitions' pin centres read 1.34%, but
its gain rests on sign-off drawing each partition's current at the centres
of its pins, so it was left out.

Repair on global routes
-----------------------

The first build with the stages, routed globally with the flow's repair
after the tree only, read (one-corner sessions, global-route parasitics,
func mode):

.. code-block:: text

   slow: worst slack max -39.34, min -8.43, tns max -520.30
         u_smoother_x.u_block_metric.gamma[4] -39.3 (VIOLATED)
   fast: worst slack min -18.67
         u_ingress.g_slice[3].symbol_3_slice[0]/D -18.7 (VIOLATED)
   max slew: 24 pins at SS, u_ingress.g_slice[3].apriori_2_slice[57]/SI 476.5,
             then INVx2 drivers of beat_symbol and beat_apriori at 320 to 371

The INVx2 drivers sit at the ingress (x = 50 um) and drive one pin of a
partition at the die's east end (x = 264 um), over 214 um. On route C's
global route, ``repair_design`` alone found 27 slew violations and inserted
one buffer. With
``-max_wire_length 150`` it buffered 71 nets with 105 buffers and left no
slew miss, with the worst slacks unchanged. A wire bound of 60 um took
1,811 buffers on 1,172 nets and was not used.

``grt_post.tcl`` runs that repair, then bounded setup passes and the hold
repair, each routed incrementally. On route C (``5_1_grt.log``, 18 minutes
in all, 5 of them in the repair):

.. code-block:: text

   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0038] Inserted 106 buffers in 72 nets.
   worst slack max -31.04
   worst slack min -13.82
   [INFO RSZ-0040] Inserted 10 buffers.
   [INFO RSZ-0046] Found 152 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 145 hold buffers.
   worst slack max 0.44
   worst slack min 10.01
   u_ingress.g_slice[3].apriori_2_slice[57]$_DFF_P_/SI  320.00  350.78  -30.78 (VIOLATED)

Global routing used 18.51% of the resources with no overflow. One slew miss
is left, on a scan input fed from the ingress ports' scan buffer.

Detailed route, finish and ECO
------------------------------

The detailed route ran on eight threads from route C's global route
(``do-5_2_route`` and the rest), with CI and, for its first minutes, route
B's detailed route beside it. It took 179.7 minutes and ended with no
violation. Eight spacing violations to the supply's via stacks on M3 and M4
stood through two passes and cleared in the first stubborn-tile pass:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
   * - 0
     - 14,032
     - 35.4
   * - 1
     - 2,533
     - 48.2
   * - 2
     - 1,730
     - 33.8
   * - 3
     - 88
     - 23.6
   * - 4, guides tiles
     - 8
     - 7.8
   * - 5, guides tiles
     - 8
     - 3.4
   * - 6, stubborn tiles
     - 0
     - 21.7

Route B's detailed route was stopped in its second pass, because route C
had overtaken it. ``do-finish`` and ``make -C flow top-hold-eco`` followed.
The ECO found 52 endpoints under its margin, the worst at -13.75 ps in flow
mode, and swapped 23 flops and 29 gates to a slower Vt. The stage report
after it (``report_stage.tcl``, routed SPEF, flow mode, both corners):

.. code-block:: text

   slow  setup WNS    -15.8 ps  TNS     -114.6 ps  hold WNS     -2.2 ps
   fast  setup WNS    348.5 ps  TNS        0.0 ps  hold WNS     -3.6 ps
   cells 36391, area 5483.5 um2
   clock pin slew max 51.3 ps (slow fast)

Flow mode holds the partitions' output captures to 58 ps more hold
uncertainty than sign-off does, so its hold figure is stricter than
sign-off's. Route A's sign-off read -115.8 ps of setup at SS and 179 ps of
clock-pin slew at TT.
``runs/sdm_route_c.png`` is route C's layout, and route A's is kept as
``runs/sdm_route_a.png``.

Setup ECO
---------

The eight setup misses left at SS lie in the X smoother's block metric
(``step_sum`` to ``gamma``). ``setup_vt_eco.tcl`` walks the worst path of
each endpoint within 5 ps of a miss, from the endpoint back to the
launching flop, and swaps each cell there to the next faster Vt while its
hold slack keeps 20 ps. It was run on a copy of route C's routed database
after the hold ECO, each round in a session of its own, and timed with the
routed SPEF in flow mode:

.. list-table::
   :header-rows: 1

   * - round
     - cells swapped
     - setup at SS (ps)
     - TNS (ps)
     - hold, SS and FF (ps)
   * - before
     - 
     - -15.8
     - -114.6
     - -2.2, -3.6
   * - 1
     - 6
     - -4.4
     - -23.0
     - -2.2, -3.6
   * - 2
     - 7
     - -0.8
     - -0.8
     - -2.2, -3.6

``make -C flow top-hold-eco`` now runs three such rounds before the hold
swaps (commit 89dc780). It was then run on route C itself, from the filled
database before any ECO. The three rounds swapped 6, 7 and 4 cells, the
hold round again 23 flops and 29 gates, and the stage report after them
reads:

.. code-block:: text

   slow  setup WNS     14.0 ps  TNS        0.0 ps  hold WNS     -2.2 ps
   fast  setup WNS    348.5 ps  TNS        0.0 ps  hold WNS     -3.6 ps
   cells 36391, area 5483.5 um2

The first sign-off run below was made before the setup rounds, on the
database with the hold swaps alone, and the second after them.

Sign-off
--------

``signoff run signoff/sdm.toml -j 11 --record`` (44 minutes) on route C
after the hold ECO alone (the flow of commit 86b6374):

.. code-block:: text

   PASS  lock, placement, size, design, grid, structure, equiv, macros, bench,
         parasitics, corners, coverage, crossings, gatesim, power, lvs, routing,
         rtl, exceptions, constrained, sdc, mutants, drc (118 of 588 windows),
         goals, faults
   OPEN  electrical   21 of 25 items passed
         slew/func/SS: 2 pins over; worst _24391_/Y 0.3345 ns (at most 0.32), _33640_/Y 0.3319 ns
   OPEN  slack        88 of 96 items passed
         setup/func/SS: -0.015815 ns, u_smoother_x.u_block_metric.step_sum[0][3] to gamma[4]; 8 of 14670 endpoints miss
         hold/shift/SS: -0.078509 ns, rst_n to u_reset_sync.u_sync.stage[0]/D; 1 of 21367 endpoints miss
         hold/shift/FF: -0.050055 ns, the same path
   OPEN  clocks       54 of 56 items passed
         port_skew/func/SS/clk: 0.052946 ns (at most 0.05), u_llr_pack.llr_sof/CLK at 0.5983, mean 0.5453;
         11 of 1179 port registers over
   FAIL  ir           2 of 3 items passed (only the stale pending row)
         VDD 1.65 %, VSS 1.52 % (at most 1.92; estimate)
   FAIL  record       (only the stale pending row; 17 figures written to runs/signoff.csv)
   FAIL  levels       build/signoff/sdm_partition/report.json says PASS, but changed since: rtl/sdm.sv
   figures: synth_cells=26663 die_area_um2=57360 core_area_um2=56222 cell_area_um2=5483.5
            wire_length_um=3.2404e+05 power_mw=124.36 period_ns=1 setup_slack_ns=-0.015815
            hold_slack_ns=-0.078509

Against route A, hold in func mode is met at every corner, the shift and
capture misses on the partitions' scan inputs are gone, setup moved from
-115.8 ps to -15.8 ps, slew misses from 150 pins to 2, the clock-pin slew
passes, port skew fell from 86.4 ps on 325 registers to 52.9 ps on 11, and
the static drop from 2.46% to 1.65%. The one hold miss left is new in kind:
in the test modes ``rst_n`` is timed against the top's shift phase and
reaches the reset synchronizer's first stage 78.5 ps early at SS, and the
flow never repairs it, because its func-mode constraints free the pin's
hold check. The levels check asks for the partition's sign-off run again,
because ``rtl/sdm.sv``, one of its sources, changed after it.

Sign-off after the setup ECO
----------------------------

The partition's whole run was repeated first (``build/signoff/sdm_partition``,
15 minutes) and gives SIGNOFF PASS. Then
``signoff run signoff/sdm.toml -j 9 --record`` (``build/signoff/sdm``) ran
on route C after the setup and hold ECO of commit 89dc780, beside CI:

.. code-block:: text

   PASS  lock, placement, size, design, grid, structure, equiv, macros, bench,
         parasitics, corners, coverage, crossings, gatesim, power, lvs, routing,
         ir, rtl, exceptions, constrained, sdc, drc (118 of 588 windows),
         mutants, levels, goals, faults
   OPEN  slack        90 of 96 items passed
         hold/shift/SS: -0.078509 ns, rst_n to u_reset_sync.u_sync.stage[0]/D; 1 of 21367 endpoints miss
         hold/shift/TT: -0.061407 ns, hold/shift/FF: -0.050055 ns, and the same in capture
   OPEN  electrical   21 of 25 items passed
         slew/func/SS: 2 pins over; worst _24391_/Y 0.3345 ns (at most 0.32), _33640_/Y 0.3319 ns
   OPEN  clocks       54 of 56 items passed
         port_skew/func/SS/clk: 0.052946 ns (at most 0.05); 11 of 1179 port registers over
   figures: synth_cells=26663 die_area_um2=57360 core_area_um2=56222 cell_area_um2=5483.5
            wire_length_um=3.2404e+05 power_mw=124.36 period_ns=1 setup_slack_ns=0.01399
            hold_slack_ns=-0.078509
   SIGNOFF OPEN sdm (not signed off): 27 passed; open: slack, clocks, electrical;
                not applicable: frozen, antenna, rebuilt, record

The run took 37 minutes and wrote its figures into ``runs/signoff.csv``.
Setup is met in every mode and corner, at +14.0 ps at SS. The two slew misses are INVx1 cells
in RVT that drive ``beat_symbol[331]`` and ``beat_apriori[251]`` from the
ingress to a partition, on wires just under the repair's 150 um bound. A
swap to a faster Vt changes neither footprint nor routing and is the next
step, as is a hold repair of ``rst_n`` in the test modes' reading.

The project's own checks on route C
-----------------------------------

On route C after the hold ECO alone, with the routed partition in each copy.
The setup rounds after them change only Vt flavours, and of these checks
only the SLVT share was run again on that database: 3,927 of 36,391 top
cells, 10.8%, and 16.0% over the block, which passes.

.. code-block:: text

   scan_shift_sim: 47 chains, 21204 scan flops, 0 failing chains, 0 other problems, 475 s   PASS
   mbist_netlist_sim: 18 SRAMs, 0 failures, 516 s                                          PASS
   idle_power: top 25.682 mW full, 1.887 mW idle, 7.35%;
               block 88.936 mW full, 2.286 mW idle, 2.57% (at most 15%)                      PASS
   shift_ir: VDD 2.496 mV, 0.357% (at most 2.40%); VSS 2.332 mV, 0.333%                    PASS
   slvt_share: partition 17.7%, top 10.8%, block 16.0% (at most 25%)                        PASS
   posterior_path: 2 cycles (at most 4)                                                     PASS
   scan_trace: the top's 15 chains traced against their list                                PASS
   check_floorplan: every top rule passes; partition/utilization 55.0% against 54%          FAIL
   flat_timing: stopped after 43 minutes, both func-mode sessions still timing              FAIL

Flat timing took 1,350 s for all eight sessions on route A. On route C its
two func-mode sessions were still timing after 43 minutes, and the cause was
not found in this pass.
