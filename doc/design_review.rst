Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run that
covers it. Rows P1 to P5 come from a second reading of the plan, and rows D1 to
D5 from faults found while the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-cycle gap inside a step shifts every later pilot by half a step if
       slots count cycles, or makes beats before and after the gap leave at
       different latencies if slots count beats. The last windows of a stream
       wait for steps that never come.
     - high
     - The smoother runs in cycle time, an empty cycle adds nothing to its
       slot, and pilots are counted over data beats from the start of frame.
     - bench run ``gaps``; model test of an odd gap
   * - R2
     - The posterior holds the symbol's own metric, so its a priori LLR leaks
       into its extrinsic output (r = (2, 0) gives 2 for a0 = +4 and 0 for
       a0 = -4).
     - medium
     - Each lane recomputes its own metric and subtracts it from the posterior
       before marginalizing.
     - model test of a flipped a priori LLR; bench runs ``workload`` and
       ``slips`` against the model
   * - R3
     - With the scale applied only at the output, a priori LLRs and channel
       values are added in different units, and at half scale a pilot outvotes
       decoder evidence that should win.
     - medium
     - The lane scales the symbol by LLR_SCALE on entry and only saturates at
       the output.
     - bench run ``scale``; model test of two scales
   * - R4
     - A register written for frame F+1 reaches beats of frame F still in
       flight, up to the full latency early.
     - medium
     - Two register banks, and every beat and step carries its bank bit.
     - bench run ``banks``
   * - R5
     - Closed root gates stop the ``in_valid`` register and the reset
       synchronizer, so the next beat or a reset is never seen.
     - high
     - An ungated branch for the ingress control, reset, banks, beat index and
       gate enables; gates open ahead of the data and stay open through reset.
     - bench run ``resets``; four-state simulation ``scripts/xcheck.sh``
   * - R6
     - In bist mode nothing is in flight, so all root gates stay closed and
       BIST never finishes.
     - high
     - The synchronized BIST enable is ORed into every root gate's enable.
     - bench run ``bist`` over all 18 SRAMs, and its planted SRAM fault
   * - R7
     - One scan enable with a 2.0 ns input delay misses setup at the next
       phase by about 1.3 ns, and a free enable would make the clock muxes live.
     - high
     - One scan enable per shift domain, timed against its own phase; the mux
       select is ``scan_mode``, static in every mode.
     - sign-off timing of shift and capture at both levels; scan shift
       simulation
   * - R8
     - Done and fail on separate synchronizers let a TCK edge read done = 1
       with fail = 0, and a failing macro passes.
     - medium
     - Done rises after fail is final, crosses alone, and qualifies fail.
     - bench runs ``bist``, and ``bist_faults`` with stuck cells planted in
       the SRAM model; crossings listed as qualified in sign-off
   * - R9
     - The kit's SRAM Liberty charges about 5.4 mW per SRAM through clock-pin
       energies, so sign-off would count 7.4 mW with the 2.0 mW added.
     - medium
     - The flow and sign-off read a run-time copy with those energies and the
       leakage set to zero.
     - power figures of a sign-off run (power/instances.tsv)
   * - R10
     - With a checkerboard of bumps, a sheet model gives 6.8 to 8.4% drop at the
       corner farthest from a VDD bump, against the top's 1.92%.
     - medium, an estimate
     - The bump array is centred on the die, and the first M8 and M9 mesh is
       2.0 um straps at a 6 um pitch.
     - sign-off ir at both levels; shift IR script
   * - R11
     - SRAMs rotated to face the lanes are 134 to 150 um along a partition edge
       of about 128 um.
     - medium
     - The SRAMs stand in face-to-face pairs (MY and R0) along the outer edge.
     - floorplan checks; global route without overflow
   * - P1
     - Frame N uses bank 0, bank 1 becomes current at frame N+1, and a packet
       10 cycles later rewrites bank 0 while frame N's backward passes still
       read it.
     - high
     - Writes go to a staging set, which is copied into the idle bank at a
       start of frame only after FLIGHT = 160 cycles since the last switch.
     - bench run ``banks``; model test of a packet right after a switch
   * - P2
     - Root gates stop gated slot counters for different times in each domain,
       so after a pause the partitions and the smoother disagree on the slot.
     - high
     - One beat index on the ungated branch travels with the data; no gated
       register counts slots.
     - bench runs ``gaps`` (long idle) and ``resets``
   * - P3
     - A packet that writes one register into the idle bank brings back an
       old value of another register.
     - medium
     - The whole staging set is copied at a switch, and banks switch only
       after a packet.
     - bench run ``banks``; model test of a one-register packet
   * - P4
     - After a mid-frame reset the source keeps sending, and pilots, slots and
       the release cycle are undefined.
     - high
     - Beats are discarded until the first start of frame at least 17 edges
       after release, and the beat index starts there.
     - bench run ``resets``; model test of a mid-frame reset
   * - P5
     - A step that holds the last beat of one frame and the first of the next
       has two banks, and an empty step has none.
     - medium
     - A step takes the bank of its last data beat, an empty step the previous
       step's.
     - bench run ``banks``; model test of a frame boundary inside a step
   * - D1
     - After a root gate closes, the symbol store keeps words of old beats, and
       the demap reads them again for the empty beats of a later window; with
       valid taken from the store a stale beat would be output.
     - high
     - ``llr_valid`` and ``llr_sof`` come from an ungated delay line of the
       beats' flags, and ``llr_data`` is 0 when not valid.
     - bench run ``gaps`` (long idle, restart)
   * - D2
     - With a latency near 115 cycles the posterior of a window's first step
       arrives too late for a demap pipeline of more than about 3 stages.
     - medium
     - LATENCY is 128, which leaves 10 edges for the demap pipeline.
     - bench runs check the latency of every beat
   * - D3
     - BIST enabled while traffic runs overwrites the state and symbol stores
       that the recursions still read.
     - medium
     - The datapath is held in reset while BIST is enabled, and behaves as
       after a core reset when it is disabled.
     - bench run ``bist``
   * - D4
     - A frozen forward recursion during idle and a model that keeps running in
       cycle time disagree unless the frozen state is the running one.
     - medium
     - Shown equal: the penalty table obeys the triangle inequality, so one
       empty step reaches a fixed point, and the gates stay open well past it.
     - model test of the fixed point; bench run ``gaps``
   * - D5
     - Two smoothers with a 32-step gamma register buffer and the top's own
       logic come to about 30,000 cells before placement, close to the top's
       ceiling of 32,000.
     - medium
     - The producing unit and the posterior share one read of a step's word,
       so the second read slot serves the older acquiring unit and the buffer
       holds 16 steps (about 1,900 cells less per smoother).
     - bench runs ``workload`` and ``slips``; smoother read-slot schedule in
       the specification's memory budgets

Findings on the routed build
----------------------------

These rows come from a reading of the signed-off build of both levels
(``runs/place-density.rst``) and of the flow's timing against sign-off's on
the same databases. The clean build that settles them is recorded in
``runs/clean-build.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The top's worst slew was 315.3 ps against 320 at SS, and hold was met
       by 5.6 ps at the top and 5.4 ps in the partition, so a rebuild that
       routes a few nets differently can tip either. The routed ECO rounds
       worked to the limit itself for slew and to 5 ps for hold.
     - medium
     - The routed slew rounds work to 290 ps, the hold rounds to 10 ps, and
       the hold round leaves alone a cell whose output edge would pass 290 ps
       at the slower Vt.
     - the clean build's sign-off figures
   * - L2
     - The flow's SDC gives the 566 capture pins of partition outputs their
       own hold uncertainty, which replaces the clock's 30 ps of setup
       uncertainty there. The flow then timed those paths 30 ps kinder than
       sign-off (27.3 ps on the worst setup path at FF), and its setup ECO
       did not see them.
     - medium
     - The flow's SDC sets the 30 ps setup uncertainty on the same pins.
     - the clean build's flow and sign-off setup at SS and FF
   * - L3
     - The partition stored the beat's two pilot bits in the symbol store
       word and never read them back, at the cost of two registers a
       partition and two bits of every SRAM write.
     - low
     - The register is removed, and the control bits of the word move up two
       places.
     - bench on both levels; partition mutants
   * - L4
     - Four mutants of the clock root's counts and the X state store's write
       enable survive (top mutants 6, 91, 105 and 112). Gating is invisible
       at the ports, sign-off's design check rejects a bench that reads
       inside the design, and neither RTL reader accepts the assertion that
       would state the counts.
     - low
     - None in the design. The survivors and the reason are listed in
       ``runs/mutants.rst``.
     - open
   * - L5
     - The flow times the top in one mode, with ``scan_mode`` held low, so
       the reset synchronizer's test-mode bypass, which takes ``rst_n`` to
       its last stage ``u_reset_sync.core_rst_n``, had no hold repair. The
       clean build of commit 4a2f41b missed that path by 0.149 ps at FF in
       shift and capture. The same build's thinnest func hold at SS,
       +1.2 ps on ``scan_in_p2[7]``, was also a port path whose cells had no
       slower Vt left.
     - medium
     - ``flow/scripts/hold_plan.tcl`` reads the routed top in the modes
       flow, shift and capture, set up as sign-off sets them up, and lists
       the endpoints under the 10 ps hold margin on paths from a port or a
       partition's output. The routed buffer stage puts an RVT hold buffer
       sized to the shortfall ahead of each, before it routes the design
       again.
     - sign-off hold of the clean build of commit e695e99 in shift and
       capture at FF (+9.1 ps) and in func at SS (+14.4 ps)
   * - L6
     - The TAP updated its MBIST enable and instruction register on the
       rising edge of ``tap_tck`` that leaves Update-DR, and reset them at a
       rising edge inside Test-Logic-Reset. With TCK stopped low in
       Update-DR a write of the enable never took effect, and a TAP reset by
       TMS with TCK parked low left BIST enabled and the datapath in reset.
     - high
     - Both registers update on the falling edge in Update-DR and Update-IR
       and reset on the falling edge in Test-Logic-Reset, as IEEE 1149.1
       has it. The enable's synchronizer and crossing bound are unchanged.
     - bench run ``tap``, cases a to d with TCK stopped, which fail on
       release 1.0
   * - L7
     - The tag checks of ``sdm_llr_pack`` and ``sdm_partition`` were armed by
       a reset alone, so scan shift and capture fired them in RTL
       simulation.
     - low
     - Every assertion at both levels, the SRAM wrappers' collision checks
       included, stays off while ``scan_mode`` is high and until a core
       reset has acted after it. The partition takes ``scan_mode`` from the
       top on a port of its own, so the hold does not depend on which scan
       enables are raised.
     - bench run ``scan``, whose case e fails on release 1.0 and whose
       cases f and g fail on commit 7869a53
