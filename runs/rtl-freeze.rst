RTL freeze
==========

The RTL is frozen at commit 791e183. Every layout since then, both levels
routed to GDS, was built from a copy of ``rtl/`` at that commit
(``make -C flow rtl-snapshot``), and the first full sign-off of both levels
found nothing that calls for an RTL change: the partition's one open item is
a hold miss on a port path, and the top's findings so far concern its clock
trunks and hold repair (``partition-grid.rst``, ``clock-top.rst``). A later RTL
change needs a reason from a report, a review finding or a failing test.

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - A register on each partition's clock branch ahead of its scan inputs
       (``scan_stage_p0`` to ``scan_stage_p3`` in ``rtl/sdm.sv``). Each
       partition chain is one stage longer at the pins, and the stage does
       not invert.
     - Route A's sign-off run missed hold by 460 ps at SS in shift and by
       448 ps in capture on the partitions' scan inputs
       (``top-closure.rst``). A shift phase clocked no register of the top,
       so those inputs were timed from the phase's edge at the pin, and the
       delay that would meet hold missed func setup by 610 ps.
   * - ``entry_pilot_bits_q`` is removed from ``rtl/sdm_partition.sv``, and
       the pilot, valid and bank bits of the symbol store word move up two
       places.
     - The register stored the beat's two pilot bits in bits 246 and 247 of
       the store word, and nothing read them back (partition mutant 19 in
       ``mutants.rst``). The lanes take the pilot bits from the input
       register, so the register held only storage and leakage.
   * - The TAP's MBIST enable and instruction register update on the falling
       edge of ``tap_tck`` in Update-DR and Update-IR, and reset on the
       falling edge in Test-Logic-Reset (``rtl/sdm_tap.sv``, commit
       acb7492).
     - Both were rising-edge registers, half a TCK period after IEEE 1149.1's
       falling edge. With TCK stopped low in Update-DR a write of the enable
       never took effect, and a TAP reset by TMS with TCK parked low in
       Test-Logic-Reset left BIST enabled and the datapath in reset. The
       bench run ``tap`` shows each case (``tap-update.rst``).
   * - The assertions of ``sdm_llr_pack``, ``sdm_partition`` and the SRAM
       wrapper are held off in scan mode and until a core reset has acted
       after it (commit acb7492). The flags drive nothing, and synthesis
       removes them.
     - Scan shift and capture fill the pipeline with scan data, and the tag
       checks, armed by a reset alone, fired in RTL simulation of a shift and
       capture (bench run ``scan``).
   * - ``sdm_partition`` gains a ``scan_mode`` input, driven by the top's pin,
       and holds its assertions off while it is high and until a core reset
       has acted after it (commit 6547b13). The port has no load in the
       netlist.
     - The partition keyed its hold on its own ``scan_en``, so a shift of the
       top's chains alone, or captures before any shift, fired its tag check
       (bench run ``scan``, cases f and g, ``partition-scan-hold.rst``).

Outlines
--------

``flow/scripts/floorplan.py`` holds the partition's outline fixed at the
figures below, and the top's die follows from it. It had sized the
partition from the synthesized area at every build, so the first clean build
after the pilot-bit register's removal (commit 30f6bcb) came out at 130.032 x
73.980 um and the top at 274.632 x 210.600 um. The top's bump sources in
``signoff/sdm.toml`` are given for the frozen die, and the partition missed
the VSS drop limit on the smaller grid (0.596% against 0.48%, worst at a clock
buffer at x = 15.3, y = 37.3 um, against 0.45% on the frozen outline). That
drop was not traced further, since the run stopped there. The design's area
now only checks the outline: the floorplan stops if the synthesized area,
grown by the factor in ``floorplan.py``, with the SRAMs, passes 54% of the
frozen core.

The partition's outline follows from 54% utilization, standard cells and
SRAMs over the core, measured on the routed partition. The top's die follows
from the partitions, the 60.48 um spine and the 11.976 um channels. Sign-off
records each level's areas as ``die_area_um2`` and ``core_area_um2`` in
``runs/signoff.csv``, where both levels' are recorded; both come from the
build of ``make signoff`` at commit 05bac8e (``make-signoff.rst``). The
partition's growth factor went from 1.07 to 1.095 there, since the earlier
routed partition read 55.0% with taps, and to 1.085 at commit c20abcb, where
the partition's hold repair takes the platform's hold buffers
(``partition-scan-hold.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die_area_um2
     - core (um)
     - core_area_um2
     - utilization
   * - partition
     - 130.464 x 74.52
     - 9,722.2
     - 128.304 x 72.36
     - 9,284.1
     - 53.3% by the flow, 53.9% by sign-off with taps
   * - top
     - 275.496 x 211.680 (1.30:1)
     - 58,317.0
     - 272.862 x 209.520
     - 57,170.0 (the flow's rows)
     - 
