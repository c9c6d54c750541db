Port register skew at the top
=============================

Sign-off holds every register on a port path within 50 ps (5% of the
period) of the clock's mean arrival, at SS, TT and FF. The mean is taken
over all registers of the clock outside the macros, each register's
arrival midway between early and late. The top of the ``make signoff``
build at commit 05bac8e missed this by 57.1 ps at SS
(``make-signoff.rst``):

.. code-block:: text

   port_skew/func/SS/clk: 0.1071 ns (at most 0.05), u_ingress.g_slice[3].symbol_3_slice[10]$_DFF_P_/CLK
                          at 0.7456, mean 0.6385; 20 of 1180 port registers over
   port_skew/func/TT/clk: 0.079289 ns, 1 of 1180 port registers over
   port_skew/func/FF/clk: 0.062913 ns, 1 of 1180 port registers over

The rebuild of the top from its clock tree, routed and finished with its
ECO rounds, meets it: 30.8 ps at SS, 28.1 ps at TT and 27.1 ps at FF
(sign-off run of 22 December, below). That build stays open on six
router violations at the west edge.

Two causes stood behind it. A far register group of ingress slice 3 was fed
from a leaf buffer 110 um away, and the trunk balance pads every trunk to
its latest branch, which left the LLR output registers about 50 ps before
the mean and the scan-input stages 40 to 60 ps after it.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - deca30b
     - ``cts_balance.tcl`` gives each far group below a clock gate a copy
       of that gate beside it, and pads the partitions' domains in two
       passes
   * - 94c2e90
     - ``cts_ports.tcl`` runs after the tree is legalized and pads the
       early branches that hold port registers towards the latest port
       register, from the trunks' branches down to the gates and the leaf
       buffers
   * - 7ae2443
     - ``clock_vt_eco.tcl`` runs three rounds at the head of the top's ECO.
       Each swaps the clock cells above every port register beyond 35 ps
       one Vt step, where all port registers below the cell need the same
       way and the cell clocks at most a fifth of all registers.
       ``port_registers.tcl`` measures the skew as sign-off does.

The ECO was tried first on a copy of the ``make signoff`` build's routed
top. Its means and extremes equal sign-off's (638.5 ps at SS and 381.7 ps
at FF, +107.1 and +62.9 ps). Three rounds swapped 23, 12 and 3 cells:

.. list-table::
   :header-rows: 1

   * - corner
     - before (ps)
     - after three rounds (ps)
   * - SS
     - -51.0 to +107.1
     - -33.5 to +70.6
   * - FF
     - -22.3 to +62.9
     - -23.3 to +51.0

The register behind the far buffer stays over the bound there, because
every clock cell above it also clocks port registers that are early. Only
the tree changes can move it.

Rebuild from the clock tree
---------------------------

The top was rebuilt from the ``make signoff`` build's placed database
(``3_place.odb``), whose inputs are unchanged since commit 05bac8e, in a
clone of its own on eleven threads: the clock tree and global route at
commit 94c2e90, and the ECO at commit 0f792e9, whose scripts for those two
stages differ from 94c2e90 only in comments and in where
``port_registers`` is defined. The partition and its views are the
``make signoff`` build's.

The clock tree took 6.5 minutes and global route 9.7 minutes. ``cts_ports.tcl``
added 12 delay buffers: two ahead of the LLR output registers' branch, one
ahead of four ingress gates and one far-group gate, and one ahead of three
leaf buffers. After the repair, setup read -6.4 ps and hold +0.05 ps at
global route, with no overflow. A probe of the global-route database with
estimated parasitics, each corner in its own session, read the port
registers against the mean over all registers:

.. list-table::
   :header-rows: 1

   * - database
     - SS (ps)
     - FF (ps)
   * - ``make signoff`` build, routed (sign-off)
     - -51.0 to +107.1
     - -22.3 to +62.9
   * - rebuild, global route (probe)
     - -8.0 to +29.5
     - -28.0 to +28.2

Detailed routing of the rebuild began at 18:27 UTC on eleven threads. It
needed more passes than the ``make signoff`` build's top, which ended with
no violation in its 25th pass after 144 minutes:

.. code-block:: text

   pass 14: 252 violations       (make signoff build: 37)
   pass 18: 39 violations
   pass 39 (stubborn tiles): 6 violations, M2 EOL 1, M2 eolKeepOut 3, M3 Metal Spacing 2
   pass 45: 5 violations, at 22:06 UTC
   pass 53 (stubborn tiles): 5 violations, 90% done after 90 minutes, at 00:19 UTC

From pass 39 on, one thread did the work for long stretches, and a
stubborn-tile pass took from 4 to over 90 minutes. The router's reports from pass 25 on place every violation
in one window at the west edge, x = 9.7 to 9.9 um and y = 118 to 129 um,
among the ingress slice 0 registers behind the input ports. Their hold
buffers fill that window: an 8 x 11 um box around it holds 222 HB4xp67,
132 BUFx2 and 98 scan flops, 93% of its area. The same box held 94% in the
``make signoff`` build, which routed clean, so density alone does not
explain the spot. The route was stopped at 00:20 UTC in pass 53, about six hours
in, because it could not reach its last pass and the stages after it
before the session's end. A stopped route leaves no database, so the
rebuild has no routed top, ECO or sign-off run. Its tree and global route
are kept (``5_1_grt.odb``) for the bounded route below.

Route fix
---------

Commits 090afd3 to 2d586e0 stopped the top's detailed route after pass 40
(``DETAILED_ROUTE_END_ITERATION``) and ran a route fix,
``flow/scripts/route_fix.tcl``, in the router's session
(``POST_DETAIL_ROUTE_TCL``). Each of up to three rounds padded the cells at
the violations by one more site and reached half a micron further, moved
them with every other cell locked, let the incremental global route destroy
their nets' wires, and called the router again for five passes. Each round
was to be judged by the router's checker (``drt::check_drc``) over the
touched nets.

On the flow's small ``gcd`` design at 55% utilization, stopped after two
router passes with 7 violations, the first round left one marker in the
checked window and the second none; the whole-die checker then found no
violation, and every pin touched its net's wire (a trace of the saved
database). Two things showed there, of which the second held on the top
as well:

- After a second ``detailed_route`` in the same session, the router's own
  report listed the same markers as before, at the same places, even where
  the cells had moved to another row. The checker, run afresh on the saved
  database, found none of them. The top's run was stopped before its
  second report, so this was not seen there.
- The router's first pass after the moves computes pin access and track
  assignment again and walks the whole die, as it does on a database
  loaded in a new session. Run in a new session on the small design's
  saved database, the router found 30 violations where it had reported 12.
  The route ECO stage of commit aaed801 (``top-route-eco``) worked in such
  a session on the filled database.

On the rebuild's top (run of 22 December at commit 2d586e0's tree, eleven
threads), the route reached pass 40 after 2 hours 20 minutes with six
violations, the same as the stopped route, since the router repeats at a
fixed thread count. Round 1 moved 28 cells. The router's next pass then
grew the count as it walked the die (469 at 30%, 1,347 at 100%, 1,434 at the
end of the pass), and its next two passes left 808 and 771. The fix was stopped
there, as it could not converge within its rounds, and the top went on with
the database saved before the fix (``5_2_route_unfixed.odb``). The hook and
the script are removed; the route stays bounded at 40 passes, and what it
leaves is listed in signoff/pending (``sdm:routing``).

The rebuild, routed and signed off
----------------------------------

All on 22 December, in a clone of its own at commit 2d586e0's tree (the
route's hook aside, the tree of commit a11ba6f), eleven threads unless
named:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - detailed route from the global route of 94c2e90's tree, to pass 40
     - 2 h 20 min
     - 6 violations, the same as pass 40 of the stopped route
   * - route fix round 1 (stopped, see Route fix)
     - 22 min
     - the database saved before it goes on
   * - fill, final report and GDS (``finish``), then the stage report
     - 4.5 min
     -
   * - clock rounds, setup rounds at 5 ps, slew and hold rounds
       (``top-hold-eco``)
     - 9 min
     - 0 clock swaps (no port register beyond 35 ps), 0 setup swaps
       (worst +6.9 ps in the flow's own timing), 4 slew swaps, 2 hold
       swaps
   * - probe of the port registers (``port_registers.tcl``), SS and FF
       side by side
     - under 1 min
     - SS -8.9 to +30.8 ps, FF -25.5 to +27.1 ps of the all-register
       mean (677.7 ps and 405.9 ps)
   * - sign-off, first run (-j 13)
     - 27 min
     - SIGNOFF FAIL: clocks pass; slack fails, setup -4.2 ps at SS in
       func and bist on ``in_symbol[1]`` to
       ``u_ingress.g_slice[0].symbol_1_slice[1]``, a path the flow's own
       timing put at +6.9 ps; levels fails, as the clone held no
       sign-off run of the partition; routing open
   * - sign-off of the partition in the clone (-j 6)
     - 8 min
     - SIGNOFF PASS, 28 passed
   * - setup round at a 20 ps margin (four threads), then the slew and hold
       rounds, final report and GDS
     - 6 min
     - 55 cells one Vt step faster on 12 paths (the three hold buffers and
       the input buffer of the failing path among them), no slew or hold
       swap
   * - sign-off, second run (-j 9)
     - 26 min
     - SIGNOFF OPEN, 29 passed, open: routing
   * - the project's checks on the same databases
       (``make -j 2 -k routed-floorplan-check ... shift-ir``), beside
       the second sign-off run
     - 25 min
     - all pass

Excerpts of the second sign-off run (``build/signoff/sdm/report.json``):

.. code-block:: text

   SIGNOFF OPEN sdm (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, rebuilt, record
   port_skew/func/SS/clk: 0.030801 ns (at most 0.05), scan_stage_p2[7]$_DFF_P_/CLK at 0.7085, mean 0.6777; 0 of 1180 port registers over
   port_skew/func/TT/clk: 0.028084 ns (at most 0.05), u_ingress.sof_1$_DFF_P_/CLK at 0.5333, mean 0.5052
   port_skew/func/FF/clk: 0.02705 ns (at most 0.05), u_ingress.sof_1$_DFF_P_/CLK at 0.4329, mean 0.4059
   setup/func/SS: 0.009002 ns, in_symbol[130] to u_ingress.g_slice[1].symbol_1_slice[18]$_DFF_P_/D
   hold/func/FF: 0.006188 ns, u_smoother_x.u_backward_young.beta[10] to u_smoother_x.u_backward_young.u_acs.near_best[0][10]
   slew/func/SS: 0.3113 ns (at most 0.32); clock-pin slew at TT 43.574 ps (at most 60)
   drop/VDD: 1.4237 % (at most 1.92), drop/VSS: 1.3993 % (estimate)
   routing rules/Lef58EolKeepOut/M2: 3, rules/Lef58SpacingEndOfLine/M2: 1, rules/Metal_Spacing/M3: 2; opens 0 of 39023, shorts 0
   drc: deck ran 258 rules, 0 judged markers; lvs: 0 shorts, 0 of 39025 nets open
   power: 125.8 mW on the workload at TT (estimate; 98.6 mW of it in the macros, the four partitions and the SRAMs)

The project's checks on the same databases:

.. code-block:: text

   FLAT TIMING PASS: 8 of 8 sessions clean at the top level, worst setup 9.0 ps (func slow), worst hold 1.4 ps (func fast), 580 s
   SLVT: partition 17.6%, top 10.5% (3973 of 37855), block 15.8% (at most 25%)
   idle_power: top 8.95%, block 3.12% of full load (at most 15%, estimate)
   shift_ir: top 0.353% VDD, 0.344% VSS (at most 2.40%, estimate)
   posteriors in the buffer 2 cycles after the smoother's output register (at most 4)
   scan_shift_sim: top and partition chains pass; mbist_netlist_sim: 0 failures
   FLOORPLAN PASS on the routed databases

Sign-off read 11 ps less setup slack on the ingress port paths than the
flow's own ECO session (-4.2 against +6.9 ps). In sign-off's constraints the
input delays at SS are taken from ``u_llr_pack.line_sof[2]``'s clock pin at
723.8 ps, where the all-register mean is 677.7 ps; the cause of the gap was
not looked into further. ``setup_vt_eco.tcl``'s margin is 20 ps since this
run, which the recorded build reached as three rounds at 5 ps and one at
20 ps.

The six router violations sit where the stopped route had them, beside
the VSS via stacks from M2 to M5 at the core's west edge (``pdn_top.tcl``
drops one every 2.7 um on each rail), among the ingress slice 0 port
registers and their hold buffers. A fix in place of the route fix would act
before detailed routing: spread the cells of that window at global route,
or keep them off the first via column, and route again (2 h 20 min at
eleven threads to pass 40).

Flat timing's reference
-----------------------

Flat timing read the same port budgets from a later reference than
sign-off. In the flat netlist ``at_mean_arrival`` takes its mean over the
partitions' registers too, and picked a reference register inside a
partition at 720.1 ps at SS, where the top's own registers average
638.5 ps. The ingress ports then missed setup by 12.0 ps in func and bist
mode, paths that sign-off meets. Since commit 6a720bc the top's SDC takes
its port reference from ``port_reference``, which is ``at_mean_arrival``
unless ``flat_timing.tcl`` defines ``sdm_flat_reference``. That procedure
takes the mean over the registers outside the partitions, as sign-off does
with the partitions as macros, and picks the register nearest it. The TAP's
mean counts rising-edge registers only (146.8 ps at SS, against sign-off's
145.6 ps), which leaves its 16 ns budgets unchanged in effect.

``make flat-timing`` on the ``make signoff`` build's netlists after the slew
round (the copy that sign-off read), every mode at SS and FF, 545 s:

.. code-block:: text

   ports on clk count from u_smoother_x.u_gamma_buffer.entry_gamma[1][12]$_DFFE_PP_/CLK,
     0.0 ps from the mean 638.5 ps of 6666 registers outside the partitions
   mode     corner    setup         TNS     hold across setup across hold    time
   func     slow       23.0         0.0      5.1        162.7        30.8     93s PASS
   func     fast      308.2         0.0      2.5        333.8         2.5     98s PASS
   shift    slow      353.9         0.0      5.1        353.9       103.9    158s PASS
   shift    fast      614.8         0.0      5.2        677.0        53.5    172s PASS
   capture  slow      353.9         0.0      5.1        353.9       139.1    177s PASS
   capture  fast      614.8         0.0      5.2        677.0        57.7    185s PASS
   bist     slow       23.0         0.0      5.1        162.7        30.8     95s PASS
   bist     fast      308.2         0.0      2.5        333.8         2.5     90s PASS
   FLAT TIMING PASS: 8 of 8 sessions clean at the top level, worst setup 23.0 ps (func slow),
     worst hold 2.5 ps (func fast), 545 s

Setup equals sign-off's +23.0 ps. Hold across the partitions' pins reads
+2.5 ps at FF, 2.4 ps under sign-off's +4.9 ps, in line with the partition's
own registers being timed with the top's wires here.

Not run
-------

- The rebuild's detailed route was stopped in pass 53 with five
  violations, so it has no ECO, no sign-off run and none of the project's
  checks on a routed database.
- ``cts_ports.tcl`` times the slow corner alone and brings the port
  registers together, not to the mean over all registers. The probe at
  global route shows the FF corner at -28.0 ps, wider than at SS. A pass
  that times both corners against the all-register mean was not written.
- The clock ECO was tried only on the ``make signoff`` build's routed copy,
  whose worst register it cannot bring within the bound.
- ``make signoff`` has not run from a clean checkout at a commit that holds
  these changes.
