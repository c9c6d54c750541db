Oudtshoorn-SDM integration notes
================================

Oudtshoorn-SDM is delivered as one hardened block, ``sdm``, of 275.496 x
211.68 um in ASAP7, which holds four copies of the hardened partition
``sdm_partition`` around a spine. You place it between carrier recovery,
which feeds its west edge, and the LDPC decoder, which takes its east edge.
The function, ports and registers are given in *Oudtshoorn-SDM
specification* and *Oudtshoorn-SDM interface*, and these notes add what you
need to instance the block in a chip.

Throughput and lane count
-------------------------

Each of the four partitions has 7 demap lanes, and each lane takes one
symbol every cycle, so the block carries 28 symbols per cycle, which is
28 Gsymbol/s at 1.0 GHz. The bench measures 28 symbols per cycle at 7 lanes
(sign-off's bench figure ``bench_symbols_per_cycle``). The specification
sets a beat at 4 x LANES symbols, so a beat of 32 symbols would take 8 lanes.

The lane count was set at the first synthesis of both levels to the value
that brings four partitions and the top nearest 120,000 cells
(runs/lanes.rst). At 7 lanes the block synthesized to 124,807 cells, 4,807
above that aim. At 8 lanes it synthesized to 137,286 cells, which is 12,479
cells more than at 7 lanes and 17,286 above the aim. A partition was 2,838
cells larger (27,451 against 24,613) and the top 1,127 cells larger (27,482
against 26,355).
At placement the die was 289.320 x 222.480 um at 8 lanes
(runs/place-lanes8.rst) against 279.816 x 214.920 um at 7 lanes
(runs/place-lanes7.rst).

Pins
----

The pin sides come from the floorplan (``flow/scripts/floorplan.py``) and are
those of the block's LEF abstract. Positions are in um from the block's
south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - layers
     - position
   * - west
     - ingress from carrier recovery
     - ``in_valid``, ``in_sof``, ``in_cfg``, ``in_symbol[447:0]``,
       ``in_apriori[335:0]`` (787 pins)
     - M4, M6
     - y = 76.6 to 135.1, with X symbols (k = 0 to 13) in the north half,
       the three control pins in the middle and Y symbols in the south half
   * - east
     - LLR output to the decoder
     - ``llr_valid``, ``llr_sof``, ``llr_data[335:0]`` (338 pins)
     - M4, M6
     - y = 76.6 to 135.1, in the same order as the west edge
   * - north
     - core clock and reset
     - ``clk``, ``rst_n``
     - M5
     - x = 136.8 and 138.7, above the channel between partitions 0 and 1
   * - south
     - scan and test access port
     - ``scan_mode``, ``scan_en_*``, ``scan_clk_*``, ``scan_in_*``,
       ``scan_out_*`` (105 pins) and ``tap_*`` (5 pins)
     - M5, M7
     - x = 132.3 to 143.1, below the channel between partitions 2 and 3,
       with the TAP pins at the west end

The clock and reset pins are the following.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - function
     - requirement
   * - ``clk``
     - north
     - core clock in func and bist
     - 1.0 GHz, with 30 ps of setup and 8 ps of hold uncertainty
   * - ``rst_n``
     - north
     - core reset, low active, asynchronous at the pin
     - low for at least 4 cycles of ``clk``
   * - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - south
     - shift phases of the five scan domains
     - 5 ns, offsets 0, 1, 2, 3 and 4 ns
   * - ``scan_mode``
     - south
     - selects the shift phases as the domains' clocks
     - static in every mode
   * - ``tap_tck``
     - south
     - TAP clock
     - 40 ns, asynchronous to ``clk``
   * - ``tap_trst_n``
     - south
     - TAP reset, low active, asynchronous
     - asserted together with ``rst_n`` at power-up

Every ingress and LLR port is registered inside the block. In func and
bist the block allows 400 ps of input delay on the ingress and scan inputs
and 500 ps of output delay on the LLR outputs, counted from the mean arrival
of ``clk`` at the top's registers, with minimum delays of 0. In shift and
capture each scan port group has 40% of the 5 ns shift period against its
own phase, and the other ports have the same against ``scan_clk_top``. The
TAP pins have 40% of the TCK period in every mode. Sign-off drives every
input with ``BUFx4_ASAP7_75t_R`` and loads every output with 5 fF. These
budgets are those of the block's constraints (``flow/constraints/sdm.sdc``).

Clocks and modes
----------------

The clock root at the centre of the spine has one clock mux and one root
gate for each of the five domains (the top and partitions 0 to 3). The mux
selects the domain's shift phase while ``scan_mode`` is high and ``clk``
otherwise. The root gate's test enable is the domain's own scan enable.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en_*``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` at 1.0 GHz, ``tap_tck``
   * - bist
     - 0
     - 0
     - ``clk`` at 1.0 GHz, ``tap_tck``, BIST enabled through the TAP
   * - shift
     - 1
     - 1 while shifting
     - the five shift phases at 200 MHz, ``tap_tck``
   * - capture
     - 1
     - 0
     - each shift phase pulsed once, ``tap_tck``

The five shift phases come from one tester clock. ``scan_clk_top`` has
offset 0, and ``scan_clk_p0`` to ``scan_clk_p3`` follow at 1, 2, 3 and
4 ns. Capture pulses each phase once in that order, so a path between two
domains has at least 1 ns, as in func.

Your test controller must change ``scan_en_*`` only while every shift clock
is stopped. Each scan enable is also the test enable of its domain's root
gate, and sign-off times it against its own phase alone. ``scan_mode`` must
be static within a mode.

Reset
-----

A core reset alone (``rst_n`` low) resets the datapath of all five domains,
the ingress and its register banks, and the BIST control. It holds the root
gates open and leaves the TAP as it is. If the MBIST register still holds
enable = 1, BIST stays enabled after the reset and keeps the datapath in
reset. BIST then starts again from the beginning, and done reads 0 until it
has finished. From 4 edges after ``rst_n`` is first sampled low, ``llr_valid``
stays 0 until the first output of a beat accepted after the reset.

A TAP reset alone (``tap_trst_n`` low, or five TCK edges with ``tap_tms``
high) returns the TAP to Test-Logic-Reset, with IDCODE in the instruction
register and the MBIST register cleared. This disables BIST. After five TCK
edges with ``tap_tms`` high, the registers are cleared on the falling edge of
``tap_tck`` in Test-Logic-Reset, so TCK may be parked low there. Traffic is
not touched unless BIST was running, in which case the datapath is released
and the block behaves as after a core reset.

``rst_n`` passes a two-stage synchronizer and one distribution register
before the partitions leave reset. The block accepts no beat sampled before
16 edges after ``rst_n`` is first sampled high (edge r + 16). Data beats are
then discarded, and produce no output, until the first start of frame after
the partitions leave reset. The first data beat with ``in_sof`` high at edge
r + 17 or later is accepted and starts the beat index at 0. Avoid a start of
frame at edges r + 15 and r + 16, which may be taken or not. Configuration
beats are accepted from edge r + 16.

When BIST ends, by a write of enable = 0 or by a TAP reset, the same rules
hold with r at edge b + 1 or b + 2. Edge b is the first edge of ``clk`` after
the falling edge of ``tap_tck`` in Update-DR or Test-Logic-Reset, or after
``tap_trst_n`` falls, and the enable's synchronizer takes the change at b or
b + 1. A source that restarts traffic after BIST should therefore place its
first start of frame at edge b + 19 or later. The exact rules are in
*Oudtshoorn-SDM interface* (Core reset, TAP reset and MBIST register).

At power-up you must assert ``tap_trst_n`` together with ``rst_n``, because
the MBIST register can otherwise come up with BIST enabled.

Timing
------

The slack and clock figures in this section come from the clean build of
commit c20abcb with the top's port slew ECO stage
(runs/partition-scan-hold.rst), from sign-off's report of each level.
Sign-off times the top with the partitions as their Liberty views. Each
setup figure is the worse of the register paths and the output paths, and
each hold figure likewise. The table was generated by ``scripts/slack_table.py``.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup, SS (ps)
     - setup, FF (ps)
     - hold, SS (ps)
     - hold, FF (ps)
   * - top
     - func
     - +17.6
     - +280.4
     - +19.6
     - +8.4
   * - top
     - shift
     - +328.7
     - +612.4
     - +23.1
     - +8.4
   * - top
     - capture
     - +328.7
     - +612.4
     - +23.1
     - +8.4
   * - top
     - bist
     - +17.6
     - +280.4
     - +19.6
     - +8.4
   * - partition
     - func
     - +116.3
     - +415.9
     - +21.0
     - +10.0
   * - partition
     - shift
     - +344.7
     - +463.0
     - +21.0
     - +10.0
   * - partition
     - capture
     - +344.7
     - +463.0
     - +21.0
     - +10.0
   * - partition
     - bist
     - +116.3
     - +415.9
     - +21.0
     - +10.0

The port budgets count from the mean arrival of ``clk`` at the top's
registers. Balance your launching and capturing registers to that arrival.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival of ``clk`` (ps)
     - port registers within (ps)
   * - SS
     - 690.3
     - 32.9
   * - TT
     - 511.9
     - 22.4
   * - FF
     - 410.1
     - 24.4

Sign-off holds every port register within 50 ps of that mean at each
corner.

Power
-----

The power and IR drop figures in this section come from the clean build of
commit c20abcb with the top's port slew ECO stage
(runs/partition-scan-hold.rst), from sign-off's report of each level
and from the shift IR case (``scripts/shift_ir.tcl``). The bump array is that of
*Oudtshoorn-SDM specification* (Power).

Supply comes from a bump array on a 50 um pitch, centred on the block. On
the block's outline that is 5 x 4 sites, at x = 37.748 + 50i and
y = 30.84 + 50j um. A site is VDD where i + j is even and VSS where it is
odd, so each rail has 10 bumps, and each bump lands on a 16 um pad on M9.
Sign-off feeds each rail at every M8 to M9 via under its pads (65 points for
VDD and 76 for VSS, listed in ``signoff/sdm.toml``).

M8 and M9 carry power alone, and the top routes signals on M1 to M7. Each
of M8 and M9 carries its straps in pairs 2.0 um wide and 1 um apart, one VDD
pair and one VSS pair in every 12 um (``flow/scripts/pdn_top.tcl``). The M9
straps run north to south across the block and are its supply pins (46 for
VDD and 45 for VSS). M7 straps 0.544 um wide, a VDD and VSS pair every 6 um,
land on the partitions' M6 supply pins.

The IR drop limit is 3% of the 0.70 V supply per rail at 1.25 x full-load
power, which is 2.4% at the workload's power. The top takes 80% of it and
the partitions 20%, because their drops add. The shift case (50% toggle at
200 MHz, every root gate open, all five phases, SRAMs at 0.2 mW) is held to
the full 3%, shared in the same way. Both cases are static, with the
supplies taken as ideal at the bump pads.

.. list-table::
   :header-rows: 1

   * - load case
     - level
     - limit
     - VDD drop
     - VSS drop
   * - workload, 124.5 mW for the block at TT
     - top
     - 1.92%
     - 1.41%
     - 1.38%
   * - workload, 23.39 mW for each partition at TT
     - partition
     - 0.48%
     - 0.42%
     - 0.38%
   * - shift
     - top
     - 2.4%
     - 0.351%
     - 0.340%
   * - shift
     - partition
     - 0.6%
     - 0.085%
     - 0.077%

At the workload's power the block therefore takes 1.84% of VDD and 1.76% of
VSS, which scale to 2.30% and 2.20% at 1.25 x full-load power, about 77% of
the 3%. In the shift case it takes 0.436% of VDD and 0.417% of VSS, about
15% of the 3%.

Test
----

Scan
~~~~

Every core flop is scanned, in chains that stay inside one domain and shift
on one phase. The block therefore holds no lockup latch. The flops on
``tap_tck`` are not scanned. Each partition chain begins at the top with a
plain register on that partition's clock (``scan_stage_p0`` to
``scan_stage_p3``), so it has one stage more at the pins than inside the
partition. The chain lengths are those of the chain lists that the flow
writes (runs/cts-top.rst, runs/route-partition.rst), which the routed scan
trace (``make routed-scan-trace``) confirmed on both routed databases.

.. list-table::
   :header-rows: 1

   * - domain
     - shift phase and enable
     - chains
     - scan flops in each chain
     - stages at the pins
   * - top
     - ``scan_clk_top``, ``scan_en_top``
     - 15 (``scan_in_top[14:0]`` to ``scan_out_top[14:0]``)
     - 442 or 443, 6,632 in all
     - 442 or 443
   * - partition N (0 to 3)
     - ``scan_clk_pN``, ``scan_en_pN``
     - 8 each (``scan_in_pN[7:0]`` to ``scan_out_pN[7:0]``)
     - 455 or 456, 3,641 in all
     - 456 or 457

The block holds 47 chains and 21,196 scan flops, and a full load takes 457
shift cycles. Each ASAP7 scan flop has only an inverted output, so data
inverts at every scan flop. The scan-input stages do not invert. While
``scan_mode`` is high the reset synchronizer is bypassed, and ``rst_n``
drives the reset directly. A core reset must follow scan mode before
traffic.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and
Capture-IR loads 0001. TDI is sampled on the rising edge of ``tap_tck`` and
TDO changes on the falling edge. Data registers shift least significant bit
first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0010
     - 32 bits, 0x05D4D001, selected after TAP reset
   * - MBIST
     - 1000
     - 20 bits, done in bit 0, any fail in bit 1, one fail bit for each SRAM
       in bits 2 to 19
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

The fail bits are ordered as in *Oudtshoorn-SDM interface* (MBIST register).

Memory BIST
~~~~~~~~~~~

Memory BIST runs a March C- test of all 18 SRAMs in parallel at ``clk``,
with one engine in each partition and one in the top. You run it through the
TAP in four steps:

#. Load the instruction register with MBIST (1000).
#. Shift 1 into bit 0 of the MBIST register. From the falling edge of
   ``tap_tck`` in Update-DR the datapath goes into reset, every root gate
   opens and the engines start. No beat is accepted and ``llr_valid`` stays 0
   from edge b + 6 on, with b as in Reset.
#. Shift the register again with bit 0 set to 1 until done (bit 0) reads 1.
   The fail bits read 0 until done rises, and are final once it has.
#. Shift 0 into bit 0. From the falling edge of ``tap_tck`` in Update-DR
   this clears done and fail and releases the datapath, which then behaves as
   after a core reset (see Reset).

In the netlist simulation of the routed partition
(``scripts/mbist_netlist_sim.py``, runs/rebuild.rst) its engine finished
1,286 cycles of ``clk`` after its enable. Through the TAP, the enable is
launched on the falling edge of ``tap_tck`` and crosses into ``clk`` on a
two-stage synchronizer and a register, and done returns through two
registers and a two-stage synchronizer on ``tap_tck``.
The top's netlist simulation, which scans the register every 1,000 cycles
of ``clk`` at a 40 ns TCK, read done at its third scan after the start
(cycle 4,447, runs/rebuild.rst).

Hand-off views
--------------

The hand-off views of each level are written to ``build/views/sdm`` and
``build/views/sdm_partition``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``sdm.gds``, ``sdm_partition.gds``
     - layout, with the four partitions merged into the top's GDS
   * - LEF
     - ``sdm.lef``, ``sdm_partition.lef``
     - abstract with the pins on their edges, obstructions on every metal
       layer that the level uses (M1 to M9 over the whole top, M1 to M6 over
       the partition), and supply pins on M9 for the top and on M6 for the
       partition
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing model at each corner, written one corner per session from the
       func constraints without ``set_driving_cell`` and ``set_load``
   * - Verilog
     - ``<level>.v``, ``<level>_physical.v``
     - the final netlist without and with the 30 physical-only cell masters
   * - SPEF
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics of the routed level
   * - SDC
     - ``<level>_<mode>_<corner>.sdc``
     - constraints of func, shift, capture and bist at each corner, with
       each port delay given against a register's clock pin

The three SPEF files of a level are the same extraction in the current
views. The SRAM cells (``fakeregfile_128x64``) are empty in the GDS, and
sign-off treats them as black boxes with the pins of their LEF.

Every figure that involves the SRAMs rests on the kit's abstract,
typical-only SRAM model, so it is an estimate. That covers the SRAM timing
arcs, which sign-off derates by 10% in place of 5%, the block's power, in
which each active SRAM counts 2.0 mW and each idle one 0.2 mW, and the IR
drop that follows from that power.
