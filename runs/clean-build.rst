Clean build after the closure findings
======================================

This record covers the changes that a reading of the signed-off build of
``place-density.rst`` called for, and the two ``make signoff`` runs that then
ran from a fresh clone with an empty ``build/``: the first, at commit 4a2f41b,
missed the top's hold by 0.149 ps on one path, and the second, at commit
e695e99, gave SIGNOFF PASS at both levels with every project check passing.

Findings settled before the build
---------------------------------

Margins. The top's worst slew had been 315.3 ps against 320 at SS, and hold
was met by 5.6 ps at the top and 5.4 ps in the partition. The routed slew
rounds (``slew_buffer_eco.tcl``, ``slew_vt_eco.tcl``) now judge slews against
``SDM_ECO_SLEW_TARGET = 290`` in ``flow/sdm/config.mk``, and the hold rounds
of both levels work to ``SDM_ECO_HOLD_MARGIN = 10`` in ``flow/common.mk``. A
slower Vt makes an SDFHx1's output edge 15% slower from SLVT to LVT and 23%
from LVT to RVT at SS, so the hold round now leaves alone any cell whose
output slew, times 1.25, would pass the target. The global route's repair
keeps its 10% slew margin, which matches the median 1.10 of routed slews
over their global-route estimates. The tail of that spread (up to 1.42) is
left to the routed rounds, which read the routed parasitics.

Flow against sign-off. On the build of ``place-density.rst`` the flow's
SPEF and sign-off's differed only in their date line, and the worst slew
pin read the same at SS and FF. Both read the same derates, latencies and
CRPR. On the worst setup path at SS (``u_smoother_y.u_block_metric.gamma[20]``)
both read +31.02 ps. The difference lay in the flow's own SDC: for hold
repair, its flow mode gave the 566 capture pins of partition outputs a
``set_clock_uncertainty -hold 58`` of their own, and a pin's uncertainty
replaces the clock's, so those pins lost the 30 ps setup uncertainty in the
flow. Sign-off's worst setup path at FF was one of them (a scan input of
``pack[233]``), which the flow read 27.3 ps kinder. The flow mode now sets
``-setup 30`` on the same pins. The rest of the gap comes from the input
reference register, which the flow fixes and sign-off chooses again at each
corner. That makes the flow 0.76 ps harsher at SS and 2.67 ps at FF here,
and about 11 ps harsher on the build of ``port-skew.rst``. The flow is then
nowhere kinder than sign-off, so the setup round keeps its 20 ps margin.

Thread count. ``flow/Makefile`` fixes ``NUM_CORES`` at 11 with ``override``,
so that ``make signoff`` and every flow target run at one count whatever the
command line says.

Rebuilding by content. ``flow/scripts/stage_keys.py`` gives each stage of
both levels a key, a SHA-256 over the content of its inputs (RTL, SDC,
configuration, the hook scripts that the stage sources, ``flow/Makefile``)
and the key of the stage before it. Before a flow target runs, ``make``
removes every stage from the first one whose key changed or was never
recorded, and dates the files of the rest in build order, so that ORFS's
date rules keep them. After each ORFS call it records the keys of the
stages that finished. A file under ``flow/`` that no stage names stops it.
The routed ECO of each level leaves ``6_eco.done`` and starts again from
the routed database when it did not finish. In a clone with its build
through the top's floorplan, every file under ``rtl/`` and ``flow/`` was
touched and nothing reran (``make -q`` on each ORFS stage returned 0). A
comment added to ``pdn_top.tcl`` then reran the top's floorplan and nothing
else::

   stage_keys: sdm/synth unchanged, kept
   stage_keys: sdm/floorplan changed or unrecorded, 16 files removed
   stage_keys: 6 stages kept, 1 removed
   ...
   stage_keys: sdm/floorplan recorded

On the first clean build's folder, checking out the commit that changed
``floorplan.py`` marked the partition's synthesis unchanged and every stage
from its floorplan on to build, while the same folder with every file
touched at its own commit marked every finished stage unchanged. A file added
under ``flow/scripts`` and named by no stage stopped the script with
``stage_keys: flow/scripts/extra_step.tcl is in no stage of the table``.

Mutants. Top mutants 6, 91, 105 and 112 change the clock root's counts and
the X state store's write enable, which the specification states but which
no port shows. Checks that read the root gate enables and the store's enable
from inside the design caught all four on scratch copies of the RTL and
passed every bench run on the unchanged design. Sign-off's design check
rejects a bench that reads inside the design (``bench/inside``), and the
mutants check could not build such a bench on its flattened netlist. An
assertion inside the RTL is not accepted either: Yosys's ``read_slang``
rejects every concurrent assertion, and Verilator 5.046 the repetition that
an idle count needs. The four stay listed in ``mutants.rst``.

Storage without function. ``entry_pilot_bits_q`` wrote the beat's two
pilot bits into bits 246 and 247 of the symbol store word, and nothing read
them (partition mutant 19). It is removed, as a change after freeze with its
reason in ``rtl-freeze.rst``. Both levels' bench passed after the change.

CI's last line. ``make ci`` printed a fixed ``ci: 8 passed, 0 failed``. It
prints nothing of its own now, and ``.ci/run`` ends with ``ci: make ci passed
in N s`` only once ``make ci`` has returned 0.

The outline. The first clean build (commit 30f6bcb) sized the partition
from its smaller synthesized area, at 130.032 x 73.980 um, and the top at
274.632 x 210.600 um. The partition's sign-off then failed its VSS drop
(0.596% against 0.48%) and the record check (setup +117.5 ps against the
recorded +93.7 ps). That build was stopped in the top's global route.
``floorplan.py`` now holds the partition at the RTL-freeze outline, and
reproduces the signed-off partition's floorplan exactly from the old
design's figures.

The first clean build: commit 4a2f41b
------------------------------------

``make signoff`` ran from a fresh clone of commit 4a2f41b with an empty
``build/``, at the fixed eleven threads (05:15 to 08:41 UTC on 23 December,
12,360 s). The partition gave SIGNOFF PASS (setup +100.8 ps, hold +10.0 ps).
The top gave SIGNOFF FAIL on one check::

   SIGNOFF FAIL sdm (not signed off): 29 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt
   slack hold/shift/FF -0.000149 ns (at least 0), rst_n to u_reset_sync.core_rst_n$_DFF_P_/D;
     1 of 21367 endpoints miss, by 0.000149 ns in all
   slack hold/capture/FF, the same path and figure, 1 of 14667 endpoints

Flat timing failed on the same path (6 of 8 sessions clean), and every other
project check passed. The top's setup was +24.9 ps at SS, its worst slew
287.5 ps, and its thinnest func hold +1.2 ps at SS, on ``scan_in_p2[7]`` to
``scan_stage_p2[7]``.

The cause. In shift and capture the reset synchronizer is bypassed, and
``rst_n`` goes through ``_33769_`` straight to its last stage,
``u_reset_sync.core_rst_n``. Sign-off times that path against the shift
phase's reference register (``u_llr_pack.pack[333]``, clocked at 321 ps at
FF), while the synchronizer sits on the ungated tree and is clocked at
380 ps. The flow times the top only in its own mode, with ``scan_mode`` held
low, where the bypass is switched off, so the flow never saw this path: the
-10.1 ps that its hold round read on ``rst_n`` was the synchronizer's first
stage, a different endpoint. Its one swap there (``input1008``, LVT to RVT)
also slowed the bypass, which shares that buffer, by about 3.7 ps, and the
bypass then missed by 0.149 ps. The earlier reading
of this miss, as a first-stage path whose skew the flow's 30 ps did not
cover, was wrong.

The fix (commit e695e99). ``flow/scripts/hold_plan.tcl`` reads the routed
top in three sessions, one for each of the modes flow, shift and capture,
set up as sign-off sets them up (parasitics before the constraints, clocks
propagated, on-chip variation, recovery and removal checks), and lists each
endpoint under the 10 ps hold margin whose path starts at a port or at a
partition's output. Paths from flops stay with the hold round's Vt swaps.
The routed buffer stage (``slew_buffer_eco.tcl``), which already routes the
whole design again, puts an RVT hold buffer ahead of each listed endpoint.
The buffer is the smallest of HB1xp67 to HB4xp67 whose delay at FF, at the
lightest load and input slew of its Liberty table (11.6, 18.2, 25.6 and
33.8 ps), covers the endpoint's shortfall. An endpoint whose setup slack in
the flow's mode is under 150 ps is left alone. On a scratch copy of this
build's database before its ECO, the plan found ``core_rst_n`` at -3.8 ps
in shift and capture. With a plan file that held a line of two fields, the
buffer stage stopped with ``unparsed line``.

The clean build: commit e695e99
-------------------------------

``make signoff`` ran from a fresh clone of commit e695e99 with an empty
``build/``, at the fixed eleven threads (09:19 to 12:14 UTC on 23 December,
10,505 s, 2 h 55 min). Stage times from ``build/signoff/runs_table.rst``, in
minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis to global route
     - 8.2
     - 12.6
   * - detailed route
     - 15.5
     - 34.2
   * - finish and routed ECO
     - 2.2
     - 44.7
   * - reports and views
     - 2.4
     - 1.9
   * - sign-off run
     - 10.3
     - 41.2

Every stage before the routed ECO repeated the build of 4a2f41b: the top's
detailed route passed through the same violation counts (12,614, 1,522,
1,133, 19, 2, 2 and 0). The hold plan listed five endpoints::

   flow:    u_reset_sync.u_sync.stage[0]  -11.2 ps  (HB3xp67)
   flow:    scan_stage_p2[7]              -6.4 ps   (HB2xp67)
   flow:    scan_stage_p2[1]              -4.0 ps   (HB2xp67)
   shift, capture: u_reset_sync.core_rst_n      -4.0 ps   (HB2xp67)
   shift, capture: u_reset_sync.datapath_rst_n  +8.5 ps   (HB1xp67)

The buffer stage added them and two slew buffers (``net5703``,
``beat_symbol[118]``), and its route ended clean at pass 6 in 35 minutes.
The Vt rounds then swapped 2 clock cells, 5 cells for setup, 15 drivers
for slew, and 102 flops and 1 gate for hold. The partition's hold round
swapped 48 flops and 1 gate.

The verdict lines as the tool printed them::

   SIGNOFF PASS sdm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm: 30 passed; not applicable: lock, frozen, antenna, rebuilt

``core_rst_n`` is no longer among the 35 worst hold paths that sign-off
reports in shift at FF. The top's worst hold is now +9.1 ps at FF in every
mode (``u_ingress.g_slice[0].apriori_3_slice[77]`` to a scan input of
``u_smoother_x.u_gamma_buffer.entry_gamma[8][29]``), and its worst func hold
at SS is +14.4 ps. Setup at SS fell from +24.9 ps to +17.9 ps
(``u_smoother_y.u_block_metric.step_sum[2][11]`` to ``gamma[15]``), from the
second detailed route.

The main figures against the build of ``place-density.rst`` (partition at
commit 65fa0af, top at commits ab1a47a and ef20a13) and the build of
4a2f41b:

.. list-table::
   :header-rows: 1

   * - figure
     - place-density build
     - 4a2f41b
     - e695e99
   * - partition setup / hold (ps, sign-off)
     - +93.7 / +5.4
     - +100.8 / +10.0
     - +100.8 / +10.0
   * - top setup / hold (ps, sign-off)
     - +31.0 / +5.6
     - +24.9 / -0.1
     - +17.9 / +9.1
   * - top worst slew at SS (ps, limit 320)
     - 315.3
     - 287.5
     - 289.3
   * - partition worst slew (ps, limit 320)
     -
     - 258.6 (FF)
     - 258.6 (FF)
   * - port register skew at SS / TT / FF (ps, limit 50)
     - 33.1 (SS)
     - 34.0 / 21.5 / 20.1
     - 32.9 / 19.9 / 18.5
   * - IR drop, partition / top (%, estimate)
     - 0.45 / 1.42
     - 0.42 / 1.41
     - 0.42 / 1.41
   * - router violations, DRC markers, LVS
     - 0, 0, 7 of 7
     - 0, 0, 7 of 7
     - 0, 0, 7 of 7
   * - partition cells (synthesis / placed)
     - 24,606 / 27,684
     - 24,318 / 27,408
     - 24,318 / 27,408
   * - top placed cells, cell area (um2)
     - 36,511, 5,491.4
     - 36,694, 5,512.4
     - 36,699, 5,512.8
   * - power (mW, estimate)
     - 124.6
     - 124.0
     - 124.0
   * - die, partition / top (um2)
     - 9,722.2 / 58,317.0
     - 9,722.2 / 58,317.0
     - 9,722.2 / 58,317.0

Both levels met the die-area goals (9,722.2 against 9,725, and 58,317.0
against 58,320) and the record check. The DRC deck ran on 124 of the die's
616 windows, as in every run. ``sdm_route.png`` is this build's layout
(``reports/.../sdm_6_final.png``, drawn by ``flow/scripts/save_layout.py``),
and ``sdm_route_small.png`` the same drawing at 600 pixels
(``SDM_IMAGE_WIDTH=600``), for the README. The place-density build's is kept
as ``sdm_route_ef20a13.png``; the picture of 4a2f41b is not kept.

The project's checks on the same databases, all run by ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, 8 sessions
     - FLAT TIMING PASS, 8 of 8 clean: worst setup +17.9 ps (func, slow),
       worst hold +7.3 ps (func, fast)
   * - floorplan and scan rules
     - FLOORPLAN PASS
   * - SLVT share
     - 15.6% partition, 10.7% top, 14.3% over the block
   * - posterior path
     - 2 cycles (at most 4)
   * - scan traces
     - 0 problems at both levels
   * - scan shift
     - PASS, 55 chains over both levels' netlists (47 at the top), 24,837
       scan flops, 0 failing chains
   * - memory BIST
     - PASS over the 18 SRAMs, done at cycle 4,447 at the top
   * - shift IR drop (estimate)
     - partition 0.085%, top 0.350%
   * - idle power (estimate)
     - partition 0.57%, top 7.40%, block 2.59%
   * - hand-off views (``make views``)
     - 44 of 44 read back

Flat timing's worst hold (+7.3 ps) is 1.8 ps under sign-off's, which times
the partitions as their Liberty views. The release run of this build is in
``release-1.0.rst``.

CI
--

``.ci/run`` passed in a fresh clone of commit 5214948 with an empty HOME, in
618 s (``ci: make ci passed in 618 s``). That commit adds this record and
the other documents to e695e99, and the picture width option of
``save_layout.py``, which no stage's key includes.
