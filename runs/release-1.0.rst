Release 1.0
===========

Release 1.0 is commit e695e99. Its build is the clean ``make signoff`` of
``clean-build.rst``: a fresh clone of that commit with an empty ``build/``,
at the fixed eleven threads, which gave SIGNOFF PASS at both levels and
passed every project check. ``signoff/pending`` is empty at that commit.

The release run
---------------

``make release`` ran next in the same clone, on the same build (12:14 to
12:56 UTC on 23 December, 2,508 s). It runs ``signoff run --release`` on
both levels side by side, each on four threads, into
``build/signoff/release-sdm_partition`` and ``build/signoff/release-sdm``.
The verdict lines as the tool printed them::

   SIGNOFF PASS sdm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm: 30 passed; not applicable: lock, frozen, antenna, rebuilt

``--release`` found no open item. Its figures equal those of the
``make signoff`` run of the same build:

.. list-table::
   :header-rows: 1

   * - figure
     - sdm_partition
     - sdm
   * - setup slack at SS (ps)
     - +100.8
     - +17.9
   * - hold slack at FF (ps)
     - +10.0
     - +9.1
   * - die area (um2, goal)
     - 9,722.2 (at most 9,725)
     - 58,317.0 (at most 58,320)
   * - static IR drop, worst rail (%, estimate)
     - 0.42 (at most 0.48)
     - 1.41 (at most 1.92)
   * - power at TT (mW, estimate)
     - 23.46
     - 124.0
   * - record check
     - 17 of 17 figures
     - 19 of 19 figures

What the verdicts leave out, as the tool gave it:

- lock: the clone sat outside the project's folder, where the
  specification's lock is not found. ``signoff lock`` in the project passed
  (``LOCK PASS``, 0 of 2 locked files missing or changed).
- frozen: the configuration freezes nothing.
- antenna: the kit has no antenna rules.
- rebuilt: no committed view is listed for comparison; the hand-off views
  are built, not committed.
- levels and faults (partition): the partition holds no hardened block, and
  its configuration lists no planted fault. The top's two planted faults
  passed.

After the release run, ``signoff run --record`` renewed ``signoff.csv`` from
the same build at both levels, since its figures were those of the build of
``place-density.rst``. The largest moves were the top's setup (+31.0 ps to
+17.9 ps) and hold (+5.6 ps to +9.1 ps) and the partition's setup (+93.7 ps
to +100.8 ps), all within the record check's 20 ps. Both record runs gave
SIGNOFF PASS.

What it contains
----------------

- The sources that build both levels: ``rtl/``, ``flow/`` (constraints in
  four modes, ORFS configurations and hooks) and ``signoff/``.
- The hand-off views, which ``make signoff`` builds into ``build/views/``
  and reads back with ``scripts/check_views.py`` (44 of 44 in this build):
  GDS, LEF, Liberty at SS, TT and FF, Verilog with and without physical-only
  cells, SPEF and the SDC of each mode, for ``sdm`` and ``sdm_partition``.
  They are not committed.
- The integration notes, ``doc/integration.rst``, whose timing and power
  figures come from this build.

Figures that involve the SRAMs, power and IR drop among them, rest on the
SRAMs' abstract, typical-only views, and are estimates.
