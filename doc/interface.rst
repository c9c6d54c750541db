Oudtshoorn-SDM interface
========================

The block takes a valid-only stream of beats on ``clk`` from carrier recovery
and returns a stream of LLR beats to the LDPC decoder at a fixed latency. There
is no back-pressure in either direction. Registers are written in band, by
configuration beats in the same stream. All numbers that a testbench needs are
given here once. LANES is 7, so a beat carries 28 symbols.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - function
   * - ``clk``
     - 1
     - in
     - north
     - core clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - north
     - core reset, low active, asynchronous at the pin
   * - ``in_valid``
     - 1
     - in
     - west
     - a beat is on the inputs
   * - ``in_sof``
     - 1
     - in
     - west
     - the data beat starts a frame
   * - ``in_cfg``
     - 1
     - in
     - west
     - the beat is a configuration beat
   * - ``in_symbol``
     - 448
     - in
     - west
     - symbol k in bits 16k+15 to 16k, I in the low byte, Q in the high byte,
       8-bit two's complement; k = 0 to 13 is X, 14 to 27 is Y
   * - ``in_apriori``
     - 336
     - in
     - west
     - a priori LLRs of symbol k in bits 12k+11 to 12k, bit 0 in the low 6 bits,
       6-bit two's complement
   * - ``llr_valid``
     - 1
     - out
     - east
     - an LLR beat is on the outputs
   * - ``llr_sof``
     - 1
     - out
     - east
     - the LLR beat belongs to a data beat that started a frame
   * - ``llr_data``
     - 336
     - out
     - east
     - extrinsic LLRs of symbol k in bits 12k+11 to 12k, bit 0 in the low 6 bits
   * - ``scan_mode``
     - 1
     - in
     - south
     - selects the shift phases as clocks
   * - ``scan_en_top``, ``scan_en_p0`` to ``scan_en_p3``
     - 1 each
     - in
     - south
     - scan enable of each shift domain
   * - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - 1 each
     - in
     - south
     - shift phase of each domain
   * - ``scan_in_top``, ``scan_out_top``
     - SCAN_TOP_CHAINS each
     - in, out
     - south
     - chains of the top
   * - ``scan_in_p0`` to ``scan_in_p3``, ``scan_out_p0`` to ``scan_out_p3``
     - SCAN_PART_CHAINS each
     - in, out
     - south
     - chains of each partition
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - 1 each
     - in
     - south
     - IEEE 1149.1 test access port
   * - ``tap_tdo``
     - 1
     - out
     - south
     - IEEE 1149.1 test data out

Beats
-----

The inputs are sampled on every rising edge of ``clk``. A cycle with
``in_valid`` low carries nothing, and the other ingress inputs are then
ignored.

.. list-table::
   :header-rows: 1

   * - ``in_valid``
     - ``in_cfg``
     - beat
   * - 0
     - any
     - gap
   * - 1
     - 0
     - data beat
   * - 1
     - 1
     - configuration beat

Frames and slots
~~~~~~~~~~~~~~~~

A frame starts at a data beat with ``in_sof`` high and runs to the next one.
Frames may have any length, and gaps and configuration beats may stand anywhere
inside or between them. ``in_sof`` on a configuration beat is ignored.

The slip model steps in cycle time. After reset, the first accepted data beat
with ``in_sof`` high is beat index 0, and every later cycle increments the index
by one, whether or not it carries a data beat. Slot n is beat indices 2n and
2n+1, and is one step of the slip model. A gap or a configuration beat adds
nothing to its slot. A gap of odd length therefore moves later beats to the
other half of their slots, which changes their LLRs but not their latency.

Pilots
~~~~~~

Data beats are counted from 0 at each start of frame. In every even-numbered
data beat, X symbol 0 (k = 0) and Y symbol 0 (k = 14) are pilots. Their bits
come from the pilot LFSR given in :doc:`specification`, loaded with PILOT_SEED
at the start of frame. The a priori LLRs of a pilot are ignored, and its output
LLRs are 0.

Output
~~~~~~

For every accepted data beat sampled at edge c, the LLR beat appears on the
outputs after the edge c + LATENCY, with ``llr_valid`` high and ``llr_sof``
equal to the beat's ``in_sof``. LATENCY is 128 cycles. In every other cycle
``llr_valid``, ``llr_sof`` and ``llr_data`` are 0. Configuration beats, gaps and
discarded beats produce no output.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset value
     - function
   * - 0
     - SLIP_PENALTY
     - 7:0
     - 20
     - cost of a 90 degree slip between two steps, in LLR units x 2
   * - 1
     - LLR_SCALE
     - 3:0
     - 4
     - channel scaling, x = (r x LLR_SCALE) >>> 4, clamped to -64 to 63
   * - 2
     - PILOT_SEED
     - 15:0
     - 0xACE1
     - pilot LFSR value at each start of frame

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration beat carries eight write slots in ``in_symbol[255:0]``. Slot j
occupies bits 32j+31 to 32j. Bits outside the slots and ``in_apriori`` are
ignored.

.. list-table::
   :header-rows: 1

   * - bits of a slot
     - field
   * - 31
     - write enable
   * - 30 to 28
     - ignored
   * - 27 to 24
     - register address
   * - 23 to 16
     - ignored
   * - 15 to 0
     - data, low bits used as the register's width needs

Slots are applied in order 0 to 7, so where two slots of one packet write the
same register, the higher slot wins. A write to an address other than 0 to 2 is
ignored.

Banks
~~~~~

Writes go to a staging set that holds the latest value of every register. The
block has two banks, and every data beat uses one. At an accepted start of
frame, if at least one configuration beat has been accepted since the last bank
switch, and at least FLIGHT = 160 cycles have passed since the last switch (or
there has been none since reset), the staging set is copied into the idle bank,
and that bank becomes current for this beat and the frame. Otherwise the
current bank stays. So a frame uses one register set from end to end, a
register that a packet does not write keeps its latest value, and a packet that
arrives less than 160 cycles after the last switch takes effect at a later
start of frame. A packet inside a frame takes effect at the next start of frame
that meets these rules.

Both banks and the staging set hold the reset values after a core reset and
after BIST.

Outcome where requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes to one register in one packet
     - the higher slot wins
   * - a packet inside a frame
     - it is staged, and applies from the next start of frame that may switch
   * - ``in_sof`` on a configuration beat
     - ignored; the beat does not start a frame
   * - a gap of odd length
     - later beats shift by one cycle in the slot grid; their latency is
       unchanged
   * - a stream that stops mid-frame
     - every beat already accepted leaves at its fixed latency
   * - ``rst_n`` asserted in mid-traffic
     - see "Core reset"; beats that have not left are lost
   * - ``tap_trst_n`` asserted in mid-traffic
     - the TAP resets and BIST is disabled; traffic is not touched unless BIST
       was running
   * - the first transfer in the first cycle after a reset ends
     - see "Core reset" and "TAP reset"
   * - BIST started while traffic runs
     - see "MBIST register"; beats that have not left are lost, and after BIST
       is disabled the block behaves as after a core reset
   * - an SRAM word read in the cycle it is written
     - never done by the design; an assertion in the SRAM wrapper fails the
       simulation

Core reset
~~~~~~~~~~

``rst_n`` must stay low for at least 4 cycles. Let edge a be the first edge at
which ``rst_n`` is sampled low. From edge a+4 on, ``llr_valid`` stays 0 until
the first output of a beat accepted after the reset. Outputs between edges a
and a+4 are not defined.

Let edge r be the first edge at which ``rst_n`` is sampled high again. The
block accepts no beat sampled before edge r+16. The first data beat with
``in_sof`` high sampled at edge r+17 or later is accepted and starts the beat
index at 0. A start of frame sampled at edge r+15 or r+16 may be taken or not,
so a source must avoid them. Between r+16 and the first accepted start of frame,
configuration beats are accepted and data beats are discarded. Nothing is
output for a discarded beat.

TAP reset
~~~~~~~~~

At power-up ``tap_trst_n`` must be asserted together with ``rst_n``, because
the TAP's MBIST register can otherwise come up with BIST enabled, which holds
the datapath in reset.

``tap_trst_n`` low resets the TAP asynchronously to Test-Logic-Reset, with
IDCODE in the instruction register and the MBIST register cleared, which
disables BIST. The TAP also reaches Test-Logic-Reset after five TCK edges with
``tap_tms`` high, and the instruction register and the MBIST register are then
reset on the falling edge of ``tap_tck`` in that state. A TCK stopped low in
Test-Logic-Reset therefore leaves BIST disabled. The first TCK edge after
``tap_trst_n`` rises already moves the state machine.

A TAP reset while BIST runs releases the datapath as writing enable = 0 does
(see "MBIST register"), with edge b counted from the falling edge of
``tap_tck`` in Test-Logic-Reset or from the fall of ``tap_trst_n``.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. TDI is sampled
on the rising edge of ``tap_tck``, and TDO changes on the falling edge. The
instruction register and the MBIST register's enable are updated on the
falling edge in Update-IR and Update-DR, so TCK may be stopped low there. TDO is
driven at all times and reads 0 outside Shift-IR and Shift-DR. Data
registers shift least significant bit first. Capture-IR loads 0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0010
     - 32 bits, value 0x05D4D001; selected after TAP reset
   * - MBIST
     - 1000
     - 20 bits, see below
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

The boundary-scan instructions of the chip's pad ring decode to BYPASS here.

MBIST register
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - Capture-DR
     - Update-DR
   * - 0
     - done
     - BIST enable
   * - 1
     - fail, any SRAM; 0 unless done
     - ignored
   * - 19 to 2
     - fail of each SRAM, 0 unless done: bits 2 to 5 partition 0's SRAMs 0
       to 3, then partitions 1, 2 and 3, bit 18 the X state store, bit 19 the Y
       state store
     - ignored

Writing enable = 1 starts a March C- test of all 18 SRAMs in parallel at
``clk``. Done rises once every engine has finished and fail is final. A read
that sees done = 1 also sees the final fail bits. Writing enable = 0 clears
done and fail and releases the datapath. BIST takes about 1,300 cycles of
``clk``.

The enable crosses into ``clk`` on a two-stage synchronizer, which takes it at
edge b, the first edge of ``clk`` after the falling edge of ``tap_tck`` in
Update-DR, or at edge b+1. After a write of enable = 1, no beat is accepted
and ``llr_valid`` stays 0 from edge b+6 on. Outputs between edges b and b+6
are not defined.

After a write of enable = 0 the block behaves as after a core reset whose edge
r is b+1 or b+2 (see "Core reset"). So no beat sampled before edge b+17 is
accepted, and a start of frame sampled at edge b+17 or b+18 may be taken or
not. The first data beat with ``in_sof`` high sampled at edge b+19 or later is
accepted and starts the beat index at 0.

A core reset while the enable is 1 starts BIST again from the beginning, and
done reads 0 until it has finished.

Scan
----

In shift and capture mode ``scan_mode`` is 1 and each domain is clocked by its
own shift phase. The chip's test controller changes the scan enables only while
the clocks are stopped. Scan chains run from ``scan_in_*`` to ``scan_out_*`` of
their domain, and invert through each ASAP7 scan flop, which has only an
inverted output. Each partition chain begins at the top with a plain register
on that partition's clock (``scan_stage_p0`` to ``scan_stage_p3``), so it is
one stage longer at the pins than inside the partition, and that stage does
not invert. In functional mode the scan inputs are ignored, and the scan
outputs follow the last flop of each chain and carry no meaning.

Shift and capture leave scan data in every flop, so you must apply a core
reset after ``scan_mode`` falls and before traffic.
