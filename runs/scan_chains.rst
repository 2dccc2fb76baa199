Scan chain count
================

The first scan stitch on placed lanes and top (commit bd08366's RTL, eight
matchers) put each clock domain's flops into the chains that the scan ports
allowed.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - lane 0
     - rx_clk
     - 1,028
   * - lane 1
     - tx_clk
     - 385
   * - lane 2 to 15
     - core_clk
     - 676
   * - top 64 to 66
     - core_clk
     - 2,988
   * - top 67
     - tx_clk
     - 25

The floorplan check failed on the lane's rx chain and on the top's three core
chains, which break the 1,000-flop limit. The rx domain's elastic buffer alone
holds 624 flops. We gave the lane's rx domain two chains (0 and 1, tx is now
chain 2, core 3 to 15) and the top eleven core chains (64 to 74, tx 75), which
widened the top's scan ports from 68 to 76 bits. The next stitch (commit
48a161b) gave lane chains of 514, 514, 385 and 669 or 670 flops, and top
chains of 814 or 815 flops and 25 on tx_clk, and the check passed.
