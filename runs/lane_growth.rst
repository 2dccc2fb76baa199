Lane cell growth after placement
================================

The lane's core is sized at floorplan for 58% of the netlist's cells with
their scan flops (57.99% at four matchers). After placement the cells filled
59.5% of the rows and after routing 64.1% (the layout of commit 45549dc), so
the clock tree, repair and port buffers added 4.6 points, about 8% of the
lane's cell area. We split that growth by source to find whether one source
was out of line.

``make cell-growth`` lists every standard cell of the placed and stitched,
clock tree, routed and final databases (``scripts/stage_cells.tcl``) and sorts
the new ones by the names the router gives them (``scripts/cell_growth.py``).
A hold buffer counts as a scan path's, a port's or a data path's by what it
feeds through any chain of buffers. Taps and fillers are left out, as in the
utilization figures.

Cause
-----

Hold buffers on scan paths were the largest source after the clock tree:
1,948 buffers, 1.36 points. Chains were stitched by location alone, and 5,111
of the lane's 10,114 scan hops joined flops under different clock gates. Each
gate drives a subtree of its own, and the skew between gated branches (23 ps
in one hop we traced at FF, for example from ``u_delay_line.g_entry[4]`` to
``g_entry[6]``) exceeds the clock-to-output of a direct QN to SI wire. Of the
hops between different gates 1,700 needed buffers, of those under one gate
only 88. The 15 chains' scan inputs took another 152, since the scan ports
are timed against the clock pin and the first flop sees 150 ps of insertion.

Fix
---

The chains now take the flops of one gated clock together, each group by
nearest neighbour, and move on to the group with the flop nearest to the last
one (``flow/scan_stitch.tcl``, commit 2f49ae6). The chain still starts at the
south end of its strip, and its last flop is still one that may end a chain.
By estimate from the placed flops this leaves 417 hops between gates, and the
scan wiring grows from 13.8 to 23.6 mm, against about 194 mm of placed wire
in the lane.

Both runs below start from the same netlist and placement.

.. list-table::
   :header-rows: 1

   * - source
     - 45549dc cells
     - 45549dc points
     - 2f49ae6 cells
     - 2f49ae6 points
   * - clock tree buffers
     - 775
     - 1.62
     - 789
     - 1.37
   * - hold buffers on scan paths
     - 1,948
     - 1.36
     - 508
     - 0.39
   * - hold buffers at ports
     - 230
     - 0.16
     - 213
     - 0.16
   * - hold buffers on data paths
     - 1,058
     - 0.80
     - 1,125
     - 0.89
   * - port buffers
     - 664
     - 0.48
     - 664
     - 0.47
   * - setup repair (new cells)
     - 1,217
     - 1.03
     - 1,308
     - 1.13
   * - cells that repair removed
     - -914
     - -0.82
     - -987
     - -0.88
   * - resizing and Vt swaps
     - 3,739 cells
     - -0.04
     - 3,925 cells
     - -0.01
   * - total
     - 4,980
     - 4.59
     - 3,622
     - 3.52
   * - routed utilization
     -
     - 64.13%
     -
     - 63.06%

The 2f49ae6 figures come from a trial build of that commit's lane flow in a
scratch folder. Timing moved little: at SS the worst setup slack went from
+41 to +36 ps in the functional mode and from +63 to +55 ps in shift mode,
and the worst hold slack at FF from +7 to +10 ps (``final.slack.tsv`` of each
build).

What stays
----------

* Hold buffers on data paths (1,125, 0.89 points) come from the same skew
  between gated branches on functional paths, such as the delay line's
  entries, with the 10 ps hold margin kept for the top. We left them: the
  margin answers the hold that the lane loses at the top.
* The hold buffers on the scan inputs are taken up below.
* The clock tree (789 buffers, 1.37 points) and setup repair are the lane's
  own.

The lane of release 1.0 is this trial build's, byte for byte in its final
DEF, so these figures are the release's.

Scan ports from the mean arrival
--------------------------------

The lane timed its 16 scan inputs and outputs from its clock pin, while
every other core port counted from the mean clock arrival at its registers.
With a hold budget of 0 from the pin, a scan input had to reach its first
flop after that flop's whole insertion delay (about 150 ps at FF), so hold
repair filled the path with buffers. The scan ports now count from each
clock's mean arrival, as the other ports do (commit 636b863), and the top's
scan budget goes back to 30% of the core clock.

``scripts/scan_input_holds.tcl`` counts the hold buffers between each scan
input and its first flops in a database. It runs in the router, as the layout
stages do (``$(PNR)`` of ``tools/tools.mk``), with ``DATABASE`` set to the
database, such as ``build/jam_lane/final.odb``.

Both builds start from the same netlist, which synthesis wrote byte for byte
the same with the new constraints. The 1.0 column is the release layout of
commit 74b07e7, the other the build of commit 636b863.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (74b07e7)
     - scan ports from the mean (636b863)
   * - hold buffers on the scan inputs' paths
     - 183
     - 30
   * - hold buffers on scan paths (``make cell-growth``)
     - 508
     - 330
   * - hold buffers at ports
     - 213
     - 207
   * - setup repair, new cells
     - 1,308
     - 1,466
   * - growth after placement
     - 3.52 points
     - 3.58 points
   * - placed utilization
     - 59.53%
     - 59.53%
   * - routed utilization
     - 63.06%
     - 63.11%
   * - worst setup slack, SS functional / shift
     - +36 / +55 ps
     - +47 / +55 ps
   * - worst hold slack, FF
     - +10 ps
     - +7 ps

The scan inputs lost 153 of their 183 hold buffers, and scan paths as a whole
178. Routed utilization did not fall with them, because setup repair placed
158 more cells in the same build. The slacks are the flow's own
(``final.slack.tsv``), before sign-off.

