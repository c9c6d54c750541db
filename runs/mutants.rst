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
     - ``hold_count`` bit 3 stuck at 0 in the clock root
     - the root gates stay open one cycle less after reset; gating is
       invisible at the ports by design
   * - 17
     - bit 2 of a lane's shifted I value stuck at 1 in the saturation compare
     - no value of the shifted product changes the compare's result, so the
       mutant is equivalent; the prover did not decide it in time
   * - 91
     - X state store ``write_enable`` stuck at 1
     - the extra writes go to the next step's word one cycle before its real
       write, or to idle steps whose word is unchanged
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
     - the gates stay open in functional mode; during BIST the datapath reset
       already holds them open
   * - 112
     - a constant bit of the idle counter's reload inverted
     - the gates close after 142 idle cycles instead of 144, when every beat
       has already left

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
     - survives. The two bits are stored in word bits 246 and 247 of the
       symbol store and never read back, and BIST writes every word before
       it reads it.
