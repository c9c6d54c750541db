Lane count from the first synthesis
===================================

LANES is set from the first synthesis of both levels, to the value within 6
to 9 that brings four partitions and the top nearest 120,000 cells. Each
level was synthesized with the flow's own synthesis step
(``flow/scripts/synth.tcl``, LVT, RVT and SLVT libraries, clock gates
inferred) from one copy of the RTL, with only ``LANES`` in ``sdm_pkg``
changed. The counts are the cells that Yosys reports for the level, SRAMs and
the partitions' black boxes excluded.

.. list-table::
   :header-rows: 1

   * - LANES
     - partition
     - top
     - 4 x partition + top
     - from 120,000
   * - 6
     - 21,689
     - 25,398
     - 112,154
     - -7,846
   * - 7
     - 24,613
     - 26,355
     - 124,807
     - +4,807
   * - 8
     - 27,451
     - 27,482
     - 137,286
     - +17,286

LANES = 7 is nearest, so the design carries 28 symbols a beat, 14 per
polarization, and a pilot overhead of 1/28 (3.6%). The partition grows by
about 2,900 cells a lane. The top grows by about 1,000 cells a lane, in the
ingress and the LLR packing, while its two smoothers do not depend on LANES.

The runs were made in ``build/lanes6`` to ``build/lanes8`` with
``make -C $FLOW_HOME ... SDM_RTL=<copy> synth`` and two threads each. They are
a sizing step and not part of the build.

Scan chain counts
-----------------

The chain counts were fixed from the same synthesis at LANES = 7
(``build/count``), from the flops that scan replaces. The TAP's flops on
``tap_tck`` are not scanned.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - scanned flops
     - chains
     - flops per chain
   * - partition
     - 24,613
     - 3,643
     - 8
     - 455 to 456
   * - top
     - 26,539
     - about 6,630
     - 15
     - about 442
   * - block
     - 124,991
     - about 21,200
     - 47
     - 442 to 456, within 3.2%

Every chain stays under 500 flops, and the longest is 3.2% longer than the
shortest, inside the 5% balance.
