ECO trial on spare cells
========================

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

Prototype on release 1.2
------------------------

The spares branch had no routed lane while this was written, so the stage was
run on a scratch copy of release 1.2's routed lane (commit c41b4f0), to which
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

* Drive. ``eco_load_0`` drives 28 pins from an x1 NOR2 with a 193 ps slew
  and 105 ps of delay, and takes 25 ps of the lane's 32 ps setup margin at SS.
  A NOR2x2 in the mix, or the cluster's BUFx4 placed behind a NOR2 for loads
  over 16, would keep the margin. The stage does not yet use the BUFx4.
* Mix. A count clear takes two NOR functions a register group. A cluster has
  four cells that give a NOR2 (2 NOR2, 1 AOI21, 1 AOI22), so this change
  needs two clusters within about 8 um of the sequencer's count registers.
  The release's pitch of clusters within 10 um of every sequencer register
  meets that, but a third NOR2 a cluster would leave the AOI cells for
  AND-OR work.
* Held resources. Two tie cells were left with no load once all four spares
  of their cluster were used. That is legal, but a cluster whose tie net
  keeps one load avoids a floating tie output in later changes.
* Names. A spare's tie net must not share its name with a cell: a
  stand-in cluster that did so stopped every netlist-reading check of sign-off
  in its first run.

Not done: the trial on release 1.3's own routed lane, and the clock figures
of the top on the trial's lane.
