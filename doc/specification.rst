Oudtshoorn-SDM specification
============================

Oudtshoorn-SDM is a soft demapper for dual-polarization QPSK that tolerates
cycle slips. It sits between carrier recovery and the LDPC decoder. Every cycle
it takes one beat of 4 x LANES symbols (2 x LANES per polarization, 8-bit I and
Q) with two 6-bit a priori LLRs per symbol, estimates the slip state of each
polarization with a max-log forward-backward recursion over a four-state Markov
model, and returns two 6-bit extrinsic LLRs per symbol at a fixed latency. The
core clock is 1.0 GHz in ASAP7. The chip carries sixteen copies, a first-pass
and a turbo-pass copy for each of eight digital subcarriers.

The slip model, the pilot-aided metric and the turbo feedback follow
"Cycle Slip-Mitigating Turbo Demodulation in LDPC-Coded Coherent Optical
Communications", sections 2 and 4. This design drops differential coding and
uses max-log arithmetic throughout. What you see at the ports and registers is
given in :doc:`interface`. The review of this plan is in :doc:`design_review`.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - LANES
     - 7
     - demap lanes per partition, the value from 6 to 9 that brings four
       partitions and the top nearest 120,000 cells at the first synthesis
       (``runs/lanes.rst``)
   * - symbols per beat
     - 28
     - 4 x LANES, 14 per polarization
   * - throughput
     - 28 Gsymbol/s
     - one beat per 1.0 ns cycle, 4 symbols per lane and cycle
   * - slot (model step)
     - 2 cycles
     - 4 x LANES symbols of one polarization are 2 beats
   * - pilot overhead
     - 3.6%
     - one pilot per polarization every second data beat, 1/(4 x LANES)
   * - window
     - 8 steps (16 cycles)
     - one window every 16 cycles per backward unit group
   * - acquisition
     - 16 steps
     - each backward pass starts uniform 16 steps after its window
   * - backward units
     - 3 per polarization
     - a pass takes 24 steps (48 cycles), windows come every 8 steps (16 cycles)
   * - symbol store occupancy
     - about 115 of 128 beats
     - a beat is read for demapping about 115 cycles after it is written
   * - state store occupancy
     - about 46 of 128 steps
     - a step's forward metric is read by the producing pass up to 46 steps later
   * - latency
     - 128 cycles, the same for every beat
     - see "Pipeline and latency"

Partition 0 takes X symbols 0 to LANES-1 of every beat and partition 1 the rest
of X. Partitions 2 and 3 split Y the same way. Lane 0 of partitions 0 and 2
carries the pilot symbol of its polarization.

Arithmetic
----------

Every value below is an integer of the stated width, and the reference model
(``model/sdm_model.py``) computes exactly these steps. ``>>>`` is an arithmetic
shift right (floor), ``sat(v, lo, hi)`` clamps, and ``|v|`` is the absolute value.

Channel values
~~~~~~~~~~~~~~

A symbol has 8-bit signed components ``r_i`` and ``r_q``, and 6-bit signed a
priori LLRs ``a0`` and ``a1`` for its two bits. Bit 0 rides on I and bit 1 on
Q. A positive LLR favours a bit value of 0, and a bit value of 0 is sent as a
positive component. Each lane scales the symbol on entry by the LLR_SCALE value
``s`` (4 bits, unsigned) of the beat's register bank, so that channel values
and a priori LLRs are in the same units::

    x_i = sat((r_i * s) >>> 4, -64, 63)
    x_q = sat((r_q * s) >>> 4, -64, 63)

Slip hypotheses
~~~~~~~~~~~~~~~

Hypothesis ``h`` (0 to 3) states that carrier recovery has rotated the
polarization by ``h`` x 90 degrees. The lane derotates the scaled symbol for
each hypothesis:

.. list-table::
   :header-rows: 1

   * - h
     - u(h)
     - v(h)
   * - 0
     - x_i
     - x_q
   * - 1
     - x_q
     - -x_i
   * - 2
     - -x_i
     - -x_q
   * - 3
     - -x_q
     - x_i

Symbol metric
~~~~~~~~~~~~~

The metric is twice the max-log likelihood of the symbol under a hypothesis,
in LLR units (9 bits, signed). For a data symbol::

    y0(h) = u(h) + a0
    y1(h) = v(h) + a1
    m(h)  = |y0(h)| + |y1(h)|                 range 0 to 192

For a pilot the known bits ``p0`` and ``p1`` replace the decision, and the a
priori LLRs are not used. With ``sigma_k = 1 - 2 * p_k``::

    m(h) = sigma0 * u(h) + sigma1 * v(h)      range -128 to 128

Block metric
~~~~~~~~~~~~

A partition adds the metrics of its LANES lanes for each beat into a partial
metric ``P(h)`` (12 bits, signed). A beat that is not a data beat has a partial
of 0 for every hypothesis. The smoother adds the partials of its polarization's
two partitions over the two beats of a step into ``S(h)`` (14 bits, signed), and
normalizes it into the 8-bit block metric::

    gamma(h) = 255 - min(255, max_k S(k) - S(h))

An empty step therefore has gamma = 255 for every hypothesis.

Transition penalty
~~~~~~~~~~~~~~~~~~

The transition from step n-1 into step n uses the SLIP_PENALTY value ``P`` of
step n's bank. With ``d = (h_to - h_from) mod 4``::

    T(0) = 0,  T(1) = T(3) = P,  T(2) = min(255, 2 * P)

A step's bank is the bank of its last data beat. An empty step takes the
previous step's bank, and the steps before the first data beat take bank 0.

Normalization
~~~~~~~~~~~~~

``N`` maps four signed values onto 8 bits, with the largest at 255::

    N(v)(h) = 255 - min(255, max_k v(k) - v(h))

Forward recursion
~~~~~~~~~~~~~~~~~

Step 0 is the slot that starts at the first accepted start of frame (see
:doc:`interface`). Then::

    alpha_0(h)   = 255
    alpha_n+1(h) = N( max_k [ alpha_n(k) + gamma_n(k) - T_n+1((h - k) mod 4) ] )

Backward recursion
~~~~~~~~~~~~~~~~~~

Window w holds steps 8w to 8w+7. Its backward pass starts uniform at step
8w+23 and runs down to 8w, so the 16 acquisition steps use gamma of steps 8w+8
to 8w+23::

    beta_8w+23(h) = 255
    beta_n(h)     = N( max_k [ beta_n+1(k) + gamma_n+1(k) - T_n+1((k - h) mod 4) ] )

Posterior
~~~~~~~~~

For each step n of window w (10 bits, unsigned)::

    post_n(h) = alpha_n(h) + gamma_n(h) + beta_n(h)

Extrinsic demapping
~~~~~~~~~~~~~~~~~~~

The lane recomputes its symbol's own metric ``m(h)`` with the beat's own bank
and removes it from the posterior, so that the symbol's channel value and a
priori LLRs are not counted twice. Then each bit is marginalized over the four
hypotheses. ``a0`` drops out of bit 0's result and ``a1`` out of bit 1's::

    e(h)    = post_n(h) - m(h)
    ext0    = max_h [ e(h) + |y1(h)| + u(h) ] - max_h [ e(h) + |y1(h)| - u(h) ]
    ext1    = max_h [ e(h) + |y0(h)| + v(h) ] - max_h [ e(h) + |y0(h)| - v(h) ]
    llr0    = sat(ext0 >>> 1, -32, 31)
    llr1    = sat(ext1 >>> 1, -32, 31)

A pilot returns 0 for both bits. Where neither ``gamma_n`` nor ``post_n``
saturates, ``e(h)`` holds no trace of the symbol, and flipping ``a0`` does not
move ``llr0``. The model's own tests check this.

Register banks
~~~~~~~~~~~~~~

Writes go to a staging set that always holds the latest value of each
register. At a start of frame, if a configuration packet has arrived since the
last switch and at least FLIGHT = 160 cycles have passed since the last switch,
the whole staging set is copied into the idle bank, which becomes current. So
every beat and step that still uses the old bank has left the pipeline before
that bank is written again, and an unwritten register keeps its latest value.
Every data beat carries its bank bit, and every unit uses the bank of the beat
or step in hand.

Pilots
~~~~~~

Pilot bits come from a 16-bit Fibonacci LFSR, loaded with the PILOT_SEED of
the frame's bank at each accepted start of frame. One advance is::

    f = s[15] ^ s[13] ^ s[12] ^ s[10]
    s = {s[14:0], f}         output f

Data beats are counted from 0 at the start of frame. Even-numbered beats carry
pilots in X symbol 0 and Y symbol 0. For each such beat the LFSR advances four
times, and its outputs in order are p0 and p1 of the X pilot, then p0 and p1 of
the Y pilot. Pilots of one beat therefore always belong to one frame.

Structure
---------

There are two hardened levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - SRAMs
   * - partition
     - ``sdm_partition``
     - ``u_partition0`` to ``u_partition3``
     - 26,000 each
     - 4
   * - top
     - ``sdm``
     - one
     - 16,000 of its own
     - 2

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress
     - ``sdm_ingress``
     - west-edge registers, reset and frame tracking, slot counter, pilot
       LFSR, configuration decode into the staging set and banks
   * - smoother
     - ``sdm_smoother`` (one per polarization)
     - block metric, one forward and three backward units, gamma register
       buffer, state store, posterior output
   * - LLR packing
     - ``sdm_llr_pack``
     - orders the four partitions' LLRs and registers them at the east edge
   * - clock root
     - ``sdm_clock_root``
     - five clock muxes and root gates, the ungated branch, gate enables
   * - reset
     - ``sdm_reset_sync``
     - synchronizes ``rst_n`` and distributes it
   * - TAP
     - ``sdm_tap``
     - IEEE 1149.1 state machine, IR, BYPASS, IDCODE, MBIST register
   * - BIST control
     - ``sdm_bist_ctrl``
     - crossings between ``tap_tck`` and ``clk``, collects done and fail
   * - memory BIST
     - ``sdm_mbist``
     - March C- engine over the SRAMs of one level

Memory budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - word
     - occupancy
     - port use
   * - symbol store, 4 x ``fakeregfile_128x64`` per partition
     - one beat: 26 bits per lane (scaled components and a priori LLRs) and
       13 bits of index, flags and bank, in 256 bits
     - about 115 of 128 beats
     - one write and one read every cycle
   * - state store, 1 x ``fakeregfile_128x64`` per polarization
     - one step: alpha (4 x 8 bits) and gamma (4 x 8 bits)
     - about 46 of 128 steps
     - one write every step; two read slots every step

The state store's read port has two slots in each two-cycle step. The
producing backward unit and the posterior share one read, because alpha and
gamma of a step stand in one word. The other slot serves the older acquiring
unit. The younger acquiring unit reads gamma from a register buffer of the
last 16 steps, which it needs within 16 steps of their arrival.

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - lane
     - ``sdm_lane`` (LANES copies)
     - scaling, metrics per hypothesis, own-metric removal and demap
   * - adder tree
     - ``sdm_metric_tree``
     - sums the lanes' metrics into the partial per beat
   * - symbol store
     - ``sdm_symbol_store``
     - four SRAMs, one 256-bit word per beat at address (beat index mod 128)
   * - posterior buffer
     - ``sdm_post_buffer``
     - two windows of posteriors, read in step order for demapping
   * - memory BIST
     - ``sdm_mbist``
     - March C- over the four SRAMs

Every SRAM is a ``fakeregfile_128x64`` behind ``sdm_sram_128x64``, which also
holds the BIST port mux and an assertion that no word is read in the cycle it
is written. Clock gates are behind ``sdm_clock_gate``, clock muxes behind
``sdm_clock_mux`` and synchronizers behind ``sdm_sync``.

Partition ports
~~~~~~~~~~~~~~~

Each port but ``scan_mode`` is registered inside the partition. The
partition's clock port is ``clk``, which carries the core clock or the
partition's shift phase.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``clk``
     - 1
     - in
     - the partition's gated trunk
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, low active, already synchronized
   * - ``scan_mode``
     - 1
     - in
     - the top's ``scan_mode``, read only by the assertions, so it has no load
       in the netlist
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, SCAN_PART_CHAINS
     - in, in, out
     - scan
   * - ``beat_index``
     - 8
     - in
     - cycle-time index of the beat on the inputs
   * - ``beat_valid``, ``beat_bank``, ``beat_pilot``
     - 1 each
     - in
     - data beat, its bank, lane 0 is a pilot
   * - ``pilot_bits``
     - 2
     - in
     - p0 and p1 of the pilot
   * - ``beat_symbol``
     - 16 x LANES
     - in
     - symbols, I in the low byte
   * - ``beat_apriori``
     - 12 x LANES
     - in
     - a priori LLRs, bit 0 in the low 6 bits
   * - ``scale_bank0``, ``scale_bank1``
     - 4 each
     - in
     - LLR_SCALE of each bank, static while a bank is in use
   * - ``post_valid``, ``post_step``, ``post_metric``
     - 1, 7, 40
     - in
     - one posterior, post(h) in bits 10h+9 to 10h
   * - ``partial_index``, ``partial_valid``, ``partial_bank``
     - 8, 1, 1
     - out
     - the tag, data flag and bank of the beat whose partial is out
   * - ``partial_metric``
     - 48
     - out
     - P(h) in bits 12h+11 to 12h
   * - ``llr_index``, ``llr_data``
     - 8, 12 x LANES
     - out
     - the tag and LLRs of the demapped beat
   * - ``bist_enable``, ``bist_done``, ``bist_fail``
     - 1, 1, 4
     - in, out, out
     - memory BIST

Pipeline and latency
--------------------

All timing is counted in clock edges from the edge at which a beat is sampled
into the ingress input register at the west edge. A beat index, kept on the
ungated branch and counting every cycle from the first accepted start of frame,
travels with the data, so no gated register has to keep count. Before the first
accepted start of frame the index rests at 0 and no beat is valid, and every
unit acts only on the arrival of an odd index (the end of a step), so nothing
moves until the stream starts.

.. list-table::
   :header-rows: 1

   * - stage
     - edge after the ingress sample
     - budget
   * - partition input register
     - INGRESS_DEPTH = 3
     - fixed
   * - partial metric in the partition's output register
     - at most 3 + 6
     - PART_METRIC_DEPTH, at most 6
   * - posterior of step 8w in the smoother's output register
     - at most 56 edges after the smoother samples the partial of beat 16w+47
     - SMOOTHER_POST_DEPTH, at most 56
   * - posterior in the partition's posterior buffer
     - 2 edges after the smoother's output register
     - within the specification's bound of 4
   * - LLRs in the partition's output register
     - exactly 3 + PART_LATENCY = 126
     - fixed
   * - LLRs at the east edge
     - exactly LATENCY = 128
     - PACK_DEPTH = 2

For the first beat of window w (index 16w) the posterior arrives at most
47 + 6 + 1 + 56 + 2 = 112 edges after the partition sampled the beat. The
partition reads it for demapping 123 - DEMAP_DEPTH edges after that sample, so
the demap pipeline, from the posterior read to the output register, may take up
to 10 edges. Later beats of the window have the same margin, because the
window's other posteriors arrive earlier and the demap takes beats at the rate
at which they arrived. The partition demaps beat i exactly when beat
i + PART_LATENCY - DEMAP_DEPTH is at its input, so the latency is the same for
every beat, and a beat stays about 115 of 128 words in the symbol store.

The posterior of step 8w must reach the buffer between 96 and 112 edges after
the partition sampled beat 16w, so a smoother may take from 42 to 56 edges for
SMOOTHER_POST_DEPTH. A later arrival misses the demap, and an earlier one
overwrites a window still being read. The posterior buffer holds two windows. A window's posteriors arrive in reverse
step order over 15 cycles, and the next window's start arriving while the
previous one is demapped. Each entry keeps its step tag, and the partition
asserts that the tag matches when a stored data beat is demapped.

An ungated delay line of LATENCY cycles carries each beat's valid and start of
frame flags to ``llr_valid`` and ``llr_sof``. Words that the symbol store holds
from before a root gate closed can then never reach the port.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and the top keeps
its spine routes register to register, so each crossing of the boundary is one
1 ns hop. The top keeps 400 ps of it in both directions, for the route across
the spine and its own register. The partition's input and output delays are
therefore 400 ps (maximum) and 0 (minimum) from the mean clock arrival, which
leaves the partition 570 ps after the 30 ps of uncertainty. In shift and
capture the partition's clock is 5 ns, and the launching phase leads by at
least 1 ns as ``clk`` does in func, so the delay is 5.0 - 1.0 + 0.4 = 4.4 ns.
The top registers each partition's scan inputs on that partition's phase
(``scan_stage_p0`` to ``scan_stage_p3``), and the scan outputs reach the pins
without a register. The top keeps half the shift period (2.5 ns) in both
directions, for the route and, on the outputs, the pin's 40%. At the first
placement the partition used about 90 ps on its inputs and 180 ps on its outputs, and the
top up to 398 ps (the reset to the four partitions) and 130 ps.

Clock gating and cycle time
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each root gate closes once no data beat has been accepted for DRAIN = LATENCY
+ 16 = 144 cycles, and opens from the registered ``in_valid`` at least one cycle
before the beat reaches its domain. All five gates share this one DRAIN, so
every trunk stops and restarts on the same edge. With separate values the
smoother would keep stepping on a frozen partition's last index for the cycles
between the two closings. The smoother then freezes during idle,
while the model keeps running in cycle time. The two agree for three reasons:

* After one empty step the forward metrics reach a fixed point, because the
  penalty table obeys the triangle inequality (T(2) is at most 2 x T(1)). The
  domain stays open well past one empty step after the last beat.
* Every backward pass whose window holds a data beat starts after that beat,
  so it starts while the domain is clocked.
* Posteriors and symbol-store words of empty beats may be stale, and nothing
  reads them for a port, because the output valid comes from the delay line.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - core
     - ``clk``
     - 1.0 ns, uncertainty 30 ps setup and 8 ps hold
     - func, bist
   * - shift phases
     - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - 5.0 ns, offsets 0, 1, 2, 3 and 4 ns
     - shift, capture
   * - TAP
     - ``tap_tck``
     - 40 ns, asynchronous to ``clk``
     - all

The clock root sits at the centre of the spine. For each of the five domains it
has a clock mux, which selects the domain's shift phase while ``scan_mode`` is
high and ``clk`` otherwise, followed by a root gate whose test enable is the
domain's own scan enable. The select is static in every mode, so no mux is live
and each domain carries one clock in each mode. Capture pulses each shift phase
once, in phase order, so cross-phase paths have at least 1 ns, as in functional
mode.

An ungated branch of the top's root clocks the ingress control registers, the
reset synchronizer, the configuration banks, the beat index, the output valid
delay line, the BIST control and the root gates' enable logic. The ingress data
registers sit behind a local gate enabled by ``in_valid``. Root gates are held
open while reset is asserted and for the reset pipeline's depth after it, and
while BIST is enabled. Fine-grained gates follow register enables and are
inferred in synthesis.

``rst_n`` is asynchronous at the pin and is synchronized into ``clk`` by two
stages, with a bypass to the pin while ``scan_mode`` is high. Core flops use
the synchronized reset synchronously, because ASAP7 scan flops have no
asynchronous reset. TAP flops are clocked by ``tap_tck``, are not scanned and
keep their asynchronous reset from ``tap_trst_n``.

Every core flop is scanned. Each shift domain has its own scan enable, timed
against its own phase. Chains stay inside one domain, hold at most 500 flops and
are balanced within 5% across the block. A chain that crosses shift phases gets
a lockup latch clocked by the launching phase. The chain counts are
SCAN_TOP_CHAINS and SCAN_PART_CHAINS in ``sdm_pkg``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en_*``
     - BIST enable
     - clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk``, ``tap_tck``
   * - shift
     - 1
     - free, 40% of 5 ns against its own phase
     - 0
     - five shift phases, ``tap_tck``
   * - capture
     - 1
     - 0
     - 0
     - five shift phases, ``tap_tck``
   * - bist
     - 0
     - 0
     - 1
     - ``clk``, ``tap_tck``

Memory BIST runs at ``clk``. Each partition has a March C- engine for its four
SRAMs, and the top has one for its two. The TAP's MBIST register starts them
through a synchronizer into ``clk``. While BIST is enabled the datapath is held
in reset, and all five root gates are open. Done rises only after fail is
final, crosses into ``tap_tck`` on its own synchronizer, and qualifies fail,
which is captured as data.

Floorplan
---------

The die is a rectangle near 1.3:1, wider than tall. A spine runs west to east
across its middle. Partitions 0 and 1 lie north of it (north-west and
north-east), 2 and 3 south of it, each pair with a plain channel of at most
12 um between its partitions. All partition pins are on the edge that faces the
spine, with the smoother's ports at the end nearest the die's centre, so
partition 0 is placed R0, 1 MY, 2 MX and 3 R180.

The spine's height is set by the 787 ingress pins on the west edge, placed on
M4 and M6 at two tracks. It holds the ingress at its west end, the two
smoothers, their SRAMs and the clock root at its centre, the LLR packing at its
east end, and the TAP and BIST control at the south side of the centre, next to
the channel that carries the test pins. ``clk`` and ``rst_n`` enter on the north
edge at the channel between partitions 0 and 1.

Inside a partition the four SRAMs stand along the edge away from the spine in
two face-to-face pairs (MY and R0), so each pair shares one pin channel toward
the lanes. The lanes lie in order between the SRAMs and the pins. Partition
utilization is 54%, standard cells and SRAMs over the core, measured on the
routed partition. The outline was sized so at RTL freeze and is fixed: a
128.304 x 72.36 um core in a 130.464 x 74.52 um partition, and a 275.496 x
211.68 um top (1.30:1). Cell area grows by about 8.5% from the synthesized
netlist with scan flops to the routed partition, taps and hold buffers
included, and the floorplan stops if the synthesized area times 1.085, with
the SRAMs, passes 54% of that core.

Power
-----

Partitions route signals and power on M1 to M6, with M1 and M2 rails, M5 and
M6 straps and their supply pins on M6. A VDD and VSS pair of M5 and M6 straps
stands every 2.7 um, which keeps the partition's own drop under its 0.48%. The top routes signals up to M7, with M7
straps over the partitions landing on their M6 pins, and an M8 and M9 mesh for
power alone. Supply comes from a 50 um bump array centred on the die, VDD and
VSS alternating as a checkerboard, each bump landing on a 16 um pad on M9. The
first M8 and M9 mesh is 2.0 um straps at a 6 um VDD-to-VSS pitch, and the M7
straps are 0.544 um wide at a 3 um VDD-to-VSS pitch.

The bumps stand on a 50 um grid centred on the die. On the 275.496 x 211.68 um
top that is 5 x 4 sites, at x = 37.748 + 50i and y = 30.84 + 50j um. A site is
VDD where i + j is even and VSS where it is odd, so each rail has 10 bumps,
and each bump is a 16 um pad on M9. Sign-off's sources for a rail are points
on that rail's M9 straps under each of its pads.

The IR limit of 3% per rail at 1.25 x full-load power is 2.4% at the workload's
power, because static drop is linear in current. The partition takes 20% of it
(0.48%) and the top 80% (1.92%), because their drops add. The shift case (50%
toggle at 200 MHz, every gate forced open, all five phases, SRAMs at 0.2 mW) is
held to 0.6% and 2.4%.

The kit's SRAM Liberty charges about 5.4 mW per SRAM at 1 GHz through its clock
pin energies. The flow and signoff read a run-time copy with those energies and
the leakage set to zero, and the specification's 2.0 mW per active SRAM is
added on top. All SRAM power and timing figures rest on the kit's abstract,
typical-only SRAM views and are estimates.
