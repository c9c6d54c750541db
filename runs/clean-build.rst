Clean build after the closure findings
======================================

This record covers the changes that a reading of the signed-off build of
``place-density.rst`` called for, and the ``make signoff`` that then ran from
a fresh clone with an empty ``build/``.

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

The clean build
---------------

``make signoff`` ran from a fresh clone of commit 4a2f41b with an empty
``build/``, at the fixed eleven threads (05:15 to 08:41 UTC on 23 December,
12,360 s). Stage times from ``build/signoff/runs_table.rst``, in minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis to global route
     - 8.9
     - 14.0
   * - detailed route
     - 17.3
     - 47.4
   * - finish and routed ECO
     - 2.2
     - 52.4
   * - reports and views
     - 2.6
     - 1.9
   * - sign-off run
     - 12.2
     - 44.9

The partition's route ended clean. The top's detailed route ended clean at
pass 6 (12,614, 1,522, 1,133, 19, 2, 2 and 0 violations). Its slew buffer
stage found 36 pins over 290 ps and buffered two nets (``net5703`` and
``beat_symbol[118]``), whose route again ended clean at pass 6 in 45
minutes. The Vt rounds then swapped 2 clock cells, 8 cells for setup, 14
drivers for slew and 95 flops and 2 gates for hold. The partition's hold
round swapped 48 flops and 1 gate.

The verdict lines as the tool printed them::

   SIGNOFF PASS sdm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sdm (not signed off): 29 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt

The top's one failing check::

   slack hold/shift/FF -0.000149 ns (at least 0), rst_n to u_reset_sync.core_rst_n$_DFF_P_/D;
     1 of 21367 endpoints miss, by 0.000149 ns in all
   slack hold/capture/FF, the same path and figure, 1 of 14667 endpoints

The main figures against the build of ``place-density.rst`` (partition at
commit 65fa0af, top at commits ab1a47a and ef20a13):

.. list-table::
   :header-rows: 1

   * - figure
     - place-density build
     - clean build
   * - partition setup / hold (ps, sign-off)
     - +93.7 / +5.4
     - +100.8 / +10.0
   * - top setup / hold (ps, sign-off)
     - +31.0 / +5.6
     - +24.9 / -0.1 (shift and capture, FF)
   * - top worst slew at SS (ps, limit 320)
     - 315.3
     - 287.5
   * - port register skew at SS (ps, limit 50)
     - 33.1
     - 34.0
   * - IR drop, partition / top (%, estimate)
     - 0.45 / 1.42
     - 0.42 / 1.41
   * - router violations, DRC markers, LVS
     - 0, 0, 7 of 7
     - 0, 0, 7 of 7
   * - partition cells (synthesis / placed)
     - 24,606 / 27,684
     - 24,318 / 27,408
   * - top placed cells, cell area (um2)
     - 36,511, 5,491.4
     - 36,694, 5,512.4
   * - power (mW, estimate)
     - 124.6
     - 124.0
   * - die, partition / top (um2)
     - 9,722.2 / 58,317.0
     - 9,722.2 / 58,317.0

Both levels met the die-area goals (9,722.2 against 9,725, and 58,317.0
against 58,320) and the record check, so ``runs/signoff.csv`` keeps its
figures. The DRC deck ran on 124 of the die's 616 windows, as in every run.
``sdm_route.png`` is this build's layout, and the place-density build's is
kept as ``sdm_route_ef20a13.png``.

The project's checks on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, 8 sessions
     - FAIL, 6 of 8 clean: setup +24.9 ps (func, slow), hold -0.1 ps (shift
       and capture, fast) on the same rst_n path
   * - floorplan and scan rules
     - FLOORPLAN PASS
   * - SLVT share
     - 15.6% partition, 10.7% top, 14.3% over the block
   * - posterior path
     - 2 cycles (at most 4)
   * - scan traces
     - 0 problems at both levels
   * - scan shift
     - PASS, 55 chains over both levels' netlists, 24,837 scan flops
   * - memory BIST
     - PASS over the 18 SRAMs
   * - shift IR drop (estimate)
     - partition 0.085%, top 0.350%
   * - idle power (estimate)
     - partition 0.57%, top 7.40%, block 2.59%
   * - hand-off views (``make views``)
     - 44 of 44 read back

The hold miss
-------------

The miss is the top's reset synchronizer's first stage in the test modes,
where rst_n is timed against the shift phase's reference register
(``u_llr_pack.pack[333]``, clocked at 321 ps at FF). The synchronizer sits on
the ungated tree and is clocked at 380 ps, 59 ps later. The flow times
rst_n as an input of the top domain and keeps 30 ps more hold on it, which
did not cover that skew on this build. Before the routed hold round the flow
read -10.1 ps at FF. The round could slow only ``input1008`` by one Vt
(LVT to RVT), since the path's other cells (``hold7634``, ``_33769_``) were
RVT already. The flow's worst hold at FF then read -6.2 ps, and sign-off
read -0.149 ps on this path. The earlier build met hold everywhere by at
least 5.6 ps. The miss stands in
``signoff/pending`` with flat timing's, and the fix belongs in the routed
ECO: a delay cell on such a port path, where no slower Vt is left, placed
and routed by the buffer stage that already routes the design again.

Not run
-------

No release run (``signoff run --release``) has been made. CI passed on
commit 553ce30, which holds the same flow, in 724 s.
