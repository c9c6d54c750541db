First sign-off of the routed top
================================

The top was routed on the routed partition's views (``clock-top.rst``):
detailed routing ended with no violation after its fourth pass, and the GDS
holds the partition's layout. ``signoff run signoff/sdm.toml -j 12`` then
ran whole on it (``build/signoff/sdm``). Every check had a row in
``signoff/pending`` that said "not run yet", so a check that passed shows as
``FAIL`` on its stale row alone, and a real miss as ``OPEN``.

Passed
------

Lock, size, design, bench, coverage, antenna, placement, grid, structure,
equivalence, parasitics, corners, gate-level simulation of the bench, macros,
power, routing, LVS, DRC, the SDC, constraints, exceptions, RTL against the
netlist, mutants, faults and goals passed all their own items. Gate-level
simulation covers the bench's ``bist`` run on the top's netlist. The run took
23 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1357 s
   FAIL  drc          3 of 4 items passed, 1320 s   (only the stale pending row)
         note: 118713 markers lie in 18 rules that stock blocks break too, and are not judged
   figures: synth_cells=26346 die_area_um2=57360 core_area_um2=56222 cell_area_um2=5373.8
            wire_length_um=3.2938e+05 power_mw=124.11 setup_slack_ns=-0.069003 hold_slack_ns=-0.52499
            symbols_per_lane_cycle=4
   SIGNOFF FAIL sdm (not signed off): 8 passed; ... open: crossings, ir, slack, clocks,
                electrical, levels, record

Misses
------

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.069003 ns, u_smoother_x.u_block_metric.step_sum[2][10] to gamma[17];
                 33 of 14638 endpoints miss
                 hold/func/FF: -0.046879 ns, u_partition1/llr_data[61] to u_llr_pack.pack[145];
                 364 of 14634 endpoints miss
                 hold/shift/SS: -0.52499 ns, scan_in_p2[0] to u_partition2/scan_in[0]; 44 endpoints miss
                 removal/func/FF: -0.003118 ns, tap_trst_n to u_tap.ir[3]/RESETN; 11 of 22 endpoints miss
   OPEN  electrical  slew/func/SS: 93 pins over; worst u_ingress.g_slice[3].u_gate_3.u_cell/ENA 0.5698 ns
                     (at most 0.32); at TT and FF the worst are delay chain inputs (clkdelay_457/A 0.44 ns)
   OPEN  crossings  unlisted/func: 38 crossings with no [[crossing]] entry (BIST start, done and fail)
                    unlisted/shift: 1668 crossings between the shift phases
                    synchroniser/tap_trst_n: matches no crossing
   OPEN  ir      drop/VDD: 2.8237 % (at most 1.92), 19.8 mV at u_partition3 (207.666, 37.443)
                 drop/VSS: 2.5107 % (at most 1.92), 17.6 mV at u_partition2 (66.096, 37.827)
   OPEN  clocks  slew/func/TT: 183.13 ps (at most 60), u_ingress.g_slice[3].symbol_3_slice[8]/CLK;
                 45 of 6693 pins over
   OPEN  levels  sdm_partition: build/signoff/sdm_partition/report.json says OPEN

Causes, as far as they are read:

- The hold misses at the partitions' outputs come from balancing the trunks
  at the slow corner only (``clock-top.rst``): the partitions' registers
  arrive about 60 ps early at the fast corner.
- The shift-mode hold misses on the partitions' scan inputs come from the
  partitions' own shift phases: their clock pins see the phase through the
  trunk and the chains, and the top's scan ports count from the top's phase.
- The slew misses are on long wires that legalization left between stacked
  delay buffers, and on the ingress gates' enables. The clock-pin slew misses
  are on two ingress gates' leaf trees, whose registers span the spine.
- The BIST crossings stand on synchronizers, but the configuration lists
  them only through ``tap_trst_n``, which the check does not match; the
  shift-phase paths need entries of their own or a constraint that names
  the phases as one group.
- The IR drop is worst at the partitions' far corners, fed from the M7
  straps every 12 um. The first mesh above the partitions is too sparse.

The shift IR case of ``scripts/shift_ir.tcl`` passes on the routed top with
the same bumps (0.715% VDD and 0.630% VSS against 2.4%, 33.7 mW).

Every failing item is listed in ``signoff/pending`` with its figure, and the
rows of the checks that passed are gone. The top's figures are not recorded
in ``runs/signoff.csv`` yet, because they will move with the fixes above.
