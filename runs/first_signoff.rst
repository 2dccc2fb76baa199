First whole sign-off runs
=========================

Both levels were taken through clock trees, routing, fill and GDS (``make
route-jam_lane gds-jam_lane views-jam_lane``, then the top's stages) on the
working tree that became commit 7c9b773, and each was given a whole
``signoff run``.

Lane
----

The first whole run failed only on a pending row left from an earlier mutant
score (27 of 30 by then, so the row had to go) and on the missing row of
``runs/signoff.csv``. The second run, with ``--record``, gave SIGNOFF PASS:
26 checks passed, setup slack +0.045 ns and hold +0.006 ns over both modes
at SS, TT and FF, power 11.5 mW, 33,106 synthesized cells, DRC clean apart
from the 12 rules that stock blocks break too, LVS traced, IR drop within
1.5%, and 27 of 30 mutants caught.

Top
---

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup at SS
     - -0.111 ns inside the top on the deskew controller's step-time sum
       (62 endpoints), -0.234 ns on the scan outputs (63 of 332 ports)
   * - setup at FF and TT, hold
     - setup +0.092 ns at FF, -0.025 ns at TT on scan outputs; hold +0.012 ns
       at FF
   * - electrical
     - 447 ports meet logic with no buffer at the top
   * - sdc
     - scan port delays are written against the pin, and read against the
       mean arrival of their chains' clock
   * - crossings
     - 66 crossings without an entry (reset pins, count buses)
   * - DRC, LVS, routing, grid, IR, gatesim, equivalence, coverage, mutants
     - pass (IR drop 1.08%, power 105.3 mW, router violations 0)

Clock figures of the routed top, from the project's own script: core_clk
insertion 418 ps and skew 91 ps over all levels at SS, tx_clk 225 ps and
8.5 ps, each rx_clk inside its lane 161 ps and 9.3 ps. The fishbone gives the
top's registers 366 ps mean arrival, the SRAMs 320 ps and the lane pins
134 ps, with each lane's own tree below its pin.

Next: split the step-time sum in the RTL, buffer the top's scan outputs and
lane ports, write the scan port delays against the mean arrival, list the
top's crossings, and run both levels from one commit.

The top's run started while the lane's build folder was being rebuilt (the
rebuild gave the same layout, with GDS bytes that differ only in stamps), so
its levels result must be taken again. The top's flow still reads the placed
lane's views, not the routed ones in ``build/jam_lane/views/``.

The lane's FF hold slack of +6 ps is about what flat timing takes off inside a
block, so flat timing at the top must be checked on it. The project's own
equivalence target still proves the placed netlist, not the routed one, which
timing repair rebuilt in about 700 cones (sign-off's equiv and rtl checks pass
on it).

Second top run
--------------

After the crossing entries and a rebalanced fishbone, the top's second whole
run ended SIGNOFF OPEN: 26 checks pass (routing, DRC, LVS, IR, clocks,
crossings, levels among them), and slack (-0.226 ns on scan outputs and
-0.108 ns on the step-time sum at SS, -0.021 ns at TT), port buffers, scan
port delays and record stand on their pending rows. core_clk reaches the lane
pins at 115 to 127 ps, the SRAMs at 306 to 327 ps and the top registers at
325 to 424 ps at SS, 99 ps of skew over all levels.
