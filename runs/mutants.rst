Mutants
=======

``signoff run signoff/sdm.toml --only mutants -j 4`` on the 7-lane RTL
(``build/signoff/mutants-l7``, 610 s) caught 28 of 30 mutants drawn over all
modules (bar 26) and 14 of 20 in control logic (bar 14), with 3 more proved
equivalent. Before the ``first_pass`` case, the Pause-DR shifts in the tap
run and the repeated MBIST reads were added, the 8-lane RTL gave 25 of 30 and
11 of 20.

The survivors, and why no port-level test sees them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 6
     - ``hold_count`` bit 3 stuck at 0 in the clock root's decrement compare
     - survives. The count stays at 8 after reset, so the root gates never
       close. Gating is invisible at the ports by design, and no bench check
       can reach the enable, for the reasons below the table.
   * - 17
     - bit 2 of a lane's shifted I value stuck at 1 in the saturation compare
     - no value of the shifted product changes the compare's result, so the
       mutant is equivalent; the prover did not decide it in time
   * - 91
     - X state store ``write_enable`` stuck at 1
     - survives. The extra writes go to the next step's word one cycle before
       its real write, or to idle steps whose word is unchanged. A check of one
       write per step needs the store's enable, for the reasons below the
       table.
   * - 96
     - partition 3's ``partial_bank_q`` reset value inverted
     - no unit reads partition 3's partial bank; partition 0's copy of this
       mutant was proved equivalent
   * - 104, 111
     - Y state store ``read_enable`` stuck at 1, and its collision compare
       stuck at 0
     - they add reads only before a pass is valid, or act on a read-write
       collision, which a probe with the guard removed never met in any case
       or in idle gaps of 140 to 489 cycles
   * - 105
     - the BIST term of the root gate enable inverted
     - survives. The gates stay open in functional mode, and during BIST the
       datapath reset already holds them open. Neither shows at the ports.
   * - 112
     - a constant bit of the idle counter's reload inverted
     - survives. The gates close after 142 idle cycles instead of 144, when
       every beat has already left.

Mutants 6, 91, 105 and 112 change what the specification states for the
root gates and the state store, yet a bench check for them would have to read
``u_clock_root`` and the X state store's ``write_enable`` inside ``dut``. The
design check rejects such a reference (``bench/inside``), and the mutants check
builds the bench on the flattened mutated netlist, where the reference does not
build at all. A mutants run with such checks in the bench stopped with that
build error. Checks of this kind were tried on scratch copies of the RTL. They
passed all eleven bench runs on the unchanged design and failed on each of the
four mutants, but they were not kept, because they fail the design check and
stop the mutants check. An assertion inside the RTL is no way round it either:
Yosys's ``read_slang``, which synthesis uses, rejects every concurrent
assertion as an unsupported SVA feature, and Verilator 5.046 rejects the
consecutive repetition (``[*N]``) that a count of idle cycles needs. The four
stay listed as survivors.

Partition
---------

The partition's whole sign-off run after the rebuild (``build/signoff/part-s1``)
caught 27 of 30 mutants over all modules and 15 of 20 in control logic, with
3 proved equivalent. Three of its survivors were in the MBIST engine, where
no run planted a fault. The bench run ``bist_faults`` now plants stuck cells
through the SRAM model's plusargs (``+sram_stuck0``, ``+sram_stuck1`` and
``+sram_faulty``) and checks the MBIST register's fail bits against
``+expect_fail``. It runs twice, once with bit 13 stuck at 0 in all 18 SRAMs
and once with bit 50 stuck at 1 in partition 0 alone. The same draw
(``signoff run signoff/sdm_partition.toml --only mutants -j 2``) then caught
18 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 93
     - ``write_phase || !has_read`` stuck at 1 in the MBIST issue logic
     - caught by ``bist_faults`` with the stuck-at-0 cell; the final read
       element still finds a stuck-at-1 cell
   * - 94
     - ``!rst_n`` stuck at 1 in the MBIST read enable
     - caught by both ``bist_faults`` runs
   * - 110
     - ``check_read`` stuck at 0, so no mismatch sets ``fail``
     - caught by both ``bist_faults`` runs
   * - 18, 25, 105
     - one stage of ``partial_index_q`` keeps its value through reset
     - survives. The stale index reaches the smoother for one or two steps
       while ``partial_valid`` is 0, and the first pass starts only at a
       window boundary, eight steps later. Twelve resets in mid-traffic, of
       both parities and lengths 4 to 9, passed with each mutant.
   * - 92
     - ``demap_index`` of the last stage keeps its value through reset
     - survives. ``llr_index`` carries the stale value for a few cycles after
       reset, while the same reset has cleared the output line, so no beat
       leaves for 125 cycles.
   * - 19
     - ``entry_pilot_bits_q[0]`` stuck at 1
     - survived. The two bits were stored in word bits 246 and 247 of the
       symbol store and never read back, and BIST writes every word before
       it reads it. The register is now removed (``rtl-freeze.rst``).
