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
