Own checks on bad inputs
========================

Each check that the project writes was run once on an input that it must
reject.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.py``
     - the 8-lane databases with the 7-lane chain counts
     - ``FAIL block/chain_balance: chains of 470.9 (top) and 498.0 (partition) flops, 5.7% apart``
   * - ``scripts/check_floorplan.py``
     - the first 7-lane databases, before the placement hook connected supplies
     - ``FAIL partition/supplies: 1898 supply pins off their supply net``
   * - ``scripts/xcheck.sh``
     - ``tests/faults/unreset_valid_line.patch`` (the output valid delay line
       keeps its power-up state through reset)
     - ``xcheck: 604 edges checked, 378 LLR beats, 125 with unknown outputs`` and
       ``XCHECK FAIL: control outputs unknown after reset``
   * - ``scripts/slvt_share.py``
     - the placed partition with every cell swapped to its SLVT twin
     - ``FAIL partition: 24584 of 24584 standard cells are SLVT, 100.0%`` and
       ``SLVT FAIL``; on the real databases it passes with 19.3%, 10.9% and
       17.4% over the block
   * - ``scripts/posterior_path.py``
     - its first version, which also followed the scan path from flop to flop
     - ``partition: 40 posterior ports reach 640 buffer entry registers in 7
       stages`` and ``POSTERIOR FAIL``; with scan inputs left out, as in
       functional mode, it gives 0 stages in the top and 2 in the partition
       and passes
   * - ``scripts/flat_timing.py``
     - the partition's SPEF with every 50th net removed (556 nets)
     - ``FAIL 556 loaded drivers without full parasitics, above 0``
   * - ``scripts/flat_timing.py``
     - a partition netlist written with its tap cells, which have no Liberty
     - ``FAIL sta stopped: link_design sdm_partition failed``
   * - ``scripts/idle_power.py``
     - an idle window that starts 0 cycles after the last valid beat
     - ``the idle window is 0 cycles after the last valid beat (cycle 250),
       under 152`` and ``idle_power: FAIL``
   * - ``scripts/shift_ir.tcl``
     - VDD sources moved 6 um onto the VSS straps
     - ``14 of 14 source points of VDD are off its M9 straps`` and
       ``shift_ir: FAIL``
   * - ``scripts/shift_ir.tcl``
     - the partition with its limit forced to 0.05%
     - ``FAIL VDD: worst drop 0.582 mV, 0.083% of 0.70 V (at most 0.05%)``
   * - bench run ``bist``
     - ``tests/faults/sram_stuck_bit.patch`` (every SRAM reads bit 5 as 1)
     - fails, as sign-off's check ``faults`` shows
   * - ``scripts/scan_shift_sim.py``
     - ``--enable-while-running`` on the routed partition, which raises the
       scan enable while the shift clock runs
     - ``scan enables changed to 1 at 65.600 ns while the shift clock of clk
       ran (last edge 65.100 ns)`` and ``FAIL``
   * - ``scripts/scan_shift_sim.py``
     - the routed partition's chain list with two flops swapped between
       chains 0 and 3, so that the lengths stay the same
     - ``partition chain 0: 456 flops listed; 1 flop out of place`` and
       ``8 chains, 3643 flops, 2 failing chains``, ``FAIL``
   * - ``scripts/scan_shift_sim.py``
     - the routed partition's chain list with one flop of chain 5 left out
     - ``1 scan flop ... in no chain, such as u_post_buffer.delay[4][1]$_DFF_P_``
       and ``FAIL``
   * - ``scripts/scan_shift_sim.py``
     - route A's netlist, which has no scan-input stages, checked at commit
       86b6374, which expects one ahead of each partition chain
     - ``top: 0 scan-input stages, expected one for each of the 32 partition
       chains`` and ``47 chains, 21204 scan flops, 32 failing chains``,
       ``FAIL``
   * - ``scripts/mbist_netlist_sim.py``
     - ``--stuck-sram p0.2`` on the routed partition, bit 5 of SRAM 2 read
       stuck at 1
     - ``BIST reports fail, SRAM bits 0100`` and ``FAIL``
   * - ``scripts/mbist_netlist_sim.py``
     - ``--stuck-sram y`` and ``--stuck-sram p2.1`` on the top's clock-tree
       netlist with the routed partition's
     - the MBIST register reads ``80003`` and ``00803``, only the Y state
       store or partition 2's SRAM 1 fails, ``FAIL``

The two patches stand as ``[[fault]]`` entries in ``signoff/sdm.toml``, so
``signoff run --only faults`` plants each one in a copy of the project and
requires its check to fail. It passed both in 69 s
(``build/signoff/faults-sdm``).
