Power recovery
==============

Release 1.1 (commit 476427b) signs off at 104.5 mW, the sign-off power of the
top at TT on the bench's ``test=workload`` with each lane counted at its own
run's 11.2 mW and each SRAM given the 3 mW that the limits add for it. This
record takes that figure to the 80 mW goal of release 1.2 and gives each
change with its estimate, its measured gain, its area and the run that
measured it.

The breakdowns come from ``scripts/power_breakdown.py``, which reads a
sign-off run's per-instance power table (``power/instances.tsv``) and the
activity of the workload (``activity/activity.tcl``). A register group is the
set of flops that share a name but for their bit index. Its share of edges
with a change is that of its busiest bit, so it is a lower bound on the share
of edges in which the group loads a value (a load of an equal value is not
seen).

Where the power goes in release 1.1
-----------------------------------

From the release run of commit 476427b (``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone).

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - of which
   * - eight SRAMs
     - 46.6
     - 24.0 the limits' 3 mW a macro, 21.5 the macros' clock pins, 1.0
       leakage
   * - four lanes
     - 44.8
     - a lane: registers 5.67, clock tree 3.08, nets 1.63, combinational
       0.80
   * - top's own cells
     - 13.3
     - registers 7.32, clock tree and gates 4.27, nets 1.01, combinational
       0.57, leakage 1.07 (SRAMs' leakage in the row above)

SRAMs
~~~~~

The macro's model charges its clock pin 1.345 pJ on each edge whatever
``ce_in`` is, so each SRAM draws 2.7 mW at 1 GHz from its clock alone. The
workload sets ``ce`` in few cycles:

.. list-table::
   :header-rows: 1

   * - SRAM
     - share of cycles with ``ce`` set
   * - ``u_dup_buffer0`` to ``3``
     - 1.02%, 0.10%, 0.93%, 1.63%
   * - ``u_template_store0`` to ``3``
     - 0.23%, 0.22%, 0.28%, 0.34%

Registers that hold
~~~~~~~~~~~~~~~~~~~

At the top 4,728 of the 9,133 flops are clocked on every core edge and change
on fewer than 1% of them; they draw 5.70 mW. The 3,072 write queue entries,
already behind clock gates, draw 0.02 mW. In each lane 2,014 flops of 10,119
are such registers, 2.40 mW.

.. list-table::
   :header-rows: 1

   * - top register group
     - flops
     - mW
     - changes per edge
   * - parser read queue entries
     - 1,344
     - 1.623
     - 0.0002
   * - template arbiter hold data and address
     - 576
     - 0.699
     - 0.0000
   * - decoder read-return address and tag
     - 336
     - 0.407
     - 0.0043
   * - parser word data
     - 256
     - 0.305
     - 0.0043
   * - parser template data and address
     - 288
     - 0.342
     - 0.0087
   * - decoder frame counters (accepted, rejected, refused)
     - 384
     - 0.465
     - 0.0005
   * - decoder read data to the lanes
     - 128
     - 0.155
     - 0.0015
   * - decoder register bus address and data
     - 176
     - 0.212
     - 0.0024
   * - parser command (data, address, tag)
     - 212
     - 0.26
     - 0.0034
   * - parser key, index, judgment and template length
     - 208
     - 0.247
     - 0.0086
   * - decoder lane read data (not gated)
     - 128
     - 0.155
     - 0.0004
   * - deskew trackers (not gated)
     - 652
     - 0.900
     - 0.19

In the lane the largest such groups are the event counters of the register
bank (544 flops, 0.66 mW), the matchers' hit counters (0.15 mW) and about ten
64-bit stages of the decoder and editor (0.08 mW each).

Changes
-------

Each change was laid out on its own and measured by a sign-off power run of
its own layout (``signoff run signoff/zaratite_jam.toml --only power``). A
run with ``--only power`` counts the top's own cells and the SRAMs with their
3 mW each, but not the lanes, which the whole run adds from the lane's own
run, so the table gives the top's part. Release 1.1's top part is its 104.5 mW
less four lanes at 11.2 mW, 59.7 mW.

.. list-table::
   :header-rows: 1

   * - change
     - layout
     - estimate
     - top's part
     - gain
     - cell area
   * - release 1.1
     - 476427b
     -
     - 59.7 mW
     -
     - 6,994 um2 at the tree stage
   * - SRAM clock gates (8f06cf2)
     - RTL of 8f06cf2 with the flow of 08bc943
     - 21.4 mW (21.5 mW of clock pins, ce set in 0.6% of cycles on
       average)
     - 38.3 mW
     - 21.5 mW
     - 8 clock gates (ICGx2 to x5) in place of 8 buffers
   * - register clock gates (ad700e9)
     - ad700e9 with the tree of 5d5fb39
     - 5.6 mW (4.7 mW of registers that change on under 1% of edges, and
       about 1 mW of their leaf trees)
     - 31.6 mW
     - 6.7 mW (registers 7.34 to 2.52 mW, tree 4.19 to 2.35 mW)
     - synthesis 10,274 to 9,955 um2 (137 gates in, 3,900 load muxes
       out); 7,398 um2 at the tree stage
   * - clock tree after the gates
     - ad700e9, tree of 5d5fb39 against the tree without per-gate stages
     - none (stages behind gates switch only with them)
     - 31.6 mW both
     - -0.02 mW (tree 2.356 and 2.353 mW)
     - 772 delay stages behind gates, 107 ahead of register ribs
   * - release 1.2, all three
     - bce950a (whole ``--record`` run)
     - 27.0 mW in all (the three estimates)
     - 31.6 mW
     - 28.7 mW in all (top's part 59.7 to 31.6 mW, lanes 44.8 to 44.2 mW)
     - 7,303 um2 routed (6,977 in 1.1)

The SRAMs' share of cycles with an access did not change: their clock pins
now see 0.10% to 1.63% of the core's edges, the same as their ``ce``, and draw
0.13 mW in all. The registers behind the new gates draw 0.56 mW in the
configuration decoder where they drew 4.66 mW.

The third change is the tree. With 137 more gates, the gate ribs' registers
spread over 140 ps (one to three levels below gates of 12 to 72 flops), and
balancing whole ribs set the top's registers 310 to 425 ps apart, which
breaks the 100 ps skew over all levels. Each gate now gets its own delay
stages, behind the gate where they switch only when it opens, and the
register ribs rise to the latest gate: 369.5 to 411.5 ps on the flow's
parasitics, and 91.1 ps of skew over all levels at SS in flat timing. Its
power is within 0.02 mW of the tree without those stages.

The release's layout differs from the one that first measured all three
changes together (commit a2d69b0, 75.86 mW in a whole ``--record`` run) in
the SRAM clocks' last trim alone, which now holds SS and FF at once (commit
40d6f97): the ECO stage took out the stage nearest each of the 8 gates and
put in 16, and the chip draws 75.87 mW.

Where the power goes in release 1.2
-----------------------------------

From the top's whole sign-off run with ``--record`` on the layouts of commit
bce950a (``make signoff-zaratite_jam SIGNOFF_FLAGS=--record``), which gives
75.87 mW with each lane at its own run's 11.05 mW, against 104.5 mW in
release 1.1 and the goal of 80 mW. The release run on a clean clone of that
commit judges the same layouts (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - part
     - 1.1 mW
     - 1.2 mW
     - of which, in 1.2
   * - eight SRAMs
     - 46.6
     - 25.2
     - 24.0 the limits' 3 mW a macro, 1.03 leakage, 0.13 clock pins and
       accesses (21.5 in 1.1)
   * - four lanes
     - 44.8
     - 44.2
     - a lane: registers 5.67, clock tree 2.96, nets 1.62, combinational
       0.78, leakage 0.03 (the lane's RTL is that of 1.1)
   * - top's own cells
     - 13.3
     - 6.5
     - registers 2.53 (7.32), clock tree and gates 2.39 (4.27), nets 0.96
       (1.01), combinational 0.56 (0.57), leakage 0.05
   * - chip
     - 104.5
     - 75.9
     -

Of the 25.2 mW that the SRAMs draw, 24 mW is the limits' fixed 3 mW a macro
and the rest the macro's typical model, the only view it has, so that part of
the figure rests on those two and not on a model of the slow or fast corner.
The SRAMs now see a clock edge in 0.10% (``u_dup_buffer1``) to 1.63%
(``u_dup_buffer3``) of the core's edges, exactly their share of cycles with
``ce`` set.

The top's registers that are clocked on most edges and change on under 1% of
them are now 704 bits and 0.87 mW, where they were 4,728 bits and 5.70 mW.
The largest are the decoder's lane read data (128 bits, 0.16 mW, not gated)
and the template
arbiter's length registers (96 bits, 0.12 mW). The deskew trackers, 1.44 mW,
change on a fifth of the edges and were left alone, as were the free-running
core time stages and the timestamp counter, which change on half of them.

Area
~~~~

The outlines of release 1.1 stay: lane 181.0 x 61.0 um, top 187.1 x
368.3 um.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis, 1.1 to 1.2
     - routed cell area, 1.1 to 1.2
     - floorplan check
   * - lane
     - 33,106 to 33,091 cells (the lane's RTL is unchanged; its constraints
       give ``dup_ce`` and ``tmpl_ce`` a budget of their own)
     - 6,782.2 to 6,761.2 um2
     - 57.98% of the core with scan flops (57.99% in 1.1)
   * - top
     - 30,882 to 26,976 cells, 10,274 to 9,955 um2 with the SRAMs
     - 6,977.0 to 7,303.6 um2
     - port columns, band and channels as in 1.1

Synthesis of the top loses 3,900 per-bit load muxes for 137 clock gates. The
routed top still grows by 326 um2: the delay stages that balance each gate's
registers with the rest of the tree (772 behind gates, 107 ahead of register
ribs) and the repair that follows; the growth was not split further by
source. Cell counts and routed areas are sign-off's ``synth_cells`` and
``cell_area_um2`` of the record runs of commits 476427b and bce950a; the
synthesis areas are the synthesis log's, and the lane's floorplan check is
``make check-floorplan`` on its netlist.
