One make signoff from a clean checkout
======================================

This is the first ``make signoff`` build, at commit 05bac8e. The second, at
commit 1953217, is recorded in ``input-band.rst``.

The build folder was empty on this machine. ``make signoff NUM_CORES=10
JOBS=8`` ran in a fresh clone at commit 05bac8e, with its own build folder,
from 11:25 to 16:06 UTC (4 hours 41 minutes of wall time, exit status 2).
It built both levels from synthesis to GDS, ran the partition's sign-off
beside the top's flow, then the top's sign-off and the project's checks,
and wrote the table of stage times. Everything below comes from that run
unless it names another.

Commit 05bac8e made three changes against route C (``top-route-c.rst``):

.. list-table::
   :header-rows: 1

   * - miss
     - cause
     - change
   * - route C: hold -78.5 ps at SS in shift and capture, ``rst_n`` to the
       reset synchronizer's first stage
     - the flow's constraints freed that hold check, so nothing repaired
       it, while the test modes time it against the top's shift phase
     - the flow's mode times ``rst_n`` against the mean clock arrival with
       a 400 ps budget and 30 ps of extra hold (``flow/constraints/sdm.sdc``)
   * - route C: slew 334.5 and 331.9 ps against 320 ps at SS on two nets
     - the repair at global route read those nets just under the limit
     - ``repair_design -slew_margin 10`` at global route (``grt_post.tcl``)
   * - partition utilization 55.0% against 54% (floorplan check)
     - the core was sized for a growth of 1.07 from the synthesized cells,
       and the routed partition grew about 9% with taps
     - growth factor 1.095 (``flow/scripts/floorplan.py``)

``make signoff`` also changed: the partition's sign-off run goes beside the
top's flow on four threads, and the checks run two at a time.

Stage times
-----------

From the flow's logs (``scripts/runs_table.py``, ``build/signoff/runs_table.rst``),
both levels on ten threads:

.. list-table::
   :header-rows: 1

   * - stage
     - partition (min)
     - top (min)
   * - synthesis
     - 1.8
     - 1.1
   * - floorplan
     - 1.2
     - 1.1
   * - placement
     - 5.7
     - 5.1
   * - clock tree
     - 1.9
     - 5.3
   * - global route
     - 3.3
     - 8.1
   * - detailed route
     - 25.6
     - 144.0
   * - finish and ECO
     - 3.0
     - 6.6
   * - reports and views
     - 3.2
     - 2.1
   * - total
     - 45.7
     - 173.3

The partition's sign-off run took 13.8 minutes on four threads beside the
top's flow, and the top's 31.0 minutes on eight. Flat timing was stopped
after 38 minutes (below); the scan shift simulation took 317 s and memory
BIST 360 s, and the other checks' times were not recorded.

Partition
---------

The core came out 128.304 x 72.36 um (9,284.1 um2) in a 130.464 x 74.52 um
die. Its detailed route took 25.6 minutes with no violation. The flow's
final report reads setup +93.7 ps at SS and hold +5.4 ps at FF, and 53.3%
utilization without taps.

Its sign-off run in ``make signoff`` failed only in ``record``, because the
outline and wire length changed. ``signoff run --record`` on the same
layout (``build/signoff/sdm_partition-record``, 14 minutes on four threads)
gives SIGNOFF PASS and wrote the new figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS sdm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: die_area_um2=9722.2 core_area_um2=9284.1 cell_area_um2=3821.6 wire_length_um=1.2517e+05
            power_mw=23.636 setup_slack_ns=0.093664 hold_slack_ns=0.005358
   utilisation_pct=53.89  ir_drop_pct=0.452 (at most 0.48; estimate)  port_skew_ns=0.0152

Top
---

The die came out 275.496 x 211.68 um (1.30:1), with the 60.48 um spine and
11.976 um channels as before.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - other
   * - clock tree (placement parasitics)
     - -24.9
     - +13.4 SS, +9.1 FF
     - 718 delay buffers in the trunks
   * - global route, after ``grt_post.tcl``
     - -1.7
     - +10.0
     - no overflow; 94 buffers on 70 long nets, 271 hold buffers; 2 pins
       over the slew limit
   * - detailed route
     - +6.1 (after fill, before the ECO)
     - +5.1 SS, +5.2 FF
     - 144.0 minutes, no violation
   * - after the setup and hold ECO
     - +6.1
     - +5.1
     - setup round 1 swapped 115 cells (from -29.6 ps in the ECO's own
       session), rounds 2 and 3 none; the hold round swapped 4 flops

The reset synchronizer's first stage now gets four buffers from ``rst_n``;
at global route its hold slack at SS in the flow's mode is +178.3 ps, and
its setup slack +72.4 ps against the 400 ps budget.

Sign-off of the top in ``make signoff`` (``build/signoff/sdm``, 31 minutes)
reads SIGNOFF FAIL, and every failure there is of a kind the run can show:

.. code-block:: text

   FAIL  slack        96 of 97 items passed
         pending/*: nothing fails under the pending row sdm:slack: remove the row
   OPEN  clocks       50 of 56 items passed
         port_skew/func/SS/clk: 0.1071 ns (at most 0.05), u_ingress.g_slice[3].symbol_3_slice[10]$_DFF_P_/CLK
         at 0.7456, mean 0.6385; 20 of 1180 port registers over (TT and FF: 1 of 1180, 79.3 and 62.9 ps)
   OPEN  electrical   21 of 25 items passed
         slew/func/SS: 1 pins over; worst place5259/Y 0.3323 ns (at most 0.32), the same in every mode
   FAIL  record       17 of 19 items passed (hold_slack_ns and wire_length_um changed)
   figures: setup_slack_ns=0.022972 hold_slack_ns=0.004925 die_area_um2=58317.0 core_area_um2=57170.0
            ir_drop_pct=1.65 (estimate, with the bump list before commit 2ca3373) clock_slew_ps=37.7

Setup and hold are met in every mode and corner: +23.0 ps and +4.9 ps at
their worst. Route C's hold miss on ``rst_n`` is gone, and so are its two
slew misses; one new pin is over the slew limit, by 12.3 ps.

The project's checks
--------------------

.. code-block:: text

   check_floorplan: every rule passes, partition/utilization 53.9%          FLOORPLAN PASS
   slvt_share: partition 17.6%, top 10.6%, block 15.8% (at most 25%)        SLVT PASS
   posterior_path: 2 cycles (at most 4)                                     POSTERIOR PASS
   scan_trace: both routed levels' chains traced against their lists        PASS
   scan_shift_sim: 55 chains, 24,847 scan flops (47 and 21,204 at the top),
                   0 failing chains, 317 s                                  PASS
   mbist_netlist_sim: 22 SRAMs (18 at the top), 0 failures, 360 s           PASS
   idle_power: partitions 0.63%, block 2.75% of full load (at most 15%)     PASS
   shift_ir: partition 0.089% and 0.091% (at most 0.60%);
             top 0.353% and 0.344% (at most 2.40%), estimates               PASS
   flat_timing: stopped after 38 minutes with both func-mode sessions
                still in the search through the partitions' pins            FAIL

Flat timing
-----------

Route C's flat timing had stopped the same way. A copy of the session
script that prints a line after each step showed where: the worst slacks
and the worst paths took 165 s, and ``find_timing_paths -through`` over
every pin of the four partitions had not ended 15 minutes later. With the
four ``clk`` pins left out of that list, the same session on the same
routed netlists and parasitics ended in 187 s. Commit f22088f leaves the
clock pins out and stops if it does not find one for each partition.

.. code-block:: text

   top level, slack in ps:
   mode     corner    setup         TNS     hold across setup across hold    time
   func     slow      -12.0       -59.9      5.1        197.7        30.8    139s FAIL
   func     fast      295.1         0.0      2.5        346.9         2.5    145s PASS
   shift    slow      353.9         0.0      5.1        353.9       111.6    144s PASS
   shift    fast      614.8         0.0      5.2        677.0        57.7    142s PASS
   capture  slow      353.9         0.0      5.1        353.9       139.1    149s PASS
   capture  fast      614.8         0.0      5.2        677.0        57.7    150s PASS
   bist     slow      -12.0       -59.9      5.1        197.7        30.8    154s FAIL
   bist     fast      295.1         0.0      2.5        346.9         2.5    158s PASS
   FLAT TIMING FAIL: 6 of 8 sessions clean at the top level, worst setup -12.0 ps (func slow),
   worst hold 2.5 ps (func fast), 595 s

That run (commit f22088f, on the netlists and parasitics of ``make signoff``,
before the slew round) ends in 595 s. Its one miss is setup at SS in func
and bist, -12.0 ps on paths from ``in_symbol`` into the ingress registers.
Sign-off reads the same paths with the partitions as Liberty views and
meets them (+23.0 ps at worst). The port budgets count from
``at_mean_arrival clk``: in the flat netlist that procedure counts the
partitions' registers as well, and a session that printed its choice found
the reference pin inside a partition
(``u_partition2/u_post_buffer.entry_metric[2][4]``) at 720.1 ps at SS, where
sign-off's port registers average 638.5 ps. The ingress registers' 400 ps
input budget then starts later in the flat reading. Flat timing stays in
``signoff/pending`` with this figure.

Slew round
----------

``slew_vt_eco.tcl`` (commit 0dcde0c) swaps the driver of each pin over its
slew limit to the next faster Vt, while the driver's hold slack keeps
30 ps. ``make -C flow top-slew-eco`` ran it, with a hold round after it, on
a copy of the top that ``make signoff`` built, in a clone at commit 2ca3373
(``/var/cache`` build folder of its own, 4 threads):

.. code-block:: text

   slew_vt_eco: 1 pins over their slew limit
   slew_vt_eco: place5259 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL (place5259/Y at 332.3 ps against 320.0 ps, hold 85.3 ps)
   hold_vt_eco: 0 endpoints under the margin

Its whole sign-off run (``signoff run signoff/sdm.toml -j 5 --record`` in that
clone, 48 minutes beside the end of ``make signoff``):

.. code-block:: text

   FAIL  slack        96 of 97 items passed (only the stale row sdm:slack)
   FAIL  electrical   25 of 26 items passed (only the stale row sdm:electrical)
   OPEN  clocks       50 of 56 items passed
         port_skew/func/SS/clk: 0.1071 ns (at most 0.05); 20 of 1180 port registers over
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=26663 die_area_um2=58317 core_area_um2=57170 cell_area_um2=5568.8
            wire_length_um=3.3725e+05 power_mw=125.28 setup_slack_ns=0.022972 hold_slack_ns=0.004925
            ir_drop_pct=1.42 (at most 1.92; estimate) clock_slew_ps=37.7 drc_violations=0
   SIGNOFF FAIL sdm (not signed off): 27 passed; failed: slack, electrical; open: clocks

With the two stale rows removed from ``signoff/pending`` (commit eac237f),
the whole run was repeated in the same clone at commit 632966c
(``signoff run signoff/sdm.toml -j 8``, 33 minutes beside CI):

.. code-block:: text

   OPEN  clocks       50 of 56 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN sdm (not signed off): 30 passed; open: clocks; not applicable: frozen, antenna, rebuilt

The top is open on port register skew alone. Setup (+23.0 ps), hold
(+4.9 ps), slew, capacitance, clock-pin slew (37.7 ps at TT), LVS,
equivalence, DRC, crossings, IR drop and the function checks pass. The
static drop of 1.42% comes from the bump list of commit 2ca3373, which feeds
every via under each pad; with the older list the same layout read 1.65%.

Port register skew
------------------

The one register far over the bound, ``u_ingress.g_slice[3].symbol_3_slice[10]``,
sits in a group of ten registers that ``cts_balance.tcl`` moved behind
``clkfar_8`` at (88.9, 83.4) um. That buffer is fed where the group's leaf
buffer was fed, from ``clkbuf_1_0_0_clkleaf_60_u_ingress_g_slice__3___clk_data_3``
at (201.6, 81.5) um, 110 um to the east, and the repair at global route put
a repeater (``wire5550``) on that wire. Read at global route, the group's
clock arrives 100 ps after the leaf buffer's feed (841.6 against 742.2 ps at
SS). The slice's gate (``u_ingress.g_slice[3].u_gate_3``, at x = 150.6 um)
clocks registers from x = 47 to 252 um. The tree builder put every buffer
below it east of the gate, from 166 to 232 um, and ``cts_balance.tcl`` hung
the three far groups (``clkfar_6`` to ``clkfar_8``, at 47 to 89 um) on the
net of ``clkbuf_1_0_0`` at 201.6 um (read on the tree's database).

A Vt swap cannot recover that much: four rounds of swaps on the clock
buffer nearest each port register outside 40 ps of the mean, tried on the
global-route database with estimated parasitics, took it from +107 to
+88 ps, and that script was not kept. The next build needs those groups
clocked from nearer: a copy of the slice's gate beside them, or a feed from
the gate's own output padded to the tree's depth. Either changes the tree,
so the top must be rebuilt from its clock tree; neither was tried here. Only the worst register was read here; the other 19 over
the bound at SS were not looked at one by one.

The tree for the next build
---------------------------

Two changes to ``cts_balance.tcl`` were tried on a copy of this build's
placed top (``3_place.odb``), through its clock tree and global route on
six threads, in a clone of their own:

- each far group below a clock gate gets a copy of that gate beside it, on
  the gate's clock and enables, which the trunk balance then pads like any
  other gate (eight copies, all under ingress slices 1 and 3);
- the partitions' domains are padded in two passes, the second at the
  stage delay that each domain's own first stages gave. With the gate
  copies alone, the one pass at the learned 20.9 ps a stage overshot the
  domains by about 60 ps, and the scan-input stages came 99 ps after the
  port registers' mean at the tree.

Port register clock arrival against its mean at SS, read by a probe session
(one corner, estimated parasitics, 1,181 port registers; the probe is not
kept):

.. list-table::
   :header-rows: 1

   * - database
     - at the clock tree (ps)
     - at global route (ps)
     - setup WNS at global route (ps)
     - hold WNS at global route (ps)
   * - this build (commit 05bac8e)
     - -47 to +96
     - -45.2 to +107.3
     - -1.7
     - +10.0
   * - with both changes
     - -40.5 to +48.2
     - -48.7 to +36.8
     - -4.8
     - +8.2

The global route had no overflow and no pin over the slew limit. The
earliest group is the LLR output registers (325 of them within 2 ps of
-48.7 ps at global route), so routing may still take them past 50 ps: the
balance pads trunks to their latest branch and not to the port registers'
mean. The same probe read each register group's mean clock arrival at SS
on the trial's global route (estimated parasitics):

.. code-block:: text

   clkregs_clk_top_1 to _6        six groups, 65 to 571 registers, means 717.6 to 750.8 ps
                                  (the LLR output registers in _5 and _6, at 718.3 and 720.2)
   clkregs_clk_ungated_0 to _5    six groups, 4 to 161 registers, means 743.1 to 774.7 ps
   scan-input stages, p0 to p3    four groups of 8, means 779.8 to 785.5 ps

The trunk balance leaves the branches of a trunk up to a stage apart
(25 ps of BUFx4 in LVT), and each trunk is padded to its latest branch, so
the port registers' groups spread over 67 ps between the LLR outputs and the
scan-input stages. A finer delay stage, and a target at the port registers'
mean, are the next step. Commit deca30b puts both changes in the flow. They have not been
detail-routed or signed off, and the gate copies are new cells that LVS and
equivalence have not yet seen. The scan shift simulation passes on the
trial's global-route netlist (``scan_shift_sim.py --level top`` with that
netlist and the trial's chain list: 47 chains, 21,204 scan flops, 0 failing
chains, 292 s).

Not run
-------

- The top built by ``make signoff`` has no whole sign-off run after its
  slew round in that build folder; the copy's run above stands for it.
- ``make signoff`` has not run again at a commit that holds the slew round,
  the flat-timing fix and the tree changes above.
