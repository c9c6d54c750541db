Rebuild from a clean checkout
=============================

The build folder started empty, so both levels were rebuilt from committed
files. ``make signoff JOBS=8 NUM_CORES=8`` ran from commit 82ea117 and built
the partition, its hold ECO and views, and the top through its clock tree.
The top's stages read the flow files as they stood when each began, so its
power grid has the denser M7 straps of commit ffa4ab2, which landed during
the run. The top's global route was then changed twice (below), so
the top was routed from the same clock-tree database by the flow's steps
(``do-route``, ``do-finish``) with the configuration now committed, and the
sign-off runs and the project's checks were started as their own make
targets. The top's detailed route ran on six threads and had not ended when this
record was written, so the top has no routed database, sign-off run or own
checks from this build. A second full ``make signoff`` from one commit has
not been run.

Stage times, from the flow's logs (``scripts/runs_table.py``):

.. list-table::
   :header-rows: 1

   * - stage
     - partition (min)
     - top (min)
   * - synthesis
     - 2.1
     - 2.4
   * - floorplan
     - 1.9
     - 2.2
   * - placement
     - 6.9
     - 5.9
   * - clock tree with its repair
     - 2.3
     - 8.0
   * - global route
     - 5.7
     - 15.3
   * - detailed route
     - 56.9
     - over 90, not ended
   * - finish and hold ECO
     - 3.5
     - not run
   * - sign-off run
     - 22.5 (``-j 6``)
     - not run

The partition's detailed route took 56.9 minutes on eight threads, twice the
26 minutes of its first route at 51% utilization, with another run on four
threads beside it. The top's global route took 15.3 minutes, of which 7.9
went to pin access while the CI rehearsal shared the machine.

Partition
---------

The partition's hold miss at a scan input (-4.6 ps at FF, ``partition-grid.rst``)
was closed in the flow. Its SDC now gives ``scan_in`` a minimum input delay of
-20 ps in the flow's mode only, so that the clock-tree and routing repairs
leave 20 ps more on those paths. The hold ECO then swapped one flop.

.. code-block:: text

   slow  setup WNS    111.3 ps  TNS        0.0 ps  hold WNS     13.0 ps
   fast  setup WNS    455.4 ps  TNS        0.0 ps  hold WNS      4.9 ps
   hold_vt_eco: 1 flops swapped

Detailed routing ended with no violation after its seventh pass, and global
routing had no overflow (21.1% of the resources used). ``signoff run
signoff/sdm_partition.toml -j 6`` (``build/signoff/sdm_partition``) gave the
partition's first pass:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 605 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  mutants      2 of 2 items passed, 1337 s
   PASS  drc          3 of 3 items passed, 1340 s
   figures: synth_cells=24606 die_area_um2=9517.8 core_area_um2=9083.9 cell_area_um2=3813.9
            wire_length_um=1.2784e+05 power_mw=23.632 setup_slack_ns=0.11134 hold_slack_ns=0.006179
   SIGNOFF PASS sdm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - before (``partition-grid.rst``)
     - after
   * - setup WNS, SS
     - +111.4 ps
     - +111.3 ps
   * - hold WNS, FF
     - -4.6 ps
     - +6.2 ps
   * - static IR drop, VDD and VSS
     - 0.40%, 0.37%
     - 0.40%, 0.37%
   * - clock-pin slew, TT
     - 
     - 22.1 ps
   * - mutants, all and control
     - 
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 
     - 98.4%, 97.6%

The project's own checks on the rebuilt partition:

.. code-block:: text

   FLAT TIMING PASS: 8 of 8 sessions clean at the partition level, worst setup 111.3 ps (func slow),
                     worst hold 6.2 ps (func fast), 219 s
   shift_ir: PASS VDD: worst drop 0.582 mV, 0.083% of 0.70 V (at most 0.60%)
   shift_ir: PASS VSS: worst drop 0.539 mV, 0.077% of 0.70 V (at most 0.60%)
   idle_power: PASS partitions: full load 63.254 mW, idle 0.399 mW, 0.63% (at most 15%)

The SLVT share, posterior path and floorplan scripts ran on the routed
partition with the top's clock-tree database:

.. code-block:: text

   PASS partition: 4880 of 27611 standard cells are SLVT, 17.7% (at most 25%)
   PASS block: 22986 of 145830 standard cells are SLVT, 15.8% (at most 25%)
   PASS posteriors are in the buffer 2 cycles after the smoother's output register (at most 4)
   FAIL partition/utilization: 55.0% of the core at placement, sized for 54% when routed

The picture of the routed partition is ``sdm_partition_route.png``.

Top: timing repair at global route
----------------------------------

The top's clock tree stage ended at +1.4 ps setup (SS) and -9.4 ps hold (FF)
on placement parasitics, with a clock-pin slew of 143.8 ps. A repair at
global route was tried with its own hook in place of the flow's. It freed
the hold buffers, as the clock tree stage does, and bounded the setup passes:

.. code-block:: text

   [INFO RSZ-0094] Found 74 endpoints with setup violations.
          0* | ... | -157.569 | -7205.7 | ... | u_smoother_x.u_block_metric.gamma\[16\]$_SDFFCE_PP0P_/D
      final | ... |  -48.807 | -2727.9 | ... | u_smoother_x.u_block_metric.gamma\[0\]$_SDFFCE_PP0P_/D
   Took 642 seconds: repair_timing -setup -setup_margin 0 -max_passes 40 -verbose
   [INFO RSZ-0046] Found 3175 endpoints with hold violations.
          0 | ... | -212.058 | -125240.422 | u_llr_pack.pack[156]$_DFF_P_/D

Setup came from -157.6 to -48.8 ps in 11 minutes. The hold repair to a margin
of +10 ps reached 700 iterations in 18 minutes with the worst endpoint stuck
at -154.7 ps, and a second run that stopped 30 ps short of zero found 1,198
endpoints and reached 420 iterations in 19 minutes. Neither would have left
time to route, so both were stopped, and the top was routed without timing
repair at global route, as in ``clock-top.rst``. The 212 ps hold miss at the
partitions' outputs on global-route parasitics, against 82 ps in the first
route, points at the partition branch of the clock tree, which is balanced at
the slow corner only.

The M7 supply straps now stand every 6 um for each rail in place of 12 um.
Signals used 0.94% of M7 at global route, so the denser straps cost no
routing.

Its first pass took 45 minutes and left 13,760 markers, and its second had
reached 60% with 7,523 markers after 28 minutes, beside a CI run on twelve
threads. The first route of the top (``clock-top.rst``) took its passes on
eight threads with the machine to itself.

Top: crossings and netlist simulations
--------------------------------------

The crossing entries now name the BIST registers: the TAP's enable and
``u_bist_ctrl.done_final`` as synchronizer sources, ``u_bist_ctrl.fail_held``
as data qualified by the synchronized done, and the five shift phases as
related clocks. The entry for ``tap_trst_n`` is gone, because the SDC times
that input against ``tap_tck``. A run of the crossings check alone on the
top's clock-tree database (``build/signoff/crossings-probe``, a copy of
``signoff/sdm.toml`` that names ``4_cts.odb``) passed:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 116 s
         note: declared related, and left to timing where the SDC times them together:
               scan_clk_top, scan_clk_p0, scan_clk_p1, scan_clk_p2, scan_clk_p3

``scripts/scan_shift_sim.py`` and ``scripts/mbist_netlist_sim.py`` simulate
the netlists in Icarus with the kit's cell models. On the routed partition
and on a netlist written from the top's clock-tree database, with the routed
partition's netlist in each copy:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - scan shift, partition
     - 8 chains, 3,643 flops, 0 failing chains, PASS
     - 87 s
   * - scan shift, top (clock-tree netlist)
     - 47 chains, 21,204 flops, all five phases, 0 failing chains, PASS
     - 493 s
   * - memory BIST, partition
     - 4 SRAMs, done at cycle 1,302, 0 failures, PASS
     - 26 s
   * - memory BIST, top (clock-tree netlist)
     - 18 SRAMs through the TAP, done at cycle 4,447, 0 failures, PASS
     - 493 s

The scan simulation is zero-delay with the cells' timing checks removed, and
it covers shift and reset, not capture. Its check on the scan enables watches
the bench's drive at the ports, not the SE pins inside the netlist, and the
LVT and SLVT cell models are the kit's RVT models under their names. The top's 61 unscanned flops are the
TAP's and its done synchronizer's. Each script's runs on bad inputs are in
``checks.rst``. Neither has run on a routed top.

Not run in this build
---------------------

The top's sign-off run, flat timing, idle power, shift IR drop, scan trace,
SLVT share, posterior path and floorplan check all need the routed top, and
none of them ran. Their last figures are from the first route
(``signoff-top.rst``) and stay in ``signoff/pending``.
