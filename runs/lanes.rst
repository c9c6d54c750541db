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
