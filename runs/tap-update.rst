TAP update edge and scan-mode assertions
========================================

Two faults of release 1.0's RTL, mended in commit acb7492 and rebuilt from a
clean clone.

The MBIST enable
----------------

``sdm_tap`` updated the MBIST enable and the instruction register on the
rising edge of ``tap_tck`` that leaves Update-DR and Update-IR, half a TCK
period after the falling edge where IEEE 1149.1 updates a data register's
parallel output, and cleared them only at a rising edge while the state was
already Test-Logic-Reset. With TCK stopped low in Update-DR a write of the
enable never took effect. A TAP reset by TMS that parked TCK low in
Test-Logic-Reset left BIST enabled and the datapath in reset until TCK moved
again. With TCK running, both took effect half a period late, and a scan
straight after a write of enable = 0 still read done = 1, because done's
synchronizer on ``tap_tck`` was one rising edge short at the capture.

Both registers are now falling-edge registers, updated in Update-DR and
Update-IR and reset in Test-Logic-Reset, with the asynchronous clear from
``tap_trst_n`` kept. The TAP's flops stay out of the scan chains. The enable
still crosses into ``clk`` on ``u_bist_ctrl.u_enable_sync``, and the top's
constraints bound every path from ``tap_tck`` to ``clk`` by one core cycle
whatever the launching edge, so neither the SDC nor the crossing entry in
``signoff/sdm.toml`` needed more than its reason.

The bench run ``tap`` gained five cases after its sequence, each with a
40 ns TCK stopped low where the TAP must act on the falling edge. On the RTL
of e695e99 every case fails, and the run ends with::

   tap: case a, 1500 LLR beats came out with BIST enabled
   tap: case a, MBIST register reads 00000 at cycle 12927, BIST did not run while TCK was stopped
   tap: case b, no LLR beat in 3347 cycles of traffic
   tap: case c, MBIST register reads 00001 straight after enable 0, expected 0
   tap: case d1, no LLR beat in 3347 cycles of traffic
   BENCH FAIL tap: 11079 of 16492 checked cycles mismatch, 6 TAP or BIST checks went wrong

.. list-table::
   :header-rows: 1

   * - case
     - e695e99
     - acb7492
   * - a, enable 1 in Update-DR, TCK stopped, then a frame of beats
     - 1,500 LLR beats, BIST not run
     - no LLR beat in 1,630 cycles, BIST done at the first read
   * - b, enable 0 in Update-DR after BIST, TCK stopped, then the workload
     - no LLR beat
     - 3,193 LLR beats, equal to the model
   * - c, scan straight after enable 0
     - done reads 1
     - done reads 0
   * - d1, five TMS-high edges from Shift-DR, TCK stopped
     - no LLR beat
     - LLR beats equal to the model
   * - d2, three TMS-high edges from Run-Test/Idle, TCK stopped
     - no LLR beat
     - LLR beats equal to the model

The edges that the interface now gives for BIST entry and release come from
the RTL (a scratch simulation of acb7492 with the synchronizer taking the
enable at edge b, the first ``clk`` edge after the falling TCK edge): the
last beat accepted was sampled at b+2, ``llr_valid`` was 0 from b+4 and
``llr_data`` from b+5, and after a write of enable = 0, a TAP reset in
Test-Logic-Reset or a fall of ``tap_trst_n``, a start of frame sampled at
b+17 was the first taken (b+16 was not). The documented bounds (b+6, and r at
b+1 or b+2) allow the synchronizer one more edge.

Assertions in scan mode
-----------------------

The tag checks of ``sdm_llr_pack`` and ``sdm_partition`` were armed by a reset
alone and never disarmed by ``scan_mode``. Shift and capture clock the five
domains on unrelated phases and fill them with scan data, so the new bench
run ``scan`` (traffic, 600 shift periods of the five phases with seeded random
inputs, one capture, a core reset and a replay of the ``scale`` case) stopped
on the RTL of e695e99 during shift::

   %Error: sdm_llr_pack.sv:82: Assertion failed in sdm_tb.dut.u_llr_pack: sdm_llr_pack: partitions sent indices 50505050, expected 79 each

The top now holds its checks off from ``scan_mode`` rising until the datapath
reset has been sampled at four edges with ``scan_mode`` low, and passes that
enable to the llr packer and to the state stores' SRAM wrappers, whose
collision check scan data can also fire. The partition has no ``scan_mode``
port, so it holds its checks off from the first edge with ``scan_en`` high
until ``rst_q`` has been sampled low at two edges in a row. Every flag drives
nothing, and synthesis removes it. On acb7492 the run passes, and the
replay after the core reset matches the model.

A weakness stays. A sequence that raises ``scan_mode`` and pulses the phases
without ever raising ``scan_en`` is invisible to the partition, and its check
fired on a scratch copy of the bench that did so (``posterior of step 48
missing when beat 96 is demapped``). The interface's capture mode is one
pulse of each phase after a shift, which the flags cover. Only a new
partition port would close it, which would change the partition's netlist.
Commit 6547b13 adds that port (``partition-scan-hold.rst``).

The build
---------

The flow ran from a fresh clone of commit acb7492 with an empty ``build/``,
at the fixed eleven threads: the partition first (03:52 to 04:32 UTC on 24
December, 2,346 s), then ``make signoff`` (04:34 to 07:40 UTC, 11,167 s).
Before ``make signoff`` started, the clone moved to commit 07f2b10, which
adds the bench's cases and the documents and changes no input of any flow
stage, so every partition stage was kept by its key. Stage times from
``build/signoff/runs_table.rst``, in minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis to global route
     - 9.7
     - 19.2
   * - detailed route
     - 21.7
     - 48.6
   * - finish and routed ECO
     - 2.3
     - 55.5
   * - reports and views
     - 2.7
     - 2.0
   * - sign-off run
     - 15.2
     - 47.3

The RTL change moved both netlists. Synthesis gave 24,580 cells for the
partition (24,318 at e695e99) and 28,084 for the top (26,663). The flags
themselves are gone from both netlists. Two scratch syntheses of the top
show how little it takes: the new TAP with the old assertions gave 26,639
cells, and the old TAP with the new assertions 27,075. Synthesis keeps the
assertions' logic through its coarse and fine passes and removes it only
then (``chformal -remove`` in ``flow/scripts/synth.tcl``), so an edit of an
assertion alone changes the flat netlist that ABC maps.

The top's first detailed route passed through 12,909, 1,695, 1,079, 42, 5,
5 and 0 violations. The hold plan listed 18 endpoints in the flow mode and
5 in shift and capture, most of them ingress registers under the 10 ps
margin, and the buffer stage added 21 hold buffers (HB1xp67 and HB2xp67)
and 7 slew buffers. Its reroute ended clean at the seventh pass (12,990,
1,634, 944, 25, 1, 1, 0). The Vt rounds then swapped 2 clock cells, 5 cells
for setup, 12 drivers for slew and 61 flops for hold. The partition's hold
round swapped 44 flops.

Sign-off, as the tool printed it::

   SIGNOFF FAIL sdm_partition (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
           fail wire_length_um: 1.2675e+05, recorded as 1.2319e+05 (within 2.46e+03)
   SIGNOFF PASS sdm: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The partition's one failure is the record check: its figures had moved with
the netlist. ``signoff run --record`` on both levels, on the same build,
renewed ``runs/signoff.csv``, and passed every other check::

   SIGNOFF PASS sdm_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sdm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The top's record run wrote the file two minutes before the top's run in
``make signoff`` compared its own figures with it, so that run's record
item compared the build with itself. Lock is not applicable in all four runs
because the clone sat outside the project's folder.

.. list-table::
   :header-rows: 1

   * - figure
     - e695e99
     - acb7492
   * - partition setup at SS, hold at FF (ps)
     - +100.8, +10.0
     - +88.5, +10.0
   * - top setup at SS, hold at FF (ps)
     - +17.9, +9.1
     - +38.4, +10.0
   * - flat timing, 8 sessions
     - clean, hold +7.3 ps
     - clean, setup +38.4 ps, hold +9.9 ps
   * - port register skew at SS, TT, FF (ps)
     - 32.9, 19.9, 18.5
     - 32.6, 24.9, 21.3
   * - worst slew, top and partition (ps)
     - 289.3, 258.6
     - 307.2, 274.4
   * - standard cells routed
     - 146,331 (4 x 27,408 + 36,699)
     - 149,457 (4 x 27,633 + 38,925)
   * - SLVT share, partition, top, block
     - 15.6%, 10.7%, 14.3%
     - 15.5%, 12.0%, 14.6%
   * - static IR drop, partition and top (estimate)
     - 0.42%, 1.41%
     - 0.42%, 1.43%
   * - shift IR drop, partition and top (estimate)
     - 0.085%, 0.350%
     - 0.085%, 0.355%
   * - idle power, partition, top, block (estimate)
     - 0.57%, 7.40%, 2.59%
     - 0.57%, 8.22%, 2.88%
   * - power at TT, partition and block (estimate)
     - 23.46 mW, 124.0 mW
     - 23.60 mW, 125.7 mW

Every project check passed on the build: floorplan and scan rules, SLVT
share, the posterior path (2 cycles), the routed scan trace, scan shift over
55 chains and 24,837 flops, memory BIST over 18 SRAMs through the TAP in
netlist simulation, flat timing, idle power, shift IR drop, and the
hand-off views (44 of 44). The mutants check gave 28 of 30 and 14 of 20,
with the survivors of ``mutants.rst``. Gate-level simulation ran the new
cases on both levels' synthesized and final netlists (24 of 24 items on
each level).

The release bars
----------------

``make release`` ran next in the same clone at commit d51807f, whose only
change to the build's inputs is the renewed ``runs/signoff.csv`` (07:46 to
08:29 UTC, 2,571 s). Both levels pass with the record compared::

   SIGNOFF PASS sdm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The record check passed 17 of 17 figures on the partition and 19 of 19 on
the top. Lock is not applicable for the reason above.
