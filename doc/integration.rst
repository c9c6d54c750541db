Integration notes
=================

Oudtshoorn-SDM is delivered as one hardened block, ``sdm``, that holds four
copies of the hardened partition ``sdm_partition``. You place it between
carrier recovery, which abuts its west edge, and the LDPC decoder, which sits
across the die to its east. The chip carries sixteen copies, a first-pass and
a turbo-pass copy for each of eight subcarriers. The ports and registers are
in :doc:`interface`, and the design in :doc:`specification`.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - what you connect
   * - ingress (``in_*``)
     - west
     - carrier recovery, registered on its side; 400 ps of input delay is
       allowed on ``clk``
   * - LLRs (``llr_*``)
     - east
     - the decoder's input registers; the block leaves 500 ps of output delay
   * - ``clk``, ``rst_n``
     - north, at the channel between partitions 0 and 1
     - the core clock and the core reset
   * - scan (``scan_*``)
     - south
     - the chip's test controller, with one shift phase and one scan enable
       per domain
   * - TAP (``tap_*``)
     - south
     - the chip's IEEE 1149.1 chain

The turbo-pass copy takes the decoder's extrinsic LLRs on ``in_apriori``. The
first-pass copy can tie ``in_apriori`` to 0.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz. The shift phases run at 200 MHz from the test
controller, each 1 ns after the previous one in the order top, partition 0 to
partition 3, and the controller changes the scan enables only while the shift
clocks are stopped. ``tap_tck`` runs at up to 25 MHz and is asynchronous to
``clk``.

At power-up, assert ``tap_trst_n`` together with ``rst_n``. The TAP's MBIST
register can otherwise come up with BIST enabled, which holds the datapath in
reset. ``rst_n`` is synchronized inside the block and must stay low for at
least 4 cycles. The block accepts a start of frame from 17 cycles after the
release.

Test
----

Scan covers every core flop in 8 chains per partition and 15 in the top. The
TAP's own flops are not scanned, and the partitions' scan-input stages are
plain registers that shift as the first stage of each partition chain. Memory BIST of all 18 SRAMs runs through the
TAP's MBIST instruction, as :doc:`interface` describes, and takes about 1,300
cycles of ``clk``.

Power
-----

The block is fed from a 50 um bump array over its whole area, VDD and VSS
alternating as a checkerboard, each bump on a 16 um pad on M9. M8 and M9 carry
power alone, and signals use M1 to M7. The static IR limit of 3% per rail at
1.25 x full-load power is shared, 80% to the top and 20% to the partitions.
SRAM power counts 2.0 mW per active SRAM and 0.2 mW per idle one. These SRAM
figures and every timing figure that involves an SRAM rest on the kit's
abstract, typical-only views, so they are estimates.

Hand-off views
--------------

The block is not yet routed, so no GDS, LEF, Liberty, SPEF or final netlist is
handed off yet. The placed databases and the partition's placed views are
built by ``make place`` under ``build/flow``.
