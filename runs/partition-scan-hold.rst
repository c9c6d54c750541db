Partition assertions in scan mode
=================================

The partition's tag assertion was held off only after a ``clk`` edge with its
own ``scan_en`` high. Two scan sessions that the mode table allows still
stopped RTL simulation of commit 7869a53 in ``sdm_partition``: a shift of the
top's chains with ``scan_en_p0`` to ``scan_en_p3`` held at 0, and captures
before any shift. In both, the partition's root gate follows gate-enable
registers of the top, which scan mode fills with scan data, so the partition
takes edges on inputs that no longer follow the top's functional timing while
``demap_armed`` is still set from traffic.

Commit 6547b13 gives the partition a ``scan_mode`` input, driven by the top's
pin. Its hold is set asynchronously while ``scan_mode`` is high and cleared
once ``rst_q`` has been sampled low at two edges in a row after it, and the
same enable gates the collision checks of the symbol store's SRAM wrappers.
The port reaches only the assertions, so the netlist has it without a load,
and ``signoff/sdm_partition.toml`` lists it as an unread input.

The bench
---------

Commit e39b988 adds cases f and g to the bench run ``scan``, each after a
core reset and 450 cycles of traffic with frame starts and configuration
packets, and each ending with a capture, a core reset and a replay of the
``scale`` case checked against the model. Case f shifts the top alone for 600
periods with random inputs. Case g pulses 40 captures 8.5 ns apart with every
enable low, then shifts every domain. The bench holds at most twelve runs, so
the cases join case e in one run.

On the RTL of 7869a53 the run stops in case f::

   scan: case e passed, LLR beats after shift, capture and a core reset match the model
   scan: clk stopped at cycle 1724, shifting the top alone for 600 periods
   [4896000] %Error: sdm_partition.sv:339: Assertion failed in sdm_tb.dut.u_partition0: sdm_partition: posterior of step 48 missing when beat 96 is demapped

A scratch copy of the bench without case f stops in case g on the same
assertion (``[4980000]``, during the 40 captures). On 6547b13 every case
passes::

   scan: case f passed, LLR beats after a shift of the top alone match the model
   scan: case g passed, LLR beats after captures before the first shift match the model
   BENCH PASS

The partition build
-------------------

The flow ran from a fresh clone with an empty ``build/`` at the fixed eleven
threads. Synthesis of 6547b13 gave 25,019 cells and 3,573.8 um2 with scan,
435 cells and 1.2% more than at acb7492, and the floorplan stopped, since the
growth model wanted 130.896 x 75.060 um, 0.5% more core than the frozen
outline. The edit adds no logic to the netlist. Scratch syntheses with
``chformal -remove`` moved ahead of coarse synthesis gave the same cell
counts as the flow for both RTL versions (25,019 and 24,584), so the
assertions' logic does not reach the mapping, and any edit of the source
moves it.

Commit 6853494 makes the floorplan stop on the routed utilization that the
growth model expects in the frozen outline, above 55.0%, the most that a
routed partition has reached in this project. The new netlist expects 54.3%.
A design file with 3% more cell area stops it::

   floorplan: 55.5% expected in the frozen outline, more than 55.0%

The partition then built in 1,919 s (14:11 to 14:42 UTC on 24 December),
and ``signoff run --record`` on it gave::

   SIGNOFF PASS sdm_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

A plain ``signoff run`` on the same build then compared the renewed record
(17 of 17 figures) and gave::

   SIGNOFF PASS sdm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the same build gave the same verdict, with the
record compared::

   SIGNOFF PASS sdm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable in these runs because the clone sat outside the
project's folder. The routed partition's scan chains trace to their lists with no
problem (``make -C flow partition-scan-trace REPORT_STAGE=6_final``: 456
flops in chain 0 and 455 in each of the other seven).

.. list-table::
   :header-rows: 1

   * - figure (partition)
     - acb7492
     - 6547b13
     - c20abcb
   * - cells after synthesis (sign-off)
     - 24,580
     - 25,015
     - 25,015
   * - cells placed, taps and buffers included
     - 27,633
     - 28,342
     - 26,922
   * - cell area (um2)
     - 3,818.5
     - 3,880.7
     - 3,811.5
   * - utilization with taps (sign-off)
     - 53.9%
     - 54.5%
     - 53.8%
   * - setup at SS, hold at FF (ps)
     - +88.5, +10.0
     - +115.2, +10.0
     - +116.3, +10.0
   * - wire length (um)
     - 126,753
     - 125,286
     - 123,961
   * - power at the workload (mW, estimate)
     - 23.60
     - 23.79
     - 23.39
   * - static IR drop, VDD (estimate)
     - 0.42%
     - 0.42%
     - 0.42%

The partition of 6547b13 routed at 54.5% against the required 54%.

Hold buffers and utilization
----------------------------

Of the 365 um2 that the partition's cells grew from synthesis to routing
at 6547b13, 197 um2 were plain hold buffers: 2,406 BUFx2 from the repair
after the tree, on 1,178 endpoints (the input ports' registers, the SRAMs'
write pins and scan inputs, 38.9 ps at worst), and 301 more from the global
route's repair. The top's flow frees the platform's hold buffers
(HB1xp67 to HB4xp67) for its repair after the tree, and the partition's did
not. A scratch run of the clock tree stage on the placed partition of
6547b13, with them freed at four threads, took 1,176 HB4xp67 (120 um2) for
the same endpoints, and its global route (111 BUFx2 more) read 53.79% with
taps and setup +94.35 ps, against +94.58 ps with plain buffers.

Commit c20abcb frees them in ``flow/sdm_partition/config.mk``, puts the
floorplan's stop back at the plan's 54%, and sets the growth factor to 1.085
(1.083 to global route in the scratch run). The plan for 6547b13's netlist
is unchanged, and a design file with 1% more cell area stops it::

   floorplan: 54.3% expected in the frozen outline, more than 54%

The partition then built from a fresh clone at c20abcb in 2,169 s (17:05
to 17:42 UTC on 24 December), at the fixed eleven threads. Synthesis gave
the same netlist, and the floorplan expected 53.9%. The clock tree's repair
took 1,176 hold buffers, and the global route's 111, as in the scratch run.
``signoff run --record`` on it gave::

   SIGNOFF PASS sdm_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with 53.79% utilization with taps (``utilisation_pct``), 26,922 cells
placed, setup +116.3 ps at SS and hold +10.0 ps at FF. The die area goal
passes at 9,722.2 um2. ``signoff run --release`` on the same build then
compared the renewed record (17 of 17 figures) and gave::

   SIGNOFF PASS sdm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top
-------

The top's layout at acb7492 has no connection to the partitions'
``scan_mode`` pins, so it does not match this RTL, and the top is not signed
off at this commit. Its flow from the new partition views reached global
route with no overflow (19.45% usage), and after the global-route repair
setup was +22.8 ps and hold +1.5 ps, against +9.7 ps and +9.8 ps at the same
stage of acb7492. Detailed routing ended with no violation in 44 minutes,
and the routed top, before its hold ECO stage, reads::

   slow  setup WNS     34.1 ps  TNS        0.0 ps  hold WNS     -8.5 ps
   fast  setup WNS    295.8 ps  TNS        0.0 ps  hold WNS      1.9 ps
   cells 38548, area 5714.1 um2

The top's hold ECO stage (``make -C flow top-hold-eco``), its sign-off, flat
timing, the scan shift and MBIST netlist simulations, idle power, shift IR
drop and the hand-off views were not run on this build.

The layout pictures are ``sdm_partition_route_6547b13.png`` (the routed
partition) and ``sdm_route_6547b13_before_eco.png`` (the routed top before
its hold ECO stage). That top's hold ECO stage was stopped at its slew
buffer round once the partition was to be built again (above).

The top on the partition of c20abcb
-----------------------------------

In the same clone, ``make signoff-top-build`` built the top on the routed
partition's views from 17:42 to 19:43 UTC. Global route ended with no
overflow (19.52% usage); after its repair setup was +10.2 ps and hold
+10.0 ps. Detailed routing took 42 minutes, and the routed top before its
hold ECO stage read setup +29.0 ps and hold -7.0 ps at SS, hold -1.4 ps at
FF. The hold ECO stage added 8 slew buffers and 2 hold buffers before its Vt
rounds, and its final report reads::

   slow  setup WNS     20.8 ps  TNS        0.0 ps  hold WNS     13.0 ps
   fast  setup WNS    287.3 ps  TNS        0.0 ps  hold WNS      9.5 ps
   cells 38785, area 5738.3 um2

``signoff run --record`` on it failed on slew alone::

   FAIL  electrical   21 of 25 items passed, 610 s
           fail slew/func/SS: 6 pins over; worst _36644_/A 0.3522 ns (at most 0.32), _36666_/A1 0.3479 ns (at most 0.32)
   SIGNOFF FAIL sdm (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, record

with setup +12.2 ps and hold +9.5 ps. The six pins are top cells on the
``scan_mode`` net, which the input port drives with no buffer, since the
flow buffers no input under case analysis. Since 6547b13 the net also runs
to the four partitions' ``scan_mode`` pins, at x 103.7 and 171.8 um and
y 75.5 and 136.2 um, from the port at (138.5, 0) um. The slew rounds leave
a net without a driving cell alone. The release run that was to follow was
stopped.

The project's checks on this build, before the fix below, all passed
(``make -j 2 -k routed-floorplan-check routed-slvt routed-posterior-path
routed-scan-trace scan-shift-sim mbist-netlist-sim flat-timing idle-power
shift-ir``)::

   PASS partition/utilization: 53.79% of the core, at most 54%
   FLOORPLAN PASS
   SLVT PASS
   POSTERIOR PASS
   FLAT TIMING PASS: 8 of 8 sessions clean at the top level, worst setup 12.1 ps (func slow), worst hold 1.2 ps (func fast), 612 s

with both levels' chains traced with 0 problems, ``scan_shift_sim``,
``mbist_netlist_sim``, ``idle_power`` and ``shift_ir`` passing. Flat hold
in func mode at FF is 1.2 ps, against +9.9 ps on acb7492's build.
``runs_table.py`` and ``make views`` stopped, since they read the plain
sign-off runs' folders, which this sequence did not write.

Commit 5a8bc55 adds ``flow/scripts/port_slew_eco.tcl`` as the first step of
``make -C flow top-slew-eco``: each net driven straight from an input port
with a load over its slew limit gets one BUFx12 at the centre of its loads,
and the design is routed again. On this build it put ``port_eco12882`` at
(136.08, 86.40) um, where the flow had read 391.5 ps at
``u_partition1/scan_mode``. A first version that unrouted only the changed
nets and those of the three cells that legalization moved kept 209 M1 and
342 M2 spacing violations through three router iterations, and was stopped;
the stage now routes every signal net again, as ``slew_buffer_eco.tcl``
does. The stage ran from the hold ECO stage's database, followed by the
slew and hold Vt rounds and the final report, so on this build those two
rounds ran twice; a clean build runs them once. The stage took 40 minutes
and left no router violation; the Vt rounds after it found no slew miss and
swapped no cell. The final report reads::

   slow  setup WNS     18.7 ps  TNS        0.0 ps  hold WNS     13.2 ps
   fast  setup WNS    292.1 ps  TNS        0.0 ps  hold WNS      7.2 ps
   cells 38786, area 5738.5 um2

``sdm_route.png`` and ``sdm_route_small.png`` show this top.

Sign-off of the top
-------------------

``signoff run --record`` on the top after the stage gave::

   PASS  electrical   25 of 25 items passed, 537 s
   SIGNOFF PASS sdm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

with setup +17.6 ps at SS and hold +8.4 ps at FF, the worst slew 289.2 ps at
SS (``place5552/A``), port register skew 32.9, 22.4 and 24.4 ps at SS, TT
and FF, and 1.41% static IR drop on VDD (estimate). It renewed the top's
rows of ``runs/signoff.csv``; the partition's rows are those of its own
record run above. ``signoff run --release`` on the top, on the same build,
then compared that record (19 of 19 figures) and gave::

   SIGNOFF PASS sdm: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The project's checks ran again on this build, two at a time beside that
sign-off run (``make -j 2 -k routed-floorplan-check routed-slvt
routed-posterior-path routed-scan-trace scan-shift-sim mbist-netlist-sim
flat-timing idle-power shift-ir``), and every one passed::

   PASS partition/utilization: 53.79% of the core, at most 54%
   FLOORPLAN PASS
   PASS block: 22564 of 146474 standard cells are SLVT, 15.4% (at most 25%)
   POSTERIOR PASS
   scan_trace: 0 problems (both levels)
   scan_shift_sim: 55 chains, 24837 scan flops, 0 failing chains, 0 other problems, 373 s
   mbist_netlist_sim: 22 SRAMs, 0 failures, 378 s
   FLAT TIMING PASS: 8 of 8 sessions clean at the top level, worst setup 18.7 ps (func slow), worst hold 0.8 ps (func fast), 608 s
   idle_power: PASS block: full load 89.099 mW, idle 2.541 mW, 2.85% (at most 15%)
   shift_ir: PASS VDD: worst drop 2.456 mV, 0.351% of 0.70 V (at most 2.40%)

Flat hold in func mode at FF is 0.8 ps, where the top alone reads +8.4 ps
and the partition alone +10.0 ps; on acb7492's build flat hold was +9.9 ps.
It passes, but the partition's 10 ps margin no longer covers the difference
between flat timing and the partition's views on this build, and that path
has not been traced here.

``runs_table.py`` and ``make views`` read sign-off's output of each level
from one folder, so they ran on a folder that links the two record runs
(``build/signoff/recorded``, ``--signoff`` and ``SIGNOFF_OUT``): the views
check gave 44 passed and 0 failed in 116 s. The stage times, from
``runs_table.py``, in minutes (the top's finish includes the stopped first
version of the port stage and the full one):

.. list-table::
   :header-rows: 1

   * - stage
     - sdm_partition
     - sdm
   * - synthesis to global route
     - 9.4
     - 15.7
   * - detailed route
     - 18.5
     - 42.2
   * - finish and ECO
     - 2.3
     - 94.4
   * - reports and views
     - 2.7
     - 1.8
   * - total
     - 32.9
     - 154.1

The integration notes' timing and power tables now come from this build
(``scripts/slack_table.py --signoff build/signoff/recorded``).

