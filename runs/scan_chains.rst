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

Spare flops off the chains
--------------------------

Release 1.3 puts a spare DFFHQNx1 into every cluster of spare cells. Its
clock and data pins are tied to its cluster's low tie and its output is
open, so it holds no state of the design until a metal-only change takes it.
It is placed after the scan swap, so it stays a plain flop without a scan
input, and the stitch leaves it off the chains and lists it in
``scan_unchained.tsv`` with the reason "spare flop, clock pin tied low". A
chain through it would not shift, since its clock never toggles. A flop that
a metal-only change takes stays off the chains too, and its state is not
scanned.

We counted both levels' lists and chain tables from the placed layouts of
release 1.3 (the lane at 43 clusters, the top at 32).

.. list-table::
   :header-rows: 1

   * - level
     - spare flops off the chains
     - flops on the chains
     - chain lengths
   * - lane
     - 43
     - 10,113
     - 514 and 514 (rx), 385 (tx), 669 or 670 (core)
   * - top
     - 32
     - 9,119
     - 826 or 827 (core), 25 (tx)

The chip holds 204 spare flops, 43 in each of the four lanes and 32 at the
top. No chain holds a spare, and the floorplan check finds every scan flop of
both placed levels on a chain and each chain table equal to its layout.
