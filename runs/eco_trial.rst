ECO trial on spare cells
========================

Release 1.4 ships this change: the trial's stage became the lane's
metal-only change (``flow/metal_change.mk``), with each clear taken from the
registered threshold-write decode rather than the gate enable, and the
release's record is ``runs/metal_change.rst``. The trial's targets and its
sign-off configuration are gone. What follows is the trial's record on
release 1.3.

Release 1.3's routed lane is to carry spare cells, so that later fixes can be
made in the metal alone. This trial shows the mechanics of such a change on a
scratch copy of a routed lane, kept out of the release's function. The change
is that a register write to a stage's threshold clears that stage's
occurrence count in ``trigger_sequencer``, in the same cycle as the write.

The RTL change is ``tests/cases/eco_trial/threshold_clear.patch``: the lane
registers bring out each stage's threshold write (``write_field[2]``, the
enable of that threshold's clock gate without the reset), and the sequencer
clears ``stage_count[s]`` after its every-cycle update when
``threshold_write[s]`` is set. ``make eco-trial`` applies the patch to a copy
of the lane's RTL in ``build/eco_trial/rtl``, never to ``rtl/``, and
synthesizes it as the lane is synthesized.

Functional patch
----------------

No tool computes a functional patch, so ``scripts/eco_patch.py`` compares the
base's routed netlist with the resynthesized one. Registers keep their names
in both, and each register's next state is simulated in both netlists on the
same 262,144 random values of the registers and ports, with the cells'
functions from Liberty. The run on the base gave:

.. code-block:: text

   registers compared: 10119 on 262144 random patterns, next state changed: 64
     u_frame_decision.u_sequencer.stage_count[0]: the base's next state cleared by _10284_ (asserted in 130894 patterns, changed in 13)
   gates: 8 NOR2
   PASS functional patch

Exactly the 64 count bits changed, and each one's new next state is the
base's with its stage's clear net forcing 0. The clear net is the one on the
``ENA`` pin of ``g_stage[s].g_field[2].u_gate.u_icg`` in the lane registers
(``tests/cases/eco_trial/clears.tsv``). That net is the write decode ORed with
the reset, which also clears the counts, so it serves unchanged and no new
decode is needed.

Each count bit's D comes from an ``AO32`` hold mux, ``load & data | q & ~load``,
and each stage's 16 bits share the load enable and its complement. The patch
therefore ANDs both select terms with the complement of the clear, two NOR2
gates a stage:

.. list-table::
   :header-rows: 1

   * - gate
     - function
     - inputs (base nets)
     - loads
   * - ``eco_load_s``
     - NOR2 (enable and not clear)
     - the stage's enable complement, the clear
     - the enable pins of the stage's 16 muxes (19 to 28 pins)
   * - ``eco_hold_s``
     - NOR2 (neither enable nor clear)
     - the stage's enable, the clear
     - the ``B2`` pins of the stage's 16 muxes

For the four stages the clears are ``_10284_`` to ``_10287_``, and the enable
pairs are ``_12677_``/``net742``, ``_12765_``/``_12764_``, ``_12784_``/``_12783_``
and ``_12802_``/``_12801_``. A NOR2 maps onto a NOR2 spare, or onto an AOI21 or
AOI22 spare with each AND's inputs tied together, so one cluster (2 NOR2, 1
AOI21, 1 AOI22) takes four of the eight gates.

The stage
---------

``make eco-trial`` (``flow/eco_trial.mk``) reads the base from
``ECO_TRIAL_BASE`` (``build/jam_lane`` by default) and runs these steps:

* the patched RTL and its synthesis, ``build/eco_trial/synth/synth.v``;
* the base's netlist from its routed database, and the patch table;
* ``flow/eco_trial.tcl``: each gate on the nearest free spare of a usable
  kind, dont_touch cleared on that spare alone, its tie inputs moved to the
  patch's nets, the loads moved to its output, and the wires of every net
  whose pins changed destroyed; then the router's own incremental global and
  detailed route (``routed.def``) and the patched layout with those nets
  unrouted (``patched.def``);
* the changed nets routed again in a scratch DEF in which every other net is
  a special net with its own shapes (``scripts/def_hold.py``,
  ``flow/eco_trial_route.tcl``), and their wiring spliced into the patched DEF
  (``final.def``);
* the timing of ``final.def`` on its own extraction, its GDS, and the changes
  report of both layouts against the base (``scripts/def_changes.py``), which
  fails on a cell added, removed or moved and on a moved clock net.

The stage adds no cell, repairs nothing and moves no cell. A clock net or a
special net among the changed nets stops it. ``make eco-trial-signoff`` runs
the sign-off configuration ``signoff/jam_lane_eco_trial.toml`` with ``--only
logic,layout,decks,timing`` into ``build/eco_trial/signoff``. Its design
description is the lane's with the patched RTL, ``files.synth`` is the
resynthesized netlist, and ``[frozen]`` keeps the base layers, pins, pin order
and outline against the base's DEF. ``make eco-trial-fails`` shows the patch
derivation refusing a clear table with stages 0 and 1 swapped (32 registers
named) and the changes report failing a copy of the base with one clock net
moved by a track and one cell by a site.

On release 1.3's lane
---------------------

The trial ran on a copy of this release's routed lane (``make eco-trial`` and
``make eco-trial-signoff`` on commit 945e939, base from the lane of commit
1f62189, 602 spares in 43 clusters). On this base the patch derivation found
the same 64 count bits, now cleared by ``_10346_`` to ``_10349_``, and the
same eight NOR2 gates.

The first run put each gate on one x1 spare. ``eco_load_2`` on
``spare_33_nor2_1`` drove 29 mux pins with a 239 ps slew, and the path from
``core_rst_n_sync`` through the clear into ``stage_count[35]`` missed setup at
SS by 8.2 ps in the flow's timing:

.. code-block:: text

   29   19.0  238.7  129.2 1080.6 ^ spare_33_nor2_1/Y (NOR2x1_ASAP7_75t_L)
    1    0.8   27.2  101.0 1181.7 ^ _35879_/AO32x1_ASAP7_75t_R
                              -8.2   slack (VIOLATED)

The base already holds the fix, a BUFx4 in every cluster, so the base was
left as it is and the stage now puts a gate with more than 16 loads behind
the nearest free spare BUFx4. The four load gates each drive a buffer, and
the eight gates and four buffers come from five clusters:

.. code-block:: text

   eco_load_0 NOR2: spare_02_nor2_1 at 44.50 8.51 um, 8.71 um from its pins' centre; 30 loads, through spare_02_buf_1
   eco_hold_0 NOR2: spare_02_nor2_2 at 44.82 8.51 um, 9.01 um from its pins' centre; 16 loads
   eco_load_1 NOR2: spare_02_aoi21_1 at 45.52 8.51 um, 9.42 um from its pins' centre; 29 loads, through spare_33_buf_1
   eco_hold_1 NOR2: spare_02_aoi22_1 at 46.44 8.51 um, 10.38 um from its pins' centre; 16 loads
   eco_load_2 NOR2: spare_33_nor2_1 at 40.01 18.50 um, 12.37 um from its pins' centre; 29 loads, through spare_37_buf_1
   eco_hold_2 NOR2: spare_37_nor2_2 at 27.05 6.62 um, 12.35 um from its pins' centre; 16 loads
   eco_load_3 NOR2: spare_33_nor2_2 at 40.34 18.50 um, 11.79 um from its pins' centre; 29 loads, through spare_01_buf_1
   eco_hold_3 NOR2: spare_01_nor2_2 at 26.89 8.51 um, 13.39 um from its pins' centre; 16 loads
   nets rerouted: 30

Thirty nets were rewired and routed again: the eight gate outputs, the four
buffer outputs, the four clears, the eight enables and six tie nets. In the
held route no other net and no cell moved (``final.changes.txt``: 30 nets
rewired and rerouted, 0 nets moved, 0 special nets changed). The router's own
route, kept as a record, would have moved the clock net
``clknet_leaf_73_core_clk`` and the signal net ``net137``, which is why the
changed nets are routed with every other net held.

The trial's own sign-off run (``signoff/jam_lane_eco_trial.toml``, ``--only
logic,layout,decks,timing``, four cores, 43 minutes) passed every check it ran:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   SIGNOFF PARTIAL jam_lane_eco_trial (not signed off): 21 passed; not applicable: macros, antenna

The frozen check found 0 cells added, removed, resized or moved and 30 nets
rerouted, with the base layers, pins, pin order and outline unchanged. The
equivalence check compared the final netlist with the patched RTL's
synthesis. PARTIAL is the verdict of every ``--only`` run.

.. list-table::
   :header-rows: 1

   * - worst slack, ns
     - base (lane sign-off run of the same layout)
     - trial
   * - setup, func, SS
     - +0.042
     - +0.032
   * - setup, shift, SS
     - +0.063
     - +0.063
   * - hold, func, FF
     - +0.009
     - +0.009

The lane's own clock arrivals on the trial's extraction (``scripts/lane_clock.tcl``)
equal the base's to 0.1 ps: core_clk 281.7 ps mean and 33.0 ps spread at SS,
152.1 and 20.0 ps at FF; rx_clk 167.1 and 9.8 ps, tx_clk 126.1 and 2.9 ps at
SS. No clock net was rewired or moved.

On the release run's clone
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone of the 1.3 release run (commit 873f279, ``runs/release.rst``), on
a replaced machine, ran ``make eco-trial-signoff`` and then ``make
eco-trial-clock-figures`` on its own rebuilt base, whose DEF equals the
record runs' lane. The stage took the same spares and made the same change
(``final.changes.txt``: 30 nets rewired and rerouted, 0 nets moved, 0
special nets changed, 0 faults), and the trial's sign-off run passed the same
21 checks in 14 minutes at four cores, with setup +0.032 ns and hold +0.009
ns:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 121 s
   PASS  equiv        5 of 5 items passed, 142 s
   PASS  routing      6 of 6 items passed, 430 s
   PASS  slack        36 of 36 items passed, 479 s
   PASS  rtl          6 of 6 items passed, 610 s
   PASS  drc          3 of 3 items passed, 796 s
   PASS  clocks       22 of 22 items passed, 834 s
   SIGNOFF PARTIAL jam_lane_eco_trial (not signed off): 21 passed; not applicable: macros, antenna

The chip's clock figures with the trial's lane in all four places then
passed all 132 lines, read from sign-off's netlists and extraction of the
trial lane and of the top as ``make clock-figures`` reads the base. Every
line equals the base's in the same clone but one, the offset of
``u_dup_buffer1``'s SRAM at SS (2.5 ps in the base, 2.6 ps with the trial):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - trial
   * - core_clk insertion and skew, SS
     - 481.2 ps, 88.0 ps
     - 481.2 ps, 88.0 ps
   * - core_clk insertion and skew, FF
     - 298.4 ps, 64.4 ps
     - 298.4 ps, 64.4 ps
   * - tx_clk insertion, SS
     - 245.9 ps
     - 245.9 ps
   * - rx_clk insertion, SS
     - 171.6 to 172.1 ps
     - 171.6 to 172.1 ps
   * - worst SRAM offset change, SS
     - 3.9 ps (``u_template_store1``)
     - 3.9 ps (``u_template_store1``)
   * - worst SRAM offset change, FF
     - 4.7 ps (``u_template_store1``)
     - 4.7 ps (``u_template_store1``)
   * - rx count spread, SS and FF
     - 42.1 ps, 28.7 ps
     - 42.1 ps, 28.7 ps

The first run of the target, in the working build folder on commit 85da29c,
read the trial lane from its own sign-off netlist but the flow's extraction,
and the top from the flow's netlist and extraction, since the top had no
sign-off run there. It failed two lines, lane 3's SRAMs at FF at 6.0 and
6.5 ps against 6, and ``make clock-figures`` on the base read in the same
way failed the same two lines by the same figures. On sign-off's netlists
and extraction the two read 1.4 and 1.9 ps. Since commit 873f279 the target
reads the trial lane's extraction from its sign-off run and stops unless the
top's sign-off run has finished.

Prototype on release 1.2
------------------------

Before this release's lane was routed, the stage was run on a scratch copy of release 1.2's routed lane (commit c41b4f0), to which
two clusters of stand-in spares were added near the count registers
(x 142 to 149 um, y 41 to 60 um): each 2 NOR2x1, 1 AOI21x1 and 1 AOI22x1 in
LVT with their inputs on a TIELOx1, placed in place of fill and routed. The
stand-ins are no part of the project. The stage ran with the scripts of
commit 35096b4, in 2 min 42 s.

.. code-block:: text

   eco_load_0 NOR2: spare_0_nor2x1_0 (NOR2x1_ASAP7_75t_L) at 143.32 48.20 um, 3.73 um from its pins' centre; inputs _12677_ _10284_; 28 loads
   eco_hold_0 NOR2: spare_0_nor2x1_1 (NOR2x1_ASAP7_75t_L) at 142.51 49.01 um, 3.67 um from its pins' centre; inputs net742 _10284_; 16 loads
   eco_load_1 NOR2: spare_1_nor2x1_0 (NOR2x1_ASAP7_75t_L) at 146.66 56.30 um, 6.81 um from its pins' centre; inputs _12765_ _10285_; 20 loads
   eco_hold_1 NOR2: spare_0_aoi21x1_2 (AOI21x1_ASAP7_75t_L) at 142.13 49.55 um, 3.71 um from its pins' centre; inputs _12764_ _10285_; 16 loads
   eco_load_2 NOR2: spare_1_nor2x1_1 (NOR2x1_ASAP7_75t_L) at 146.29 56.84 um, 7.77 um from its pins' centre; inputs _12784_ _10286_; 20 loads
   eco_hold_2 NOR2: spare_1_aoi21x1_2 (AOI21x1_ASAP7_75t_L) at 146.12 55.22 um, 6.52 um from its pins' centre; inputs _12783_ _10286_; 16 loads
   eco_load_3 NOR2: spare_1_aoi22x1_3 (AOI22x1_ASAP7_75t_L) at 145.31 55.76 um, 6.72 um from its pins' centre; inputs _12802_ _10287_; 19 loads
   eco_hold_3 NOR2: spare_0_aoi22x1_3 (AOI22x1_ASAP7_75t_L) at 142.51 46.84 um, 7.61 um from its pins' centre; inputs _12801_ _10287_; 16 loads
   nets rerouted: 22

The 22 rerouted nets are the eight new outputs, the four clears, the eight
enable nets that lost or gained pins (``_12677_``, ``net742``, ``_12764_``,
``_12765_``, ``_12783_``, ``_12784_``, ``_12801_``, ``_12802_``) and the two tie
nets. No clock net was touched.

.. list-table::
   :header-rows: 1

   * - layout
     - nets rewired and rerouted
     - other nets moved
     - cells moved
   * - the router's own route (``routed.def``)
     - 22
     - 3 (``_12581_``, ``_12729_``, ``net404``, all signal nets)
     - 0
   * - held route, spliced (``final.def``)
     - 22
     - 0
     - 0

In the held route the router saw 658 regular nets, the 22 changed ones and
636 of a single pin, and it ended with no violation and no antenna fault in
8 s.

Timing in the flow's own extraction, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - scene
     - setup before
     - setup after
     - hold before
     - hold after
   * - SS, func, core_clk
     - +32
     - +7
     - +41
     - +41
   * - FF, func, core_clk
     - +163
     - +163
     - +11
     - +11
   * - SS, shift, core_clk
     - +68
     - +68
     - +41
     - +41

The rx and tx clocks are unchanged. The worst setup path after the change
runs from the reset port through the stage 0 threshold gate's enable and the
NOR2 that drives 28 mux pins:

.. code-block:: text

    3    5.1   64.9   99.6  965.2 v _33941_/Y (AO32x1_ASAP7_75t_R)
   28   15.8  192.9  104.8 1070.0 ^ spare_0_nor2x1_0/Y (NOR2x1_ASAP7_75t_L)
    1    1.1   30.5   92.3 1162.3 ^ _36398_/Y (AO32x1_ASAP7_75t_R)
                               6.5   slack (MET)

Sign-off
--------

``make eco-trial-signoff`` ran on the stand-in trial with the configuration
of commit 35096b4 and four cores, in 40 minutes. All 21 checks of the four
groups passed, with antenna and macros N/A (the kit has no antenna rules,
the lane no macro), so the verdict is PARTIAL only for the groups left out.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 187 s
   PASS  slack        36 of 36 items passed, 691 s
   PASS  equiv        5 of 5 items passed, 801 s
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  routing      6 of 6 items passed, 1454 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       22 of 22 items passed, 1646 s
   PASS  drc          3 of 3 items passed, 2162 s
   PASS  rtl          6 of 6 items passed, 2378 s
           note: not a full proof: 76 of 30621 compare points rest on 20000 random cycles (u_fcs_check.check_state[16], ...)
   SIGNOFF PARTIAL jam_lane_eco_trial (not signed off): 21 passed; not applicable: macros, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The frozen check's figures were 0 cells added, removed, resized or moved and
22 nets rerouted.

Sign-off's own timing, worst slack in ns, against the release 1.2 lane's
whole run:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, 1.2
     - setup, trial
     - hold, 1.2
     - hold, trial
   * - func SS
     - +0.0334
     - +0.0247
     - +0.0403
     - +0.0403
   * - func FF
     - +0.1635
     - +0.1635
     - +0.0097
     - +0.0098
   * - shift SS
     - +0.0695
     - +0.0695
     - +0.0403
     - +0.0403
   * - shift FF
     - +0.1635
     - +0.1635
     - +0.0097
     - +0.0098

The worst setup endpoint at SS is now ``stage_count[12]``, from
``core_rst_n_sync`` through the patch, as in the flow's timing.

The first sign-off run, on a stand-in base whose tie nets had the same names
as their tie cells, stopped every check that reads the netlist (rtl,
structure, crossings, equiv, frozen, power, ir) at the name clash, and was
stopped by hand. The stand-in base was rebuilt with other net names before
the second run.

Clock figures
-------------

``make clock-figures`` times the lane under every instance of the routed top
and needs the top built on the trial's lane, which was not done. The lane's
own clock arrivals from the trial's sign-off run stand in:

.. list-table::
   :header-rows: 1

   * - clock, mean arrival at SS (func)
     - release 1.2
     - trial
   * - core_clk
     - 253.3 ps
     - 253.3 ps
   * - rx_clk
     - 143.4 ps
     - 143.4 ps
   * - tx_clk
     - 133.1 ps
     - 133.1 ps

The clock skew (32.7 ps), port skew (16.5 ps) and clock slew (26.4 ps) equal
the release 1.2 lane's. No clock net was touched or moved, and the clocks
check passed.

What this asks of the base
--------------------------

* Drive. An x1 spare into 29 pins misses setup at SS by 8 ps on this lane.
  Each cluster's BUFx4 behind the gate mends it, which the stage now does
  for more than 16 loads, so the mix stays as the plan gives it.
* Mix. A count clear takes two NOR functions a register group. A cluster has
  four cells that give a NOR2 (2 NOR2, 1 AOI21, 1 AOI22), and with the
  buffers this change took cells of five clusters within 13.4 um of the
  count registers' pins. A third NOR2 a cluster would leave the AOI cells for
  AND-OR work.
* Held resources. A tie cell can be left with no load once every spare of
  its cluster is used. That is legal, but a cluster whose tie net keeps one
  load avoids a floating tie output in later changes.
* Names. A spare's tie net must not share its name with a cell: a
  stand-in cluster that did so stopped every netlist-reading check of sign-off
  in its first run. The release's tie nets are ``spare_NN_low`` and
  ``spare_NN_high``.

The top's own clock figures with the trial's lane in its four places
(``make eco-trial-clock-figures``) were run on the trial of commit 873f279
(above), not on that of commit 945e939.
