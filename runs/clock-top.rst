Top clock trunks built by script
================================

The stock tree builder left the top's registers spread over 180 ps and hold
unrepairable (``cts-top.rst``), because it treats each clock gate as a macro
and pads the register trees to its estimate of the gates' latency. The top's
tree is now built in two parts, on the routed partition's views
(``partition-grid.rst``), with four threads:

.. code-block:: sh

   make -C flow top-place SDM_RTL=$PWD/build/flow/rtl NUM_CORES=4
   make -C flow top-from-cts SDM_RTL=$PWD/build/flow/rtl NUM_CORES=6

Method
------

``cts_top_pre.tcl`` runs before the tree builder. Where a clock net feeds both
gates and registers (``clk_ungated`` and ``clk_top``), it moves the registers
behind buffers of their own, one for each 45 um of the spine, and it gives the
tree builder only the nets that clock registers alone (73 nets). A single tree
over the 1,805 registers of ``clk_top`` had taken 475 ps at the slow corner.

``cts_balance.tcl`` runs after it. It puts a BUFx12 beside each clock mux and
root gate, and then, from the deepest trunk up, a chain of BUFx4 in front of
every branch whose registers arrive early, until each group's mean arrival at
the slow corner meets the latest group's. A partition counts its clock pin's
arrival plus its own mean register latency, which the views record (200.4 ps
slow). The first round takes a stage for 40 ps so that it pads too little, and
two more rounds use the stage delay measured on the branches just padded
(about 25.7 ps).

.. code-block:: text

   cts_balance: round 1, clk_top: 51 branches from 530.3 to 800.5 ps, 216 delay buffers, 40.0 ps a stage
   cts_balance: round 1, clk_ungated: 20 branches from 367.8 to 683.2 ps, 115 delay buffers, 25.8 ps a stage
   cts_balance: round 3, clk_top: 51 branches from 673.1 to 698.6 ps, 26 delay buffers, 25.7 ps a stage
   cts_balance: round 3, clk_ungated: 20 branches from 669.9 to 702.2 ps, 13 delay buffers, 25.6 ps a stage
   cts_balance: domain of clktrunk_1 at 486.9 ps, 8 delay buffers to 702.4 ps
   cts_balance: domain of clktrunk_5 at 702.4 ps, 0 delay buffers to 702.4 ps

Three earlier tries failed and taught the method. With the placed partition's
views, the partition's clock pin carried the whole unbuffered net (1.6 pF)
and read 2 to 4 ns. With a first stage estimate of 16 ps the chains
overshot, and each later round raised every branch again, up to 961 ps.
With the trunk buffers placed amid their branches, the mux and root gate
drove the long wire themselves and lost 120 ps.

Hold at the ports
-----------------

The registers now meet one mean arrival, but that arrival is 700 ps at the
slow corner, and each input's delay counts from the mean arrival at the
registers, so an input path carries the 5% early and late derates of the
whole tree. Before repair, 796 endpoints of input paths missed hold by 60
to 110 ps at the slow corner, and 2,454 register paths by 10 to 30 ps. With
plain buffers the repair needed 14,308 of them, and global routing overflowed
at the west end of the spine, where the inputs enter. With the platform's
hold buffers (HB1xp67 to HB4xp67) freed for this repair alone, it took 5,702.

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS, SS
     - hold WNS, FF
     - hold buffers
     - cells
   * - stock tree (``cts-top.rst``)
     - +24.5 ps
     - -104.7 ps, unrepaired
     - over 6,509
     - 
   * - scripted trunks, plain hold buffers
     - -4.3 ps
     - -6.0 ps
     - 14,308
     - 44,090
   * - scripted trunks, hold buffers freed
     - -1.6 ps
     - -1.7 ps
     - 5,702
     - 35,484

The insertion delay of 700 ps is the weakness of this tree: a shorter tree
would cut the port hold repair in proportion.

Global and detailed routing
---------------------------

Global routing first overflowed at the west end of the spine with the 14,308
plain hold buffers (1,375 overflowed edges after 25 extra iterations, at x 0
to 40 um). With 5,702 hold buffers it ended with no overflow after seven
extra iterations:

.. code-block:: text

   M2   515924   166487   32.27%   0 / 0 / 0
   M4   505334   163708   32.40%   0 / 0 / 0
   M6   286959    78087   27.21%   0 / 0 / 0
   Total 2765411 573711   20.75%   0 / 0 / 0

The flow's timing repair after global routing ran 50 minutes on 1,608 hold
endpoints, with the worst at the partitions' outputs into ``u_llr_pack``
(-82.3 ps), without converging, and its metrics report did not end within
15 minutes. Both are skipped for the top (``SKIP_INCREMENTAL_REPAIR`` and
``SKIP_REPORT_METRICS``), and the routed top is left to sign-off. Detailed
routing started from 13,926 markers after its first pass and 2,270 after the
second, on eight threads.

Findings for the next pass
--------------------------

- The trunks are balanced at the slow corner only. At the fast corner the
  partitions' registers arrive 61 ps before the top's (partition 1's clock
  pin at 262.7 ps plus 125.4 ps inside, against 448.9 ps), because the
  partition branch is mostly RVT gates and BUFx4 stages, which slow down more
  at SS than the top's wire-heavy tree. That is the hold miss at the
  partitions' outputs. Balancing at both corners needs chain cells that scale
  like the top's tree, or a partition branch built from the same buffers.
- Each partition's clock pin is driven from a buffer beside its root gate,
  53 to 90 um away, and partition 1's pin sees 129 ps of slew. A repeater
  beside each partition pin is needed.
- The 700 ps insertion delay sets the port hold repair. A tree near 400 ps
  would halve it.
